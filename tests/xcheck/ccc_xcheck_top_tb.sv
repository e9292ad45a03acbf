`timescale 1ps/1ps
module ccc_xcheck_top_tb;
  import ccc_pkg::*;

  localparam int LANES = 4;
  localparam logic [3:0] SPILL_TYPE = 4'd1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  always #417 clk = ~clk;

  // north
  logic         spill_valid [LANES];
  logic         spill_ready [LANES];
  logic [23:0]  spill_qp [LANES];
  logic [3:0]   spill_type [LANES];
  logic [511:0] spill_data [LANES];
  logic         fillreq_valid [LANES];
  logic         fillreq_ready [LANES];
  logic [23:0]  fillreq_qp [LANES];
  logic [3:0]   fillreq_type [LANES];
  logic         fill_valid [LANES];
  logic         fill_ready [LANES];
  logic [23:0]  fill_qp [LANES];
  logic [3:0]   fill_type [LANES];
  logic [1:0]   fill_status [LANES];
  logic [511:0] fill_data [LANES];

  // south
  logic         awvalid [2];
  logic         awready [2];
  logic [7:0]   awid [2];
  logic [63:0]  awaddr [2];
  logic [7:0]   awlen [2];
  logic         wvalid [2];
  logic         wready [2];
  logic [511:0] wdata [2];
  logic [63:0]  wstrb [2];
  logic         wlast [2];
  logic         bvalid [2];
  logic         bready [2];
  logic [7:0]   bid [2];
  logic [1:0]   bresp [2];
  logic         arvalid [2];
  logic         arready [2];
  logic [7:0]   arid [2];
  logic [63:0]  araddr [2];
  logic [7:0]   arlen [2];
  logic         rvalid [2];
  logic         rready [2];
  logic [7:0]   rid [2];
  logic [511:0] rdata [2];
  logic [1:0]   rresp [2];
  logic         rlast [2];

  // west
  logic         lite_clk_out;
  logic         lite_awvalid = 1'b0;
  logic         lite_awready;
  logic [15:0]  lite_awaddr = '0;
  logic         lite_wvalid = 1'b0;
  logic         lite_wready;
  logic [31:0]  lite_wdata = '0;
  logic [3:0]   lite_wstrb = '0;
  logic         lite_bvalid;
  logic         lite_bready = 1'b0;
  logic [1:0]   lite_bresp;
  logic         lite_arvalid = 1'b0;
  logic         lite_arready;
  logic [15:0]  lite_araddr = '0;
  logic         lite_rvalid;
  logic         lite_rready = 1'b0;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_rresp;
  logic         lite_irq;

  // test
  logic [43:0]  scan_out;

  ccc_top u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cc0_spill_valid   (spill_valid[0]),
    .cc0_spill_ready   (spill_ready[0]),
    .cc0_spill_qp      (spill_qp[0]),
    .cc0_spill_type    (spill_type[0]),
    .cc0_spill_data    (spill_data[0]),
    .cc0_fillreq_valid (fillreq_valid[0]),
    .cc0_fillreq_ready (fillreq_ready[0]),
    .cc0_fillreq_qp    (fillreq_qp[0]),
    .cc0_fillreq_type  (fillreq_type[0]),
    .cc0_fill_valid    (fill_valid[0]),
    .cc0_fill_ready    (fill_ready[0]),
    .cc0_fill_qp       (fill_qp[0]),
    .cc0_fill_type     (fill_type[0]),
    .cc0_fill_status   (fill_status[0]),
    .cc0_fill_data     (fill_data[0]),
    .cc1_spill_valid   (spill_valid[1]),
    .cc1_spill_ready   (spill_ready[1]),
    .cc1_spill_qp      (spill_qp[1]),
    .cc1_spill_type    (spill_type[1]),
    .cc1_spill_data    (spill_data[1]),
    .cc1_fillreq_valid (fillreq_valid[1]),
    .cc1_fillreq_ready (fillreq_ready[1]),
    .cc1_fillreq_qp    (fillreq_qp[1]),
    .cc1_fillreq_type  (fillreq_type[1]),
    .cc1_fill_valid    (fill_valid[1]),
    .cc1_fill_ready    (fill_ready[1]),
    .cc1_fill_qp       (fill_qp[1]),
    .cc1_fill_type     (fill_type[1]),
    .cc1_fill_status   (fill_status[1]),
    .cc1_fill_data     (fill_data[1]),
    .cc2_spill_valid   (spill_valid[2]),
    .cc2_spill_ready   (spill_ready[2]),
    .cc2_spill_qp      (spill_qp[2]),
    .cc2_spill_type    (spill_type[2]),
    .cc2_spill_data    (spill_data[2]),
    .cc2_fillreq_valid (fillreq_valid[2]),
    .cc2_fillreq_ready (fillreq_ready[2]),
    .cc2_fillreq_qp    (fillreq_qp[2]),
    .cc2_fillreq_type  (fillreq_type[2]),
    .cc2_fill_valid    (fill_valid[2]),
    .cc2_fill_ready    (fill_ready[2]),
    .cc2_fill_qp       (fill_qp[2]),
    .cc2_fill_type     (fill_type[2]),
    .cc2_fill_status   (fill_status[2]),
    .cc2_fill_data     (fill_data[2]),
    .cc3_spill_valid   (spill_valid[3]),
    .cc3_spill_ready   (spill_ready[3]),
    .cc3_spill_qp      (spill_qp[3]),
    .cc3_spill_type    (spill_type[3]),
    .cc3_spill_data    (spill_data[3]),
    .cc3_fillreq_valid (fillreq_valid[3]),
    .cc3_fillreq_ready (fillreq_ready[3]),
    .cc3_fillreq_qp    (fillreq_qp[3]),
    .cc3_fillreq_type  (fillreq_type[3]),
    .cc3_fill_valid    (fill_valid[3]),
    .cc3_fill_ready    (fill_ready[3]),
    .cc3_fill_qp       (fill_qp[3]),
    .cc3_fill_type     (fill_type[3]),
    .cc3_fill_status   (fill_status[3]),
    .cc3_fill_data     (fill_data[3]),
    .m0_awvalid        (awvalid[0]),
    .m0_awready        (awready[0]),
    .m0_awid           (awid[0]),
    .m0_awaddr         (awaddr[0]),
    .m0_awlen          (awlen[0]),
    .m0_wvalid         (wvalid[0]),
    .m0_wready         (wready[0]),
    .m0_wdata          (wdata[0]),
    .m0_wstrb          (wstrb[0]),
    .m0_wlast          (wlast[0]),
    .m0_bvalid         (bvalid[0]),
    .m0_bready         (bready[0]),
    .m0_bid            (bid[0]),
    .m0_bresp          (bresp[0]),
    .m0_arvalid        (arvalid[0]),
    .m0_arready        (arready[0]),
    .m0_arid           (arid[0]),
    .m0_araddr         (araddr[0]),
    .m0_arlen          (arlen[0]),
    .m0_rvalid         (rvalid[0]),
    .m0_rready         (rready[0]),
    .m0_rid            (rid[0]),
    .m0_rdata          (rdata[0]),
    .m0_rresp          (rresp[0]),
    .m0_rlast          (rlast[0]),
    .m1_awvalid        (awvalid[1]),
    .m1_awready        (awready[1]),
    .m1_awid           (awid[1]),
    .m1_awaddr         (awaddr[1]),
    .m1_awlen          (awlen[1]),
    .m1_wvalid         (wvalid[1]),
    .m1_wready         (wready[1]),
    .m1_wdata          (wdata[1]),
    .m1_wstrb          (wstrb[1]),
    .m1_wlast          (wlast[1]),
    .m1_bvalid         (bvalid[1]),
    .m1_bready         (bready[1]),
    .m1_bid            (bid[1]),
    .m1_bresp          (bresp[1]),
    .m1_arvalid        (arvalid[1]),
    .m1_arready        (arready[1]),
    .m1_arid           (arid[1]),
    .m1_araddr         (araddr[1]),
    .m1_arlen          (arlen[1]),
    .m1_rvalid         (rvalid[1]),
    .m1_rready         (rready[1]),
    .m1_rid            (rid[1]),
    .m1_rdata          (rdata[1]),
    .m1_rresp          (rresp[1]),
    .m1_rlast          (rlast[1]),
    .lite_clk_out      (lite_clk_out),
    .lite_rst_n        (lite_rst_n),
    .lite_awvalid      (lite_awvalid),
    .lite_awready      (lite_awready),
    .lite_awaddr       (lite_awaddr),
    .lite_wvalid       (lite_wvalid),
    .lite_wready       (lite_wready),
    .lite_wdata        (lite_wdata),
    .lite_wstrb        (lite_wstrb),
    .lite_bvalid       (lite_bvalid),
    .lite_bready       (lite_bready),
    .lite_bresp        (lite_bresp),
    .lite_arvalid      (lite_arvalid),
    .lite_arready      (lite_arready),
    .lite_araddr       (lite_araddr),
    .lite_rvalid       (lite_rvalid),
    .lite_rready       (lite_rready),
    .lite_rdata        (lite_rdata),
    .lite_rresp        (lite_rresp),
    .lite_irq          (lite_irq),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (44'd0),
    .scan_out          (scan_out)
  );

  for (genvar port = 0; port < 2; port++) begin : g_memory
    ccc_xcheck_memory #(
      .SEED (32'h1357_9bdf + port)
    ) u_memory (
      .clk     (clk),
      .rst_n   (rst_n),
      .awvalid (awvalid[port]),
      .awready (awready[port]),
      .awid    (awid[port]),
      .awaddr  (awaddr[port]),
      .awlen   (awlen[port]),
      .wvalid  (wvalid[port]),
      .wready  (wready[port]),
      .wdata   (wdata[port]),
      .wstrb   (wstrb[port]),
      .wlast   (wlast[port]),
      .bvalid  (bvalid[port]),
      .bready  (bready[port]),
      .bid     (bid[port]),
      .bresp   (bresp[port]),
      .arvalid (arvalid[port]),
      .arready (arready[port]),
      .arid    (arid[port]),
      .araddr  (araddr[port]),
      .arlen   (arlen[port]),
      .rvalid  (rvalid[port]),
      .rready  (rready[port]),
      .rid     (rid[port]),
      .rdata   (rdata[port]),
      .rresp   (rresp[port]),
      .rlast   (rlast[port])
    );
  end

  // register access on lite_clk, one transaction at a time

  task automatic lite_write(input logic [15:0] address, input logic [31:0] data);
    bit address_taken = 0;
    bit data_taken = 0;
    @(posedge lite_clk_out);
    lite_awvalid <= 1'b1;
    lite_awaddr <= address;
    lite_wvalid <= 1'b1;
    lite_wdata <= data;
    lite_wstrb <= 4'hf;
    while (!(address_taken && data_taken)) begin
      @(posedge lite_clk_out);
      if (lite_awvalid && lite_awready) begin
        address_taken = 1;
        lite_awvalid <= 1'b0;
      end
      if (lite_wvalid && lite_wready) begin
        data_taken = 1;
        lite_wvalid <= 1'b0;
      end
    end
    lite_bready <= 1'b1;
    do @(posedge lite_clk_out); while (!lite_bvalid);
    lite_bready <= 1'b0;
  endtask

  task automatic lite_read(input logic [15:0] address);
    @(posedge lite_clk_out);
    lite_arvalid <= 1'b1;
    lite_araddr <= address;
    do @(posedge lite_clk_out); while (!lite_arready);
    lite_arvalid <= 1'b0;
    lite_rready <= 1'b1;
    do @(posedge lite_clk_out); while (!lite_rvalid);
    lite_rready <= 1'b0;
  endtask

  // registers, every field mask and the template of SPILL_TYPE

  task automatic configure();
    lite_read(16'h0000);
    lite_write(16'h0010, 32'hf);
    lite_write(16'h0014, 32'h0000_0011);
    lite_write(16'h0018, 32'h0040_0000);
    lite_write(16'h001c, 32'h0000_0000);
    for (int size_class = 0; size_class < 8; size_class++) begin
      lite_write(16'(16'h0100 + 16 * size_class), 32'h0100_0000 + 32'h0010_0000 * size_class);
      lite_write(16'(16'h0104 + 16 * size_class), 32'h0);
      lite_write(16'(16'h0108 + 16 * size_class), 32'd64);
    end
    for (int context_type = 0; context_type < TYPES; context_type++) begin
      lite_write(16'(16'h1080 + 8 * context_type), 32'h0f0f_33cc ^ context_type);
      lite_write(16'(16'h1084 + 8 * context_type), 32'hff00_a5a5 ^ context_type);
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int word = 0; word < 16; word++) lite_write(16'(16'h1000 + 4 * word), {24'h5a0000, 8'(16 * beat + word)});
      lite_write(16'h1040, {26'd0, 2'(beat), SPILL_TYPE});
    end
    lite_read(16'h0008);
    lite_read(16'h0110);
  endtask

  // north traffic

  bit traffic = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      spill_valid[lane] = 1'b0;
      spill_qp[lane] = '0;
      spill_type[lane] = '0;
      spill_data[lane] = '0;
      fillreq_valid[lane] = 1'b0;
      fillreq_qp[lane] = '0;
      fillreq_type[lane] = '0;
      fill_ready[lane] = 1'b1;
    end

    // spills of SPILL_TYPE, with more zero bytes in each later context
    initial begin
      wait (traffic);
      for (int number = 0; number < 4; number++) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          @(posedge clk);
          spill_valid[lane] <= 1'b1;
          spill_qp[lane] <= 24'(16 * number + lane);
          spill_type[lane] <= SPILL_TYPE;
          for (int word = 0; word < 16; word++) begin
            spill_data[lane][32*word +: 32] <= word < 4 * number ? 32'd0 : {8'(lane), 8'(number), 8'(beat), 8'(word)};
          end
          do @(posedge clk); while (!spill_ready[lane]);
          spill_valid[lane] <= 1'b0;
        end
      end
    end

    // fills of the contexts spilled, of one never spilled and of one with the wrong type
    initial begin
      wait (traffic);
      repeat (100 + 40 * lane) @(posedge clk);
      for (int number = 0; number < 6; number++) begin
        @(posedge clk);
        fillreq_valid[lane] <= 1'b1;
        fillreq_qp[lane] <= number == 4 ? 24'h00_4000 + 24'(lane) : 24'(16 * (number % 4) + lane);
        fillreq_type[lane] <= number == 5 ? 4'd2 : SPILL_TYPE;
        do @(posedge clk); while (!fillreq_ready[lane]);
        fillreq_valid[lane] <= 1'b0;
      end
    end

    // the context cache holds off the fill port one cycle in seven
    always @(posedge clk) fill_ready[lane] <= cycle % 7 != 3;
  end

  // traffic seen, so that a run whose stimulus went nowhere does not pass

  int spill_beats [LANES];
  int fill_beats [LANES];
  int fill_outcomes [4];
  int write_bursts [2];
  int read_bursts [2];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (spill_valid[lane] && spill_ready[lane]) spill_beats[lane]++;
      if (fill_valid[lane] && fill_ready[lane]) begin
        fill_beats[lane]++;
        fill_outcomes[fill_status[lane]]++;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (awvalid[port] && awready[port]) write_bursts[port]++;
      if (arvalid[port] && arready[port]) read_bursts[port]++;
    end
  end

  final begin
    for (int lane = 0; lane < LANES; lane++) begin
      $display("traffic lane %0d: %0d spill beats, %0d fill beats", lane, spill_beats[lane], fill_beats[lane]);
      if (spill_beats[lane] == 0 || fill_beats[lane] == 0) $error("lane %0d saw no traffic", lane);
    end
    $display("traffic fill status: %0d OK, %0d MISS, %0d TYPE, %0d ERROR",
             fill_outcomes[FILL_OK], fill_outcomes[FILL_MISS], fill_outcomes[FILL_TYPE], fill_outcomes[FILL_ERROR]);
    for (int port = 0; port < 2; port++) begin
      $display("traffic m%0d: %0d write bursts, %0d read bursts", port, write_bursts[port], read_bursts[port]);
    end
  end

  // a handshake that never completes ends the run
  initial begin
    #20us;
    $fatal(1, "run did not finish within 20 us");
  end

  // power-up state of a stopped divider, the core side of the reset unit zero and the rest unknown
  initial begin
    if ($test$plusargs("stopped_divider")) begin
      u_dut.u_reset.u_core_sync.stage1 = 1'b0;
      u_dut.u_reset.u_core_sync.rst_sync_n = 1'b0;
      u_dut.u_reset.delay = '0;
      u_dut.u_reset.divider_run = 1'b0;
      u_dut.u_reset.core_rst_n = 1'b0;
    end
  end

  // power-up reset, set-up, traffic, a register-domain reset and a core reset

  initial begin
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    repeat (40) @(posedge clk);
    configure();
    traffic = 1;
    repeat (300) @(posedge clk);
    lite_write(16'h0004, 32'h1);
    lite_read(16'h0008);
    lite_write(16'h0004, 32'h0);
    repeat (600) @(posedge clk);
    lite_read(16'h0204);
    lite_read(16'h000c);

    lite_rst_n <= 1'b0;
    repeat (6) @(posedge clk);
    lite_rst_n <= 1'b1;
    repeat (30) @(posedge clk);
    lite_read(16'h0000);

    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (60) @(posedge clk);
    lite_read(16'h0008);
    repeat (20) @(posedge clk);
    $finish;
  end

endmodule
