`timescale 1ps/1ps
module ccc_xcheck_alloc_tb;
  import ccc_pkg::*;

  localparam int LANES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #417 clk = ~clk;

  // lane side, one set for each lane
  logic        alloc_valid [LANES];
  logic [2:0]  alloc_class [LANES];
  logic        alloc_credit [LANES];
  logic        grant_valid [LANES];
  logic [31:0] grant_slot [LANES];
  logic        lookup_valid [LANES];
  logic [23:0] lookup_qp [LANES];
  logic [3:0]  lookup_type [LANES];
  logic [3:0]  lookup_line [LANES];
  logic        lookup_credit [LANES];
  logic        found_valid [LANES];
  logic [3:0]  found_line [LANES];
  logic [1:0]  found_status [LANES];
  logic [2:0]  found_class [LANES];
  logic        update_valid [LANES];
  logic [23:0] update_qp [LANES];
  logic [31:0] update_slot [LANES];
  logic [2:0]  update_class [LANES];
  logic [3:0]  update_type [LANES];
  logic        update_error [LANES];
  logic        update_credit [LANES];
  logic        ack_valid [LANES];

  // memory side, one set for each port
  logic         ar_valid [2];
  logic [57:0]  ar_addr [2];
  logic [1:0]   ar_len [2];
  logic [7:0]   ar_id [2];
  logic         ar_credit [2];
  logic         wr_valid [2];
  logic [57:0]  wr_addr [2];
  logic [7:0]   wr_id [2];
  logic [511:0] wr_data [2];
  logic [63:0]  wr_strb [2];
  logic         wr_credit [2];
  logic         b_valid [2];
  logic [5:0]   b_id [2];
  logic         b_kind [2];
  logic [1:0]   b_resp [2];
  logic         r_valid [2];
  logic [5:0]   r_id [2];
  logic         r_kind [2];
  logic [511:0] r_data [2];
  logic [1:0]   r_resp [2];
  logic         done_valid [2];
  logic [5:0]   done_id [2];

  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [13:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         cfg_busy;
  logic         drain = 1'b0;
  logic         idle;
  logic         drained;
  logic         err_write;
  logic         err_read;
  logic         err_misaligned;
  logic         err_stack_empty;
  logic [7:0]   scan_out;

  ccc_alloc u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out),
    .lane0_alloc_valid   (alloc_valid[0]),
    .lane0_alloc_class   (alloc_class[0]),
    .lane0_alloc_credit  (alloc_credit[0]),
    .lane0_grant_valid   (grant_valid[0]),
    .lane0_grant_slot    (grant_slot[0]),
    .lane0_lookup_valid  (lookup_valid[0]),
    .lane0_lookup_qp     (lookup_qp[0]),
    .lane0_lookup_type   (lookup_type[0]),
    .lane0_lookup_line   (lookup_line[0]),
    .lane0_lookup_credit (lookup_credit[0]),
    .lane0_found_valid   (found_valid[0]),
    .lane0_found_line    (found_line[0]),
    .lane0_found_status  (found_status[0]),
    .lane0_found_class   (found_class[0]),
    .lane0_update_valid  (update_valid[0]),
    .lane0_update_qp     (update_qp[0]),
    .lane0_update_slot   (update_slot[0]),
    .lane0_update_class  (update_class[0]),
    .lane0_update_type   (update_type[0]),
    .lane0_update_error  (update_error[0]),
    .lane0_update_credit (update_credit[0]),
    .lane0_ack_valid     (ack_valid[0]),
    .lane1_alloc_valid   (alloc_valid[1]),
    .lane1_alloc_class   (alloc_class[1]),
    .lane1_alloc_credit  (alloc_credit[1]),
    .lane1_grant_valid   (grant_valid[1]),
    .lane1_grant_slot    (grant_slot[1]),
    .lane1_lookup_valid  (lookup_valid[1]),
    .lane1_lookup_qp     (lookup_qp[1]),
    .lane1_lookup_type   (lookup_type[1]),
    .lane1_lookup_line   (lookup_line[1]),
    .lane1_lookup_credit (lookup_credit[1]),
    .lane1_found_valid   (found_valid[1]),
    .lane1_found_line    (found_line[1]),
    .lane1_found_status  (found_status[1]),
    .lane1_found_class   (found_class[1]),
    .lane1_update_valid  (update_valid[1]),
    .lane1_update_qp     (update_qp[1]),
    .lane1_update_slot   (update_slot[1]),
    .lane1_update_class  (update_class[1]),
    .lane1_update_type   (update_type[1]),
    .lane1_update_error  (update_error[1]),
    .lane1_update_credit (update_credit[1]),
    .lane1_ack_valid     (ack_valid[1]),
    .lane2_alloc_valid   (alloc_valid[2]),
    .lane2_alloc_class   (alloc_class[2]),
    .lane2_alloc_credit  (alloc_credit[2]),
    .lane2_grant_valid   (grant_valid[2]),
    .lane2_grant_slot    (grant_slot[2]),
    .lane2_lookup_valid  (lookup_valid[2]),
    .lane2_lookup_qp     (lookup_qp[2]),
    .lane2_lookup_type   (lookup_type[2]),
    .lane2_lookup_line   (lookup_line[2]),
    .lane2_lookup_credit (lookup_credit[2]),
    .lane2_found_valid   (found_valid[2]),
    .lane2_found_line    (found_line[2]),
    .lane2_found_status  (found_status[2]),
    .lane2_found_class   (found_class[2]),
    .lane2_update_valid  (update_valid[2]),
    .lane2_update_qp     (update_qp[2]),
    .lane2_update_slot   (update_slot[2]),
    .lane2_update_class  (update_class[2]),
    .lane2_update_type   (update_type[2]),
    .lane2_update_error  (update_error[2]),
    .lane2_update_credit (update_credit[2]),
    .lane2_ack_valid     (ack_valid[2]),
    .lane3_alloc_valid   (alloc_valid[3]),
    .lane3_alloc_class   (alloc_class[3]),
    .lane3_alloc_credit  (alloc_credit[3]),
    .lane3_grant_valid   (grant_valid[3]),
    .lane3_grant_slot    (grant_slot[3]),
    .lane3_lookup_valid  (lookup_valid[3]),
    .lane3_lookup_qp     (lookup_qp[3]),
    .lane3_lookup_type   (lookup_type[3]),
    .lane3_lookup_line   (lookup_line[3]),
    .lane3_lookup_credit (lookup_credit[3]),
    .lane3_found_valid   (found_valid[3]),
    .lane3_found_line    (found_line[3]),
    .lane3_found_status  (found_status[3]),
    .lane3_found_class   (found_class[3]),
    .lane3_update_valid  (update_valid[3]),
    .lane3_update_qp     (update_qp[3]),
    .lane3_update_slot   (update_slot[3]),
    .lane3_update_class  (update_class[3]),
    .lane3_update_type   (update_type[3]),
    .lane3_update_error  (update_error[3]),
    .lane3_update_credit (update_credit[3]),
    .lane3_ack_valid     (ack_valid[3]),
    .mem0_ar_valid       (ar_valid[0]),
    .mem0_ar_addr        (ar_addr[0]),
    .mem0_ar_len         (ar_len[0]),
    .mem0_ar_id          (ar_id[0]),
    .mem0_ar_credit      (ar_credit[0]),
    .mem0_wr_valid       (wr_valid[0]),
    .mem0_wr_addr        (wr_addr[0]),
    .mem0_wr_id          (wr_id[0]),
    .mem0_wr_data        (wr_data[0]),
    .mem0_wr_strb        (wr_strb[0]),
    .mem0_wr_credit      (wr_credit[0]),
    .mem0_b_valid        (b_valid[0]),
    .mem0_b_id           (b_id[0]),
    .mem0_b_kind         (b_kind[0]),
    .mem0_b_resp         (b_resp[0]),
    .mem0_r_valid        (r_valid[0]),
    .mem0_r_id           (r_id[0]),
    .mem0_r_kind         (r_kind[0]),
    .mem0_r_data         (r_data[0]),
    .mem0_r_resp         (r_resp[0]),
    .mem0_done_valid     (done_valid[0]),
    .mem0_done_id        (done_id[0]),
    .mem1_ar_valid       (ar_valid[1]),
    .mem1_ar_addr        (ar_addr[1]),
    .mem1_ar_len         (ar_len[1]),
    .mem1_ar_id          (ar_id[1]),
    .mem1_ar_credit      (ar_credit[1]),
    .mem1_wr_valid       (wr_valid[1]),
    .mem1_wr_addr        (wr_addr[1]),
    .mem1_wr_id          (wr_id[1]),
    .mem1_wr_data        (wr_data[1]),
    .mem1_wr_strb        (wr_strb[1]),
    .mem1_wr_credit      (wr_credit[1]),
    .mem1_b_valid        (b_valid[1]),
    .mem1_b_id           (b_id[1]),
    .mem1_b_kind         (b_kind[1]),
    .mem1_b_resp         (b_resp[1]),
    .mem1_r_valid        (r_valid[1]),
    .mem1_r_id           (r_id[1]),
    .mem1_r_kind         (r_kind[1]),
    .mem1_r_data         (r_data[1]),
    .mem1_r_resp         (r_resp[1]),
    .mem1_done_valid     (done_valid[1]),
    .mem1_done_id        (done_id[1]),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata),
    .cfg_busy            (cfg_busy),
    .drain               (drain),
    .idle                (idle),
    .drained             (drained),
    .err_write           (err_write),
    .err_read            (err_read),
    .err_misaligned      (err_misaligned),
    .err_stack_empty     (err_stack_empty)
  );

  // memory: every request returns its credit the next cycle, a read answers one beat a cycle
  // (table lines empty, stack lines slot addresses), a fill read only reports its last beat

  typedef struct {
    logic [7:0]  id;
    logic [57:0] address;
    int          beats;
  } read_t;

  for (genvar port = 0; port < 2; port++) begin : g_memory
    read_t reads [$];
    int beat = 0;

    always @(posedge clk) begin
      if (!rst_n) begin
        reads.delete();
        beat = 0;
        ar_credit[port] <= 1'b0;
        wr_credit[port] <= 1'b0;
        b_valid[port] <= 1'b0;
        r_valid[port] <= 1'b0;
        done_valid[port] <= 1'b0;
      end else begin
        ar_credit[port] <= ar_valid[port];
        if (ar_valid[port]) reads.push_back('{ar_id[port], ar_addr[port], int'(ar_len[port]) + 1});

        wr_credit[port] <= wr_valid[port];
        b_valid[port] <= wr_valid[port];
        b_id[port] <= wr_id[port][5:0];
        b_kind[port] <= wr_id[port][6];
        b_resp[port] <= RESP_OKAY;

        r_valid[port] <= 1'b0;
        done_valid[port] <= 1'b0;
        if (reads.size() > 0) begin
          r_id[port] <= reads[0].id[5:0];
          r_kind[port] <= reads[0].id[6];
          r_resp[port] <= RESP_OKAY;
          r_data[port] <= '0;
          if (reads[0].id[7:6] == ID_STACK) begin
            for (int word = 0; word < 16; word++) r_data[port][32*word +: 32] <= reads[0].address[31:0] + 32'(16 * beat + word) * 8;
          end
          r_valid[port] <= reads[0].id[7:6] != ID_FILL;
          done_valid[port] <= reads[0].id[7:6] == ID_FILL && beat == reads[0].beats - 1;
          done_id[port] <= reads[0].id[5:0];
          beat++;
          if (beat == reads[0].beats) begin
            void'(reads.pop_front());
            beat = 0;
          end
        end
      end
    end
  end

  // lanes: requests only against credits held, as the lane spends them

  int lookups_found [4];
  int grants = 0;
  int acks = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    int alloc_credits = 0;
    int lookup_credits = 0;
    int update_credits = 0;
    logic [31:0] granted [$];

    initial begin
      alloc_valid[lane] = 1'b0;
      alloc_class[lane] = '0;
      lookup_valid[lane] = 1'b0;
      lookup_qp[lane] = '0;
      lookup_type[lane] = '0;
      lookup_line[lane] = '0;
      update_valid[lane] = 1'b0;
      update_qp[lane] = '0;
      update_slot[lane] = '0;
      update_class[lane] = '0;
      update_type[lane] = '0;
      update_error[lane] = 1'b0;
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        alloc_credits = CREDITS_ALLOC;
        lookup_credits = CREDITS_LOOKUP;
        update_credits = CREDITS_UPDATE;
        granted.delete();
      end else begin
        alloc_credits += int'(alloc_credit[lane]) - int'(alloc_valid[lane]);
        lookup_credits += int'(lookup_credit[lane]) - int'(lookup_valid[lane]);
        update_credits += int'(update_credit[lane]) - int'(update_valid[lane]);
        if (grant_valid[lane]) begin
          granted.push_back(grant_slot[lane]);
          grants++;
        end
        if (found_valid[lane]) lookups_found[found_status[lane]]++;
        if (ack_valid[lane]) acks++;
      end
    end

    initial begin
      wait (rst_n);
      repeat (600) @(posedge clk);
      for (int number = 0; number < 6; number++) begin
        @(posedge clk);
        while (alloc_credits == 0) @(posedge clk);
        alloc_valid[lane] <= 1'b1;
        alloc_class[lane] <= 3'(number % 3);
        @(posedge clk);
        alloc_valid[lane] <= 1'b0;
      end
      for (int number = 0; number < 6; number++) begin
        @(posedge clk);
        while (granted.size() == 0 || update_credits == 0) @(posedge clk);
        update_valid[lane] <= 1'b1;
        update_qp[lane] <= 24'(16 * number + lane);
        update_slot[lane] <= granted.pop_front();
        update_class[lane] <= 3'(number % 3);
        update_type[lane] <= 4'd1;
        update_error[lane] <= number == 5;
        @(posedge clk);
        update_valid[lane] <= 1'b0;
      end
      repeat (40) @(posedge clk);
      for (int number = 0; number < 8; number++) begin
        @(posedge clk);
        while (lookup_credits == 0) @(posedge clk);
        lookup_valid[lane] <= 1'b1;
        lookup_qp[lane] <= number < 6 ? 24'(16 * number + lane) : 24'h02_0000 + 24'(16 * number + lane);
        lookup_type[lane] <= number == 2 ? 4'd3 : 4'd1;
        lookup_line[lane] <= 4'(number);
        @(posedge clk);
        lookup_valid[lane] <= 1'b0;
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

  final begin
    $display("traffic: %0d grants, %0d acks, found %0d OK, %0d MISS, %0d TYPE, %0d ERROR", grants, acks,
             lookups_found[FILL_OK], lookups_found[FILL_MISS], lookups_found[FILL_TYPE], lookups_found[FILL_ERROR]);
    if (grants == 0 || acks == 0 || lookups_found.sum() == 0) $error("the allocator saw no traffic");
  end

  initial begin
    #10us;
    $fatal(1, "run did not finish within 10 us");
  end

  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (30) @(posedge clk);

    cfg_access(1'b1, 16'h0018, 32'h0040_0000);
    cfg_access(1'b1, 16'h001c, 32'h0);
    for (int size_class = 0; size_class < 8; size_class++) begin
      cfg_access(1'b1, 16'(16'h0100 + 16 * size_class), 32'h0100_0000 + 32'h0010_0000 * size_class);
      cfg_access(1'b1, 16'(16'h0104 + 16 * size_class), 32'h0);
      cfg_access(1'b1, 16'(16'h0108 + 16 * size_class), 32'd64);
    end
    cfg_access(1'b0, 16'h010c, '0);
    repeat (1200) @(posedge clk);
    cfg_access(1'b0, 16'h0184, '0);

    drain <= 1'b1;
    repeat (300) @(posedge clk);
    drain <= 1'b0;

    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (60) @(posedge clk);
    $finish;
  end

endmodule
