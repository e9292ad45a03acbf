`timescale 1ps/1ps
module ccc_xcheck_lane_tb;
  import ccc_pkg::*;

  localparam logic [3:0] SPILL_TYPE = 4'd1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #417 clk = ~clk;

  logic [1:0]   lane_id = 2'd0;
  logic         drain = 1'b0;
  logic         idle;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         spill_valid = 1'b0;
  logic         spill_ready;
  logic [23:0]  spill_qp = '0;
  logic [3:0]   spill_type = '0;
  logic [511:0] spill_data = '0;
  logic         fillreq_valid = 1'b0;
  logic         fillreq_ready;
  logic [23:0]  fillreq_qp = '0;
  logic [3:0]   fillreq_type = '0;
  logic         fill_valid;
  logic         fill_ready = 1'b1;
  logic [23:0]  fill_qp;
  logic [3:0]   fill_type;
  logic [1:0]   fill_status;
  logic [511:0] fill_data;
  logic         mem_aw_valid;
  logic [57:0]  mem_aw_addr;
  logic [1:0]   mem_aw_len;
  logic         mem_aw_credit = 1'b0;
  logic         mem_w_valid;
  logic [511:0] mem_w_data;
  logic [63:0]  mem_w_strb;
  logic         mem_w_last;
  logic         mem_w_credit = 1'b0;
  logic         mem_b_valid = 1'b0;
  logic [1:0]   mem_b_resp = RESP_OKAY;
  logic         mem_r_valid = 1'b0;
  logic [3:0]   mem_r_line = '0;
  logic [511:0] mem_r_data = '0;
  logic [1:0]   mem_r_resp = RESP_OKAY;
  logic         mem_r_last = 1'b0;
  logic         alc_alloc_valid;
  logic [2:0]   alc_alloc_class;
  logic         alc_alloc_credit = 1'b0;
  logic         alc_grant_valid = 1'b0;
  logic [31:0]  alc_grant_slot = '0;
  logic         alc_lookup_valid;
  logic [23:0]  alc_lookup_qp;
  logic [3:0]   alc_lookup_type;
  logic [3:0]   alc_lookup_line;
  logic         alc_lookup_credit = 1'b0;
  logic         alc_found_valid = 1'b0;
  logic [3:0]   alc_found_line = '0;
  logic [1:0]   alc_found_status = FILL_MISS;
  logic [2:0]   alc_found_class = '0;
  logic         alc_update_valid;
  logic [23:0]  alc_update_qp;
  logic [31:0]  alc_update_slot;
  logic [2:0]   alc_update_class;
  logic [3:0]   alc_update_type;
  logic         alc_update_error;
  logic         alc_update_credit = 1'b0;
  logic         alc_ack_valid = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [13:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         cfg_busy;

  ccc_lane u_dut (.*);

  // allocator and memory answer at once: every request returns its credit the next cycle,
  // lookups of even queue pairs find a raw image and the rest miss

  int unsigned next_slot = 32'h100;
  logic [3:0] read_lines [$];
  int read_beat = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_lines.delete();
      read_beat = 0;
      alc_alloc_credit <= 1'b0;
      alc_grant_valid <= 1'b0;
      alc_lookup_credit <= 1'b0;
      alc_found_valid <= 1'b0;
      alc_update_credit <= 1'b0;
      alc_ack_valid <= 1'b0;
      mem_aw_credit <= 1'b0;
      mem_w_credit <= 1'b0;
      mem_b_valid <= 1'b0;
      mem_r_valid <= 1'b0;
      mem_r_last <= 1'b0;
    end else begin
      alc_alloc_credit <= alc_alloc_valid;
      alc_grant_valid <= alc_alloc_valid;
      alc_grant_slot <= next_slot;
      if (alc_alloc_valid) next_slot += 8;

      alc_lookup_credit <= alc_lookup_valid;
      alc_found_valid <= alc_lookup_valid;
      alc_found_line <= alc_lookup_line;
      alc_found_status <= alc_lookup_qp[0] ? FILL_MISS : FILL_OK;
      alc_found_class <= CLASS_RAW;
      if (alc_lookup_valid && !alc_lookup_qp[0]) read_lines.push_back(alc_lookup_line);

      alc_update_credit <= alc_update_valid;
      alc_ack_valid <= alc_update_valid;

      mem_aw_credit <= mem_aw_valid;
      mem_w_credit <= mem_w_valid;
      mem_b_valid <= mem_w_valid && mem_w_last;
      mem_b_resp <= RESP_OKAY;

      mem_r_valid <= read_lines.size() > 0;
      mem_r_last <= 1'b0;
      if (read_lines.size() > 0) begin
        mem_r_line <= read_lines[0];
        mem_r_data <= {16{8'(read_beat), 8'(read_lines[0]), 16'h3c3c}};
        mem_r_resp <= RESP_OKAY;
        mem_r_last <= read_beat == BEATS - 1;
        read_beat++;
        if (read_beat == BEATS) begin
          void'(read_lines.pop_front());
          read_beat = 0;
        end
      end
    end
  end

  // configuration bus, as the top drives it

  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address[15:2];
    cfg_wdata <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
    repeat (4) @(posedge clk);
    while (cfg_busy) @(posedge clk);
  endtask

  // north traffic

  task automatic spill(input logic [23:0] qp, input int zero_words);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(posedge clk);
      spill_valid <= 1'b1;
      spill_qp <= qp;
      spill_type <= SPILL_TYPE;
      for (int word = 0; word < 16; word++) begin
        spill_data[32*word +: 32] <= word < zero_words ? 32'd0 : {qp[7:0], 8'(beat), 16'(word)};
      end
      do @(posedge clk); while (!spill_ready);
      spill_valid <= 1'b0;
    end
  endtask

  task automatic fill_request(input logic [23:0] qp, input logic [3:0] context_type);
    @(posedge clk);
    fillreq_valid <= 1'b1;
    fillreq_qp <= qp;
    fillreq_type <= context_type;
    do @(posedge clk); while (!fillreq_ready);
    fillreq_valid <= 1'b0;
  endtask

  int spill_beats = 0;
  int fill_beats = 0;

  always @(posedge clk) begin
    if (spill_valid && spill_ready) spill_beats++;
    if (fill_valid && fill_ready) fill_beats++;
    fill_ready <= ($urandom % 8) != 0;
  end

  final begin
    $display("traffic: %0d spill beats, %0d fill beats", spill_beats, fill_beats);
    if (spill_beats == 0 || fill_beats == 0) $error("the lane saw no traffic");
  end

  initial begin
    #10us;
    $fatal(1, "run did not finish within 10 us");
  end

  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (30) @(posedge clk);

    cfg_access(1'b0, 16'h0200, '0);
    cfg_access(1'b1, 16'h0014, 32'h0000_0011);
    for (int context_type = 0; context_type < TYPES; context_type++) begin
      cfg_access(1'b1, 16'(16'h1080 + 8 * context_type), 32'h0f0f_33cc ^ context_type);
      cfg_access(1'b1, 16'(16'h1084 + 8 * context_type), 32'hff00_a5a5 ^ context_type);
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int word = 0; word < 16; word++) cfg_access(1'b1, 16'(16'h1000 + 4 * word), {24'h5a0000, 8'(16 * beat + word)});
      cfg_access(1'b1, 16'h1040, {26'd0, 2'(beat), SPILL_TYPE});
    end

    fork
      for (int number = 0; number < 4; number++) spill(24'(2 * number), 4 * number);
      begin
        repeat (60) @(posedge clk);
        fill_request(24'd0, SPILL_TYPE);
        fill_request(24'd2, SPILL_TYPE);
        fill_request(24'd3, SPILL_TYPE);
        fill_request(24'd8, SPILL_TYPE);
        fill_request(24'd2, 4'd2);
      end
    join
    repeat (200) @(posedge clk);
    cfg_access(1'b0, 16'h0204, '0);
    cfg_access(1'b0, 16'h1080, '0);

    drain <= 1'b1;
    repeat (20) @(posedge clk);
    drain <= 1'b0;

    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (60) @(posedge clk);
    $finish;
  end

endmodule
