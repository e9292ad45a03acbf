module ccc_tb_ports
  import ccc_tb_pkg::*;
  import ccc_tb_scoreboard::*;
(
  input logic clk
);

  // the partitions' own ports, reached by name inside the top
  logic alloc_rst_n;
  logic alloc_idle;
  logic alloc_drained;
  logic [15:0] alloc_controls;
  logic [3:0] alloc_acks;
  logic [3:0] lane_request_read;
  logic [3:0] lane_rvalid;
  logic [3:0] lane_idle;

  assign alloc_rst_n = ccc_tb.dut.u_alloc.rst_n;
  assign alloc_idle = ccc_tb.dut.u_alloc.idle;
  assign alloc_drained = ccc_tb.dut.u_alloc.drained;
  assign alloc_acks = {ccc_tb.dut.u_alloc.lane3_ack_valid, ccc_tb.dut.u_alloc.lane2_ack_valid,
                       ccc_tb.dut.u_alloc.lane1_ack_valid, ccc_tb.dut.u_alloc.lane0_ack_valid};
  assign alloc_controls = {ccc_tb.dut.u_alloc.lane0_alloc_credit | ccc_tb.dut.u_alloc.lane1_alloc_credit |
                           ccc_tb.dut.u_alloc.lane2_alloc_credit | ccc_tb.dut.u_alloc.lane3_alloc_credit,
                           ccc_tb.dut.u_alloc.lane0_grant_valid | ccc_tb.dut.u_alloc.lane1_grant_valid |
                           ccc_tb.dut.u_alloc.lane2_grant_valid | ccc_tb.dut.u_alloc.lane3_grant_valid,
                           ccc_tb.dut.u_alloc.lane0_lookup_credit | ccc_tb.dut.u_alloc.lane1_lookup_credit |
                           ccc_tb.dut.u_alloc.lane2_lookup_credit | ccc_tb.dut.u_alloc.lane3_lookup_credit,
                           ccc_tb.dut.u_alloc.lane0_found_valid | ccc_tb.dut.u_alloc.lane1_found_valid |
                           ccc_tb.dut.u_alloc.lane2_found_valid | ccc_tb.dut.u_alloc.lane3_found_valid,
                           ccc_tb.dut.u_alloc.lane0_update_credit | ccc_tb.dut.u_alloc.lane1_update_credit |
                           ccc_tb.dut.u_alloc.lane2_update_credit | ccc_tb.dut.u_alloc.lane3_update_credit,
                           |alloc_acks,
                           ccc_tb.dut.u_alloc.mem0_ar_valid, ccc_tb.dut.u_alloc.mem1_ar_valid,
                           ccc_tb.dut.u_alloc.mem0_wr_valid, ccc_tb.dut.u_alloc.mem1_wr_valid,
                           ccc_tb.dut.u_alloc.cfg_rvalid, ccc_tb.dut.u_alloc.cfg_busy,
                           ccc_tb.dut.u_alloc.err_write | ccc_tb.dut.u_alloc.err_read,
                           ccc_tb.dut.u_alloc.err_misaligned | ccc_tb.dut.u_alloc.err_stack_empty,
                           alloc_idle, alloc_drained};

  assign lane_request_read[0] = ccc_tb.dut.u_lane0.cfg_valid && !ccc_tb.dut.u_lane0.cfg_write;
  assign lane_request_read[1] = ccc_tb.dut.u_lane1.cfg_valid && !ccc_tb.dut.u_lane1.cfg_write;
  assign lane_request_read[2] = ccc_tb.dut.u_lane2.cfg_valid && !ccc_tb.dut.u_lane2.cfg_write;
  assign lane_request_read[3] = ccc_tb.dut.u_lane3.cfg_valid && !ccc_tb.dut.u_lane3.cfg_write;
  assign lane_rvalid = {ccc_tb.dut.u_lane3.cfg_rvalid, ccc_tb.dut.u_lane2.cfg_rvalid, ccc_tb.dut.u_lane1.cfg_rvalid,
                        ccc_tb.dut.u_lane0.cfg_rvalid};
  assign lane_idle = {ccc_tb.dut.u_lane3.idle, ccc_tb.dut.u_lane2.idle, ccc_tb.dut.u_lane1.idle, ccc_tb.dut.u_lane0.idle};

  // allocator: every output low from the second edge of its reset, and DRAINED only when idle
  int alloc_reset_edges;

  always @(posedge clk) begin
    if (judging && alloc_reset_edges >= 2 && alloc_controls !== '0)
      fail($sformatf("allocator: control outputs %b high in the %0d-th edge of its reset", alloc_controls,
                     alloc_reset_edges + 1));
    if (judging && alloc_rst_n === 1 && alloc_drained === 1 && alloc_idle !== 1)
      fail("allocator: drained is high while idle is low");
    alloc_reset_edges <= alloc_rst_n === 0 ? alloc_reset_edges + 1 : 0;
  end

  // acknowledgements in the order they leave, while a step asks for them
  always @(posedge clk) begin
    if (record_acks) begin
      for (int n = 0; n < 4; n++) begin
        if (alloc_acks[n] === 1) ack_order.push_back(n);
      end
    end
  end

  // lanes: read data only in the second cycle after a read request
  logic [3:0] read_before [2];

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (judging && lane_rvalid[n] === 1 && read_before[1][n] !== 1)
        fail($sformatf("lane %0d: cfg_rvalid without a read request two cycles before", n));
    end
    read_before[1] <= read_before[0];
    read_before[0] <= lane_request_read;
  end

  // lanes: idle falls within six edges of a fill's acceptance at the top and stays low to its last beat
  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (judging && lane_idle[n] === 1 && outstanding[n].size() > 0 && edge_count > outstanding[n][0].accepted + 6)
        fail($sformatf("lane %0d: idle with the fill of %06h open since edge %0d", n, outstanding[n][0].qp,
                       outstanding[n][0].accepted));
    end
  end

endmodule
