module ccc_tb_lite
  import ccc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_rst_n,
  input  logic        lite_clk_out,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  longint unsigned lite_edges;
  bit write_taken;
  bit read_taken;
  longint unsigned address_edge;
  longint unsigned address_lite_edge;

  // outputs as they were just before the last lite edge
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;

  bit b_expected;
  bit r_expected;
  bit b_waiting;
  bit r_waiting;
  logic [1:0] b_seen_resp;
  logic [33:0] r_seen;
  int core_reset_edges;
  int lite_reset_edges;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    lite_edges = 0;
  end

  // a reset reaches the outputs through its synchronizer, so the first three edges of a reset are not judged
  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (judging && core_reset_edges >= RESET_ENTRY_EDGES && {awready, wready, bvalid, arready, rvalid} !== '0)
      fail($sformatf("lite: ready or valid high in core reset (aw %b w %b b %b ar %b r %b)", awready, wready, bvalid,
                     arready, rvalid));
  end

  always @(posedge lite_clk_out) begin
    seen_awready = awready;
    seen_wready = wready;
    seen_bvalid = bvalid;
    seen_bresp = bresp;
    seen_arready = arready;
    seen_rvalid = rvalid;
    seen_rdata = rdata;
    seen_rresp = rresp;
    lite_edges++;
    lite_reset_edges = lite_rst_n ? 0 : lite_reset_edges + 1;

    if (judging && core_reset_edges > 16) fail("lite: lite_clk_out still running 16 edges into a core reset");
    if (judging && lite_reset_edges >= 4 && {seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid} !== '0)
      fail($sformatf("lite: ready or valid high in lite reset (aw %b w %b b %b ar %b r %b)", seen_awready, seen_wready,
                     seen_bvalid, seen_arready, seen_rvalid));
    if (judging && lite_rst_n && rst_n) begin
      if ($isunknown({seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid}))
        fail("lite: unknown ready or valid");
      if (seen_bvalid === 1 && !b_expected) fail("lite: write response without a write");
      if (seen_rvalid === 1 && !r_expected) fail("lite: read data without a read");
      if (b_waiting && (seen_bvalid !== 1 || seen_bresp !== b_seen_resp)) fail("lite: write response dropped before bready");
      if (r_waiting && (seen_rvalid !== 1 || {seen_rdata, seen_rresp} !== r_seen)) fail("lite: read data dropped before rready");
    end
    b_waiting = seen_bvalid === 1 && !bready;
    b_seen_resp = seen_bresp;
    r_waiting = seen_rvalid === 1 && !rready;
    r_seen = {seen_rdata, seen_rresp};
  end

  // returns just after the next lite edge, or at once when a reset is asserted
  task automatic lite_edge(output bit aborted);
    @(posedge lite_clk_out or negedge lite_rst_n or negedge rst_n);
    #(drive_delay);
    aborted = !rst_n || !lite_rst_n;
  endtask

  task automatic abandon();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    b_expected = 0;
    r_expected = 0;
    b_waiting = 0;
    r_waiting = 0;
  endtask

  task automatic write_access(input logic [15:0] address, input logic [31:0] data, output lite_result_t result);
    bit aborted;
    bit address_done;
    bit data_done;

    result.done = 0;
    result.data = '0;
    result.response = '0;
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = data;
    wstrb = 4'(random32());
    address_done = 0;
    data_done = 0;
    write_taken = 0;
    while (!(address_done && data_done)) begin
      lite_edge(aborted);
      if (aborted) begin
        abandon();
        return;
      end
      if (!address_done && seen_awready === 1) begin
        address_done = 1;
        awvalid = 0;
        address_edge = edge_count - 1;
        address_lite_edge = lite_edges;
      end
      if (!data_done && seen_wready === 1) begin
        data_done = 1;
        wvalid = 0;
      end
    end

    write_taken = 1;
    b_expected = 1;
    bready = chance(lite_ready_pct);
    forever begin
      lite_edge(aborted);
      if (aborted) begin
        abandon();
        return;
      end
      if (seen_bvalid === 1 && bready) break;
      bready = chance(lite_ready_pct);
    end
    result.response = seen_bresp;
    result.done = 1;
    bready = 0;
    b_expected = 0;
  endtask

  task automatic read_access(input logic [15:0] address, output lite_result_t result);
    bit aborted;

    result.done = 0;
    result.data = '0;
    result.response = '0;
    arvalid = 1;
    araddr = address;
    read_taken = 0;
    forever begin
      lite_edge(aborted);
      if (aborted) begin
        abandon();
        return;
      end
      if (seen_arready === 1) break;
    end
    arvalid = 0;
    read_taken = 1;
    address_edge = edge_count - 1;
    address_lite_edge = lite_edges;

    r_expected = 1;
    rready = chance(lite_ready_pct);
    forever begin
      lite_edge(aborted);
      if (aborted) begin
        abandon();
        return;
      end
      if (seen_rvalid === 1 && rready) break;
      rready = chance(lite_ready_pct);
    end
    result.data = seen_rdata;
    result.response = seen_rresp;
    result.done = 1;
    rready = 0;
    r_expected = 0;
  endtask

  // requests start between clk edges, after anything that the test drives at the drive time
  initial begin
    forever begin
      lite_request_t request;
      lite_result_t result;
      @(posedge clk);
      #(drive_delay * 1.5);
      if (lite_queue.size() == 0) continue;
      request = lite_queue.pop_front();
      if (!rst_n || !lite_rst_n) begin
        result = '0;
      end else if (request.write) begin
        write_access(request.address, request.data, result);
      end else begin
        read_access(request.address, result);
      end
      lite_completed++;
      lite_results[lite_completed] = result;
    end
  end

endmodule
