module ccc_lane_spill #(
  parameter int LANE_BYTES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         spill_valid,
  output logic         spill_ready,
  input  logic [23:0]  spill_qp,
  input  logic [3:0]   spill_type,
  input  logic [511:0] spill_data,
  input  logic         drain,
  input  logic [767:0] field_masks,
  input  logic         tmpl_wr_valid,
  input  logic [5:0]   tmpl_wr_addr,
  input  logic [511:0] tmpl_wr_data,
  output logic         tmpl_wr_done,
  input  logic         line_avail,
  input  logic [3:0]   line_id,
  output logic         line_take,
  output logic [23:0]  take_qp,
  output logic [3:0]   take_type,
  output logic         buf_wr_valid,
  output logic [5:0]   buf_wr_addr,
  output logic [511:0] buf_wr_data,
  output logic [63:0]  buf_wr_mask,
  input  logic         buf_wr_ready,
  output logic         size_valid,
  output logic [3:0]   size_line,
  output logic [2:0]   size_class,
  output logic         img_ending,
  output logic         img_done,
  output logic [3:0]   img_line,
  output logic [2:0]   img_class,
  output logic         count_spill,
  output logic         count_raw,
  output logic         busy
);

  localparam int CHUNKS = 64 / LANE_BYTES;
  localparam int CHUNK_BITS = (CHUNKS == 4) ? 2 : 1;
  localparam int SHIFT_BITS = (LANE_BYTES == 64) ? 6 : (LANE_BYTES == 32) ? 5 : 4;
  localparam logic [CHUNK_BITS-1:0] LAST_CHUNK = CHUNK_BITS'(CHUNKS - 1);
  localparam int FIFO_DEPTH = 3;
  // with one chunk a beat the chunk counter is a bit that stays 0. its step is
  // then 0, so that the other value reads no bits past the end of a word
  localparam int CHUNK_STEP = (CHUNKS == 1) ? 0 : LANE_BYTES;

  // input queue
  logic         accept;
  logic [1:0]   accept_beat;
  logic         context_parity;
  logic         incoming_parity;
  logic [3:0]   incoming_type;
  logic [1:0]   entry_valid;
  logic [511:0] entry_data [2];
  logic [1:0]   entry_beat [2];
  logic [3:0]   entry_type [2];
  logic [1:0]   entry_parity;
  logic [1:0]   entry_gated_clk;
  logic         write_entry;
  logic         read_entry;
  logic [1:0]   entry_valid_next;
  logic [1:0]   accept_beat_next;
  logic         head_valid;
  logic [511:0] head_data;
  logic [1:0]   head_beat;
  logic [3:0]   head_type;
  logic         head_parity;
  logic         head_big;
  logic         head_slot_free;
  logic         head_advance;

  // template copy A
  logic         template_mid;
  logic         template_hold;
  logic         template_read;
  logic         template_fire;
  logic         template_ce;
  logic [5:0]   template_addr;
  logic [511:0] template_word;

  // xor and byte mask
  logic         xor_valid;
  logic [1:0]   xor_beat;
  logic         xor_parity;
  logic         xor_big;
  logic [511:0] xor_raw;
  logic [63:0]  field_mask;
  logic [63:0]  head_field_mask;
  logic [511:0] field_bits;
  logic [511:0] xor_data;
  logic [63:0]  xor_mask;

  // one-context staging
  logic [3:0]   slot_full;
  logic [3:0]   slot_parity;
  logic [511:0] slot_raw [4];
  logic [511:0] slot_xor [4];
  logic [63:0]  slot_mask [4];
  logic [3:0]   slot_gated_clk;

  // size decision
  logic         count_valid;
  logic [1:0]   count_beat;
  logic         count_parity;
  logic         count_big;
  logic [63:0]  count_mask;
  logic [6:0]   beat_nonzero;
  logic [7:0]   nonzero_sum;
  logic [7:0]   threshold;
  logic         decide_raw;
  logic         class_valid;
  logic         class_parity;
  logic         class_raw;
  logic [7:0]   class_total;
  logic [1:0]   context_raw;
  logic [2:0]   class_code;
  logic [2:0]   context_class [2];
  logic [3:0]   context_line [2];

  // readout
  logic                          advance;
  logic [1:0]                    read_beat;
  logic [CHUNK_BITS-1:0]         read_chunk;
  logic                          context_ready;
  logic                          can_read;
  logic                          read_now;
  logic                          read_frees;
  logic [8*LANE_BYTES-1:0]       slot_raw_chunk;
  logic [8*LANE_BYTES-1:0]       slot_xor_chunk;
  logic [LANE_BYTES-1:0]         slot_mask_chunk;

  logic                          stage0_valid;
  logic [8*LANE_BYTES-1:0]       stage0_raw;
  logic [8*LANE_BYTES-1:0]       stage0_xor;
  logic [LANE_BYTES-1:0]         stage0_mask;
  logic                          stage0_parity;
  logic                          stage0_first;
  logic                          stage0_last;
  logic                          stage0_gated_clk;

  logic [255:0]                  header;
  logic                          header_gated_clk;

  logic                          stage1_valid;
  logic [8*LANE_BYTES-1:0]       stage1_raw;
  logic [8*LANE_BYTES-1:0]       stage1_xor;
  logic                          stage1_parity;
  logic                          stage1_first;
  logic                          stage1_last;
  logic                          stage1_gated_clk;
  logic [LANE_BYTES-1:0][SHIFT_BITS-1:0] stage1_shift;
  logic [SHIFT_BITS:0]           stage1_zeros;
  logic                          stage1_raw_image;

  logic                          stage2_valid;
  logic [LANE_BYTES-1:0][7:0]    stage2_data;
  logic [LANE_BYTES-1:0][SHIFT_BITS-1:0] stage2_shift;
  logic [SHIFT_BITS:0]           stage2_count;
  logic                          stage2_parity;
  logic                          stage2_first;
  logic                          stage2_last;
  logic                          stage2_raw_image;
  logic [3:0]                    stage2_line;
  logic                          stage2_gated_clk;
  logic [LANE_BYTES-1:0][7:0]    compacted;

  // packer and write queue
  logic [1:0]   push_count;
  logic [511:0] push_first_data;
  logic [1:0]   push_first_word;
  logic         push_first_last;
  logic [511:0] push_second_data;
  logic [1:0]   push_second_word;
  logic         push_second_last;
  logic [3:0]   push_line;
  logic [2:0]   push_class;
  logic         packer_busy;

  logic [1:0]   fifo_count;
  logic [1:0]   fifo_read;
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_write_second;
  logic [1:0]   pushes;
  logic         pop;
  logic [511:0] fifo_data [4];
  logic [1:0]   fifo_word [4];
  logic [3:0]   fifo_line [4];
  logic [2:0]   fifo_class [4];
  logic [3:0]   fifo_last;
  logic [FIFO_DEPTH-1:0] fifo_load;
  logic [FIFO_DEPTH-1:0] fifo_take_second;
  logic [FIFO_DEPTH-1:0] fifo_gated_clk;

  // spill port, two entries used in turn so that the port data goes straight into flops
  assign accept = spill_valid && spill_ready;
  assign incoming_parity = (accept_beat == 2'd0) ? !context_parity : context_parity;
  assign incoming_type = (accept_beat == 2'd0) ? spill_type : take_type;

  assign head_valid = entry_valid[read_entry];
  assign head_data = entry_data[read_entry];
  assign head_beat = entry_beat[read_entry];
  assign head_type = entry_type[read_entry];
  assign head_parity = entry_parity[read_entry];
  assign head_big = head_type[3] && head_type[2];

  always_comb begin
    entry_valid_next = entry_valid;
    if (head_advance) begin
      entry_valid_next[read_entry] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[write_entry] = 1'b1;
    end
  end

  assign accept_beat_next = accept_beat + 2'(accept);

  // ready needs a free entry, a line for a last beat and no drain for a first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      accept_beat <= 2'd0;
      context_parity <= 1'b0;
      spill_ready <= 1'b0;
      line_take <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_entry <= write_entry ^ accept;
      read_entry <= read_entry ^ head_advance;
      accept_beat <= accept_beat_next;
      if (accept) begin
        context_parity <= incoming_parity;
      end
      spill_ready <= (entry_valid_next != 2'b11)
                     && (accept_beat_next != 2'd0 || !drain)
                     && (accept_beat_next != 2'd3 || line_avail);
      line_take <= accept && accept_beat == 2'd3;
    end
  end

  assign count_spill = line_take;

  always_ff @(posedge clk) begin
    if (accept && accept_beat == 2'd0) begin
      take_qp <= spill_qp;
      take_type <= spill_type;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && accept_beat == 2'd3) begin
      context_line[context_parity] <= line_id;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    ccc_icg u_gate (
      .clk     (clk),
      .en      (accept && write_entry == 1'(e)),
      .test_en (scan_en),
      .gclk    (entry_gated_clk[e])
    );

    logic [511:0] data;
    logic [1:0]   beat;
    logic [3:0]   type_code;
    logic         parity;

    always_ff @(posedge entry_gated_clk[e]) begin
      data <= spill_data;
      beat <= accept_beat;
      type_code <= incoming_type;
      parity <= incoming_parity;
    end

    assign entry_data[e] = data;
    assign entry_beat[e] = beat;
    assign entry_type[e] = type_code;
    assign entry_parity[e] = parity;
  end

  // a beat leaves the queue once its staging slot is free, or is freed this cycle
  assign head_slot_free = !slot_full[head_beat] || (read_frees && read_beat == head_beat);
  assign head_advance = head_valid && head_slot_free && !template_hold;

  // a write waits for a context boundary and takes the port for one cycle
  assign template_hold = tmpl_wr_valid && !tmpl_wr_done && !template_mid && head_valid && !head_big && head_beat == 2'd0;
  assign template_read = head_advance && !head_big;
  assign template_fire = tmpl_wr_valid && !tmpl_wr_done && !template_mid && !template_read;
  assign template_ce = template_fire || template_read;
  assign template_addr = template_fire ? tmpl_wr_addr : {head_type, head_beat};

  ccc_template_ram u_template (
    .clk   (clk),
    .ce    (template_ce),
    .we    (template_fire),
    .addr  (template_addr),
    .wdata (tmpl_wr_data),
    .rdata (template_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_mid <= 1'b0;
      tmpl_wr_done <= 1'b0;
    end else begin
      if (template_read) begin
        template_mid <= head_beat != 2'd3;
      end
      tmpl_wr_done <= template_fire;
    end
  end

  // field mask of the context, taken with its first beat
  always_comb begin
    head_field_mask = '1;
    for (int t = 0; t < 12; t++) begin
      if (head_type == 4'(t)) begin
        head_field_mask = field_masks[64*t +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance && head_beat == 2'd0) begin
      field_mask <= head_field_mask;
    end
  end

  // xor with the template word as it leaves the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xor_valid <= 1'b0;
    end else begin
      xor_valid <= head_advance;
    end
  end

  always_ff @(posedge clk) begin
    xor_beat <= head_beat;
    xor_parity <= head_parity;
    xor_big <= head_big;
    xor_raw <= head_data;
  end

  // beat b holds fields 16b to 16b+15
  always_comb begin
    for (int f = 0; f < 16; f++) begin
      field_bits[32*f +: 32] = {32{field_mask[16*xor_beat + f]}};
    end
  end

  assign xor_data = (xor_raw ^ template_word) & field_bits;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      xor_mask[b] = xor_data[8*b +: 8] != 8'h00;
    end
  end

  // staging slots, one for each beat of a context
  for (genvar s = 0; s < 4; s++) begin : g_slot
    ccc_icg u_gate (
      .clk     (clk),
      .en      (xor_valid && xor_beat == 2'(s)),
      .test_en (scan_en),
      .gclk    (slot_gated_clk[s])
    );

    logic [511:0] raw;
    logic [511:0] xored;
    logic [63:0]  mask;
    logic         parity;

    always_ff @(posedge slot_gated_clk[s]) begin
      raw <= xor_raw;
      xored <= xor_data;
      mask <= xor_mask;
      parity <= xor_parity;
    end

    assign slot_raw[s] = raw;
    assign slot_xor[s] = xored;
    assign slot_mask[s] = mask;
    assign slot_parity[s] = parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (read_frees && read_beat == 2'(s)) begin
          slot_full[s] <= 1'b0;
        end else if (xor_valid && xor_beat == 2'(s)) begin
          slot_full[s] <= 1'b1;
        end
      end
    end
  end

  // size decision, one cycle after each beat is staged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= xor_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_beat <= xor_beat;
    count_parity <= xor_parity;
    count_big <= xor_big;
    count_mask <= xor_mask;
  end

  always_comb begin
    logic [1:0] pairs [32];
    logic [2:0] fours [16];
    logic [3:0] eights [8];
    logic [4:0] sixteens [4];
    logic [5:0] halves [2];

    for (int i = 0; i < 32; i++) begin
      pairs[i] = 2'(count_mask[2*i]) + 2'(count_mask[2*i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      fours[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      eights[i] = 4'(fours[2*i]) + 4'(fours[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      sixteens[i] = 5'(eights[2*i]) + 5'(eights[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = 6'(sixteens[2*i]) + 6'(sixteens[2*i+1]);
    end
    beat_nonzero = 7'(halves[0]) + 7'(halves[1]);
  end

  // raw when more than 192 nonzero bytes, or for the reserved types
  assign threshold = 8'd192 - nonzero_sum;
  assign decide_raw = count_big || (8'(beat_nonzero) > threshold);

  always_ff @(posedge clk) begin
    if (count_valid) begin
      nonzero_sum <= (count_beat == 2'd0) ? 8'(beat_nonzero) : nonzero_sum + 8'(beat_nonzero);
    end
    if (count_valid && count_beat == 2'd3) begin
      context_raw[count_parity] <= decide_raw;
    end
    class_parity <= count_parity;
    class_raw <= decide_raw;
    class_total <= nonzero_sum + 8'(beat_nonzero);
    if (class_valid) begin
      context_class[class_parity] <= class_code;
    end
  end

  assign class_code = class_raw ? 3'd7 : 3'((class_total + 8'd31) >> 5);

  // the writeback asks for an address as soon as the class is known
  assign size_valid = class_valid;
  assign size_line = context_line[class_parity];
  assign size_class = class_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      count_raw <= 1'b0;
    end else begin
      class_valid <= count_valid && count_beat == 2'd3;
      count_raw <= count_valid && count_beat == 2'd3 && decide_raw;
    end
  end

  // readout of a context starts in the cycle its last beat is staged, and the
  // choice between raw and compressed data is made two stages later, once the
  // size decision is known. reading any later costs full rate.
  assign context_ready = slot_full[3] || (xor_valid && xor_beat == 2'd3);
  assign can_read = slot_full[read_beat] && (read_beat != 2'd0 || read_chunk != '0 || context_ready);
  assign read_now = advance && can_read;
  assign read_frees = read_now && read_chunk == LAST_CHUNK;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 2'd0;
      read_chunk <= '0;
    end else if (read_now) begin
      if (read_chunk == LAST_CHUNK) begin
        read_chunk <= '0;
        read_beat <= read_beat + 2'd1;
      end else begin
        read_chunk <= read_chunk + 1'b1;
      end
    end
  end

  always_comb begin
    slot_raw_chunk = slot_raw[read_beat][8*CHUNK_STEP*read_chunk +: 8*LANE_BYTES];
    slot_xor_chunk = slot_xor[read_beat][8*CHUNK_STEP*read_chunk +: 8*LANE_BYTES];
    slot_mask_chunk = slot_mask[read_beat][CHUNK_STEP*read_chunk +: LANE_BYTES];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage0_valid <= can_read;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage0_parity <= slot_parity[read_beat];
      stage0_first <= read_beat == 2'd0 && read_chunk == '0;
      stage0_last <= read_beat == 2'd3 && read_chunk == LAST_CHUNK;
      stage1_parity <= stage0_parity;
      stage1_first <= stage0_first;
      stage1_last <= stage0_last;
      stage2_parity <= stage1_parity;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_raw_image <= stage1_raw_image;
      stage2_line <= context_line[stage1_parity];
      stage2_count <= stage1_raw_image ? (SHIFT_BITS + 1)'(LANE_BYTES) : (SHIFT_BITS + 1)'(LANE_BYTES) - stage1_zeros;
    end
  end

  ccc_icg u_stage0_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (stage0_gated_clk)
  );

  always_ff @(posedge stage0_gated_clk) begin
    stage0_raw <= slot_raw_chunk;
    stage0_xor <= slot_xor_chunk;
    stage0_mask <= slot_mask_chunk;
  end

  // the header is taken as the first chunk moves on. with one chunk a beat,
  // slot 0 may hold the next context by then, so its mask comes from stage 0.
  ccc_icg u_header_gate (
    .clk     (clk),
    .en      (advance && stage0_valid && stage0_first),
    .test_en (scan_en),
    .gclk    (header_gated_clk)
  );

  always_ff @(posedge header_gated_clk) begin
    header[255:64] <= {slot_mask[3], slot_mask[2], slot_mask[1]};
    header[63:0] <= (CHUNKS == 1) ? 64'(stage0_mask) : slot_mask[0];
  end

  ccc_zero_count #(
    .WIDTH      (LANE_BYTES),
    .SHIFT_BITS (SHIFT_BITS)
  ) u_zero_count (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance),
    .mask    (stage0_mask),
    .shift   (stage1_shift),
    .zeros   (stage1_zeros)
  );

  ccc_icg u_stage1_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (stage1_gated_clk)
  );

  always_ff @(posedge stage1_gated_clk) begin
    stage1_raw <= stage0_raw;
    stage1_xor <= stage0_xor;
  end

  assign stage1_raw_image = context_raw[stage1_parity];

  ccc_icg u_stage2_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (stage2_gated_clk)
  );

  always_ff @(posedge stage2_gated_clk) begin
    stage2_data <= stage1_raw_image ? stage1_raw : stage1_xor;
    stage2_shift <= stage1_raw_image ? '0 : stage1_shift;
  end

  ccc_compact #(
    .WIDTH      (LANE_BYTES),
    .SHIFT_BITS (SHIFT_BITS)
  ) u_compact (
    .data_in  (stage2_data),
    .shift    (stage2_shift),
    .data_out (compacted)
  );

  ccc_packer #(
    .LANE_BYTES (LANE_BYTES),
    .SHIFT_BITS (SHIFT_BITS)
  ) u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .in_valid    (stage2_valid),
    .in_data     (compacted),
    .in_count    (stage2_count),
    .in_first    (stage2_first),
    .in_last     (stage2_last),
    .in_raw      (stage2_raw_image),
    .in_class    (context_class[stage2_parity]),
    .in_line     (stage2_line),
    .header      (header),
    .push_count  (push_count),
    .first_data  (push_first_data),
    .first_word  (push_first_word),
    .first_last  (push_first_last),
    .second_data (push_second_data),
    .second_word (push_second_word),
    .second_last (push_second_last),
    .push_line   (push_line),
    .push_class  (push_class),
    .busy        (packer_busy)
  );

  // write queue of three words. the pipeline moves only while the queue can
  // take what the packer holds, which keeps buf_wr_ready off the wide enables.
  assign advance = 3'(fifo_count) + 3'(push_count) <= 3'(FIFO_DEPTH);
  assign pushes = advance ? push_count : 2'd0;
  assign pop = buf_wr_valid && buf_wr_ready;
  assign fifo_write_second = (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_take_second[i] = pushes == 2'd2 && fifo_write_second == 2'(i);
      fifo_load[i] = (pushes != 2'd0 && fifo_write == 2'(i)) || fifo_take_second[i];
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    ccc_icg u_gate (
      .clk     (clk),
      .en      (fifo_load[i]),
      .test_en (scan_en),
      .gclk    (fifo_gated_clk[i])
    );

    logic [511:0] data;
    logic [1:0]   word;
    logic         last;
    logic [3:0]   line;
    logic [2:0]   class_code;

    always_ff @(posedge fifo_gated_clk[i]) begin
      data <= fifo_take_second[i] ? push_second_data : push_first_data;
      word <= fifo_take_second[i] ? push_second_word : push_first_word;
      last <= fifo_take_second[i] ? push_second_last : push_first_last;
      line <= push_line;
      class_code <= push_class;
    end

    assign fifo_data[i] = data;
    assign fifo_word[i] = word;
    assign fifo_last[i] = last;
    assign fifo_line[i] = line;
    assign fifo_class[i] = class_code;
  end

  // the read pointer never reaches 3. entry 3 repeats entry 2, so that no read
  // passes the end and the pointer's high bit alone picks entry 2
  assign fifo_data[3] = fifo_data[2];
  assign fifo_word[3] = fifo_word[2];
  assign fifo_last[3] = fifo_last[2];
  assign fifo_line[3] = fifo_line[2];
  assign fifo_class[3] = fifo_class[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      img_done <= 1'b0;
    end else begin
      fifo_count <= fifo_count - 2'(pop) + pushes;
      if (pop) begin
        fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
      end
      if (pushes == 2'd1) begin
        fifo_write <= fifo_write_second;
      end else if (pushes == 2'd2) begin
        fifo_write <= (fifo_write_second == 2'd2) ? 2'd0 : fifo_write_second + 2'd1;
      end
      img_done <= img_ending;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      img_line <= fifo_line[fifo_read];
      img_class <= fifo_class[fifo_read];
    end
  end

  assign img_ending = pop && fifo_last[fifo_read];
  assign buf_wr_valid = fifo_count != 2'd0;
  assign buf_wr_addr = {fifo_line[fifo_read], fifo_word[fifo_read]};
  assign buf_wr_data = fifo_data[fifo_read];
  assign buf_wr_mask = '1;

  assign busy = accept_beat != 2'd0 || entry_valid != 2'b00 || xor_valid || count_valid || class_valid
                || slot_full != 4'b0000 || stage0_valid || stage1_valid || stage2_valid || packer_busy
                || fifo_count != 2'd0;

endmodule
