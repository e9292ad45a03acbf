module ccc_top_regs_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b1;

  always #5 clk = ~clk;

  // units of the register path, wired as in the top
  logic        core_rst_n;
  logic [4:0]  partition_rst_n;
  logic        divider_run;
  logic        core_ready;
  logic        lite_clk;
  logic        lite_rst_n_sync;
  logic        lite_busy;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [15:0] awaddr;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [15:0] araddr;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic        lite_request;
  logic        lite_idle;
  logic        lite_write;
  logic [13:0] lite_address;
  logic [31:0] lite_wdata;
  logic        lite_ack;
  logic        lite_error;
  logic [31:0] lite_ack_rdata;
  logic        irq_level;
  logic        bus_start;
  logic        bus_write;
  logic [13:0] bus_address;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        cfg_valid;
  logic        cfg_write;
  logic [13:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [4:0]  cfg_rvalid = '0;
  logic [4:0][31:0] cfg_rdata = '0;
  logic [4:0]  cfg_busy = '0;
  logic [3:0]  lane_idle = '0;
  logic        alloc_idle = 1'b0;
  logic        alloc_drained = 1'b0;
  logic [3:0]  alloc_error = '0;
  logic [1:0]  port_idle = '0;
  logic        drain;

  ccc_top_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .lite_clk          (lite_clk),
    .lite_rst_n        (lite_rst_n),
    .lite_busy         (lite_busy),
    .core_rst_n        (core_rst_n),
    .partition_rst_n   (partition_rst_n),
    .divider_run       (divider_run),
    .core_ready        (core_ready),
    .lite_domain_rst_n (lite_rst_n_sync)
  );

  ccc_clk_div2 u_clk_div (
    .clk       (clk),
    .run       (divider_run),
    .scan_mode (1'b0),
    .clk_div   (lite_clk)
  );

  ccc_top_lite u_lite (
    .lite_clk        (lite_clk),
    .rst_n           (lite_rst_n_sync),
    .core_ready      (core_ready),
    .awvalid         (awvalid),
    .awready         (awready),
    .awaddr          (awaddr),
    .wvalid          (wvalid),
    .wready          (wready),
    .wdata           (wdata),
    .bvalid          (bvalid),
    .bready          (bready),
    .bresp           (bresp),
    .arvalid         (arvalid),
    .arready         (arready),
    .araddr          (araddr),
    .rvalid          (rvalid),
    .rready          (rready),
    .rdata           (rdata),
    .rresp           (rresp),
    .request         (lite_request),
    .request_write   (lite_write),
    .request_address (lite_address),
    .request_wdata   (lite_wdata),
    .core_idle       (lite_idle),
    .ack             (lite_ack),
    .ack_error       (lite_error),
    .ack_rdata       (lite_ack_rdata),
    .irq_level       (irq_level),
    .irq             (irq),
    .busy            (lite_busy)
  );

  ccc_top_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lite_ready    (core_ready),
    .lite_request  (lite_request),
    .lite_write    (lite_write),
    .lite_address  (lite_address),
    .lite_wdata    (lite_wdata),
    .lite_idle     (lite_idle),
    .lite_ack      (lite_ack),
    .lite_error    (lite_error),
    .lite_rdata    (lite_ack_rdata),
    .bus_start     (bus_start),
    .bus_write     (bus_write),
    .bus_address   (bus_address),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata),
    .lane_idle     (lane_idle),
    .alloc_idle    (alloc_idle),
    .alloc_drained (alloc_drained),
    .alloc_error   (alloc_error),
    .port_idle     (port_idle),
    .drain         (drain),
    .irq_level     (irq_level)
  );

  ccc_top_cfgbus u_cfgbus (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bus_start),
    .write      (bus_write),
    .address    (bus_address),
    .wdata      (bus_wdata),
    .done       (bus_done),
    .rdata      (bus_rdata),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .cfg_busy   (cfg_busy)
  );

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors < 20) $display("error at cycle %0d: %s", cycle, what);
  endfunction

  // partition model: registered in and out, answers in the second cycle after a request
  // lanes 0..3 are partitions 0..3, the allocator is partition 4
  int busy_cycles = 3;
  int busy_left [5];
  int bus_writes;
  int bus_reads;
  logic [13:0] last_write_addr;
  logic [31:0] last_write_data;
  int last_busy_cycle;
  logic [4:0] answer_stage;
  logic [4:0][31:0] answer_data;
  logic write_stage;

  function automatic int owner(input logic [13:0] word);
    if (word[13:6] == 8'h01) return 4;
    if (word[13:6] == 8'h02) return int'(word[5:4]);
    if (word[13:10] == 4'h1) return 0;
    return -1;
  endfunction

  function automatic logic [31:0] answer(input int partition, input logic [13:0] word);
    return {8'(partition + 1), 10'b0, word};
  endfunction

  always @(posedge clk) begin
    cycle++;
    cfg_rvalid <= answer_stage;
    cfg_rdata <= answer_data;
    answer_stage <= '0;
    answer_data <= '0;
    if (write_stage) begin
      for (int p = 0; p < 5; p++) busy_left[p] = (p == 4) ? busy_cycles : busy_cycles / 2;
    end
    for (int p = 0; p < 5; p++) begin
      if (busy_left[p] > 0) begin
        busy_left[p]--;
        cfg_busy[p] <= 1'b1;
        last_busy_cycle = cycle;
      end else begin
        cfg_busy[p] <= 1'b0;
      end
    end
    write_stage <= 1'b0;
    if (!core_rst_n) begin
      cfg_busy <= '0;
      for (int p = 0; p < 5; p++) busy_left[p] = 0;
    end else if (cfg_valid) begin
      if (cfg_write) begin
        bus_writes++;
        last_write_addr = cfg_addr;
        last_write_data = cfg_wdata;
        write_stage <= busy_cycles > 0;
      end else begin
        int p;
        bus_reads++;
        p = owner(cfg_addr);
        if (p >= 0) begin
          answer_stage[p] <= 1'b1;
          answer_data[p] <= answer(p, cfg_addr);
        end
      end
    end
  end

  // AXI4-Lite master on lite_clk, driven and checked at the falling edge
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int guard;
    @(negedge lite_clk);
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = address;
    wdata = data;
    guard = 0;
    while (!(awready && wready)) begin
      if (awready != wready) fail("awready and wready apart");
      @(negedge lite_clk);
      if (++guard > 200) begin
        fail("write address not accepted");
        break;
      end
    end
    @(negedge lite_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    guard = 0;
    while (!bvalid) begin
      @(negedge lite_clk);
      if (++guard > 200) begin
        fail("no write response");
        break;
      end
    end
    response = bresp;
    @(negedge lite_clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int guard;
    @(negedge lite_clk);
    arvalid = 1'b1;
    araddr = address;
    guard = 0;
    while (!arready) begin
      @(negedge lite_clk);
      if (++guard > 200) begin
        fail("read address not accepted");
        break;
      end
    end
    @(negedge lite_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    guard = 0;
    while (!rvalid) begin
      @(negedge lite_clk);
      if (++guard > 200) begin
        fail("no read data");
        break;
      end
    end
    data = rdata;
    response = rresp;
    @(negedge lite_clk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] d;
    logic [1:0] r;
    axi_read(address, d, r);
    if (d !== value || r !== response)
      fail($sformatf("read 0x%04h gave 0x%08h/%0d, expected 0x%08h/%0d", address, d, r, value, response));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [1:0] r;
    axi_write(address, value, r);
    if (r !== response) fail($sformatf("write 0x%04h gave %0d, expected %0d", address, r, response));
  endtask

  // lite_clk edges, and the edge at which the last read address was taken
  int lite_edges = 0;
  int read_taken_edge = 0;

  // clk cycles for which the core has been in reset
  int core_reset_cycles = 0;

  always @(negedge clk) begin
    if (!core_rst_n) core_reset_cycles++;
    else core_reset_cycles = 0;
  end

  always @(posedge lite_clk) begin
    lite_edges++;
    if (arvalid && arready) read_taken_edge = lite_edges;
    if (core_reset_cycles >= 3 && ((arvalid && arready) || (awvalid && awready)))
      fail("AXI4-Lite transfer accepted while the core is in reset");
  end

  // counts lite_clk edges from a reset release until a read address is taken
  task automatic first_access_after(output int edges);
    int start;
    int guard;
    start = lite_edges;
    read_taken_edge = 0;
    arvalid = 1'b1;
    araddr = 16'h0000;
    guard = 0;
    // lite_clk may still be stopped, so the wait counts clk cycles
    while (read_taken_edge == 0) begin
      @(posedge clk);
      if (++guard > 400) begin
        fail("port never ready after reset");
        break;
      end
    end
    edges = read_taken_edge - start;
    @(negedge lite_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    guard = 0;
    while (!rvalid && guard < 100) begin
      @(negedge lite_clk);
      guard++;
    end
    if (rdata !== 32'h4343_0100) fail("first read after reset wrong");
    @(negedge lite_clk);
    rready = 1'b0;
  endtask

  // a write whose response the master does not take
  task automatic hold_write_response(input logic [15:0] address, input logic [31:0] data);
    int guard;
    @(negedge lite_clk);
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = address;
    wdata = data;
    guard = 0;
    while (!(awready && wready) && guard < 200) begin
      @(negedge lite_clk);
      guard++;
    end
    @(negedge lite_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    guard = 0;
    while (!bvalid && guard < 200) begin
      @(negedge lite_clk);
      guard++;
    end
    if (!bvalid) fail("no write response to hold");
  endtask

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  initial begin
    int edges;
    int writes_before;
    logic [1:0] r;
    logic [31:0] d;

    // power-up core reset; the divider may run until rst_n has flushed the reset delay line
    repeat (20) @(posedge clk);
    edges = lite_edges;
    repeat (10) @(posedge clk);
    if (lite_clk !== 1'b0 || lite_edges != edges) fail("lite_clk_out not low in core reset");
    if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0)
      fail("AXI4-Lite outputs not low in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    first_access_after(edges);
    $display("core reset: read address taken at lite_clk edge %0d", edges);
    if (edges > 8) fail("port not ready by the eighth lite_clk edge after the core reset");

    // top window
    expect_read(16'h0000, 32'h4343_0100, OKAY);
    expect_read(16'h0004, 32'h0, OKAY);
    expect_write(16'h0004, 32'hFFFF_FFFF, OKAY);
    expect_read(16'h0004, 32'h1, OKAY);
    if (drain !== 1'b1) fail("DRAIN not driven");
    writes_before = bus_writes;
    expect_write(16'h0014, 32'hFFFF_FFFF, OKAY);
    expect_write(16'h0018, 32'hFFFF_FFFF, OKAY);
    expect_write(16'h001C, 32'h1234_5678, OKAY);
    if (bus_writes != writes_before + 3) fail("base registers not written on the bus");
    if (last_write_addr != 14'h0007 || last_write_data != 32'h1234_5678) fail("base register bus write wrong");
    expect_read(16'h0014, 32'h07FF_FFFF, OKAY);
    expect_read(16'h0018, 32'hFFFF_FFC0, OKAY);
    expect_read(16'h001C, 32'h1234_5678, OKAY);
    expect_read(16'h0020, 32'h0, OKAY);
    expect_read(16'h00FC, 32'h0, OKAY);
    writes_before = bus_writes;
    expect_write(16'h0040, 32'hFFFF_FFFF, OKAY);
    if (bus_writes != writes_before) fail("unused top word reached the bus");

    // status
    expect_read(16'h0008, 32'h0, OKAY);
    lane_idle = 4'hF;
    alloc_idle = 1'b1;
    port_idle = 2'b11;
    expect_read(16'h0008, 32'h1, OKAY);
    alloc_drained = 1'b1;
    expect_read(16'h0008, 32'h3, OKAY);
    port_idle = 2'b01;
    expect_read(16'h0008, 32'h0, OKAY);
    port_idle = 2'b11;
    expect_write(16'h0004, 32'h0, OKAY);
    expect_read(16'h0008, 32'h1, OKAY);

    // interrupts
    @(negedge clk);
    alloc_error = 4'b0101;
    @(negedge clk);
    alloc_error = 4'b0000;
    expect_read(16'h000C, 32'h5, OKAY);
    if (irq !== 1'b0) fail("irq without enable");
    expect_write(16'h0010, 32'h4, OKAY);
    repeat (4) @(posedge clk);
    if (irq !== 1'b1) fail("irq not raised");
    expect_write(16'h000C, 32'h4, OKAY);
    expect_read(16'h000C, 32'h1, OKAY);
    repeat (4) @(posedge clk);
    if (irq !== 1'b0) fail("irq not cleared");

    // partition windows
    expect_read(16'h0100, answer(4, 14'h0040), OKAY);
    expect_read(16'h0184, answer(4, 14'h0061), OKAY);
    expect_read(16'h0200, answer(0, 14'h0080), OKAY);
    expect_read(16'h0244, answer(1, 14'h0091), OKAY);
    expect_read(16'h02FC, answer(3, 14'h00BF), OKAY);
    expect_read(16'h1080, answer(0, 14'h0420), OKAY);
    expect_read(16'h1FFC, answer(0, 14'h07FF), OKAY);

    // outside the windows
    writes_before = bus_writes;
    expect_read(16'h0300, 32'h0, SLVERR);
    expect_read(16'h0FFC, 32'h0, SLVERR);
    expect_read(16'h2000, 32'h0, SLVERR);
    expect_write(16'hFFFC, 32'h1, SLVERR);
    if (bus_writes != writes_before) fail("write outside the windows reached the bus");

    // a write response waits for every cfg_busy
    busy_cycles = 30;
    expect_write(16'h1040, 32'h0000_0013, OKAY);
    if (cycle - last_busy_cycle < 2) fail("write response before cfg_busy fell");
    busy_cycles = 0;
    expect_write(16'h1000, 32'hAAAA_5555, OKAY);

    // lite_rst_n alone in mid-write, at every point of the transaction
    busy_cycles = 12;
    for (int offset = 0; offset < 12; offset++) begin
      int seen;
      writes_before = bus_writes;
      fork
        begin
          logic [1:0] ignored;
          axi_write(16'h1084, 32'hC0DE_0000 + offset, ignored);
        end
        begin
          repeat (offset) @(negedge lite_clk);
          #1 lite_rst_n = 1'b0;
        end
      join_any
      disable fork;
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b1;
      seen = 0;
      repeat (3) @(posedge lite_clk);
      @(negedge lite_clk);
      if (awready || wready || bvalid) fail($sformatf("lite outputs not low in lite reset, offset %0d", offset));
      @(negedge clk);
      lite_rst_n = 1'b1;
      repeat (60) begin
        @(posedge clk);
        if (bvalid) seen++;
      end
      bready = 1'b0;
      if (seen != 0) fail("response of an abandoned write was sent");
      if (bus_writes - writes_before > 1) fail("abandoned write applied twice");
      if (bus_writes != writes_before && last_write_data != 32'hC0DE_0000 + offset) fail("abandoned write applied in part");
    end

    // a new access straight after a lite reset, while the abandoned write is still busy
    busy_cycles = 30;
    fork
      begin
        logic [1:0] ignored;
        axi_write(16'h1084, 32'h0, ignored);
      end
      begin
        repeat (4) @(negedge lite_clk);
        #1 lite_rst_n = 1'b0;
      end
    join_any
    disable fork;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    repeat (3) @(negedge lite_clk);
    lite_rst_n = 1'b1;
    expect_write(16'h0010, 32'h2, OKAY);
    expect_read(16'h0010, 32'h2, OKAY);
    expect_write(16'h0010, 32'h4, OKAY);
    busy_cycles = 3;

    // an access in the first cycle after a lite reset
    @(negedge lite_clk);
    lite_rst_n = 1'b0;
    repeat (4) @(negedge lite_clk);
    lite_rst_n = 1'b1;
    first_access_after(edges);
    $display("lite reset: read address taken at lite_clk edge %0d", edges);
    if (edges > 8) fail("port not ready by the eighth lite_clk edge after lite_rst_n");
    expect_read(16'h0010, 32'h4, OKAY);

    // core reset in mid-transaction
    busy_cycles = 40;
    fork
      begin
        logic [1:0] ignored;
        axi_write(16'h1088, 32'h1, ignored);
      end
      begin
        repeat (10) @(negedge clk);
        #1 rst_n = 1'b0;
      end
    join_any
    disable fork;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    repeat (20) @(posedge clk);
    edges = lite_edges;
    repeat (10) @(posedge clk);
    if (lite_edges != edges || lite_clk !== 1'b0) fail("lite_clk_out running in core reset");
    if (awready || wready || arready || bvalid || rvalid) fail("AXI4-Lite outputs not low in core reset");
    if (cfg_valid || drain) fail("core outputs not reset");
    busy_cycles = 3;
    @(negedge clk);
    rst_n = 1'b1;
    first_access_after(edges);
    $display("core reset in mid-write: read address taken at lite_clk edge %0d", edges);
    if (edges > 8) fail("port not ready by the eighth lite_clk edge after the core reset");
    expect_read(16'h0010, 32'h0, OKAY);
    expect_read(16'h0200, answer(0, 14'h0080), OKAY);

    // a write response held by the master is withdrawn by a long core reset
    hold_write_response(16'h0010, 32'h3);
    @(negedge clk);
    #1 rst_n = 1'b0;
    repeat (30) @(posedge clk);
    if (bvalid) fail("bvalid held through a core reset");
    @(negedge clk);
    rst_n = 1'b1;
    first_access_after(edges);
    expect_read(16'h0010, 32'h0, OKAY);

    // and by a one-cycle core reset pulse, at either phase of lite_clk
    for (int phase = 0; phase < 2; phase++) begin
      hold_write_response(16'h0010, 32'h3);
      // the pulse spans exactly one rising clk edge
      @(negedge lite_clk);
      repeat (phase) @(posedge clk);
      @(negedge clk);
      #1 rst_n = 1'b0;
      @(negedge clk);
      #1 rst_n = 1'b1;
      repeat (30) @(posedge clk);
      if (bvalid) fail($sformatf("bvalid held through a short core reset, phase %0d", phase));
      expect_read(16'h0010, 32'h0, OKAY);
    end

    // reads back to back while the core reset is asserted at each cycle of a read
    for (int offset = 0; offset < 20; offset++) begin
      @(negedge lite_clk);
      arvalid = 1'b1;
      araddr = 16'h0000;
      rready = 1'b1;
      repeat (23 + offset) @(negedge clk);
      #1 rst_n = 1'b0;
      repeat (30) @(negedge clk);
      arvalid = 1'b0;
      rst_n = 1'b1;
      repeat (30) @(negedge clk);
      rready = 1'b0;
    end

    // a short core reset pulse still resets the lite domain
    axi_write(16'h0010, 32'hF, r);
    fork
      begin
        @(negedge lite_clk);
        arvalid = 1'b1;
        araddr = 16'h0000;
      end
      begin
        @(negedge clk);
        #1 rst_n = 1'b0;
        @(negedge clk);
        #1 rst_n = 1'b1;
      end
    join
    repeat (40) @(posedge clk);
    arvalid = 1'b0;
    rready = 1'b1;
    repeat (10) @(posedge clk);
    rready = 1'b0;
    expect_read(16'h0010, 32'h0, OKAY);
    expect_read(16'h0000, 32'h4343_0100, OKAY);

    if (errors == 0) $display("PASS ccc_top_regs_tb");
    else $fatal(1, "FAIL ccc_top_regs_tb: %0d errors", errors);
    $finish;
  end

endmodule
