module ccc_lane_fill #(
  parameter int LANE_BYTES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [23:0]  fill_qp,
  output logic [3:0]   fill_type,
  output logic [1:0]   fill_status,
  output logic [511:0] fill_data,
  input  logic [767:0] field_masks,
  input  logic         tmpl_wr_valid,
  input  logic [5:0]   tmpl_wr_addr,
  input  logic [511:0] tmpl_wr_data,
  output logic         tmpl_wr_done,
  output logic [1:0]   ibuf_free,
  output logic [1:0]   ibuf_open,
  output logic         ibuf_draining,
  input  logic         ibuf_claim_valid,
  input  logic         ibuf_claim_buf,
  input  logic         ibuf_wr_valid,
  input  logic         ibuf_wr_buf,
  input  logic [1:0]   ibuf_wr_word,
  input  logic [511:0] ibuf_wr_data,
  input  logic         ibuf_wr_error,
  input  logic         ibuf_go_valid,
  input  logic         ibuf_go_buf,
  input  logic [23:0]  ibuf_go_qp,
  input  logic [3:0]   ibuf_go_type,
  input  logic [2:0]   ibuf_go_class,
  input  logic [1:0]   ibuf_go_status,
  output logic         count_fill,
  output logic         busy
);

  localparam int CHUNKS = 64 / LANE_BYTES;
  localparam int CHUNK_BITS = (CHUNKS == 4) ? 2 : 1;
  localparam int SHIFT_BITS = (LANE_BYTES == 64) ? 6 : (LANE_BYTES == 32) ? 5 : 4;
  localparam logic [CHUNK_BITS-1:0] LAST_CHUNK = CHUNK_BITS'(CHUNKS - 1);
  // with one chunk a beat the chunk counter is a bit that stays 0. its step is
  // then 0, so that the other value reads no bits past the end of a word
  localparam int CHUNK_STEP = (CHUNKS == 1) ? 0 : LANE_BYTES;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // image buffers
  logic [1:0]             owned;
  logic [1:0]             owned_next;
  logic [1:0]             drained;
  logic [1:0]             drained_next;
  logic [1:0]             sticky_error;
  logic [511:0]           image_word [2][4];
  logic [1:0][3:0][511:0] image;
  logic [7:0]             word_gated_clk;
  logic [23:0]            image_qp [2];
  logic [3:0]             image_type [2];
  logic [2:0]             image_class [2];
  logic [1:0]             image_status [2];
  logic [1:0]             release_buffer;

  // images in go order, head first
  logic [1:0]             queue_valid;
  logic                   queue_buffer [2];
  logic                   queue_pop;

  // issue
  logic                   advance;
  logic                   issue_buffer;
  logic                   issue_status_only;
  logic                   issue_raw;
  logic [1:0]             issue_beat;
  logic [CHUNK_BITS-1:0]  issue_chunk;
  logic                   issue_first;
  logic                   issue_last;
  logic                   issue_beat_end;
  logic [LANE_BYTES-1:0]  issue_mask;
  logic                   issue_gap;
  logic                   issue_valid;
  logic                   gap_inserted;

  // offsets and shifts
  logic                   count_valid;
  logic                   count_buffer;
  logic [1:0]             count_beat;
  logic [CHUNK_BITS-1:0]  count_chunk;
  logic                   count_first;
  logic                   count_last;
  logic                   count_beat_end;
  logic                   count_raw;
  logic                   count_status_only;
  logic [LANE_BYTES-1:0][SHIFT_BITS-1:0] count_shift;
  logic [SHIFT_BITS:0]    count_zeros;

  // window and scatter control
  logic                   place_valid;
  logic                   place_buffer;
  logic [1:0]             place_beat;
  logic [CHUNK_BITS-1:0]  place_chunk;
  logic                   place_first;
  logic                   place_last;
  logic                   place_beat_end;
  logic                   place_raw;
  logic                   place_status_only;
  logic [LANE_BYTES-1:0][SHIFT_BITS-1:0] place_shift;
  logic                   place_gated_clk;
  logic [SHIFT_BITS:0]    place_count;
  logic [7:0]             place_position;
  logic [7:0]             position_end;
  logic [7:0]             start_position;
  logic [LANE_BYTES-1:0][7:0] window;

  // restore
  logic                   restore_valid;
  logic [1:0]             restore_beat;
  logic [CHUNK_BITS-1:0]  restore_chunk;
  logic                   restore_last;
  logic                   restore_beat_end;
  logic                   restore_raw;
  logic                   restore_status_only;
  logic [23:0]            restore_qp;
  logic [3:0]             restore_type;
  logic [1:0]             restore_status;
  logic [63:0]            restore_field_mask;
  logic [63:0]            place_field_mask;
  logic [LANE_BYTES-1:0][7:0] expanded;
  logic [8*LANE_BYTES-1:0] template_chunk;
  logic [8*LANE_BYTES-1:0] field_chunk;
  logic [8*LANE_BYTES-1:0] restored;
  logic [511:0]           beat_data;
  logic                   push;

  // template copy B
  logic                   template_needed;
  logic [5:0]             template_read_addr;
  logic                   template_fire;
  logic [5:0]             template_addr;
  logic [511:0]           template_word;

  // fill port, output register and one spare
  logic                   pop;
  logic                   load_output;
  logic                   spare_valid;
  logic                   spare_next;
  logic                   push_next;
  logic                   advance_next;
  logic                   load_spare;
  logic [511:0]           spare_data;
  logic [23:0]            spare_qp;
  logic [3:0]             spare_type;
  logic [1:0]             spare_status;
  logic                   spare_last;
  logic                   output_last;
  logic                   output_gated_clk;
  logic                   spare_gated_clk;

  // an image gives up its buffer when its last chunk issues, though the count and place stages
  // still read it. drained means that a write at the end of the next cycle is safe, and the
  // copy engine, which may claim an open buffer, holds its reads until then
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      owned_next[b] = owned[b];
      if (queue_pop && issue_buffer == 1'(b)) begin
        owned_next[b] = 1'b0;
      end
      if (ibuf_claim_valid && ibuf_claim_buf == 1'(b)) begin
        owned_next[b] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drained_next[b] = 1'b1;
      if (queue_pop && issue_buffer == 1'(b)) begin
        drained_next[b] = 1'b0;
      end
      if (count_valid && count_last && count_buffer == 1'(b) && !(advance && advance_next)) begin
        drained_next[b] = 1'b0;
      end
      if (place_valid && place_last && place_buffer == 1'(b) && !advance && !advance_next) begin
        drained_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= 2'b00;
      drained <= 2'b11;
      ibuf_free <= 2'b11;
      ibuf_draining <= 1'b0;
    end else begin
      owned <= owned_next;
      drained <= drained_next;
      ibuf_free <= ~owned_next & drained_next;
      ibuf_draining <= |(owned_next & ~drained_next);
    end
  end

  assign ibuf_open = ~owned;

  // an error stays with the buffer until its image leaves the place stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_error <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (ibuf_wr_valid && ibuf_wr_buf == 1'(b) && ibuf_wr_error) begin
          sticky_error[b] <= 1'b1;
        end else if (release_buffer[b]) begin
          sticky_error[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 4; w++) begin : g_word
      ccc_icg u_gate (
        .clk     (clk),
        .en      (ibuf_wr_valid && ibuf_wr_buf == 1'(b) && ibuf_wr_word == 2'(w)),
        .test_en (scan_en),
        .gclk    (word_gated_clk[4*b+w])
      );

      logic [511:0] data;

      always_ff @(posedge word_gated_clk[4*b+w]) begin
        data <= ibuf_wr_data;
      end

      assign image_word[b][w] = data;
      assign image[b][w] = data;
    end

    always_ff @(posedge clk) begin
      if (ibuf_go_valid && ibuf_go_buf == 1'(b)) begin
        image_qp[b] <= ibuf_go_qp;
        image_type[b] <= ibuf_go_type;
        image_class[b] <= ibuf_go_class;
        image_status[b] <= ibuf_go_status;
      end
    end
  end

  // go order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      if (queue_pop) begin
        queue_valid[0] <= queue_valid[1] || ibuf_go_valid;
        queue_valid[1] <= queue_valid[1] && ibuf_go_valid;
      end else if (ibuf_go_valid) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_buffer[0] <= queue_valid[1] ? queue_buffer[1] : ibuf_go_buf;
      queue_buffer[1] <= ibuf_go_buf;
    end else if (ibuf_go_valid) begin
      if (queue_valid[0]) begin
        queue_buffer[1] <= ibuf_go_buf;
      end else begin
        queue_buffer[0] <= ibuf_go_buf;
      end
    end
  end

  // issue one chunk a cycle from the oldest complete image
  assign issue_buffer = queue_buffer[0];
  assign issue_status_only = sticky_error[issue_buffer] || image_status[issue_buffer] != STATUS_OK;
  assign issue_raw = image_class[issue_buffer] == 3'd7;
  assign issue_first = issue_beat == 2'd0 && issue_chunk == '0;
  assign issue_beat_end = issue_status_only || issue_chunk == LAST_CHUNK;
  assign issue_last = issue_status_only || (issue_beat == 2'd3 && issue_chunk == LAST_CHUNK);

  always_comb begin
    if (issue_status_only) begin
      issue_mask = '0;
    end else if (issue_raw) begin
      issue_mask = '1;
    end else begin
      issue_mask = image_word[issue_buffer][0][64*issue_beat + LANE_BYTES*issue_chunk +: LANE_BYTES];
    end
  end

  // a pending template write holds the next compressed image back for one cycle
  assign issue_gap = tmpl_wr_valid && !tmpl_wr_done && !gap_inserted && issue_first && !issue_raw && !issue_status_only;
  assign issue_valid = queue_valid[0] && !issue_gap;
  assign queue_pop = advance && issue_valid && issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_beat <= 2'd0;
      issue_chunk <= '0;
      gap_inserted <= 1'b0;
    end else begin
      if (advance && issue_valid) begin
        if (issue_last) begin
          issue_beat <= 2'd0;
          issue_chunk <= '0;
        end else if (issue_chunk == LAST_CHUNK) begin
          issue_chunk <= '0;
          issue_beat <= issue_beat + 2'd1;
        end else begin
          issue_chunk <= issue_chunk + 1'b1;
        end
      end
      if (template_fire) begin
        gap_inserted <= 1'b0;
      end else if (advance && queue_valid[0] && issue_gap) begin
        gap_inserted <= 1'b1;
      end
    end
  end

  ccc_zero_count #(
    .WIDTH      (LANE_BYTES),
    .SHIFT_BITS (SHIFT_BITS)
  ) u_zero_count (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance),
    .mask    (issue_mask),
    .shift   (count_shift),
    .zeros   (count_zeros)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      place_valid <= 1'b0;
      restore_valid <= 1'b0;
    end else if (advance) begin
      count_valid <= issue_valid;
      place_valid <= count_valid;
      restore_valid <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      count_buffer <= issue_buffer;
      count_beat <= issue_beat;
      count_chunk <= issue_chunk;
      count_first <= issue_first;
      count_last <= issue_last;
      count_beat_end <= issue_beat_end;
      count_raw <= issue_raw;
      count_status_only <= issue_status_only;
      place_buffer <= count_buffer;
      place_beat <= count_beat;
      place_chunk <= count_chunk;
      place_first <= count_first;
      place_last <= count_last;
      place_beat_end <= count_beat_end;
      place_raw <= count_raw;
      place_status_only <= count_status_only;
      place_count <= (SHIFT_BITS + 1)'(LANE_BYTES) - count_zeros;
      restore_beat <= place_beat;
      restore_chunk <= place_chunk;
      restore_last <= place_last;
      restore_beat_end <= place_beat_end;
      restore_raw <= place_raw;
      restore_status_only <= place_status_only;
    end
  end

  ccc_icg u_place_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (place_gated_clk)
  );

  always_ff @(posedge place_gated_clk) begin
    place_shift <= count_shift;
  end

  // running byte offset into the image
  assign start_position = place_valid ? place_position + 8'(place_count) : position_end;

  always_ff @(posedge clk) begin
    if (advance && count_valid) begin
      place_position <= count_first ? (count_raw ? 8'd0 : 8'd32) : start_position;
    end
    if (advance && place_valid) begin
      position_end <= place_position + 8'(place_count);
    end
  end

  always_comb begin
    release_buffer = 2'b00;
    if (advance && place_valid && place_last) begin
      release_buffer[place_buffer] = 1'b1;
    end
  end

  ccc_unpacker #(
    .LANE_BYTES (LANE_BYTES),
    .SHIFT_BITS (SHIFT_BITS)
  ) u_unpacker (
    .image    (image),
    .buffer   (place_buffer),
    .position (place_position),
    .count    (place_count),
    .window   (window)
  );

  ccc_expand #(
    .WIDTH      (LANE_BYTES),
    .SHIFT_BITS (SHIFT_BITS)
  ) u_expand (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (advance),
    .shift    (place_shift),
    .data_in  (window),
    .data_out (expanded)
  );

  // response fields, taken when an image's first chunk moves to the last stage
  always_comb begin
    place_field_mask = '1;
    for (int t = 0; t < 12; t++) begin
      if (image_type[place_buffer] == 4'(t)) begin
        place_field_mask = field_masks[64*t +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && place_valid && place_first) begin
      restore_qp <= image_qp[place_buffer];
      restore_type <= image_type[place_buffer];
      restore_status <= sticky_error[place_buffer] ? STATUS_ERROR : image_status[place_buffer];
      restore_field_mask <= place_field_mask;
    end
  end

  // xor with the template and clear unused fields, without the xor for raw images
  always_comb begin
    for (int b = 0; b < LANE_BYTES; b++) begin
      field_chunk[8*b +: 8] = {8{restore_field_mask[6'(16*restore_beat + (CHUNK_STEP*restore_chunk + b) / 4)]}};
    end
    template_chunk = template_word[8*CHUNK_STEP*restore_chunk +: 8*LANE_BYTES];
    if (restore_raw) begin
      restored = expanded & field_chunk;
    end else begin
      restored = (expanded ^ template_chunk) & field_chunk;
    end
  end

  if (CHUNKS == 1) begin : g_whole
    assign beat_data = restore_status_only ? 512'd0 : restored;
  end else begin : g_chunked
    logic [511-8*LANE_BYTES:0] assembled;
    logic                      assembled_gated_clk;

    ccc_icg u_gate (
      .clk     (clk),
      .en      (advance && restore_valid && !restore_beat_end),
      .test_en (scan_en),
      .gclk    (assembled_gated_clk)
    );

    // each chunk has its own fixed slice. a slice at a variable offset comes
    // back from Yosys as a select below bit zero, which Verilator misreads.
    always_ff @(posedge assembled_gated_clk) begin
      for (int c = 0; c < CHUNKS - 1; c++) begin
        if (restore_chunk == CHUNK_BITS'(c)) begin
          assembled[8*LANE_BYTES*c +: 8*LANE_BYTES] <= restored;
        end
      end
    end

    always_comb begin
      beat_data = {restored, assembled};
      if (restore_status_only) begin
        beat_data = '0;
      end
    end
  end

  // the template word of the chunk that is in the last stage next cycle is
  // read every cycle, so a stalled chunk reads its word again. chunks of an
  // image follow each other without a gap, so a write can only land in the
  // gap that the issue leaves before an image.
  always_comb begin
    if (advance) begin
      template_needed = place_valid && !place_raw && !place_status_only;
      template_read_addr = {image_type[place_buffer], place_beat};
    end else begin
      template_needed = restore_valid && !restore_raw && !restore_status_only;
      template_read_addr = {restore_type, restore_beat};
    end
  end

  assign template_fire = tmpl_wr_valid && !tmpl_wr_done && !template_needed;
  assign template_addr = template_fire ? tmpl_wr_addr : template_read_addr;

  ccc_template_ram u_template (
    .clk   (clk),
    .ce    (template_fire || template_needed),
    .we    (template_fire),
    .addr  (template_addr),
    .wdata (tmpl_wr_data),
    .rdata (template_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmpl_wr_done <= 1'b0;
    end else begin
      tmpl_wr_done <= template_fire;
    end
  end

  // output register and spare. the pipeline moves only when both can take
  // what the last stage holds, so fill_ready reaches no further than these.
  assign push = restore_valid && restore_beat_end;
  assign advance = 2'(fill_valid) + 2'(spare_valid) + 2'(push) <= 2'd2;
  assign pop = fill_valid && fill_ready;
  assign load_output = !fill_valid || pop;
  assign load_spare = !load_output || spare_valid;
  assign spare_next = load_output ? spare_valid && advance && push : spare_valid || (advance && push);

  // whether the pipeline moves in the next cycle
  assign push_next = advance ? place_valid && place_beat_end : push;
  assign advance_next = !(spare_next && push_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      spare_valid <= 1'b0;
      count_fill <= 1'b0;
    end else begin
      if (load_output) begin
        fill_valid <= spare_valid || (advance && push);
      end
      spare_valid <= spare_next;
      count_fill <= pop && output_last;
    end
  end

  ccc_icg u_output_gate (
    .clk     (clk),
    .en      (load_output),
    .test_en (scan_en),
    .gclk    (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    if (spare_valid) begin
      fill_data <= spare_data;
      fill_qp <= spare_qp;
      fill_type <= spare_type;
      fill_status <= spare_status;
      output_last <= spare_last;
    end else begin
      fill_data <= beat_data;
      fill_qp <= restore_qp;
      fill_type <= restore_type;
      fill_status <= restore_status;
      output_last <= restore_last;
    end
  end

  ccc_icg u_spare_gate (
    .clk     (clk),
    .en      (advance && push && load_spare),
    .test_en (scan_en),
    .gclk    (spare_gated_clk)
  );

  always_ff @(posedge spare_gated_clk) begin
    spare_data <= beat_data;
    spare_qp <= restore_qp;
    spare_type <= restore_type;
    spare_status <= restore_status;
    spare_last <= restore_last;
  end

  assign busy = owned != 2'b00 || count_valid || place_valid || restore_valid || fill_valid || spare_valid;

endmodule
