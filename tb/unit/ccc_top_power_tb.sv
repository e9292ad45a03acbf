`timescale 1ps/1ps
module ccc_top_power_memory
  import ccc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [7:0]  id;
    logic [63:0] address;
    logic [7:0]  length;
  } burst_t;

  logic [511:0] lines [logic [57:0]];
  burst_t       writes [$];
  burst_t       reads [$];
  logic [7:0]   responses [$];
  int           write_beat = 0;
  int           read_beat = 0;

  // a line never written reads as aligned slot addresses on a stack and as zero elsewhere
  function automatic logic [511:0] line_data(burst_t read, int index);
    logic [57:0] line = read.address[63:6] + 58'(index);
    logic [511:0] data = '0;
    if (lines.exists(line)) return lines[line];
    if (read.id[7:6] == ID_STACK) begin
      for (int word = 0; word < 16; word++) data[32*word +: 32] = read.address[36:5] + 32'(8 * (16 * index + word));
    end
    return data;
  endfunction

  function automatic void store(logic [57:0] line, logic [511:0] data, logic [63:0] strobes);
    logic [511:0] value = lines.exists(line) ? lines[line] : '0;
    for (int b = 0; b < 64; b++) begin
      if (strobes[b]) value[8*b +: 8] = data[8*b +: 8];
    end
    lines[line] = value;
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = RESP_OKAY;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = RESP_OKAY;
    rlast = 1'b0;
  end

  // write data is taken once its address is in
  always @(posedge clk) begin
    if (!rst_n) begin
      writes.delete();
      reads.delete();
      responses.delete();
      write_beat = 0;
      read_beat = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      if (awvalid && awready) writes.push_back('{awid, awaddr, awlen});
      if (wvalid && wready) begin
        store(writes[0].address[63:6] + 58'(write_beat), wdata, wstrb);
        write_beat++;
        if (wlast) begin
          responses.push_back(writes[0].id);
          void'(writes.pop_front());
          write_beat = 0;
        end
      end
      if (bvalid && bready) void'(responses.pop_front());
      if (arvalid && arready) reads.push_back('{arid, araddr, arlen});
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat > reads[0].length) begin
          void'(reads.pop_front());
          read_beat = 0;
        end
      end

      awready <= 1'b1;
      wready <= writes.size() > 0 || (awvalid && awready);
      arready <= 1'b1;
      bvalid <= responses.size() > 0;
      bid <= responses.size() > 0 ? responses[0] : 8'd0;
      rvalid <= reads.size() > 0;
      if (reads.size() > 0) begin
        rid <= reads[0].id;
        rdata <= line_data(reads[0], read_beat);
        rlast <= read_beat == int'(reads[0].length);
      end else begin
        rlast <= 1'b0;
      end
    end
  end

endmodule

module ccc_top_power_case
  import ccc_pkg::*;
#(
  parameter logic [15:0] PENDING_ADDRESS = 16'h0004
) (
  input  logic clk,
  output bit   done,
  output int   errors
);

  localparam logic [3:0] SPILL_TYPE = 4'd1;
  localparam logic [23:0] SPILL_QP = 24'h00_0123;

  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // north
  logic         spill_valid [4];
  logic         spill_ready [4];
  logic [23:0]  spill_qp [4];
  logic [3:0]   spill_type [4];
  logic [511:0] spill_data [4];
  logic         fillreq_valid [4];
  logic         fillreq_ready [4];
  logic [23:0]  fillreq_qp [4];
  logic [3:0]   fillreq_type [4];
  logic         fill_valid [4];
  logic         fill_ready [4];
  logic [23:0]  fill_qp [4];
  logic [3:0]   fill_type [4];
  logic [1:0]   fill_status [4];
  logic [511:0] fill_data [4];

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
    .lite_wstrb        (4'hf),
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
    ccc_top_power_memory u_memory (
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

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      spill_valid[lane] = 1'b0;
      spill_qp[lane] = '0;
      spill_type[lane] = '0;
      spill_data[lane] = '0;
      fillreq_valid[lane] = 1'b0;
      fillreq_qp[lane] = '0;
      fillreq_type[lane] = '0;
      fill_ready[lane] = 1'b1;
    end
  end

  function automatic void fail(input string what);
    errors++;
    $error("case %04h: %s", PENDING_ADDRESS, what);
  endfunction

  // register access on lite_clk, one transaction at a time
  task automatic lite_write(input logic [15:0] address, input logic [31:0] data);
    int guard = 0;
    @(negedge lite_clk_out);
    lite_awvalid = 1'b1;
    lite_awaddr = address;
    lite_wvalid = 1'b1;
    lite_wdata = data;
    do begin
      @(posedge lite_clk_out);
      guard++;
    end while (!(lite_awready && lite_wready) && guard < 200);
    @(negedge lite_clk_out);
    lite_awvalid = 1'b0;
    lite_wvalid = 1'b0;
    lite_bready = 1'b1;
    do begin
      @(posedge lite_clk_out);
      guard++;
    end while (!lite_bvalid && guard < 400);
    @(negedge lite_clk_out);
    lite_bready = 1'b0;
    if (guard >= 400) fail($sformatf("write of %04h not answered", address));
  endtask

  task automatic lite_read(input logic [15:0] address, output logic [31:0] data);
    int guard = 0;
    @(negedge lite_clk_out);
    lite_arvalid = 1'b1;
    lite_araddr = address;
    do begin
      @(posedge lite_clk_out);
      guard++;
    end while (!lite_arready && guard < 200);
    @(negedge lite_clk_out);
    lite_arvalid = 1'b0;
    lite_rready = 1'b1;
    do begin
      @(posedge lite_clk_out);
      guard++;
    end while (!lite_rvalid && guard < 400);
    data = lite_rdata;
    @(negedge lite_clk_out);
    lite_rready = 1'b0;
    if (guard >= 400) fail($sformatf("read of %04h not answered", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    lite_read(address, value);
    if (value !== wanted) fail($sformatf("%s (%04h) reads %h after power-up, expected %h", name, address, value, wanted));
  endtask

  // bases, free stacks of every class and every field of SPILL_TYPE used
  task automatic configure();
    lite_write(16'h0014, 32'h0000_0011);
    lite_write(16'h0018, 32'h0040_0000);
    lite_write(16'h001c, 32'h0000_0000);
    for (int size_class = 0; size_class < 8; size_class++) begin
      lite_write(16'(16'h0100 + 16 * size_class), 32'h0100_0000 + 32'h0010_0000 * size_class);
      lite_write(16'(16'h0104 + 16 * size_class), 32'h0);
      lite_write(16'(16'h0108 + 16 * size_class), 32'd64);
    end
    lite_write(16'(16'h1080 + 8 * SPILL_TYPE), 32'hffff_ffff);
    lite_write(16'(16'h1084 + 8 * SPILL_TYPE), 32'hffff_ffff);
  endtask

  // one context spilled on lane 0 and filled back
  logic [511:0] context_beats [BEATS];

  task automatic spill_and_fill();
    int guard = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int word = 0; word < 16; word++) begin
        context_beats[beat][32*word +: 32] = word % 3 == 0 ? 32'd0 : {8'h5c, 8'(beat), 16'(word * 257)};
      end
    end

    for (int beat = 0; beat < BEATS; beat++) begin
      @(posedge clk);
      spill_valid[0] <= 1'b1;
      spill_qp[0] <= SPILL_QP;
      spill_type[0] <= SPILL_TYPE;
      spill_data[0] <= context_beats[beat];
      do begin
        @(posedge clk);
        guard++;
      end while (!spill_ready[0] && guard < 2000);
      spill_valid[0] <= 1'b0;
    end
    if (guard >= 2000) begin
      fail("spill not taken within 2000 cycles");
      return;
    end

    @(posedge clk);
    fillreq_valid[0] <= 1'b1;
    fillreq_qp[0] <= SPILL_QP;
    fillreq_type[0] <= SPILL_TYPE;
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while (!fillreq_ready[0] && guard < 2000);
    fillreq_valid[0] <= 1'b0;
    if (guard >= 2000) begin
      fail("fill request not taken within 2000 cycles");
      return;
    end

    guard = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      do begin
        @(posedge clk);
        guard++;
      end while (!fill_valid[0] && guard < 2000);
      if (guard >= 2000) begin
        fail("fill not returned within 2000 cycles");
        return;
      end
      if (fill_status[0] !== FILL_OK || fill_qp[0] !== SPILL_QP || fill_type[0] !== SPILL_TYPE)
        fail($sformatf("fill beat %0d of %06h type %0d status %0d, expected %06h type %0d OK", beat, fill_qp[0],
                       fill_type[0], fill_status[0], SPILL_QP, SPILL_TYPE));
      if (fill_data[0] !== context_beats[beat]) fail($sformatf("fill beat %0d differs from the context spilled", beat));
    end
  endtask

  // power-up with the core side of the reset unit and the divider stopped and the AXI4-Lite bridge
  // holding a write request that the port never took, every other register unknown
  initial begin
    u_dut.u_reset.u_core_sync.stage1 = 1'b0;
    u_dut.u_reset.u_core_sync.rst_sync_n = 1'b0;
    u_dut.u_reset.core_rst_n = 1'b0;
    u_dut.u_reset.delay = '0;
    u_dut.u_reset.divider_run = 1'b0;
    u_dut.u_clk_div.toggle = 1'b0;
    u_dut.u_lite.request = 1'b1;
    u_dut.u_lite.request_write = 1'b1;
    u_dut.u_lite.request_address = PENDING_ADDRESS[15:2];
    u_dut.u_lite.request_wdata = 32'hffff_ffff;
  end

  initial begin
    logic [31:0] value;
    repeat (40) @(posedge clk);
    #200;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // no register written by the request that the port never took
    expect_register(16'h0000, 32'h4343_0100, "VERSION");
    expect_register(16'h0004, 32'h0, "CONTROL");
    expect_register(16'h0010, 32'h0, "IRQ_ENABLE");
    expect_register(16'h0014, 32'h0, "IMAGE_BASE");
    expect_register(16'h0018, 32'h0, "TABLE_BASE_LO");
    expect_register(16'h001c, 32'h0, "TABLE_BASE_HI");
    expect_register(16'h0100, 32'h0, "STACK_BASE_LO of class 1");
    expect_register(16'h0104, 32'h0, "STACK_BASE_HI of class 1");
    expect_register(16'h0108, 32'h0, "STACK_COUNT of class 1");
    expect_register(16'h1080 + 8 * SPILL_TYPE, 32'h0, "FIELD_MASK_LO of the spill type");

    configure();
    spill_and_fill();
    $display("case %04h: %0d errors", PENDING_ADDRESS, errors);
    done = 1;
  end

endmodule

module ccc_top_power_tb;

  logic clk = 1'b0;

  always #417 clk = ~clk;

  // a pending write of CONTROL, and one of STACK_BASE_LO of class 1
  bit done [2];
  int errors [2];

  ccc_top_power_case #(.PENDING_ADDRESS (16'h0004)) u_control (
    .clk    (clk),
    .done   (done[0]),
    .errors (errors[0])
  );

  ccc_top_power_case #(.PENDING_ADDRESS (16'h0100)) u_stack (
    .clk    (clk),
    .done   (done[1]),
    .errors (errors[1])
  );

  initial begin
    fork
      wait (done[0] && done[1]);
      begin
        repeat (20000) @(posedge clk);
        $display("cases not finished within 20000 cycles");
        errors[0]++;
      end
    join_any
    if (errors[0] + errors[1] == 0) $display("PASS ccc_top_power_tb");
    else $fatal(1, "FAIL ccc_top_power_tb: %0d errors", errors[0] + errors[1]);
    $finish;
  end

endmodule
