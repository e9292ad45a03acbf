module ccc_tb;

  import ccc_tb_pkg::*;
  import ccc_tb_scoreboard::*;

  logic clk;
  logic rst_n;
  logic lite_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [43:0] scan_in;
  wire [43:0] scan_out;

  // north edge
  wire spill_valid [4];
  wire spill_ready [4];
  wire [23:0] spill_qp [4];
  wire [3:0] spill_type [4];
  wire [511:0] spill_data [4];
  wire fillreq_valid [4];
  wire fillreq_ready [4];
  wire [23:0] fillreq_qp [4];
  wire [3:0] fillreq_type [4];
  wire fill_valid [4];
  wire fill_ready [4];
  wire [23:0] fill_qp [4];
  wire [3:0] fill_type [4];
  wire [1:0] fill_status [4];
  wire [511:0] fill_data [4];

  // south edge
  wire m_awvalid [2];
  wire m_awready [2];
  wire [7:0] m_awid [2];
  wire [63:0] m_awaddr [2];
  wire [7:0] m_awlen [2];
  wire m_wvalid [2];
  wire m_wready [2];
  wire [511:0] m_wdata [2];
  wire [63:0] m_wstrb [2];
  wire m_wlast [2];
  wire m_bvalid [2];
  wire m_bready [2];
  wire [7:0] m_bid [2];
  wire [1:0] m_bresp [2];
  wire m_arvalid [2];
  wire m_arready [2];
  wire [7:0] m_arid [2];
  wire [63:0] m_araddr [2];
  wire [7:0] m_arlen [2];
  wire m_rvalid [2];
  wire m_rready [2];
  wire [7:0] m_rid [2];
  wire [511:0] m_rdata [2];
  wire [1:0] m_rresp [2];
  wire m_rlast [2];

  // west edge
  wire lite_clk_out;
  wire lite_awvalid;
  wire lite_awready;
  wire [15:0] lite_awaddr;
  wire lite_wvalid;
  wire lite_wready;
  wire [31:0] lite_wdata;
  wire [3:0] lite_wstrb;
  wire lite_bvalid;
  wire lite_bready;
  wire [1:0] lite_bresp;
  wire lite_arvalid;
  wire lite_arready;
  wire [15:0] lite_araddr;
  wire lite_rvalid;
  wire lite_rready;
  wire [31:0] lite_rdata;
  wire [1:0] lite_rresp;
  wire lite_irq;

  ccc_top dut (
    .cc0_spill_valid(spill_valid[0]),
    .cc0_spill_ready(spill_ready[0]),
    .cc0_spill_qp(spill_qp[0]),
    .cc0_spill_type(spill_type[0]),
    .cc0_spill_data(spill_data[0]),
    .cc0_fillreq_valid(fillreq_valid[0]),
    .cc0_fillreq_ready(fillreq_ready[0]),
    .cc0_fillreq_qp(fillreq_qp[0]),
    .cc0_fillreq_type(fillreq_type[0]),
    .cc0_fill_valid(fill_valid[0]),
    .cc0_fill_ready(fill_ready[0]),
    .cc0_fill_qp(fill_qp[0]),
    .cc0_fill_type(fill_type[0]),
    .cc0_fill_status(fill_status[0]),
    .cc0_fill_data(fill_data[0]),
    .cc1_spill_valid(spill_valid[1]),
    .cc1_spill_ready(spill_ready[1]),
    .cc1_spill_qp(spill_qp[1]),
    .cc1_spill_type(spill_type[1]),
    .cc1_spill_data(spill_data[1]),
    .cc1_fillreq_valid(fillreq_valid[1]),
    .cc1_fillreq_ready(fillreq_ready[1]),
    .cc1_fillreq_qp(fillreq_qp[1]),
    .cc1_fillreq_type(fillreq_type[1]),
    .cc1_fill_valid(fill_valid[1]),
    .cc1_fill_ready(fill_ready[1]),
    .cc1_fill_qp(fill_qp[1]),
    .cc1_fill_type(fill_type[1]),
    .cc1_fill_status(fill_status[1]),
    .cc1_fill_data(fill_data[1]),
    .cc2_spill_valid(spill_valid[2]),
    .cc2_spill_ready(spill_ready[2]),
    .cc2_spill_qp(spill_qp[2]),
    .cc2_spill_type(spill_type[2]),
    .cc2_spill_data(spill_data[2]),
    .cc2_fillreq_valid(fillreq_valid[2]),
    .cc2_fillreq_ready(fillreq_ready[2]),
    .cc2_fillreq_qp(fillreq_qp[2]),
    .cc2_fillreq_type(fillreq_type[2]),
    .cc2_fill_valid(fill_valid[2]),
    .cc2_fill_ready(fill_ready[2]),
    .cc2_fill_qp(fill_qp[2]),
    .cc2_fill_type(fill_type[2]),
    .cc2_fill_status(fill_status[2]),
    .cc2_fill_data(fill_data[2]),
    .cc3_spill_valid(spill_valid[3]),
    .cc3_spill_ready(spill_ready[3]),
    .cc3_spill_qp(spill_qp[3]),
    .cc3_spill_type(spill_type[3]),
    .cc3_spill_data(spill_data[3]),
    .cc3_fillreq_valid(fillreq_valid[3]),
    .cc3_fillreq_ready(fillreq_ready[3]),
    .cc3_fillreq_qp(fillreq_qp[3]),
    .cc3_fillreq_type(fillreq_type[3]),
    .cc3_fill_valid(fill_valid[3]),
    .cc3_fill_ready(fill_ready[3]),
    .cc3_fill_qp(fill_qp[3]),
    .cc3_fill_type(fill_type[3]),
    .cc3_fill_status(fill_status[3]),
    .cc3_fill_data(fill_data[3]),
    .m0_awvalid(m_awvalid[0]),
    .m0_awready(m_awready[0]),
    .m0_awid(m_awid[0]),
    .m0_awaddr(m_awaddr[0]),
    .m0_awlen(m_awlen[0]),
    .m0_wvalid(m_wvalid[0]),
    .m0_wready(m_wready[0]),
    .m0_wdata(m_wdata[0]),
    .m0_wstrb(m_wstrb[0]),
    .m0_wlast(m_wlast[0]),
    .m0_bvalid(m_bvalid[0]),
    .m0_bready(m_bready[0]),
    .m0_bid(m_bid[0]),
    .m0_bresp(m_bresp[0]),
    .m0_arvalid(m_arvalid[0]),
    .m0_arready(m_arready[0]),
    .m0_arid(m_arid[0]),
    .m0_araddr(m_araddr[0]),
    .m0_arlen(m_arlen[0]),
    .m0_rvalid(m_rvalid[0]),
    .m0_rready(m_rready[0]),
    .m0_rid(m_rid[0]),
    .m0_rdata(m_rdata[0]),
    .m0_rresp(m_rresp[0]),
    .m0_rlast(m_rlast[0]),
    .m1_awvalid(m_awvalid[1]),
    .m1_awready(m_awready[1]),
    .m1_awid(m_awid[1]),
    .m1_awaddr(m_awaddr[1]),
    .m1_awlen(m_awlen[1]),
    .m1_wvalid(m_wvalid[1]),
    .m1_wready(m_wready[1]),
    .m1_wdata(m_wdata[1]),
    .m1_wstrb(m_wstrb[1]),
    .m1_wlast(m_wlast[1]),
    .m1_bvalid(m_bvalid[1]),
    .m1_bready(m_bready[1]),
    .m1_bid(m_bid[1]),
    .m1_bresp(m_bresp[1]),
    .m1_arvalid(m_arvalid[1]),
    .m1_arready(m_arready[1]),
    .m1_arid(m_arid[1]),
    .m1_araddr(m_araddr[1]),
    .m1_arlen(m_arlen[1]),
    .m1_rvalid(m_rvalid[1]),
    .m1_rready(m_rready[1]),
    .m1_rid(m_rid[1]),
    .m1_rdata(m_rdata[1]),
    .m1_rresp(m_rresp[1]),
    .m1_rlast(m_rlast[1]),
    .lite_clk_out(lite_clk_out),
    .lite_rst_n(lite_rst_n),
    .lite_awvalid(lite_awvalid),
    .lite_awready(lite_awready),
    .lite_awaddr(lite_awaddr),
    .lite_wvalid(lite_wvalid),
    .lite_wready(lite_wready),
    .lite_wdata(lite_wdata),
    .lite_wstrb(lite_wstrb),
    .lite_bvalid(lite_bvalid),
    .lite_bready(lite_bready),
    .lite_bresp(lite_bresp),
    .lite_arvalid(lite_arvalid),
    .lite_arready(lite_arready),
    .lite_araddr(lite_araddr),
    .lite_rvalid(lite_rvalid),
    .lite_rready(lite_rready),
    .lite_rdata(lite_rdata),
    .lite_rresp(lite_rresp),
    .lite_irq(lite_irq),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar n = 0; n < 4; n++) begin : g_cache
    ccc_tb_cache #(.LANE(n)) u_cache (
      .clk(clk),
      .rst_n(rst_n),
      .spill_valid(spill_valid[n]),
      .spill_ready(spill_ready[n]),
      .spill_qp(spill_qp[n]),
      .spill_type(spill_type[n]),
      .spill_data(spill_data[n]),
      .fillreq_valid(fillreq_valid[n]),
      .fillreq_ready(fillreq_ready[n]),
      .fillreq_qp(fillreq_qp[n]),
      .fillreq_type(fillreq_type[n]),
      .fill_valid(fill_valid[n]),
      .fill_ready(fill_ready[n]),
      .fill_qp(fill_qp[n]),
      .fill_type(fill_type[n]),
      .fill_status(fill_status[n]),
      .fill_data(fill_data[n])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_memory
    ccc_tb_memory #(.PORT(k)) u_memory (
      .clk(clk),
      .rst_n(rst_n),
      .awvalid(m_awvalid[k]),
      .awready(m_awready[k]),
      .awid(m_awid[k]),
      .awaddr(m_awaddr[k]),
      .awlen(m_awlen[k]),
      .wvalid(m_wvalid[k]),
      .wready(m_wready[k]),
      .wdata(m_wdata[k]),
      .wstrb(m_wstrb[k]),
      .wlast(m_wlast[k]),
      .bvalid(m_bvalid[k]),
      .bready(m_bready[k]),
      .bid(m_bid[k]),
      .bresp(m_bresp[k]),
      .arvalid(m_arvalid[k]),
      .arready(m_arready[k]),
      .arid(m_arid[k]),
      .araddr(m_araddr[k]),
      .arlen(m_arlen[k]),
      .rvalid(m_rvalid[k]),
      .rready(m_rready[k]),
      .rid(m_rid[k]),
      .rdata(m_rdata[k]),
      .rresp(m_rresp[k]),
      .rlast(m_rlast[k])
    );
  end

  // edge of each lane's last fill read address, taken at the ports
  longint unsigned fill_read_edge [4];

  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (m_arvalid[k] === 1 && m_arready[k] === 1 && m_arid[k][7:6] == KIND_FILL) fill_read_edge[m_arid[k][5:4]] = edge_count;
    end
  end

  ccc_tb_lite u_lite (
    .clk(clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .lite_clk_out(lite_clk_out),
    .awvalid(lite_awvalid),
    .awready(lite_awready),
    .awaddr(lite_awaddr),
    .wvalid(lite_wvalid),
    .wready(lite_wready),
    .wdata(lite_wdata),
    .wstrb(lite_wstrb),
    .bvalid(lite_bvalid),
    .bready(lite_bready),
    .bresp(lite_bresp),
    .arvalid(lite_arvalid),
    .arready(lite_arready),
    .araddr(lite_araddr),
    .rvalid(lite_rvalid),
    .rready(lite_rready),
    .rdata(lite_rdata),
    .rresp(lite_rresp)
  );

  // clock and run control
  real period_ns;
  string test_name;
  int seed;
  longint unsigned watchdog_edges;
  bit traffic_stop;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    drive_delay = period_ns * 0.25 * 1ns;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  always @(posedge clk) begin
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run %s still going after %0d edges", test_name, watchdog_edges));
      finish_run();
    end
  end

  task automatic finish_run();
    int unsigned totals [4];
    totals = '{0, 0, 0, 0};
    for (int n = 0; n < 4; n++) begin
      totals[0] += spill_count[n];
      totals[1] += fill_count[n];
      totals[2] += ok_fill_count[n];
      totals[3] += fill_read_count[n];
    end
    for (int n = 0; n < 4; n++) begin
      if (fast_spill_beats[n] > 0)
        fail($sformatf("lane %0d took %0d spill beats beyond eight ahead of one beat every %0d edges", n, fast_spill_beats[n],
                       BEAT_CYCLES));
      if (fast_fill_beats[n] > 0)
        fail($sformatf("lane %0d sent %0d data beats beyond four ahead of one every %0d edges", n, fast_fill_beats[n],
                       BEAT_CYCLES));
    end
    $display("run %s: %0d spills, %0d fills checked (%0d with data, %0d read from host memory)", test_name, totals[0],
             totals[1], totals[2], totals[3]);
    $display("FIGURE cycles %0d", edge_count);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in run %s", failures, test_name);
    $finish;
  endtask

  task automatic power_on();
    rst_n = 0;
    lite_rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    repeat (16) @(posedge clk);
    judging = 1;
    repeat (8) @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    lite_rst_n = 1;
    repeat (10) @(posedge clk);
    #(drive_delay / 2);
  endtask

  // the test program, in a class so that its steps are not expanded at every call
  class ccc_tb_program;

    // resets change half a period after an edge, where every input is driven
    task automatic at_drive_time();
      @(posedge clk);
      #(drive_delay);
    endtask

    task automatic cycles(int count);
      repeat (count) @(posedge clk);
      #(drive_delay / 2);
    endtask

    // register accesses through the AXI4-Lite master
    task automatic lite_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output lite_result_t result);
      lite_request_t request;
      int unsigned ticket;
      request.write = write;
      request.address = address;
      request.data = data;
      lite_queue.push_back(request);
      lite_issued++;
      ticket = lite_issued;
      while (lite_completed < ticket) @(posedge clk);
      #(drive_delay / 2);
      result = lite_results[ticket];
      lite_results.delete(ticket);
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
      lite_result_t result;
      lite_access(1, address, data, result);
      if (!result.done) fail($sformatf("lite: write of %04h abandoned", address));
      else if (result.response !== RESP_OKAY) fail($sformatf("lite: write of %04h responded %b", address, result.response));
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
      lite_result_t result;
      lite_access(0, address, 0, result);
      data = result.data;
      if (!result.done) fail($sformatf("lite: read of %04h abandoned", address));
      else if (result.response !== RESP_OKAY) fail($sformatf("lite: read of %04h responded %b", address, result.response));
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] wanted, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== wanted) fail($sformatf("%s (%04h) reads %h, expected %h", what, address, data, wanted));
    endtask

    // memory plan and software setup
    localparam logic [63:0] FIELD_MASKS [12] = '{
      64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFF0, 64'hF7FF_FFFF_FFDF_FFFF, 64'h0FFF_FFFF_FFFF_FFFF,
      64'hFFFF_FFBF_FFFF_FEFF, 64'hFFFF_0FFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFE, 64'hFFFF_FFFF_F0FF_FFFF,
      64'hFDFF_FFFF_FFFF_FF7F, 64'hFFFF_FFFF_0000_FFFF, 64'hAAAA_AAAA_AAAA_AAAA, 64'h00FF_00FF_FFFF_FFFF
    };

    int list_size [1:8];
    int misaligned_at [1:8];
    slot_t slot_base [1:8];
    logic [31:0] staged [16];
    bit staged_known;

    // classes 1 and 2, 3 and 4, 5 and 6, 7 and 8 have complementary upper slot bits
    localparam logic [15:0] SLOT_HIGH [8] = '{16'h1357, 16'hECA8, 16'h2C6A, 16'hD395, 16'h4B1E, 16'hB4E1, 16'h7F00, 16'h80FF};

    function automatic void plan_memory();
      image_base = 27'h2A5_3C1;
      table_base = 64'h0000_0093_4560_0000;
      for (int c = 1; c <= 8; c++) begin
        stack_base[c] = 64'h0000_0041_2340_0000 + 64'h1_0000 * 64'(c - 1);
        slot_base[c] = {SLOT_HIGH[c - 1], 16'h0000};
        list_size[c] = 384;
        misaligned_at[c] = -1;
      end
    endfunction

    function automatic void zero_table();
      longint unsigned lines [$];
      foreach (host_line[line]) begin
        if (in_table(line)) lines.push_back(line);
      end
      foreach (lines[i]) host_line.delete(lines[i]);
    endfunction

    function automatic slot_t class_slot(int image_class, int index);
      return slot_base[image_class] + 32'(slot_alignment(image_class) * index);
    endfunction

    // a shuffled free list; a misaligned entry is not given to the scoreboard, so it must never be used
    function automatic void build_free_list(int image_class, int first_index, int count);
      int order [$];
      for (int i = 0; i < count; i++) order.push_back(first_index + i);
      for (int i = count - 1; i > 0; i--) begin
        int other;
        int keep;
        other = random_below(i + 1);
        keep = order[i];
        order[i] = order[other];
        order[other] = keep;
      end
      for (int i = 0; i < count; i++) begin
        slot_t slot;
        slot = class_slot(image_class, order[i]);
        if (i == misaligned_at[image_class]) slot += image_class <= 2 ? 1 : 2;
        host_write_word(stack_base[image_class] + 64'(4 * i), slot);
        if (i != misaligned_at[image_class]) give_slot(slot, image_class);
      end
    endfunction

    function automatic logic [15:0] stack_register(int image_class, int offset);
      return REG_STACK + 16'(16 * (image_class - 1) + offset);
    endfunction

    function automatic logic [15:0] lane_register(int lane, int offset);
      return REG_LANE + 16'(64 * lane + offset);
    endfunction

    task automatic program_stack(int image_class, int count);
      reg_write(stack_register(image_class, 0), stack_base[image_class][31:0]);
      reg_write(stack_register(image_class, 4), stack_base[image_class][63:32]);
      reg_write(stack_register(image_class, 8), 32'(count));
    endtask

    task automatic program_bases();
      reg_write(REG_IMAGE_BASE, 32'(image_base));
      reg_write(REG_TABLE_BASE_LO, table_base[31:0]);
      reg_write(REG_TABLE_BASE_HI, table_base[63:32]);
    endtask

    task automatic write_template(logic [3:0] context_type, int beat, beat_t value);
      for (int j = 0; j < 16; j++) begin
        if (!staged_known || staged[j] !== value[32*j +: 32]) begin
          reg_write(REG_TEMPLATE_DATA + 16'(4 * j), value[32*j +: 32]);
          staged[j] = value[32*j +: 32];
        end
      end
      staged_known = 1;
      reg_write(REG_TEMPLATE_WRITE, {26'd0, 2'(beat), context_type});
      if (context_type < 12) template_beat[context_type][beat] = value;
    endtask

    task automatic write_field_mask(logic [3:0] context_type, logic [63:0] mask);
      reg_write(REG_FIELD_MASK + 16'(8 * context_type), mask[31:0]);
      reg_write(REG_FIELD_MASK + 16'(8 * context_type + 4), mask[63:32]);
      field_mask[context_type] = mask;
    endtask

    function automatic beat_t standard_template(int context_type, int beat);
      beat_t value;
      value = '0;
      value[32 * ((3 * context_type + 5 * beat) % 16) +: 32] = random32();
      value[32 * ((7 * context_type + 3 * beat + 1) % 16) +: 32] = random32();
      return value;
    endfunction

    // software setup: free lists, bases, masks, then templates
    task automatic setup(int template_types);
      zero_table();
      for (int c = 1; c <= 8; c++) begin
        stack_capacity[c] = list_size[c];
        build_free_list(c, 0, list_size[c]);
      end
      program_bases();
      for (int c = 1; c <= 8; c++) program_stack(c, list_size[c]);
      for (int t = 0; t < 12; t++) write_field_mask(4'(t), FIELD_MASKS[t]);
      for (int t = 0; t < template_types; t++) begin
        for (int b = 0; b < 4; b++) write_template(4'(t), b, standard_template(t, b));
      end
    endtask

    // a core reset with the block idle, after which software sets it up again
    task automatic restart_core();
      at_drive_time();
      rst_n = 0;
      forget_all();
      clear_configuration();
      staged_known = 0;
      qp_type.delete();
      quiet_models();
      repeat (12) at_drive_time();
      rst_n = 1;
      cycles(10);
    endtask

    // queue pairs, spills and fills
    int qp_lane [qp_t];
    logic [3:0] qp_type [qp_t];

    function automatic logic [23:0] new_qp(int lane);
      logic [23:0] qp;
      do qp = 24'(random32()); while (qp_lane.exists(qp));
      qp_lane[qp] = lane;
      return qp;
    endfunction

    function automatic logic [23:0] new_qp_in_set(int lane, logic [8:0] set);
      logic [23:0] qp;
      do qp = {15'(random32()), set}; while (qp_lane.exists(qp));
      qp_lane[qp] = lane;
      return qp;
    endfunction

    // the highest class that a type's used fields allow
    function automatic int top_class(logic [3:0] context_type);
      int bytes;
      if (context_type >= 12) return 8;
      bytes = 4 * $countones(field_mask[context_type]);
      if (bytes > 192) return 8;
      return 1 + (bytes + 31) / 32;
    endfunction

    function automatic void spill_context(int lane, logic [23:0] qp, logic [3:0] context_type, context_t data);
      spill_request_t request;
      request.qp = qp;
      request.context_type = context_type;
      request.data = data;
      spill_queue[lane].push_back(request);
      qp_type[qp] = context_type;
    endfunction

    function automatic void spill(int lane, logic [23:0] qp, logic [3:0] context_type, int image_class);
      spill_context(lane, qp, context_type, make_context(context_type, image_class));
    endfunction

    function automatic void fill(int lane, logic [23:0] qp, logic [3:0] context_type);
      fill_request_t request;
      request.qp = qp;
      request.context_type = context_type;
      fill_queue[lane].push_back(request);
    endfunction

    // waits
    function automatic bit queues_empty();
      for (int n = 0; n < 4; n++) begin
        if (spill_queue[n].size() > 0 || fill_queue[n].size() > 0) return 0;
      end
      return 1;
    endfunction

    function automatic bit quiet();
      return queues_empty() && spills_open() == 0 && fills_open() == 0 &&
             writes_open[0] + writes_open[1] + reads_open[0] + reads_open[1] == 0;
    endfunction

    function automatic string activity();
      int spills_queued;
      int fills_queued;
      spills_queued = 0;
      fills_queued = 0;
      for (int n = 0; n < 4; n++) begin
        spills_queued += spill_queue[n].size();
        fills_queued += fill_queue[n].size();
      end
      return $sformatf("spills queued %0d open %0d, fills queued %0d open %0d, writes %0d, reads %0d", spills_queued,
                       spills_open(), fills_queued, fills_open(), writes_open[0] + writes_open[1],
                       reads_open[0] + reads_open[1]);
    endfunction

    // a hang ends the run, because every later step would fail behind it
    task automatic hang(string what);
      fail($sformatf("%s: no progress (%s)", what, activity()));
      for (int n = 0; n < 4; n++) begin
        if (spill_queue[n].size() + fill_queue[n].size() + outstanding[n].size() + unwritten[n].size() +
            unanswered[n].size() == 0)
          continue;
        note($sformatf("lane %0d: %0d spills queued at beat %0d, %0d not written, %0d unanswered, %0d fills queued",
                       n, spill_queue[n].size(), spill_beat_now[n], unwritten[n].size(), unanswered[n].size(),
                       fill_queue[n].size()));
        note($sformatf("lane %0d: spill_ready %b fillreq_ready %b fill_valid %b fill_ready %b", n, spill_ready[n],
                       fillreq_ready[n], fill_valid[n], fill_ready[n]));
        if (spill_queue[n].size() > 0)
          note($sformatf("lane %0d: next spill is of %06h type %0d", n, spill_queue[n][0].qp,
                         spill_queue[n][0].context_type));
        for (int i = 0; i < outstanding[n].size(); i++) begin
          int sid;
          sid = newest_spill(outstanding[n][i].qp, outstanding[n][i].accepted);
          note($sformatf("lane %0d: fill of %06h type %0d accepted at edge %0d unanswered", n, outstanding[n][i].qp,
                         outstanding[n][i].context_type, outstanding[n][i].accepted));
          if (sid >= 0)
            note($sformatf("lane %0d: its newest spill has type %0d, class %0d, last beat at edge %0d, write response at %0d",
                           n, spills[sid].context_type, spills[sid].image_class, spills[sid].accepted,
                           spills[sid].responded));
        end
      end
      finish_run();
    endtask

    task automatic wait_quiet(string what, int limit = 4000);
      int waited;
      waited = 0;
      while (!quiet()) begin
        cycles(1);
        waited++;
        if (waited > limit) hang(what);
      end
    endtask

    task automatic wait_spills_taken(string what, int limit = 4000);
      int waited;
      waited = 0;
      for (int n = 0; n < 4; n++) begin
        while (spill_queue[n].size() > 0) begin
          cycles(1);
          waited++;
          if (waited > limit) hang(what);
        end
      end
    endtask

    task automatic wait_idle(string what, int polls = 40);
      logic [31:0] status;
      for (int i = 0; i < polls; i++) begin
        reg_read(REG_STATUS, status);
        if (status[0] === 1) return;
        cycles(20);
      end
      fail($sformatf("%s: STATUS.IDLE stays low", what));
    endtask

    // register checks
    task automatic check_counters(bit hits);
      for (int n = 0; n < 4; n++) begin
        reg_expect(lane_register(n, 0), spill_count[n], $sformatf("SPILLS of lane %0d", n));
        reg_expect(lane_register(n, 4), fill_count[n], $sformatf("FILLS of lane %0d", n));
        if (hits)
          reg_expect(lane_register(n, 8), ok_fill_count[n] - fill_read_count[n], $sformatf("FILL_HITS of lane %0d", n));
        reg_expect(lane_register(n, 12), raw_count[n], $sformatf("RAW_SPILLS of lane %0d", n));
      end
    endtask

    // every free address is either on its host stack or on chip once the block is idle
    task automatic check_stacks(string what, int skip_class = 0);
      for (int c = 1; c <= 8; c++) begin
        logic [31:0] count;
        logic [31:0] window;
        if (c == skip_class) continue;
        for (int attempt = 0; attempt < 4; attempt++) begin
          reg_read(stack_register(c, 8), count);
          reg_read(stack_register(c, 12), window);
          if (count + window == 32'(free_total[c]) && window <= 256) break;
          cycles(100);
        end
        if (count + window != 32'(free_total[c]) || window > 256)
          fail($sformatf("%s: class %0d has STACK_COUNT %0d and STACK_WINDOW %0d, with %0d addresses free", what, c, count,
                         window, free_total[c]));
      end
    endtask

    task automatic expect_irq(logic [3:0] wanted, string what);
      logic [31:0] value;
      reg_read(REG_IRQ_STATUS, value);
      if (value !== {28'd0, wanted}) fail($sformatf("%s: IRQ_STATUS is %h, expected %h", what, value, wanted));
    endtask

    task automatic expect_error_info(logic [1:0] kind, int lane, int image_class, int count, bit check_address,
                                     logic [31:0] address, string what);
      logic [31:0] value;
      reg_read(REG_ERROR_INFO, value);
      if (value[1:0] !== kind || value[31:16] !== 16'(count) || (lane >= 0 && value[5:4] !== 2'(lane)) ||
          (image_class > 0 && value[10:8] !== 3'(image_class - 1)))
        fail($sformatf("%s: ERROR_INFO is %h, expected kind %0d lane %0d class %0d count %0d", what, value, kind, lane,
                       image_class, count));
      if (check_address) reg_expect(REG_ERROR_ADDR, address, {what, ": ERROR_ADDR"});
    endtask

    // background traffic on the lanes in the mask until traffic_stop
    task automatic random_traffic(logic [3:0] lanes, int pool, int spill_pct, int fill_pct, bit all_types,
                                  int set = -1, int sets = 1);
      logic [23:0] qps [4][$];
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < pool; i++) qps[n].push_back(set < 0 ? new_qp(n) : new_qp_in_set(n, 9'(set + i % sets)));
      end
      while (!traffic_stop) begin
        for (int n = 0; n < 4; n++) begin
          logic [23:0] qp;
          logic [3:0] context_type;
          if (!lanes[n]) continue;
          qp = qps[n][random_below(pool)];
          if (spill_queue[n].size() < 2 && chance(spill_pct)) begin
            if (all_types && chance(10)) context_type = 4'(12 + random_below(4));
            else context_type = 4'(random_below(all_types ? 11 : 4));
            spill(n, qp, context_type, 1 + random_below(8));
          end
          qp = qps[n][random_below(pool)];
          if (fill_queue[n].size() < 2 && chance(fill_pct)) begin
            if (qp_type.exists(qp) && chance(92)) context_type = qp_type[qp];
            else context_type = 4'(random_below(16));
            fill(n, qp, context_type);
          end
        end
        cycles(1);
      end
    endtask

    // fills of every queue pair with a stored context, which must all return it
    task automatic fill_everything(string what);
      foreach (stored[qp]) begin
        int sid;
        sid = stored[qp];
        fill(spills[sid].lane, 24'(qp), spills[sid].context_type);
      end
      wait_quiet(what, 8000);
    endtask

    // run: directed
    localparam logic [15:0] UNUSED_WORDS [8] = '{16'h0020, 16'h00FC, 16'h018C, 16'h01FC, 16'h0210, 16'h02FC, 16'h1044, 16'h1FFC};
    localparam logic [15:0] OUTSIDE_WORDS [6] = '{16'h0300, 16'h0800, 16'h0FFC, 16'h2000, 16'h7FF0, 16'hFFFC};

    task automatic check_reset_values();
      reg_expect(REG_VERSION, VERSION_VALUE, "VERSION");
      reg_expect(REG_CONTROL, 0, "CONTROL after reset");
      reg_expect(REG_STATUS, 1, "STATUS after reset");
      reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after reset");
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after reset");
      reg_expect(REG_IMAGE_BASE, 0, "IMAGE_BASE after reset");
      reg_expect(REG_TABLE_BASE_LO, 0, "TABLE_BASE_LO after reset");
      reg_expect(REG_TABLE_BASE_HI, 0, "TABLE_BASE_HI after reset");
      for (int c = 1; c <= 8; c++) begin
        for (int offset = 0; offset < 16; offset += 4)
          reg_expect(stack_register(c, offset), 0, $sformatf("class %0d stack register %0d after reset", c, offset));
      end
      reg_expect(REG_ERROR_ADDR, 0, "ERROR_ADDR after reset");
      reg_expect(REG_ERROR_INFO, 0, "ERROR_INFO after reset");
      reg_expect(REG_STACK_ERROR, 0, "STACK_ERROR after reset");
      for (int n = 0; n < 4; n++) begin
        for (int offset = 0; offset < 16; offset += 4)
          reg_expect(lane_register(n, offset), 0, $sformatf("lane %0d counter %0d after reset", n, offset));
      end
      for (int t = 0; t < 12; t++) begin
        reg_expect(REG_FIELD_MASK + 16'(8 * t), 0, $sformatf("FIELD_MASK_LO[%0d] after reset", t));
        reg_expect(REG_FIELD_MASK + 16'(8 * t + 4), 0, $sformatf("FIELD_MASK_HI[%0d] after reset", t));
      end
    endtask

    task automatic check_read_write(logic [15:0] address, logic [31:0] value, logic [31:0] wanted, string what);
      reg_write(address, value);
      reg_expect(address, wanted, what);
    endtask

    task automatic check_register_access();
      logic [31:0] status;
      check_read_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_000F, "IRQ_ENABLE");
      check_read_write(REG_IRQ_ENABLE, 32'h0000_0005, 32'h0000_0005, "IRQ_ENABLE");
      check_read_write(REG_IRQ_ENABLE, 0, 0, "IRQ_ENABLE");
      check_read_write(REG_IMAGE_BASE, 32'hFFFF_FFFF, 32'h07FF_FFFF, "IMAGE_BASE");
      check_read_write(REG_IMAGE_BASE, 32'h0555_AAAA, 32'h0555_AAAA, "IMAGE_BASE");
      check_read_write(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FFC0, "TABLE_BASE_LO");
      check_read_write(REG_TABLE_BASE_HI, 32'hA5A5_5A5A, 32'hA5A5_5A5A, "TABLE_BASE_HI");
      check_read_write(stack_register(1, 0), 32'hFFFF_FFFF, 32'hFFFF_FFC0, "STACK_BASE_LO of class 1");
      check_read_write(stack_register(8, 0), 32'h5555_5555, 32'h5555_5540, "STACK_BASE_LO of class 8");
      check_read_write(stack_register(5, 4), 32'h1234_5678, 32'h1234_5678, "STACK_BASE_HI of class 5");
      check_read_write(REG_FIELD_MASK + 16'(8 * 7 + 4), 32'h8421_0FED, 32'h8421_0FED, "FIELD_MASK_HI[7]");
      check_read_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after a write of ones with no event");
      check_read_write(REG_STACK_ERROR, 32'hFFFF_FFFF, 0, "STACK_ERROR after a write of ones with no event");
      check_read_write(REG_VERSION, 32'h1234_5678, VERSION_VALUE, "VERSION after a write");
      for (int n = 0; n < 4; n++) check_read_write(lane_register(n, 4), 32'h0000_1111, 0, $sformatf("FILLS of lane %0d after a write", n));

      // a drain of an idle block finishes at once
      check_read_write(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0001, "CONTROL");
      for (int i = 0; i < 60; i++) begin
        reg_read(REG_STATUS, status);
        if (status == 3) break;
        cycles(50);
      end
      if (status !== 3) fail($sformatf("STATUS is %h with DRAIN set on an idle block, expected 3", status));
      check_read_write(REG_CONTROL, 0, 0, "CONTROL");
      reg_expect(REG_STATUS, 1, "STATUS after DRAIN is cleared");

      // unused words of each window
      foreach (UNUSED_WORDS[i]) begin
        lite_result_t result;
        lite_access(1, UNUSED_WORDS[i], 32'hFFFF_FFFF, result);
        if (!result.done || result.response !== RESP_OKAY)
          fail($sformatf("write of unused word %04h responded %b", UNUSED_WORDS[i], result.response));
        lite_access(0, UNUSED_WORDS[i], 0, result);
        if (!result.done || result.response !== RESP_OKAY || result.data !== 0)
          fail($sformatf("read of unused word %04h gave %h, response %b", UNUSED_WORDS[i], result.data, result.response));
      end

      // every register written above goes back to zero before setup
      reg_write(REG_IMAGE_BASE, 0);
      reg_write(REG_TABLE_BASE_LO, 0);
      reg_write(REG_TABLE_BASE_HI, 0);
      reg_write(stack_register(1, 0), 0);
      reg_write(stack_register(8, 0), 0);
      reg_write(stack_register(5, 4), 0);
      reg_write(REG_FIELD_MASK + 16'(8 * 7 + 4), 0);
    endtask

    task automatic check_outside_windows();
      foreach (OUTSIDE_WORDS[i]) begin
        lite_result_t result;
        lite_access(1, OUTSIDE_WORDS[i], 32'hFFFF_FFFF, result);
        if (!result.done || result.response !== RESP_SLVERR)
          fail($sformatf("write outside the windows at %04h responded %b, expected SLVERR", OUTSIDE_WORDS[i], result.response));
        lite_access(0, OUTSIDE_WORDS[i], 0, result);
        if (!result.done || result.response !== RESP_SLVERR)
          fail($sformatf("read outside the windows at %04h responded %b, expected SLVERR", OUTSIDE_WORDS[i], result.response));
      end
    endtask

    task automatic check_field_masks();
      for (int t = 0; t < 12; t++) begin
        reg_expect(REG_FIELD_MASK + 16'(8 * t), field_mask[t][31:0], $sformatf("FIELD_MASK_LO[%0d]", t));
        reg_expect(REG_FIELD_MASK + 16'(8 * t + 4), field_mask[t][63:32], $sformatf("FIELD_MASK_HI[%0d]", t));
      end
    endtask

    task automatic run_directed();
      logic [23:0] qps [$];
      logic [23:0] qp;
      logic [3:0] context_type;

      plan_memory();
      check_reset_values();
      check_register_access();
      setup(6);
      check_field_masks();

      // every class and the reserved types on every lane, each filled at once
      for (int n = 0; n < 4; n++) begin
        for (int c = 1; c <= 8; c++) begin
          context_t data;
          context_t image;
          int image_class;
          context_type = 4'((3 * n + c) % 12);
          if (top_class(context_type) < c) context_type = 4'(n + c % 5);
          data = make_context(context_type, c);
          expected_image(data, context_type, image, image_class);
          if (image_class != c) fail($sformatf("bench: a context built for class %0d has class %0d", c, image_class));
          qp = new_qp(n);
          spill_context(n, qp, context_type, data);
          fill(n, qp, context_type);
          qps.push_back(qp);
        end
        for (int t = 12; t < 16; t++) begin
          qp = new_qp(n);
          spill(n, qp, 4'(t), 8);
          fill(n, qp, 4'(t));
          qps.push_back(qp);
        end
      end
      wait_quiet("directed spills");
      wait_idle("directed spills");

      // from host memory, then MISS and TYPE
      foreach (qps[i]) fill(qp_lane[qps[i]], qps[i], qp_type[qps[i]]);
      for (int n = 0; n < 4; n++) begin
        fill(n, new_qp(n), 4'(n));
        qp = qps[12 * n + 2];
        fill(n, qp, qp_type[qp] ^ 4'h1);
        qp = qps[12 * n + 9];
        fill(n, qp, qp_type[qp] ^ 4'h8);
      end
      wait_quiet("directed fills");
      for (int n = 0; n < 4; n++) begin
        if (status_count[n][STATUS_MISS] < 1 || status_count[n][STATUS_TYPE] < 2)
          fail($sformatf("lane %0d: %0d MISS and %0d TYPE responses, expected 1 and 2", n, status_count[n][STATUS_MISS],
                         status_count[n][STATUS_TYPE]));
      end

      // writes to a reserved type's template are ignored
      write_template(4'd13, 1, random_beat());
      for (int n = 0; n < 4; n++) begin
        qp = new_qp(n);
        spill(n, qp, 4'd13, 8);
        qps.push_back(qp);
      end
      wait_quiet("reserved type");

      // in-flight buffer hits while the write responses are late
      for (int n = 0; n < 4; n++) lane_write_delay[n] = 150;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 3; i++) begin
          context_type = 4'(random_below(6));
          qp = new_qp(n);
          spill(n, qp, context_type, 1 + random_below(top_class(context_type)));
        end
      end
      wait_spills_taken("directed hits");
      for (int n = 0; n < 4; n++) begin
        for (int i = spills.size() - 12; i < spills.size(); i++) begin
          if (spills[i].lane == n) fill(n, spills[i].qp, spills[i].context_type);
        end
      end
      wait_quiet("directed hits");
      for (int n = 0; n < 4; n++) begin
        lane_write_delay[n] = 0;
        if (ok_fill_count[n] - fill_read_count[n] < 3) fail($sformatf("lane %0d: fewer than three fills hit its buffer", n));
      end
      foreach (qps[i]) fill(qp_lane[qps[i]], qps[i], qp_type[qps[i]]);
      wait_quiet("directed fills after hits");

      template_under_fills();

      wait_idle("directed");
      check_counters(1);
      check_stacks("directed");

      // TYPE answers from a line count as fill hits, which the counter check above does not expect
      type_hit_timing();
      drain_and_check("directed");
      check_field_masks();
      check_outside_windows();
      template_gap_under_backlog();
      template_write_under_answers();
    endtask

    // edges from a fill request's acceptance to its one-beat answer
    task automatic answer_edges(int lane, logic [23:0] qp, logic [3:0] context_type, output int edges);
      int unsigned answered;
      answered = fill_count[lane];
      fill(lane, qp, context_type);
      for (int waited = 0; waited < 400 && fill_count[lane] == answered; waited++) cycles(1);
      edges = int'(edge_count - fillreq_edge[lane]);
    endtask

    // a fill of another type that hits a line whose image is still being compressed is answered TYPE without
    // waiting for the image, as early as one that hits a complete image
    task automatic type_hit_timing();
      logic [23:0] qp;
      int complete_edges;
      int early_edges;

      hold_image_b[2] = 1;
      qp = new_qp(2);
      spill(2, qp, 4'd1, 7);
      wait_spills_taken("TYPE hit on a complete image");
      wait_written(qp, 400, "TYPE hit on a complete image");
      answer_edges(2, qp, 4'd2, complete_edges);

      qp = new_qp(2);
      fill_with_last_beat[2] = 1;
      spill(2, qp, 4'd1, 7);
      answer_edges(2, qp, 4'd2, early_edges);
      fill_with_last_beat[2] = 0;
      hold_image_b[2] = 0;
      wait_quiet("TYPE hits");
      if (status_count[2][STATUS_TYPE] < 2) fail("TYPE hits: a fill of another type was not answered TYPE");
      note($sformatf("TYPE hits answered in %0d edges on a complete image and %0d with the spill's last beat",
                     complete_edges, early_edges));
      if (early_edges > complete_edges + 4)
        fail($sformatf("a TYPE hit with the spill's last beat took %0d edges, %0d on a complete image", early_edges,
                       complete_edges));
    endtask

    // a template write lands between two contexts while every lane streams compressed images both ways
    task automatic template_under_fills();
      logic [23:0] pool [4][$];
      beat_t value;
      longint unsigned started;
      int idle_edges;
      int longest;

      value = random_beat();
      write_template(4'd11, 0, value);
      started = edge_count;
      write_template(4'd11, 1, value);
      idle_edges = int'(edge_count - started);

      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 24; i++) begin
          pool[n].push_back(new_qp(n));
          spill(n, pool[n][i], 4'(i % 4), 1 + i % 3);
        end
      end
      wait_quiet("contexts for template writes under fills");
      traffic_stop = 0;
      fork
        feed_lanes(4'hF, pool, 1, 3, 1);
      join_none
      cycles(200);
      longest = 0;
      for (int b = 2; b < 4 && longest <= idle_edges + 2 * CONTEXT_CYCLES; b++) begin
        bit done;
        done = 0;
        started = edge_count;
        fork
          begin
            write_template(4'd11, b, value);
            done = 1;
          end
        join_none
        while (!done && edge_count - started <= longint'(idle_edges + 2 * CONTEXT_CYCLES)) cycles(1);
        if (int'(edge_count - started) > longest) longest = int'(edge_count - started);
        if (!done) fail($sformatf("a template write still waits after %0d edges under fills, %0d alone", longest, idle_edges));
        traffic_stop = !done;
        wait (done);
        cycles(100);
      end
      traffic_stop = 1;
      cycles(2);
      wait_quiet("template writes under fills", 6000);
      note($sformatf("a template write takes %0d edges alone and at most %0d under fills", idle_edges, longest));
    endtask

    // run: vectors
    localparam int VECTOR_RECORDS = 64;
    localparam string VECTOR_FILE = "tests/cases/compress_vectors.hex";

    beat_t vectors [VECTOR_RECORDS * 14];

    task automatic run_vectors();
      int file;
      bit done [VECTOR_RECORDS];
      logic [23:0] record_qp [VECTOR_RECORDS];

      file = $fopen(VECTOR_FILE, "r");
      if (file == 0) begin
        fail($sformatf("%s is missing, so the image format is unchecked", VECTOR_FILE));
        return;
      end
      $fclose(file);
      for (int i = 0; i < VECTOR_RECORDS * 14; i++) vectors[i] = 'x;
      $readmemh(VECTOR_FILE, vectors);
      if ($isunknown(vectors[VECTOR_RECORDS * 14 - 1])) begin
        fail($sformatf("%s holds fewer than %0d records", VECTOR_FILE, VECTOR_RECORDS));
        return;
      end

      plan_memory();
      setup(0);

      // records in groups of one type, template and mask, because software may change them only between groups
      foreach (done[r]) done[r] = !(r <= 28 || r >= 35 && r <= 42);
      for (int r = 0; r < VECTOR_RECORDS; r++) begin
        logic [3:0] context_type;
        logic [63:0] mask;
        int group [$];
        if (done[r]) continue;
        context_type = vectors[14 * r][7:4];
        mask = vectors[14 * r + 1][63:0];
        for (int q = r; q < VECTOR_RECORDS; q++) begin
          bit same;
          same = !done[q] && vectors[14 * q][7:4] == context_type;
          if (context_type < 12) begin
            same &= vectors[14 * q + 1][63:0] == mask;
            for (int b = 0; b < 4; b++) same &= vectors[14 * q + 2 + b] == vectors[14 * r + 2 + b];
          end
          if (same) begin
            group.push_back(q);
            done[q] = 1;
          end
        end

        // template words of unused fields change nothing, so they are left as staged
        if (context_type < 12) begin
          if (field_mask[context_type] !== mask) write_field_mask(context_type, mask);
          for (int b = 0; b < 4; b++) begin
            beat_t value;
            bit differs;
            value = vectors[14 * r + 2 + b];
            differs = 0;
            for (int j = 0; j < 16; j++) begin
              if (!mask[16 * b + j] && staged_known) value[32*j +: 32] = staged[j];
              if (mask[16 * b + j] && value[32*j +: 32] !== template_beat[context_type][b][32*j +: 32]) differs = 1;
            end
            if (differs) write_template(context_type, b, value);
          end
        end

        foreach (group[i]) begin
          int q;
          context_t data;
          context_t image;
          context_t wanted;
          int image_class;
          q = group[i];
          for (int b = 0; b < 4; b++) begin
            data[512*b +: 512] = vectors[14 * q + 6 + b];
            wanted[512*b +: 512] = vectors[14 * q + 10 + b];
          end
          expected_image(data, context_type, image, image_class);
          if (image_class != int'(vectors[14 * q][2:0]) + 1 || image !== wanted)
            fail($sformatf("bench: record %0d gives class %0d by the bench's own compression, the file says %0d", q,
                           image_class, int'(vectors[14 * q][2:0]) + 1));
          record_qp[q] = new_qp(q % 4);
          spill_context(q % 4, record_qp[q], context_type, data);
        end
        wait_quiet("vector spills");

        // the stored image, byte for byte against the file
        foreach (group[i]) begin
          int q;
          int sid;
          int image_class;
          q = group[i];
          sid = stored_spill(record_qp[q]);
          image_class = int'(vectors[14 * q][2:0]) + 1;
          if (sid < 0 || spills[sid].state != SPILL_STORED) begin
            fail($sformatf("record %0d was not stored", q));
            continue;
          end
          for (int b = 0; b < image_beats(image_class); b++) begin
            beat_t stored_beat;
            beat_t wanted;
            stored_beat = host_read((((64'(image_base) << 37) + 64'(spills[sid].slot) * 32) >> 6) + 64'(b));
            wanted = vectors[14 * q + 10 + b];
            if (image_class % 2 == 1 && b == image_beats(image_class) - 1) begin
              stored_beat[511:256] = '0;
              if (wanted[511:256] !== '0) fail($sformatf("record %0d has data beyond its image", q));
            end
            if (stored_beat !== wanted)
              fail($sformatf("record %0d: image beat %0d in host memory differs from the file, %s", q, b,
                             first_difference(context_t'(stored_beat), context_t'(wanted), context_t'({512{1'b1}}))));
          end
          fill(q % 4, record_qp[q], context_type);
        end
        wait_quiet("vector fills");
      end
      check_counters(0);
    endtask

    // run: random
    task automatic run_random();
      int duration;
      longint unsigned started;
      watchdog_edges = 30000;
      plan_memory();
      for (int c = 1; c <= 8; c++) list_size[c] = 160 + random_below(200);
      for (int p = 0; p < 2; p++) begin
        read_latency[p] = 4 + random_below(30);
        write_latency[p] = 4 + random_below(30);
        latency_jitter[p] = random_below(24);
        aw_stall_pct[p] = random_below(40);
        w_stall_pct[p] = random_below(40);
        ar_stall_pct[p] = random_below(40);
        reorder[p] = 1;
        interleave[p] = p == seed % 2;
        w_before_aw[p] = chance(50);
      end
      for (int n = 0; n < 4; n++) begin
        spill_gap_pct[n] = random_below(30);
        fillreq_gap_pct[n] = random_below(30);
        fill_ready_pct[n] = 50 + random_below(51);
        lane_write_delay[n] = random_below(2) * random_below(40);
      end
      lite_ready_pct = 60;
      setup(4);

      duration = 2500;
      traffic_stop = 0;
      started = edge_count;
      fork
        random_traffic(4'hF, 12, 45, 45, 1);
      join_none

      // type 11, which the traffic never uses, gets new templates while contexts of every other type stream
      for (int beat = 0; edge_count < started + duration; beat++) begin
        write_template(4'd11, beat % 4, random_beat());
        cycles(60);
      end
      traffic_stop = 1;
      cycles(2);
      wait_quiet("random traffic", 6000);

      quiet_models();
      fill_everything("random final fills");
      wait_idle("random");
      check_counters(0);
      check_stacks("random");
      drain_and_check("random");
    endtask

    // run: errors
    function automatic longint unsigned image_line(int sid);
      return ((64'(image_base) << 37) + 32 * spills[sid].slot) >> 6;
    endfunction

    task automatic expect_irq_bits(logic [3:0] wanted, logic [3:0] care, string what);
      logic [31:0] value;
      reg_read(REG_IRQ_STATUS, value);
      if ((value[3:0] & care) !== (wanted & care) || value[31:4] !== 0)
        fail($sformatf("%s: IRQ_STATUS is %h, expected %h in bits %b", what, value, wanted, care));
    endtask

    task automatic expect_irq_line(bit wanted, string what);
      cycles(4);
      if (lite_irq !== wanted) fail($sformatf("%s: lite_irq is %b", what, lite_irq));
    endtask

    task automatic run_errors();
      logic [23:0] qp;
      logic [23:0] class3_qps [$];
      logic [31:0] value;
      logic [31:0] misaligned_slot;
      longint unsigned line;
      int logged;
      int sid;
      int errors_before;

      watchdog_edges = 70000;
      plan_memory();
      list_size[3] = 0;
      list_size[7] = 64;

      // a refill of class 7 fails, so the class waits for software
      add_error(-1, KIND_STACK, 0, stack_base[7] >> 6, (stack_base[7] >> 6) + 3, -1, RESP_SLVERR, 1);
      setup(4);
      cycles(100);
      if (errors_armed() != 0) fail("no refill of class 7 was read after setup");
      reg_expect(REG_STACK_ERROR, 32'h40, "STACK_ERROR after a failed refill of class 7");
      expect_irq_bits(4'b0010, 4'b1111, "failed refill");
      logged = 1;
      expect_error_info(2'd2, -1, 7, logged, 1, 48, "failed refill");
      expect_irq_line(0, "events with IRQ_ENABLE clear");
      reg_write(REG_IRQ_ENABLE, 32'hF);
      expect_irq_line(1, "READ_ERROR enabled");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      expect_irq_line(0, "READ_ERROR set but not enabled");
      reg_write(REG_IRQ_ENABLE, 32'hF);

      qp = new_qp(0);
      spill(0, qp, 4'd0, 7);
      cycles(300);
      if (unwritten[0].size() != 1) fail("class 7 was allocated while its STACK_ERROR bit was set");
      expect_irq_bits(4'b0010, 4'b0111, "allocation waiting on class 7");
      reg_write(REG_STACK_ERROR, 32'h40);
      wait_quiet("class 7 after STACK_ERROR is cleared");
      reg_expect(REG_STACK_ERROR, 0, "STACK_ERROR after it is cleared");
      reg_write(REG_IRQ_STATUS, 32'hF);
      expect_irq_bits(4'b0000, 4'b1111, "IRQ_STATUS after it is cleared");
      expect_irq_line(0, "IRQ_STATUS clear");

      // a misaligned address in the free list of class 3, dropped by the time the class runs empty
      list_size[3] = 12;
      misaligned_at[3] = 10;
      stack_capacity[3] = 12;
      build_free_list(3, 0, 12);
      misaligned_slot = host_word(stack_base[3] + 40);
      reg_write(stack_register(3, 8), 12);
      for (int i = 0; i < 11; i++) begin
        qp = new_qp(i % 3);
        spill(i % 3, qp, 4'(i % 3), 3);
        class3_qps.push_back(qp);
      end
      wait_quiet("class 3 spills");
      qp = new_qp(3);
      spill(3, qp, 4'd1, 3);
      cycles(300);
      if (unwritten[3].size() != 1) fail("a class 3 image was written with the class 3 stack empty");
      expect_irq_bits(4'b1100, 4'b1111, "misaligned address and class 3 empty");
      logged++;
      expect_error_info(2'd3, -1, 3, logged, 1, misaligned_slot, "misaligned address");
      expect_irq_line(1, "MISALIGNED and STACK_EMPTY");
      reg_write(REG_IRQ_STATUS, 32'h4);
      expect_irq_bits(4'b1000, 4'b1111, "MISALIGNED cleared");

      // a free of a class 3 address lets the waiting spill go on
      spill(0, class3_qps[0], 4'd0, 1);
      wait_quiet("class 3 after a free");
      reg_write(REG_IRQ_STATUS, 32'hF);
      expect_irq_line(0, "IRQ_STATUS cleared");

      // write errors in every bank, SLVERR and DECERR in turn, on classes whose slots differ in every upper bit
      for (int k = 0; k < 4; k++) begin
        int lane;
        int image_class;
        lane = (1 + k) % 4;
        image_class = k < 2 ? 2 - k : 6 - k % 2;
        qp = new_qp_in_set(lane, {7'(random32()), 2'(k)});
        spill(lane, qp, 4'd2, 2);
        wait_quiet("image before a write error");
        add_error(lane / 2, KIND_IMAGE, 1, 0, '1, 0, k % 2 == 0 ? RESP_SLVERR : RESP_DECERR, 1);
        spill(lane, qp, 4'd2, image_class);
        wait_quiet("image with a write error");
        sid = last_spill(qp);
        if (spills[sid].state != SPILL_FAILED) fail("bench: the write error was not injected");
        cycles(FAILED_SETTLE + 8);
        errors_before = status_count[lane][STATUS_ERROR];
        fill(lane, qp, 4'd2);
        wait_quiet("fill of a failed entry");
        if (status_count[lane][STATUS_ERROR] != errors_before + 1) fail("a fill of a failed entry did not return ERROR");
        expect_irq_bits(4'b0001, 4'b1111, "write error");
        logged++;
        expect_error_info(2'd1, lane, image_class, logged, 1, spills[sid].slot[31:0], "write error");
        reg_write(REG_IRQ_STATUS, 32'h1);
        spill(lane, qp, 4'd2, 1);
        fill(lane, qp, 4'd2);
        wait_quiet("spill after a write error");
        fill(lane, qp, 4'd2);
        wait_quiet("fill after a write error");
      end

      // fill read errors on the first beat and on later beats
      begin
        logic [23:0] short_qp;
        logic [23:0] raw_qp;
        int short_sid;
        int raw_sid;
        short_qp = new_qp(3);
        raw_qp = new_qp(0);
        spill(3, short_qp, 4'd3, 4);
        spill(0, raw_qp, 4'd0, 8);
        wait_quiet("images for read errors");
        wait_idle("images for read errors");
        cycles(50);
        short_sid = stored_spill(short_qp);
        raw_sid = stored_spill(raw_qp);
        add_error(-1, KIND_FILL, 0, image_line(short_sid), image_line(short_sid), 0, RESP_SLVERR, 1);
        fill(3, short_qp, 4'd3);
        wait_quiet("read error on the first beat");
        add_error(-1, KIND_FILL, 0, image_line(short_sid), image_line(short_sid), 1, RESP_DECERR, 1);
        fill(3, short_qp, 4'd3);
        wait_quiet("read error on the last beat");
        add_error(-1, KIND_FILL, 0, image_line(raw_sid), image_line(raw_sid), 2, RESP_SLVERR, 1);
        fill(0, raw_qp, 4'd0);
        wait_quiet("read error on the third of four beats");
        if (errors_armed() != 0) fail("a fill read with an error rule was not issued");
        if (tokens_left() != 0) fail($sformatf("%0d fill reads with errors did not return ERROR", tokens_left()));
        fill(3, short_qp, 4'd3);
        fill(0, raw_qp, 4'd0);
        wait_quiet("fills after read errors");
        reg_read(REG_ERROR_INFO, value);
        if (int'(value[31:16]) < logged || int'(value[31:16]) > logged + 3)
          fail($sformatf("ERROR_INFO counts %0d errors after three fill read errors, from %0d", value[31:16], logged));
        logged = int'(value[31:16]);
        reg_write(REG_IRQ_STATUS, 32'hF);
      end

      // a table read with an error
      qp = new_qp(3);
      line = (table_base + 8 * qp) >> 6;
      add_error(-1, KIND_TABLE, 0, line, line, -1, RESP_SLVERR, 1);
      errors_before = status_count[3][STATUS_ERROR];
      fill(3, qp, 4'd0);
      wait_quiet("table read error");
      if (errors_armed() != 0) fail("a fill of a queue pair outside the pointer cache read no table entry");
      if (status_count[3][STATUS_ERROR] != errors_before + 1) fail("a table read error did not return ERROR");
      expect_irq_bits(4'b0010, 4'b1111, "table read error");
      logged++;
      expect_error_info(2'd2, -1, 0, logged, 1, 32'(qp), "table read error");
      fill(3, qp, 4'd0);
      wait_quiet("fill after a table read error");
      reg_write(REG_IRQ_STATUS, 32'hF);
      expect_irq_line(0, "all cleared");

      // a table write with an error, from evictions in one set
      begin
        logic [23:0] set_qps [$];
        logic [31:0] address;
        add_error(-1, KIND_TABLE, 1, 0, '1, 0, RESP_SLVERR, 1);
        for (int i = 0; i < 6; i++) begin
          set_qps.push_back(new_qp_in_set(i % 4, 9'h133));
          spill(i % 4, set_qps[i], 4'(i % 4), 2);
        end
        wait_quiet("evictions for a table write error");
        cycles(100);
        if (errors_armed() != 0) fail("six spills to one four-way set wrote no table entry");
        reg_read(REG_ERROR_INFO, value);
        reg_read(REG_ERROR_ADDR, address);
        logged++;
        if (value[1:0] !== 2'd1 || int'(value[31:16]) != logged)
          fail($sformatf("table write error: ERROR_INFO is %h, expected kind 1 and count %0d", value, logged));
        if (!(address[23:0] inside {set_qps}) || address[31:24] != 0)
          fail($sformatf("table write error: ERROR_ADDR is %h, not a queue pair of the set", address));
        reg_write(REG_IRQ_STATUS, 32'hF);
      end

      // a refill error of class 5 stops class 5 alone, so class 1 refills while the bit is set
      begin
        logic [31:0] count_before;
        logic [31:0] count_after;
        int waited;
        add_error(-1, KIND_STACK, 0, stack_base[5] >> 6, (stack_base[5] >> 6) + 63, -1, RESP_SLVERR, 1);
        for (int i = 0; i < 24; i++) spill(i % 4, new_qp(i % 4), 4'd0, 5);
        for (waited = 0; errors_armed() != 0; waited++) begin
          if (waited > 3000) hang("refill of class 5");
          cycles(1);
        end
        cycles(20);
        reg_expect(REG_STACK_ERROR, 32'h10, "STACK_ERROR after a failed refill of class 5");
        logged++;
        expect_error_info(2'd2, 0, 5, logged, 1, 32'((((stack_error_line << 6) - stack_base[5]) >> 2)), "failed refill of class 5");
        reg_read(stack_register(1, 8), count_before);
        for (int i = 0; i < 48; i++) spill(i % 4, new_qp(i % 4), 4'(i % 4), 1);
        wait_spills_taken("class 1 while class 5 waits for software");
        cycles(300);
        reg_read(stack_register(1, 8), count_after);
        if (count_after >= count_before)
          fail($sformatf("class 1 did not refill while class 5 had its STACK_ERROR bit set (STACK_COUNT %0d, then %0d)",
                         count_before, count_after));
        reg_write(REG_STACK_ERROR, 32'h10);
        wait_quiet("class 5 after STACK_ERROR is cleared");
        reg_write(REG_IRQ_STATUS, 32'hF);
      end

      wait_idle("errors");
      check_counters(0);
      check_stacks("errors");
      victims_after_read_error();

      held_refills();

      // entries lost by table write-backs with errors, from a fresh setup
      restart_core();
      table_write_errors();
      landed_read_errors();
      lines_behind_slow_reads();

      lost_entry_across_reset();
      lost_list_overflow();
      lost_rewrite_error();
    endtask

    // a fill read answered SLVERR is the last read on m0, whose response lines keep that value, and then, with two
    // miss entries of bank 1 waiting for the table, every lane fills a queue pair of bank 1 whose entry waits in the
    // victim buffer, which must answer from there
    task automatic victims_after_read_error();
      logic [23:0] set_qps [$];
      logic [23:0] qp;
      logic [8:0] set;
      int sid;
      int unsigned answered;
      int saved_latency;

      qp = new_qp(0);
      spill(0, qp, 4'd1, 1);
      set = {7'(random32()), 2'b01};
      hold_table_b = 1;
      for (int i = 0; i < 8; i++) begin
        set_qps.push_back(new_qp_in_set(i % 4, set));
        spill(i % 4, set_qps[i], 4'(i % 4), 1 + i % 2);
      end
      wait_spills_taken("evictions from a set of bank 1");
      cycles(300);
      if (held_table_writes[0] + held_table_writes[1] == 0) fail("eight spills to one set of bank 1 wrote no table entry");

      sid = stored[qp];
      add_error(0, KIND_FILL, 0, image_line(sid), image_line(sid), 0, RESP_SLVERR, 1);
      answered = fill_count[0];
      fill(0, qp, 4'd1);
      for (int waited = 0; fill_count[0] == answered; waited++) begin
        if (waited > 400) hang("fill read with an error on m0");
        cycles(1);
      end

      // two table reads of bank 1 held long on m1 keep two miss entries of the bank busy
      saved_latency = read_latency[1];
      read_latency[1] = 300;
      for (int n = 2; n < 4; n++) fill(n, new_qp_in_set(n, {7'(random32()), 2'b01}), 4'd1);
      cycles(40);
      for (int i = 0; i < 4; i++) fill(i, set_qps[i], 4'(i));
      cycles(200);
      hold_table_b = 0;
      wait_quiet("fills of victims after a read error on m0");
      read_latency[1] = saved_latency;
    endtask

    // read errors on images that land in their lines. Fourteen fills wait behind the held fill port, so the first
    // two images keep both image buffers and the other twelve land, eleven of them with a read error.
    task automatic landed_read_errors();
      logic [23:0] qps [4][$];
      int errors_before [4];
      int tokens_before;
      int waited;

      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 14; i++) begin
          qps[n].push_back(new_qp(n));
          spill(n, qps[n][i], 4'(i % 4), 1 + (i + n) % 8);
        end
      end
      wait_quiet("images for landed read errors");

      // a spill into an otherwise empty lane leaves the spill side's next line at the bottom, so the fills below
      // reach every line above it
      for (int n = 0; n < 4; n++) spill(n, new_qp(n), 4'd0, 1);
      wait_quiet("spills ahead of landed read errors");
      wait_idle("images for landed read errors");
      cycles(50);

      tokens_before = tokens_left();
      for (int n = 0; n < 4; n++) begin
        for (int i = 3; i < 14; i++) begin
          int sid;
          sid = stored[qps[n][i]];
          add_error(-1, KIND_FILL, 0, image_line(sid), image_line(sid), i % 2 == 0 ? 0 : image_beats(spills[sid].image_class) - 1,
                    i % 2 == 0 ? RESP_SLVERR : RESP_DECERR, 1);
        end
        errors_before[n] = status_count[n][STATUS_ERROR];
        fill_hold[n] = 1;
        foreach (qps[n][i]) fill(n, qps[n][i], qp_type[qps[n][i]]);
      end
      for (waited = 0; !queues_empty() || reads_open[0] + reads_open[1] > 0; waited++) begin
        if (waited > 3000) hang("fill reads while the fill ports are held");
        cycles(1);
      end
      cycles(20);
      for (int n = 0; n < 4; n++) fill_hold[n] = 0;
      wait_quiet("landed images with read errors");

      if (errors_armed() != 0) fail("landed read errors: a fill read with an error rule was not issued");
      if (tokens_left() != tokens_before)
        fail($sformatf("landed read errors: %0d fill reads with errors did not return ERROR", tokens_left() - tokens_before));
      for (int n = 0; n < 4; n++) begin
        if (status_count[n][STATUS_ERROR] != errors_before[n] + 11)
          fail($sformatf("lane %0d: %0d ERROR answers to eleven landed images with read errors", n,
                         status_count[n][STATUS_ERROR] - errors_before[n]));
      end
    endtask

    // fills of lane 1 that take the lines left below eleven or ten slow fill reads on m0, which hold the lines
    // above. First a line is used twice in a row, by a three-beat image and then by another image. Then, with the
    // fill port held, an image streams into the second image buffer, the next image lands with a read error in the
    // line below, and a later fill takes the first line again before the landed image is copied.
    task automatic lines_behind_slow_reads();
      logic [23:0] slow [$];
      logic [23:0] reused [2];
      logic [23:0] first;
      logic [23:0] streamed;
      logic [23:0] landed;
      logic [23:0] later;
      int tokens_before;
      int errors_before;
      int sid;

      for (int i = 0; i < 21; i++) begin
        slow.push_back(new_qp(1));
        spill(1, slow[i], 4'(i % 4), 2 + i % 6);
      end
      foreach (reused[i]) reused[i] = new_qp(1);
      first = new_qp(1);
      streamed = new_qp(1);
      landed = new_qp(1);
      later = new_qp(1);
      spill(1, reused[0], 4'd1, 5);
      spill(1, reused[1], 4'd2, 7);
      spill(1, first, 4'd3, 4);
      spill(1, streamed, 4'd0, 6);
      spill(1, landed, 4'd1, 3);
      spill(1, later, 4'd2, 2);
      wait_quiet("images for fills behind slow reads");
      spill(1, new_qp(1), 4'd0, 1);
      wait_quiet("spill ahead of fills behind slow reads");
      wait_idle("images for fills behind slow reads");
      cycles(50);

      // one line twice in a row
      read_latency[0] = 500;
      for (int i = 0; i < 11; i++) fill(1, slow[i], qp_type[slow[i]]);
      wait_reads(0, 11, "slow fill reads");
      read_latency[0] = 10;
      foreach (reused[i]) begin
        int unsigned answered;
        answered = fill_count[1];
        fill(1, reused[i], qp_type[reused[i]]);
        for (int waited = 0; fill_count[1] == answered; waited++) begin
          if (waited > 400) hang("a line used twice behind slow reads");
          cycles(1);
        end
      end
      wait_quiet("slow fill reads");

      // a line taken again while the landed image below it waits
      tokens_before = tokens_left();
      errors_before = status_count[1][STATUS_ERROR];
      fill_hold[1] = 1;
      fill(1, first, qp_type[first]);
      wait_reads(0, 0, "image held in the first buffer");
      cycles(20);
      read_latency[0] = 500;
      for (int i = 11; i < 21; i++) fill(1, slow[i], qp_type[slow[i]]);
      wait_reads(0, 10, "slow fill reads with the fill port held");
      read_latency[0] = 30;
      fill(1, streamed, qp_type[streamed]);
      wait_reads(0, 11, "fill read of the streamed image");
      sid = stored[landed];
      add_error(0, KIND_FILL, 0, image_line(sid), image_line(sid), 0, RESP_SLVERR, 1);
      read_latency[0] = 60;
      fill(1, landed, qp_type[landed]);
      wait_reads(0, 12, "fill read of the landed image");
      wait_reads(0, 10, "streamed and landed images");
      fill(1, later, qp_type[later]);
      wait_reads(0, 11, "fill read after the landed image");
      cycles(20);
      fill_hold[1] = 0;
      wait_quiet("fills behind slow reads with the fill port held");
      read_latency[0] = 10;

      if (tokens_left() != tokens_before) fail("a landed image with a read error below a line taken again did not return ERROR");
      if (status_count[1][STATUS_ERROR] != errors_before + 1)
        fail($sformatf("lane 1: %0d ERROR answers behind slow reads, expected one", status_count[1][STATUS_ERROR] - errors_before));
    endtask

    // until exactly this many reads are open on the port, with every queued fill taken
    task automatic wait_reads(int port, int count, string what);
      for (int waited = 0; fill_queue[0].size() + fill_queue[1].size() + fill_queue[2].size() + fill_queue[3].size() > 0 ||
                           reads_open[port] != count; waited++) begin
        if (waited > 1000) hang(what);
        cycles(1);
      end
    endtask

    // a template write costs a stream of compressed images one cycle. Ten fills of every lane wait behind the held
    // fill port, so that after its release the images leave back to back, one every CONTEXT_CYCLES edges, and a
    // template write in the middle of that stream may lengthen one interval by one edge.
    task automatic template_gap_under_backlog();
      logic [23:0] qps [4][$];
      int unsigned answered [4];
      int unsigned first [4];
      longint unsigned last_edge [4];
      int longest [4];
      bit done;

      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 10; i++) begin
          qps[n].push_back(new_qp(n));
          spill(n, qps[n][i], 4'(i % 4), 2 + i % 6);
        end
      end
      wait_quiet("images for a template write under a backlog");
      wait_idle("images for a template write under a backlog");

      for (int n = 0; n < 4; n++) begin
        fill_hold[n] = 1;
        foreach (qps[n][i]) fill(n, qps[n][i], qp_type[qps[n][i]]);
      end
      for (int waited = 0; !queues_empty() || reads_open[0] + reads_open[1] > 0; waited++) begin
        if (waited > 2000) hang("fill reads of a backlog");
        cycles(1);
      end
      cycles(20);

      for (int n = 0; n < 4; n++) begin
        answered[n] = fill_count[n];
        longest[n] = 0;
        fill_hold[n] = 0;
      end
      while (fill_count[0] < answered[0] + 2) cycles(1);
      done = 0;
      fork
        begin
          write_template(4'd11, 3, template_beat[11][3]);
          done = 1;
        end
      join_none
      for (int n = 0; n < 4; n++) begin
        answered[n] = fill_count[n];
        first[n] = fill_count[n];
        last_edge[n] = edge_count;
      end
      for (int waited = 0; fill_count[0] < first[0] + 6 || fill_count[3] < first[3] + 6; waited++) begin
        if (waited > 400) hang("a template write under a backlog");
        cycles(1);
        for (int n = 0; n < 4; n++) begin
          if (fill_count[n] != answered[n]) begin
            if (answered[n] > first[n] && int'(edge_count - last_edge[n]) > longest[n])
              longest[n] = int'(edge_count - last_edge[n]);
            answered[n] = fill_count[n];
            last_edge[n] = edge_count;
          end
        end
      end
      if (!done) fail("a template write under a backlog was not done within five contexts");
      wait (done);
      wait_quiet("fills of a backlog");
      note($sformatf("answers under a template write follow each other within %0d, %0d, %0d and %0d edges", longest[0],
                     longest[1], longest[2], longest[3]));
      for (int n = 0; n < 4; n++) begin
        if (longest[n] > CONTEXT_CYCLES + 1)
          fail($sformatf("lane %0d: a template write under a backlog of fills held the stream for %0d edges", n,
                         longest[n] - CONTEXT_CYCLES));
      end
    endtask

    // answers without data never need a template, so a template write that meets only such answers waits for
    // nothing. Nine TYPE answers of every lane wait behind the held fill port, which is released 1 to 16 edges after
    // the write's address is taken, before the write is done, and every such write must take equally long.
    task automatic template_write_under_answers();
      logic [23:0] qps [4][$];
      longint unsigned started;
      int latency [$];
      bit done;

      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 9; i++) begin
          qps[n].push_back(new_qp(n));
          spill(n, qps[n][i], 4'(i % 4), 1);
        end
      end
      wait_quiet("contexts for TYPE answers");

      for (int offset = 1; offset <= 16; offset++) begin
        for (int n = 0; n < 4; n++) begin
          fill_hold[n] = 1;
          foreach (qps[n][i]) fill(n, qps[n][i], qp_type[qps[n][i]] ^ 4'h4);
        end
        for (int waited = 0; !queues_empty(); waited++) begin
          if (waited > 400) hang("TYPE answers behind the held fill port");
          cycles(1);
        end
        cycles(40);
        done = 0;
        fork
          begin
            reg_write(REG_TEMPLATE_WRITE, {26'd0, 2'd3, 4'd11});
            done = 1;
          end
        join_none
        @(posedge lite_clk_out iff (lite_awvalid === 1 && lite_awready === 1));
        started = edge_count;
        cycles(offset);
        for (int n = 0; n < 4; n++) fill_hold[n] = 0;
        wait (done);
        latency.push_back(int'(edge_count - started));
        wait_quiet("TYPE answers after a template write");
      end
      begin
        string text;
        text = "";
        foreach (latency[i]) text = {text, $sformatf(" %0d", latency[i])};
        note({"template writes under TYPE answers take", text, " edges"});
      end
      foreach (latency[i]) begin
        if (latency[i] != latency[0])
          fail($sformatf("a template write with TYPE answers leaving %0d edges after its address took %0d edges, %0d otherwise",
                         i + 1, latency[i], latency[0]));
      end
    endtask

    // run: order
    task automatic stage_fills(int lane, int delays [$]);
      logic [23:0] qp;
      int waited;
      foreach (delays[i]) begin
        qp = new_qp(lane);
        spill(lane, qp, 4'(lane), 2);
        for (waited = 0; spill_queue[lane].size() > 0 || unanswered[lane].size() + unwritten[lane].size() > 0; waited++) begin
          if (waited > 2000) hang("spill before a staged fill");
          cycles(1);
        end
        cycles(30);
        if (delays[i] == 0) begin
          fill_with_last_beat[lane] = 1;
          spill(lane, qp, 4'(lane), 5);
          fill(lane, qp, 4'(lane));
          for (waited = 0; spill_queue[lane].size() > 0 || fill_queue[lane].size() > 0; waited++) begin
            if (waited > 2000) hang("fill with a spill's last beat");
            cycles(1);
          end
          fill_with_last_beat[lane] = 0;
        end else begin
          spill(lane, qp, 4'(lane), 5);
          for (waited = 0; spill_queue[lane].size() > 0; waited++) begin
            if (waited > 2000) hang("spill of a staged fill");
            cycles(1);
          end
          cycles(delays[i] - 1);
          fill(lane, qp, 4'(lane));
        end
        for (waited = 0; fill_queue[lane].size() > 0 || outstanding[lane].size() > 0; waited++) begin
          if (waited > 2000) hang("staged fill");
          cycles(1);
        end
      end
    endtask

    localparam logic [8:0] BANK_SETS [4] = '{9'h0A5, 9'h0A4, 9'h0A6, 9'h0A7};

    // frees of lanes 1 and 2 in turn, held at once until slow fill reads of their slots are done, while frees of
    // lanes 0 and 3 pass them
    task automatic held_frees(int image_class);
      logic [23:0] qps [$];
      logic [23:0] others [$];
      int waited;

      for (int i = 0; i < 4; i++) begin
        qps.push_back(new_qp(1 + i % 2));
        spill(1 + i % 2, qps[i], 4'd2, image_class);
        others.push_back(new_qp(3 * (i % 2)));
        spill(3 * (i % 2), others[i], 4'd2, image_class);
      end
      wait_quiet("contexts for held frees");
      wait_idle("contexts for held frees");
      cycles(40);
      read_latency[0] = 400;
      read_latency[1] = 400;
      foreach (qps[i]) fill(qp_lane[qps[i]], qps[i], 4'd2);
      for (waited = 0; reads_open[0] + reads_open[1] < 4; waited++) begin
        if (waited > 400) hang("slow fill reads for held frees");
        cycles(1);
      end
      foreach (qps[i]) spill(qp_lane[qps[i]], qps[i], 4'd2, image_class);
      for (waited = 0; spill_queue[1].size() + spill_queue[2].size() > 0 || spills_open() > 0; waited++) begin
        if (waited > 400) hang("spills that free held slots");
        cycles(1);
      end
      cycles(40);
      foreach (others[i]) spill(qp_lane[others[i]], others[i], 4'd2, image_class);
      for (int i = 0; i < 8; i++) spill(3 * (i % 2), new_qp(3 * (i % 2)), 4'(i % 4), image_class);
      wait_quiet("allocations while frees are held");
      read_latency[0] = 10;
      read_latency[1] = 10;

      // the held slots are back on the stack, and each is handed out once
      for (int i = 0; i < 12; i++) spill(3 * (i % 2), new_qp(3 * (i % 2)), 4'(i % 4), image_class);
      wait_quiet("allocations after held frees");
    endtask

    // a queue pair written back by the drain walk, then updated and written back again while the first write has
    // no response, with a victim of another queue pair ahead of it in the buffer
    task automatic victim_order();
      logic [23:0] first;
      logic [23:0] again;
      logic [31:0] status;
      int waited;

      first = new_qp_in_set(1, 9'h010);
      again = new_qp_in_set(0, 9'h018);
      spill(1, first, 4'd1, 2);
      spill(0, again, 4'd2, 3);
      wait_quiet("contexts for the victim order");
      wait_idle("contexts for the victim order");
      // the update lands during the walk, whose second pass meets the queue pair some 1,100 cycles after the first
      write_latency[0] = 30;
      write_latency[1] = 1500;
      lane_write_delay[0] = 300;
      spill(0, again, 4'd2, 4);
      for (waited = 0; spill_queue[0].size() > 0; waited++) begin
        if (waited > 400) hang("spill ahead of a drain");
        cycles(1);
      end
      reg_write(REG_CONTROL, 1);
      cycles(1250);
      quiet_models();
      reorder[0] = 1;
      reorder[1] = 1;
      for (int i = 0; i < 80; i++) begin
        reg_read(REG_STATUS, status);
        if (status[1] === 1) break;
        cycles(40);
      end
      if (status !== 3) fail($sformatf("victim order: STATUS is %h after DRAIN, expected IDLE and DRAINED", status));
      check_host_state("victim order drained");
      reg_write(REG_CONTROL, 0);
      wait_idle("victim order");
    endtask

    task automatic run_order();
      logic [23:0] qp;
      logic [23:0] pairs [$];
      logic [23:0] set_qps [$];
      int delays [$];

      plan_memory();
      setup(4);
      reorder[0] = 1;
      reorder[1] = 1;

      // two spills of one queue pair in flight, lane 0's write responses later than the other IDs'
      lane_write_delay[0] = 80;
      for (int i = 0; i < 4; i++) begin
        qp = new_qp(0);
        spill(0, qp, 4'd1, 2);
        spill(0, qp, 4'd1, 3);
        fill(0, qp, 4'd1);
        pairs.push_back(qp);
        for (int n = 1; n < 4; n++) spill(n, new_qp(n), 4'd2, 2);
      end
      wait_spills_taken("two spills in flight");
      foreach (pairs[i]) fill(0, pairs[i], 4'd1);
      wait_quiet("two spills in flight");
      lane_write_delay[0] = 0;
      foreach (pairs[i]) fill(0, pairs[i], 4'd1);
      wait_quiet("fills after two spills");

      // a fill at each stage of a spill of the same queue pair
      write_latency[0] = 40;
      write_latency[1] = 40;
      fork
        stage_fills(0, '{0, 1, 2, 3, 5});
        stage_fills(1, '{8, 12, 16, 24, 32});
        stage_fills(2, '{40, 50, 60, 70, 80});
        stage_fills(3, '{90, 100, 120, 140, 170});
      join
      wait_quiet("fills at each stage");
      write_latency[0] = 10;
      write_latency[1] = 10;

      // a fill accepted before the last beat of a spill sees the older context
      for (int n = 0; n < 4; n++) begin
        spill_gap_pct[n] = 40;
        for (int i = 0; i < 3; i++) begin
          qp = new_qp(n);
          spill(n, qp, 4'd3, 2 + i);
          pairs.push_back(qp);
        end
      end
      wait_quiet("contexts before fill then spill");
      for (int n = 0; n < 4; n++) begin
        for (int i = pairs.size() - 12; i < pairs.size(); i++) begin
          if (qp_lane[pairs[i]] == n) begin
            fill(n, pairs[i], 4'd3);
            spill(n, pairs[i], 4'd3, 4);
          end
        end
      end
      wait_quiet("fill then spill");
      for (int n = 0; n < 4; n++) spill_gap_pct[n] = 0;

      // evictions from one pointer-cache set while the table writes wait, then fills of the evicted entries, in each bank
      foreach (BANK_SETS[s]) begin
        set_qps.delete();
        hold_table_b = 1;
        for (int i = 0; i < 8; i++) begin
          qp = new_qp_in_set(i % 4, BANK_SETS[s]);
          spill(i % 4, qp, 4'(i % 4), 1 + i % 3);
          set_qps.push_back(qp);
        end
        wait_spills_taken("set of eight");
        cycles(100);
        foreach (set_qps[i]) fill(qp_lane[set_qps[i]], set_qps[i], 4'(i % 4));
        cycles(300);
        if (held_table_writes[0] + held_table_writes[1] == 0) fail("eight spills to one four-way set wrote no table entry");
        hold_table_b = 0;
        wait_quiet("evictions");
        foreach (set_qps[i]) fill(qp_lane[set_qps[i]], set_qps[i], 4'(i % 4));
        wait_quiet("fills after evictions");

        // updates and lookups of one set from every lane at once
        for (int round = 0; round < 6; round++) begin
          for (int n = 0; n < 4; n++) begin
            qp = new_qp_in_set(n, BANK_SETS[s]);
            spill(n, qp, 4'(n), 2);
            set_qps.push_back(qp);
            fill(n, set_qps[(round * 4 + n + 3) % 8], 4'((round * 4 + n + 3) % 8 % 4));
          end
          cycles(6);
        end
        wait_quiet("one set from every lane");
        foreach (set_qps[i]) fill(qp_lane[set_qps[i]], set_qps[i], qp_type[set_qps[i]]);
        wait_quiet("final fills of the set");
      end

      // a freed address stays out of use while a slow fill read of it is outstanding
      for (int round = 0; round < 2; round++) begin
        int waited;
        qp = new_qp(0);
        spill(0, qp, 4'd0, 5);
        wait_quiet("context for a slow fill read");
        wait_idle("context for a slow fill read");
        cycles(40);
        read_latency[0] = 160;
        read_latency[1] = 160;
        fill(0, qp, 4'd0);
        for (waited = 0; reads_open[0] == 0; waited++) begin
          if (waited > 400) hang("slow fill read");
          cycles(1);
        end
        spill(0, qp, 4'd0, 5);
        for (int i = 0; i < 8; i++) spill(1 + i % 3, new_qp(1 + i % 3), 4'(i % 4), 5);
        wait_quiet("allocations during a slow fill read");
        read_latency[0] = 10;
        read_latency[1] = 10;
      end

      // the same on lanes 2 and 3, with allocations of the class after the free is made. a fast fill read of
      // another queue pair on the same line goes first, so that the slow one follows a done of its own ID.
      for (int round = 0; round < 4; round++) begin
        int lane;
        int waited;
        logic [23:0] other;
        lane = 2 + round / 2;
        qp = new_qp(lane);
        other = new_qp(lane);
        spill(lane, qp, 4'd1, 6);
        spill(lane, other, 4'd1, 6);
        wait_quiet("context for a slow fill read on m1");
        wait_idle("context for a slow fill read on m1");
        cycles(40);
        fill(lane, other, 4'd1);
        wait_quiet("fill before a slow fill read on m1");
        read_latency[1] = 300;
        fill(lane, qp, 4'd1);
        for (waited = 0; reads_open[1] == 0; waited++) begin
          if (waited > 400) hang("slow fill read on m1");
          cycles(1);
        end
        spill(lane, qp, 4'd1, 6);
        for (waited = 0; spill_queue[lane].size() > 0 || unwritten[lane].size() + unanswered[lane].size() > 0; waited++) begin
          if (waited > 400) hang("spill that frees a slot being read");
          cycles(1);
        end
        cycles(30);
        for (int i = 0; i < 6; i++) spill(i % 2, new_qp(i % 2), 4'(i % 4), 6);
        wait_quiet("allocations after a free during a slow fill read");
        read_latency[1] = 10;
      end

      held_frees(6);

      // a fill of a queue pair never spilled, held back in the lane by slow table reads, then a spill of it
      read_latency[0] = 120;
      read_latency[1] = 120;
      for (int n = 0; n < 4; n += 2) begin
        for (int i = 0; i < 3; i++) fill(n, new_qp(n), 4'd0);
        qp = new_qp(n);
        fill(n, qp, 4'd1);
        spill(n, qp, 4'd1, 2);
      end
      wait_quiet("fill held back before a spill");

      // a spill right behind a fill of its queue pair, whose update meets the fill's table read, in each bank
      // behind a table read of another lane, so that the update takes the bank's third miss entry
      for (int bank = 0; bank < 4; bank++) begin
        int lane;
        lane = (bank + 1) % 4;
        fill(bank, new_qp_in_set(bank, {7'(random32()), 2'(bank)}), 4'd0);
        cycles(8);
        qp = new_qp_in_set(lane, {7'(random32()), 2'(bank)});
        fill(lane, qp, 4'd1);
        spill(lane, qp, 4'd1, 2 + bank);
        wait_quiet("spill behind a table read");
      end
      read_latency[0] = 10;
      read_latency[1] = 10;

      // fill misses back to back on one lane with fast reads, while their queue pairs are spilled again
      read_latency[0] = 3;
      pairs.delete();
      for (int i = 0; i < 12; i++) begin
        qp = new_qp(1);
        spill(1, qp, 4'(i % 4), 1 + i % 4);
        pairs.push_back(qp);
      end
      wait_quiet("contexts for back-to-back misses");
      wait_idle("contexts for back-to-back misses");
      cycles(40);
      foreach (pairs[i]) begin
        fill(1, pairs[i], qp_type[pairs[i]]);
        if (i % 3 == 2) spill(1, pairs[i - 2], qp_type[pairs[i - 2]], 1 + i % 4);
        spill(0, new_qp(0), 4'(i % 4), 1 + i % 4);
      end
      wait_quiet("back-to-back misses");
      read_latency[0] = 10;

      // every lane in one set, with table write responses held now and then
      traffic_stop = 0;
      fork
        random_traffic(4'hF, 5, 50, 50, 0, 9'h05A);
      join_none
      for (int round = 0; round < 8; round++) begin
        hold_table_b = round % 2 == 0;
        read_latency[round % 2] = 4 + 20 * (round % 3);
        cycles(150);
      end
      hold_table_b = 0;
      traffic_stop = 1;
      cycles(2);
      wait_quiet("one set from every lane at random");

      // four sets, one in each bank, with table writes held now and then and answered out of order
      traffic_stop = 0;
      fork
        random_traffic(4'hF, 8, 50, 50, 0, 9'h124, 4);
      join_none
      for (int round = 0; round < 8; round++) begin
        hold_table_b = round % 3 == 0;
        write_latency[round % 2] = 4 + 40 * (round % 3);
        latency_jitter[round % 2] = 30 * (round % 2);
        cycles(150);
      end
      hold_table_b = 0;
      traffic_stop = 1;
      cycles(2);
      wait_quiet("four sets from every lane at random");

      // six queue pairs in one set with slow table writes, so that a queue pair is evicted again before its last write has its response
      traffic_stop = 0;
      fork
        random_traffic(4'b0011, 3, 60, 40, 0, 9'h0C8);
      join_none
      write_latency[1] = 120;
      cycles(1200);
      traffic_stop = 1;
      cycles(2);
      wait_quiet("six queue pairs in one set");
      write_latency[1] = 10;
      quiet_models();
      reorder[0] = 1;
      reorder[1] = 1;
      fill_everything("fills after one set at random");

      wait_idle("order");
      check_counters(0);
      check_stacks("order");
      drain_and_check("order");
      victim_order();
    endtask

    // run: stall
    task automatic wait_written(logic [23:0] qp, int limit, string what);
      int sid;
      for (int waited = 0; waited < limit; waited++) begin
        sid = last_spill(qp);
        if (sid >= 0 && spills[sid].qp == qp && spills[sid].state != SPILL_STAGED) return;
        cycles(1);
      end
      fail($sformatf("%s: the image of %06h was not written", what, qp));
    endtask

    logic [23:0] stored_qps [4][$];

    function automatic void store_contexts(int lane, int count);
      for (int i = 0; i < count; i++) begin
        logic [23:0] qp;
        qp = new_qp(lane);
        spill(lane, qp, 4'(i % 4), 2 + i % 7);
        stored_qps[lane].push_back(qp);
      end
    endfunction

    task automatic run_stall();
      logic [23:0] qp;
      logic [23:0] held_qps [$];

      plan_memory();
      setup(4);

      // a fill hit waits on the fill port across the update acknowledgement, and the line is reused
      qp = new_qp(0);
      hold_image_b[0] = 1;
      spill(0, qp, 4'd0, 5);
      wait_written(qp, 400, "fill hit across the acknowledgement");
      fill_hold[0] = 1;
      fill(0, qp, 4'd0);
      while (fill_queue[0].size() > 0) cycles(1);
      cycles(20);
      hold_image_b[0] = 0;
      cycles(60);
      for (int i = 0; i < 18; i++) spill(0, new_qp(0), 4'(i % 4), 1 + i % 8);
      for (int waited = 0; spill_queue[0].size() > 0 || spills_open() > 0; waited++) begin
        if (waited > 3000) hang("spills while a fill hit waits");
        cycles(1);
      end
      fill_hold[0] = 0;
      wait_quiet("fill hit across the acknowledgement");

      // sixteen fill misses with fill ready low until a spill is stored
      store_contexts(1, 20);
      store_contexts(2, 12);
      wait_quiet("contexts for the fill-line limit");
      wait_idle("contexts for the fill-line limit");
      cycles(50);
      fill_hold[1] = 1;
      for (int i = 0; i < 16; i++) fill(1, stored_qps[1][i], qp_type[stored_qps[1][i]]);
      cycles(16 * CONTEXT_CYCLES + 40);
      qp = new_qp(1);
      spill(1, qp, 4'd0, 3);
      wait_written(qp, 800, "spill behind sixteen fills");
      fill_hold[1] = 0;
      wait_quiet("sixteen fills");

      // lines being read for hits count toward the fills' limit
      hold_image_b[2] = 1;
      for (int i = 0; i < 4; i++) begin
        qp = new_qp(2);
        spill(2, qp, 4'(i), 3 + i);
        held_qps.push_back(qp);
      end
      foreach (held_qps[i]) wait_written(held_qps[i], 400, "held images");
      fill_hold[2] = 1;
      foreach (held_qps[i]) fill(2, held_qps[i], qp_type[held_qps[i]]);
      for (int i = 0; i < stored_qps[2].size(); i++) fill(2, stored_qps[2][i], qp_type[stored_qps[2][i]]);
      cycles(16 * CONTEXT_CYCLES + 40);
      qp = new_qp(2);
      spill(2, qp, 4'd1, 2);
      wait_written(qp, 800, "spill behind fills and hits");
      hold_image_b[2] = 0;
      fill_hold[2] = 0;
      wait_quiet("fills and hits");

      // read data of fills interleaved beat by beat on m1
      store_contexts(2, 12);
      store_contexts(3, 12);
      wait_quiet("contexts for interleaving");
      wait_idle("contexts for interleaving");
      cycles(50);
      interleave[1] = 1;
      read_latency[1] = 24;
      interleaved_beats = 0;
      for (int i = 0; i < 24; i++) begin
        fill(2, stored_qps[2][i], qp_type[stored_qps[2][i]]);
        fill(3, stored_qps[3][i % 12], qp_type[stored_qps[3][i % 12]]);
      end
      wait_quiet("interleaved fills");
      if (interleaved_beats == 0) fail("bench: no read data was interleaved");
      interleave[1] = 0;
      read_latency[1] = 10;

      wait_idle("stall");
      check_counters(1);
      check_stacks("stall");
      drain_and_check("stall");
    endtask

    // run: reset_core
    task automatic run_reset_core();
      logic [23:0] first_spill [4];
      longint unsigned first_edge;
      lite_result_t result;
      bit reached;

      watchdog_edges = 30000;
      plan_memory();
      setup(4);

      // slow memory, so that bursts are open when the reset comes
      for (int p = 0; p < 2; p++) begin
        read_latency[p] = 30;
        write_latency[p] = 40;
        w_stall_pct[p] = 60;
        aw_stall_pct[p] = 20;
      end
      for (int n = 0; n < 4; n++) fill_ready_pct[n] = 60;
      traffic_stop = 0;
      fork
        random_traffic(4'hF, 16, 60, 50, 0);
      join_none
      reached = 0;
      for (int waited = 0; waited < 3000 && !reached; waited++) begin
        cycles(1);
        reached = (partial_w[0] || partial_w[1]) && reads_open[0] + reads_open[1] > 0 && waited > 300;
        for (int n = 0; n < 4; n++) reached &= spill_beat_now[n] != 0 || fill_beat_now[n] != 0;
      end
      if (!reached) fail("bench: no moment with a W burst half sent, a read open and every north port mid-context");
      traffic_stop = 1;

      // reset in mid-traffic, with a spill and a fill offered through it
      at_drive_time();
      rst_n = 0;
      forget_all();
      clear_configuration();
      staged_known = 0;
      qp_type.delete();
      for (int n = 0; n < 4; n++) begin
        spill_queue[n].delete();
        fill_queue[n].delete();
        offer_in_reset[n] = 1;
        first_spill[n] = new_qp(n);
        spill(n, first_spill[n], 4'(12 + n), 8);
        fill(n, new_qp(n), 4'd0);
      end
      quiet_models();
      for (int n = 0; n < 4; n++) offer_in_reset[n] = 1;
      repeat (12) @(posedge clk);
      #(drive_delay);
      rst_n = 1;
      first_edge = edge_count;
      lite_access(0, REG_VERSION, 0, result);
      if (!result.done || result.response !== RESP_OKAY || result.data !== VERSION_VALUE)
        fail($sformatf("first register read after reset gave %h, response %b", result.data, result.response));
      if (u_lite.address_edge > first_edge + 19)
        fail($sformatf("AXI4-Lite read address taken %0d edges after reset", u_lite.address_edge - first_edge + 1));
      // the north ports wait for the lanes' template clear
      while (edge_count < first_edge + 110) cycles(1);
      for (int n = 0; n < 4; n++) begin
        offer_in_reset[n] = 0;
        if (spill_start_edge[n] < first_edge || spill_start_edge[n] > first_edge + 103)
          fail($sformatf("lane %0d: spill offered through reset taken at edge %0d, reset ended before edge %0d", n,
                         spill_start_edge[n], first_edge));
        if (fillreq_edge[n] < first_edge || fillreq_edge[n] > first_edge + 103)
          fail($sformatf("lane %0d: fill request offered through reset taken at edge %0d, reset ended before edge %0d", n,
                         fillreq_edge[n], first_edge));
      end

      // the fills offered through reset read the table at base 0 before software sets it up
      cycles(100);

      // software sets the block up again, and traffic must be right
      plan_memory();
      setup(4);
      wait_quiet("spills offered through reset");
      traffic_stop = 0;
      fork
        random_traffic(4'hF, 16, 40, 40, 1);
      join_none
      cycles(1200);
      traffic_stop = 1;
      cycles(2);
      wait_quiet("traffic after reset");
      fill_everything("fills after reset");
      wait_idle("reset_core");
      check_counters(0);
      check_stacks("reset_core");
      drain_and_check("reset_core");
    endtask

    // run: reset_lite
    // the pulse spans several lite edges, so that the register domain's synchronizer sees it
    task automatic lite_reset_pulse(int hold);
      at_drive_time();
      lite_rst_n = 0;
      repeat (hold) at_drive_time();
      lite_rst_n = 1;
    endtask

    lite_result_t cut;

    task automatic run_reset_lite();
      logic [31:0] value;
      longint unsigned release_edge;
      logic [15:0] mask_low;

      plan_memory();
      setup(4);
      mask_low = REG_FIELD_MASK + 16'(8 * 11);
      traffic_stop = 0;
      fork
        random_traffic(4'hF, 16, 40, 40, 0);
      join_none
      cycles(200);

      // a write abandoned after its address and data were taken is applied whole or not at all
      for (int round = 0; round < 3; round++) begin
        logic [31:0] first_value;
        logic [31:0] second_value;
        first_value = 32'h1111_0000 * (round + 1) + 32'h0F0F;
        second_value = ~first_value;
        reg_write(mask_low, first_value);
        u_lite.write_taken = 0;
        fork
          lite_access(1, mask_low, second_value, cut);
        join_none
        while (!u_lite.write_taken) @(posedge clk);
        repeat (round) @(posedge clk);
        lite_reset_pulse(8 + 2 * round);
        release_edge = u_lite.lite_edges;
        reg_read(mask_low, value);
        if (cut.done) fail("a write interrupted by lite_rst_n sent its response");
        if (value !== first_value && value !== second_value)
          fail($sformatf("FIELD_MASK_LO[11] reads %h after a write of %h cut by lite_rst_n, expected %h or %h", value,
                         second_value, first_value, second_value));
        if (u_lite.address_lite_edge > release_edge + 8)
          fail($sformatf("AXI4-Lite read address taken %0d lite edges after lite_rst_n", u_lite.address_lite_edge - release_edge));
        field_mask[11] = {field_mask[11][63:32], value};
      end

      // a read abandoned after its address was taken sends no data
      u_lite.read_taken = 0;
      fork
        lite_access(0, REG_VERSION, 0, cut);
      join_none
      while (!u_lite.read_taken) @(posedge clk);
      lite_reset_pulse(9);
      reg_expect(REG_VERSION, VERSION_VALUE, "VERSION in the first lite cycle after lite_rst_n");
      if (cut.done) fail("a read interrupted by lite_rst_n sent its data");

      // a reset while the address waits
      fork
        lite_access(1, REG_IRQ_ENABLE, 32'h5, cut);
      join_none
      lite_reset_pulse(8);
      reg_read(REG_IRQ_ENABLE, value);
      if (value !== 0 && value !== 5) fail($sformatf("IRQ_ENABLE reads %h after a cut write of 5", value));
      reg_write(REG_IRQ_ENABLE, 0);

      // registers and the core go on as before
      reg_expect(REG_IMAGE_BASE, 32'(image_base), "IMAGE_BASE after lite resets");
      reg_expect(REG_TABLE_BASE_LO, table_base[31:0], "TABLE_BASE_LO after lite resets");
      reg_expect(REG_TABLE_BASE_HI, table_base[63:32], "TABLE_BASE_HI after lite resets");
      for (int c = 1; c <= 8; c++)
        reg_expect(stack_register(c, 0), stack_base[c][31:0], $sformatf("STACK_BASE_LO of class %0d after lite resets", c));
      check_field_masks();
      traffic_stop = 1;
      cycles(2);
      wait_quiet("traffic through lite resets");
      fill_everything("fills after lite resets");
      wait_idle("reset_lite");
      check_counters(0);
      check_stacks("reset_lite");
      drain_and_check("reset_lite");
    endtask

    // run: drain
    int unsigned saved_count [1:8];

    task automatic drain(string what);
      logic [31:0] status;
      reg_write(REG_CONTROL, 1);
      for (int i = 0; i < 80; i++) begin
        reg_read(REG_STATUS, status);
        if (status[1] === 1) break;
        cycles(40);
      end
      if (status !== 3) fail($sformatf("%s: STATUS is %h after DRAIN, expected IDLE and DRAINED", what, status));
      if (writes_open[0] + writes_open[1] + reads_open[0] + reads_open[1] != 0)
        fail($sformatf("%s: DRAINED with %0d writes and %0d reads outstanding", what, writes_open[0] + writes_open[1],
                       reads_open[0] + reads_open[1]));
    endtask

    // a drain at the end of a run leaves every dirty entry in the table and every free address on its host stack once
    task automatic drain_and_check(string what, int skip_class = 0);
      int saved_latency [2];
      int saved_jitter [2];
      bit saved_reorder [2];
      drain(what);
      check_host_state({what, " drained"}, skip_class);

      // every class refills at once, some 48 lines whose reads alternate between the ports, answered out of order
      // and with read latencies that let both ports answer in one cycle
      saved_latency = read_latency;
      saved_jitter = latency_jitter;
      saved_reorder = reorder;
      read_latency = '{12, 13};
      latency_jitter = '{16, 16};
      reorder = '{1, 1};
      reg_write(REG_CONTROL, 0);
      wait_idle({what, " after DRAIN is cleared"}, 120);
      check_stacks({what, " after the refills that follow a drain"}, skip_class);
      read_latency = saved_latency;
      latency_jitter = saved_jitter;
      reorder = saved_reorder;
    endtask

    function automatic logic [63:0] host_entry(logic [23:0] qp);
      return {host_word(table_base + 8 * qp + 4), host_word(table_base + 8 * qp)};
    endfunction

    function automatic logic [63:0] spill_entry(int sid);
      logic [63:0] entry;
      entry = '0;
      entry[0] = 1;
      entry[2] = spills[sid].state == SPILL_FAILED;
      entry[17:3] = spills[sid].qp[23:9];
      entry[21:18] = spills[sid].context_type;
      entry[24:22] = 3'(spills[sid].image_class - 1);
      entry[56:25] = spills[sid].slot[31:0];
      return entry;
    endfunction

    task automatic check_host_state(string what, int skip_class = 0);
      int stack_class [slot_t];
      foreach (stored[qp]) begin
        int sid;
        logic [63:0] entry;
        logic [63:0] wanted;
        logic [23:0] pair;
        sid = stored[qp];
        pair = 24'(qp);
        entry = host_entry(pair);
        wanted = spill_entry(sid);
        if (lost_spill.exists(pair) && lost_spill[pair] == sid) wanted = failed_entry(pair);
        if (entry !== wanted) fail($sformatf("%s: table entry of %06h is %h, expected %h", what, pair, entry, wanted));
      end

      for (int c = 1; c <= 8; c++) begin
        logic [31:0] count;
        bit listed [slot_t];
        if (c == skip_class) continue;
        reg_read(stack_register(c, 8), count);
        reg_expect(stack_register(c, 12), 0, $sformatf("%s: STACK_WINDOW of class %0d", what, c));
        if (count != 32'(free_total[c]))
          fail($sformatf("%s: STACK_COUNT of class %0d is %0d, with %0d addresses free", what, c, count, free_total[c]));
        for (int i = 0; i < int'(count) && i < stack_capacity[c]; i++) begin
          logic [31:0] slot;
          slot = host_word(stack_base[c] + 4 * i);
          if (!is_free(slot, c) || listed.exists(slot))
            fail($sformatf("%s: class %0d stack entry %0d holds %h, not a free address or listed twice", what, c, i, slot));
          listed[slot] = 1;
          stack_class[slot] = c;
        end
        saved_count[c] = count;
      end

      // no valid entry that has not failed may lead to an address on a host stack, stored queue pair or not
      foreach (host_line[line]) begin
        if (!in_table(line)) continue;
        for (int e = 0; e < 8; e++) begin
          logic [63:0] entry;
          entry = host_line[line][64*e +: 64];
          if (entry[0] && !entry[2] && stack_class.exists(entry[56:25]))
            fail($sformatf("%s: table entry of %06h leads to slot %h, which the class %0d host stack holds as free", what,
                           24'((((line << 6) + 8 * e) - table_base) >> 3), entry[56:25], stack_class[entry[56:25]]));
        end
      end
    endtask

    // the reset that keeps stored contexts, after DRAINED and the reads of STACK_COUNT, with rst_n low for hold edges
    task automatic reset_keeping_contexts(int hold);
      beat_t saved_template [16][4];
      logic [63:0] saved_mask [16];
      saved_template = template_beat;
      saved_mask = field_mask;
      at_drive_time();
      rst_n = 0;
      forget_lanes();
      for (int t = 0; t < 16; t++) begin
        field_mask[t] = '0;
        for (int b = 0; b < 4; b++) template_beat[t][b] = '0;
      end
      staged_known = 0;
      repeat (hold) at_drive_time();
      rst_n = 1;
      cycles(10);

      // software restores the bases, the counts it read, the masks and the templates
      program_bases();
      for (int c = 1; c <= 8; c++) program_stack(c, int'(saved_count[c]));
      for (int t = 0; t < 12; t++) write_field_mask(4'(t), saved_mask[t]);
      for (int t = 0; t < 12; t++) begin
        for (int b = 0; b < 4; b++) begin
          if (saved_template[t][b] != 0) write_template(4'(t), b, saved_template[t][b]);
        end
      end
    endtask

    task automatic run_drain();
      int unsigned starts [4];
      int unsigned requests [4];
      logic [31:0] status;
      spill_request_t held_spills [4][$];
      fill_request_t held_fills [4][$];

      watchdog_edges = 60000;
      plan_memory();
      setup(4);
      traffic_stop = 0;
      fork
        random_traffic(4'hF, 24, 50, 40, 1);
      join_none
      cycles(800);

      // DRAIN while new requests are offered
      reg_write(REG_CONTROL, 1);
      for (int n = 0; n < 4; n++) begin
        starts[n] = spill_starts[n];
        requests[n] = fill_requests[n];
      end
      cycles(300);
      traffic_stop = 1;
      for (int i = 0; i < 60; i++) begin
        reg_read(REG_STATUS, status);
        if (status[1] === 1) break;
        cycles(40);
      end
      if (status !== 3) fail($sformatf("STATUS is %h after DRAIN, expected IDLE and DRAINED", status));
      if (writes_open[0] + writes_open[1] + reads_open[0] + reads_open[1] != 0)
        fail($sformatf("DRAINED with %0d writes and %0d reads outstanding", writes_open[0] + writes_open[1],
                       reads_open[0] + reads_open[1]));
      for (int n = 0; n < 4; n++) begin
        if (spill_starts[n] != starts[n] || fill_requests[n] != requests[n])
          fail($sformatf("lane %0d took %0d spills and %0d fill requests with DRAIN set", n, spill_starts[n] - starts[n],
                         fill_requests[n] - requests[n]));
      end
      if (spills_open() != 0 || fills_open() != 0) fail($sformatf("DRAINED with work open: %s", activity()));
      check_counters(0);
      check_host_state("drained");

      // reset, restore, and the stored contexts come back from the table
      for (int n = 0; n < 4; n++) begin
        held_spills[n] = spill_queue[n];
        held_fills[n] = fill_queue[n];
        spill_queue[n].delete();
        fill_queue[n].delete();
      end
      reset_keeping_contexts(10);
      fill_everything("fills of drained contexts");
      if (status_count[0][STATUS_MISS] + status_count[1][STATUS_MISS] + status_count[2][STATUS_MISS] +
          status_count[3][STATUS_MISS] != 0)
        fail("a context stored before the drain was missing after the reset");
      for (int n = 0; n < 4; n++) begin
        spill_queue[n] = held_spills[n];
        fill_queue[n] = held_fills[n];
      end
      wait_quiet("requests held over the drain");
      fill_everything("fills after the drain");
      wait_idle("drain");
      check_counters(0);
      check_stacks("drain");

      // drains under gapless traffic, with two pool sizes and two stack sizes
      drains_under_traffic(600, 20, 20, 2);
      drains_under_traffic(600, 30, 10, 2);
      drains_under_traffic(900, 20, 20, 2);

      held_write_drain();
      short_drains();
    endtask

    // an image write answered only after the drain walk has ended, so its update reaches a walked pointer cache
    task automatic held_write_drain();
      logic [23:0] qp;
      logic [31:0] status;

      qp = new_qp(1);
      hold_image_b[1] = 1;
      spill(1, qp, 4'd1, 2);
      wait_spills_taken("drain with a held image write");
      wait_written(qp, 400, "drain with a held image write");
      reg_write(REG_CONTROL, 1);
      cycles(1600);
      reg_read(REG_STATUS, status);
      if (status[1] !== 0) fail($sformatf("STATUS is %h with an image write unanswered under DRAIN", status));

      hold_image_b[1] = 0;
      for (int i = 0; i < 80; i++) begin
        reg_read(REG_STATUS, status);
        if (status[1] === 1) break;
        cycles(40);
      end
      if (status !== 3) fail($sformatf("STATUS is %h after a held image write under DRAIN, expected IDLE and DRAINED", status));
      reg_write(REG_CONTROL, 0);
      fill(1, qp, 4'd1);
      wait_quiet("fill after a drain with a held image write");
    endtask

    // run: fillhit
    task automatic run_fillhit();
      logic [23:0] qps [4][$];
      logic [23:0] bank [4];
      logic [23:0] update_qp;

      plan_memory();
      setup(4);

      // isolated hits, one fill at a time on each lane
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 6; i++) begin
          qps[n].push_back(new_qp(n));
          spill(n, qps[n][i], 4'(i % 4), 2 + i);
        end
        bank[n] = new_qp_in_set(n, {7'(random32()), 2'b01});
        spill(n, bank[n], 4'(n), 3);
      end
      wait_quiet("contexts for fill hits");
      wait_idle("contexts for fill hits");
      cycles(40);
      measure_fill_hit = 1;
      for (int i = 0; i < 6; i++) begin
        for (int n = 0; n < 4; n++) fill(n, qps[n][i], qp_type[qps[n][i]]);
        wait_quiet("isolated fill hits");
        cycles(8);
      end
      measure_fill_hit = 0;
      if (fill_hit_count != 24) fail($sformatf("%0d of 24 fill hits read host memory", fill_hit_count));
      note($sformatf("isolated fill hits take at most %0d edges", fill_hit_max));

      // four lanes look up one bank in one cycle while an update of that bank waits
      for (int offset = 0; offset < 8; offset++) begin
        update_qp = new_qp_in_set(0, {7'(random32()), 2'b01});
        hold_image_b[0] = 1;
        spill(0, update_qp, 4'd1, 2);
        wait_written(update_qp, 400, "fill-hit update");
        cycles(4);
        hold_image_b[0] = 0;
        cycles(offset);
        measure_fill_hit = 1;
        for (int n = 0; n < 4; n++) fill(n, bank[n], qp_type[bank[n]]);
        wait_quiet("fill hits against an update");
        measure_fill_hit = 0;
        cycles(8);
      end
      if (fill_hit_count != 56) fail($sformatf("%0d of 56 fill hits read host memory", fill_hit_count));

      $display("FIGURE fill_hit_cycles %0d", fill_hit_max);
      if (fill_hit_max > 9) fail($sformatf("a fill hit took %0d edges to its read address, more than 9", fill_hit_max));
      check_counters(0);

      idle_during_fills(bank, 12);
      update_turns();
      lone_fill_hits();
    endtask

    // updates of all four lanes to one bank, released together, are applied round robin over the lanes. every line
    // of every lane waits for its acknowledgement, so a lane's first spill start after the release shows its first turn
    task automatic update_turns();
      localparam int HELD = 18;
      logic [23:0] qps [4][$];
      int unsigned started [4];
      longint unsigned resumed [4];
      longint unsigned released;
      longint unsigned first;
      longint unsigned last;

      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < HELD; i++) begin
          qps[n].push_back(new_qp_in_set(n, {7'(random32()), 2'b10}));
          spill(n, qps[n][i], 4'(n), 1);
        end
      end
      wait_quiet("contexts for update turns");

      // the second images' updates hit in the pointer cache, so none opens a miss entry
      for (int n = 0; n < 4; n++) hold_image_b[n] = 1;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < HELD; i++) spill(n, qps[n][i], 4'(n), 2);
      end
      for (int n = 0; n < 4; n++) started[n] = spill_starts[n];
      for (int waited = 0; waited < 100; waited++) begin
        for (int n = 0; n < 4; n++) begin
          if (spill_starts[n] != started[n]) begin
            started[n] = spill_starts[n];
            waited = 0;
          end
        end
        cycles(1);
      end
      for (int n = 0; n < 4; n++) begin
        if (spill_queue[n].size() == 0) fail($sformatf("update turns: lane %0d took all %0d spills with no update acknowledged", n, HELD));
      end

      released = edge_count;
      for (int n = 0; n < 4; n++) hold_image_b[n] = 0;
      resumed = '{0, 0, 0, 0};
      for (int waited = 0; waited < 400 && (resumed[0] == 0 || resumed[1] == 0 || resumed[2] == 0 || resumed[3] == 0); waited++) begin
        cycles(1);
        for (int n = 0; n < 4; n++) begin
          if (resumed[n] == 0 && spill_starts[n] != started[n]) resumed[n] = edge_count;
        end
      end
      wait_quiet("update turns");

      first = resumed[0];
      last = resumed[0];
      for (int n = 1; n < 4; n++) begin
        if (resumed[n] < first) first = resumed[n];
        if (resumed[n] > last) last = resumed[n];
      end
      note($sformatf("update turns: lanes resume spills %0d %0d %0d %0d edges after the release", resumed[0] - released,
                     resumed[1] - released, resumed[2] - released, resumed[3] - released));
      if (first == 0 || last - first > 12)
        fail($sformatf("update turns: spills resume %0d %0d %0d %0d edges after the release", resumed[0] - released,
                       resumed[1] - released, resumed[2] - released, resumed[3] - released));
    endtask

    // IDLE stays clear from a fill's acceptance to its answer. STATUS is read back to back from a start one edge
    // later in every round, so that the reads sample every phase of the fill
    task automatic idle_during_fills(logic [23:0] qps [4], int offsets);
      logic [31:0] status;
      int unsigned answered;
      longint unsigned started;
      longint unsigned accepted;

      for (int offset = 0; offset < offsets; offset++) begin
        for (int n = 0; n < 4; n++) begin
          answered = fill_count[n];
          fill(n, qps[n], qp_type[qps[n]]);
          while (fill_queue[n].size() > 0) cycles(1);
          accepted = fillreq_edge[n];
          cycles(offset);
          while (fill_count[n] == answered && edge_count < accepted + 1000) begin
            started = edge_count;
            reg_read(REG_STATUS, status);
            if (fill_count[n] == answered && started >= accepted + 8 && status[0] !== 0)
              fail($sformatf("STATUS is %h with the fill of %06h on lane %0d open since edge %0d", status, qps[n], n,
                             accepted));
          end
          wait_quiet("fills under STATUS reads");
        end
      end
    endtask

    // run: workload
    task automatic feed_lanes(logic [3:0] lanes, logic [23:0] pool [4][$], int low_class, int high_class, bit fills);
      while (!traffic_stop) begin
        for (int n = 0; n < 4; n++) begin
          logic [23:0] qp;
          if (!lanes[n]) continue;
          while (spill_queue[n].size() < 4) begin
            qp = pool[n][random_below(pool[n].size())];
            spill(n, qp, qp_type[qp], low_class + random_below(high_class - low_class + 1));
          end
          while (fills && fill_queue[n].size() < 4) begin
            qp = pool[n][random_below(pool[n].size())];
            fill(n, qp, qp_type[qp]);
          end
        end
        cycles(1);
      end
    endtask

    task automatic measure_lanes(int latency, output real rate);
      logic [23:0] pool [4][$];
      int unsigned spills_before [4];
      int unsigned fills_before [4];
      localparam int WINDOW = 4000;

      for (int p = 0; p < 2; p++) begin
        read_latency[p] = latency;
        write_latency[p] = latency;
      end
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 48; i++) begin
          logic [23:0] qp;
          qp = new_qp(n);
          spill(n, qp, 4'(random_below(4)), 1 + random_below(3));
          pool[n].push_back(qp);
        end
      end
      wait_quiet("workload contexts");

      traffic_stop = 0;
      fork
        feed_lanes(4'hF, pool, 1, 3, 1);
      join_none
      cycles(200);
      for (int n = 0; n < 4; n++) begin
        spills_before[n] = spill_count[n];
        fills_before[n] = ok_fill_count[n];
      end
      cycles(WINDOW);
      rate = 1000.0;
      for (int n = 0; n < 4; n++) begin
        real spill_rate;
        real fill_rate;
        spill_rate = 100.0 * CONTEXT_CYCLES * (spill_count[n] - spills_before[n]) / WINDOW;
        fill_rate = 100.0 * CONTEXT_CYCLES * (ok_fill_count[n] - fills_before[n]) / WINDOW;
        note($sformatf("latency %0d, lane %0d: spill rate %0.1f%%, fill rate %0.1f%%", latency, n, spill_rate, fill_rate));
        if (spill_rate < rate) rate = spill_rate;
        if (fill_rate < rate) rate = fill_rate;
      end
      traffic_stop = 1;
      cycles(2);
      wait_quiet("end of a workload window", 6000);
    endtask

    task automatic run_workload();
      real lane_rate;
      real slow_rate;
      real port_rate;
      logic [23:0] pool [4][$];
      int unsigned beats_before;
      localparam int PORT_WINDOW = 2000;

      watchdog_edges = 40000;
      plan_memory();
      for (int c = 1; c <= 8; c++) list_size[c] = c <= 3 || c == 8 ? 640 : 64;
      setup(4);

      measure_lanes(10, lane_rate);
      $display("FIGURE lane_rate_pct %0.1f", lane_rate);
      measure_lanes(100, slow_rate);
      $display("FIGURE lane_rate_slow_pct %0.1f", slow_rate);

      // two raw spilling lanes on m0
      for (int p = 0; p < 2; p++) begin
        read_latency[p] = 10;
        write_latency[p] = 10;
      end
      for (int n = 0; n < 2; n++) begin
        for (int i = 0; i < 48; i++) begin
          pool[n].push_back(new_qp(n));
          qp_type[pool[n][i]] = 4'(random_below(4));
        end
      end
      traffic_stop = 0;
      fork
        feed_lanes(4'b0011, pool, 8, 8, 0);
      join_none
      cycles(200);
      beats_before = w_beats[0];
      cycles(PORT_WINDOW);
      // the two lanes offer four beats a context each, so the port is judged against the lesser of that and its cycles
      port_rate = 100.0 * (w_beats[0] - beats_before) / (PORT_WINDOW < 8 * PORT_WINDOW / CONTEXT_CYCLES ? PORT_WINDOW :
                                                          8 * PORT_WINDOW / CONTEXT_CYCLES);
      $display("FIGURE port_rate_pct %0.1f", port_rate);
      traffic_stop = 1;
      cycles(2);
      wait_quiet("end of the port window", 6000);
      wait_idle("workload");
      check_counters(0);
    endtask

    // STACK_EMPTY on a class of one address: clear when the last address goes with nothing waiting, set while an
    // allocation waits on the empty class after software has cleared it
    task automatic stack_empty_rounds(int image_class);
      localparam int LANES [4] = '{1, 0, 2, 3};

      reg_write(REG_IRQ_STATUS, 32'hF);
      for (int round = 0; round < 4; round++) begin
        int first;
        int second;
        logic [23:0] taker;
        logic [23:0] waiter;
        first = LANES[round];
        second = LANES[(round + 1) % 4];
        taker = new_qp(first);
        waiter = new_qp(second);
        spill(first, taker, 4'(round), image_class);
        wait_quiet($sformatf("spill that takes the last class %0d address", image_class));
        cycles(20);
        expect_irq(4'b0000, $sformatf("round %0d, the last class %0d address granted to lane %0d with nothing waiting", round,
                                      image_class, first));
        reg_write(REG_IRQ_STATUS, 32'hF);
        expect_irq(4'b0000, "IRQ_STATUS cleared");

        spill(second, waiter, 4'(round), image_class);
        cycles(300);
        if (unwritten[second].size() != 1)
          fail($sformatf("round %0d: a class %0d image was written with the stack empty", round, image_class));
        expect_irq(4'b1000, $sformatf("round %0d, lane %0d waiting on the empty class %0d", round, second, image_class));
        reg_write(REG_IRQ_STATUS, 32'hF);

        // frees of both addresses, the first of which ends the wait
        spill(first, taker, 4'(round), 1);
        wait_quiet($sformatf("class %0d after a free", image_class));
        spill(second, waiter, 4'(round), 1);
        wait_quiet($sformatf("second free of class %0d", image_class));
        cycles(100);
        reg_write(REG_IRQ_STATUS, 32'hF);
      end
    endtask

    // run: stacks
    task automatic run_stacks();
      logic [23:0] pool [4][$];
      logic [23:0] class2_qps [$];
      logic [23:0] class4_qps [$];
      logic [23:0] qp;
      logic [23:0] waiting [$];
      logic [31:0] value;
      int unsigned spills_before;
      longint unsigned started;
      real rate;
      int held;

      watchdog_edges = 30000;
      plan_memory();
      list_size[1] = 320;
      list_size[2] = 400;
      list_size[4] = 6;
      misaligned_at[4] = 2;
      list_size[5] = 1;
      list_size[6] = 8;
      setup(4);

      // a misaligned address on the class 4 stack is dropped when it is popped
      for (int i = 0; i < 5; i++) begin
        qp = new_qp(1);
        spill(1, qp, 4'd1, 4);
        class4_qps.push_back(qp);
      end
      wait_quiet("class 4 contexts");
      qp = new_qp(2);
      spill(2, qp, 4'd2, 4);
      cycles(300);
      if (unwritten[2].size() != 1) fail("a class 4 image was written with the class 4 stack empty");
      expect_irq_bits(4'b1100, 4'b1111, "misaligned class 4 address");
      expect_error_info(2'd3, -1, 4, 1, 1, host_word(stack_base[4] + 8), "misaligned class 4 address");
      spill(1, class4_qps[0], 4'd1, 1);
      wait_quiet("class 4 after a free");
      reg_write(REG_IRQ_STATUS, 32'hF);

      // class migration from 1 to 2 at full spill rate
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 64; i++) begin
          qp = new_qp(n);
          pool[n].push_back(qp);
          spill(n, qp, 4'(n), 1);
        end
      end
      wait_quiet("class 1 contexts");
      spills_before = spill_count[0] + spill_count[1] + spill_count[2] + spill_count[3];
      started = edge_count;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < pool[n].size(); i++) spill(n, pool[n][i], 4'(n), 2);
      end
      wait_spills_taken("migration to class 2");
      rate = 100.0 * CONTEXT_CYCLES * (spill_count[0] + spill_count[1] + spill_count[2] + spill_count[3] - spills_before) /
             (4 * (edge_count - started));
      $display("FIGURE migration_rate_pct %0.1f", rate);
      wait_quiet("migration to class 2");
      check_stacks("after migration");

      // class 6 runs empty, and a free on another lane brings it back
      for (int i = 0; i < 8; i++) begin
        qp = new_qp(0);
        spill(0, qp, 4'd0, 6);
        waiting.push_back(qp);
      end
      wait_quiet("class 6 contexts");
      qp = new_qp(3);
      spill(3, qp, 4'd0, 6);
      cycles(400);
      if (unwritten[3].size() != 1) fail($sformatf("%0d class 6 spills wait with eight addresses given", unwritten[3].size()));
      expect_irq_bits(4'b1000, 4'b1000, "class 6 empty");
      reg_write(REG_IRQ_STATUS, 32'h8);
      spill(0, waiting[0], 4'd0, 1);
      wait_quiet("class 6 after a free");

      // class 6 empty again, with a class 3 spill of lane 0 queued behind one of class 6, and software adds to its host stack
      for (int i = 0; i < 2; i++) begin
        qp = new_qp(3);
        spill(3, qp, 4'd0, 6);
      end
      spill(0, new_qp(0), 4'd0, 6);
      spill(0, new_qp(0), 4'd1, 3);
      cycles(400);
      if (unwritten[3].size() != 2) fail($sformatf("%0d class 6 spills wait on an empty stack, expected 2", unwritten[3].size()));
      if (unwritten[0].size() != 2)
        fail($sformatf("lane 0 wrote %0d images behind a class 6 spill waiting on an empty stack", 2 - unwritten[0].size()));
      reg_read(stack_register(6, 12), value);
      if (value !== 0) fail($sformatf("STACK_WINDOW of class 6 is %0d with spills waiting", value));
      reg_read(stack_register(6, 8), value);
      if (value !== 0) fail($sformatf("STACK_COUNT of class 6 is %0d with spills waiting", value));
      stack_capacity[6] = 16;
      build_free_list(6, 40, 6);
      reg_write(stack_register(6, 8), 6);
      wait_quiet("class 6 after software adds addresses");
      reg_write(REG_IRQ_STATUS, 32'hF);
      check_stacks("after class 6 recovery");

      // frees push the class 2 window over 256, its spill waits on the write response, and allocations follow at once
      hold_stack_b = 1;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < pool[n].size(); i++) spill(n, pool[n][i], 4'(n), 1);
      end
      wait_spills_taken("migration back to class 1");
      held = 0;
      for (int waited = 0; waited < 600 && held == 0; waited++) begin
        cycles(1);
        held = held_stack_writes[0] + held_stack_writes[1];
      end
      if (held == 0) fail("256 frees of class 2 spilled no stack line");
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 64; i++) begin
          qp = new_qp(n);
          spill(n, qp, 4'(n), 2);
          class2_qps.push_back(qp);
        end
      end
      cycles(600);
      hold_stack_b = 0;
      wait_quiet("class 2 refill after a spill", 6000);
      wait_idle("stacks");
      check_stacks("stacks");
      check_counters(0);

      stack_empty_rounds(5);
      wait_idle("stacks after class 5 ran empty");
      check_stacks("stacks after class 5 ran empty");

      // a stack spill with an error sets the class's STACK_ERROR bit
      add_error(-1, KIND_STACK, 1, 0, '1, 0, RESP_SLVERR, 1);
      foreach (class2_qps[i]) spill(qp_lane[class2_qps[i]], class2_qps[i], qp_type[class2_qps[i]], 3);
      wait_quiet("frees of class 2 after a stack spill error", 6000);
      if (errors_armed() != 0) fail("256 frees of class 2 spilled no stack line");
      reg_expect(REG_STACK_ERROR, 32'h2, "STACK_ERROR after a failed stack spill of class 2");
      reg_write(REG_STACK_ERROR, 32'h2);
      reg_expect(REG_STACK_ERROR, 0, "STACK_ERROR after it is cleared");
      wait_idle("stacks after a stack spill error");
      check_stacks("stacks after a stack spill error", 2);
      drain_and_check("stacks", 2);
    endtask

    // lone fill hits
    // with no other traffic a fill hit reaches its read address 6 edges after the request, whatever bank the lanes
    // of the other port looked up last, so each lane fills a queue pair of the bank that a lane of the other port
    // has just filled
    task automatic lone_fill_hits();
      localparam int LONE_EDGES = 6;
      logic [23:0] qps [4][4];
      int answered;
      int edges;

      for (int n = 0; n < 4; n++) begin
        for (int b = 0; b < 4; b++) begin
          qps[n][b] = new_qp_in_set(n, {7'(random32()), 2'(b)});
          spill(n, qps[n][b], 4'(n), 2);
        end
      end
      wait_quiet("contexts for lone fill hits");
      wait_idle("contexts for lone fill hits");

      for (int b = 0; b < 4; b++) begin
        for (int n = 0; n < 4; n++) begin
          int other;
          other = (n + 2 + b / 2) % 4;
          fill(other, qps[other][b], qp_type[qps[other][b]]);
          wait_quiet("fill ahead of a lone fill hit");
          cycles(8);
          answered = fill_read_count[n];
          fill(n, qps[n][b], qp_type[qps[n][b]]);
          wait_quiet("lone fill hit");
          edges = int'(fill_read_edge[n] - fillreq_edge[n]);
          if (fill_read_count[n] != answered + 1)
            fail($sformatf("lone fill hit of %06h on lane %0d read no host memory", qps[n][b], n));
          else if (edges > LONE_EDGES)
            fail($sformatf("lone fill hit of %06h on lane %0d, bank %0d after a fill of lane %0d, took %0d edges to its read address",
                           qps[n][b], n, b, other, edges));
          cycles(8);
        end
      end
    endtask

    // refills held in all four line registers
    // class 4 takes line register 0 and the three lines of class 6 take registers 1 to 3 from the top down. read
    // errors on the two lower lines come back on consecutive edges, so the line in register 3 fails while the one
    // above it is being dropped and must wait its turn
    task automatic held_refills();
      longint unsigned lowest;
      int waited;

      restart_core();
      plan_memory();
      zero_table();
      program_bases();
      list_size[4] = 16;
      list_size[6] = 48;
      stack_capacity[4] = list_size[4];
      stack_capacity[6] = list_size[6];
      build_free_list(4, 0, list_size[4]);
      build_free_list(6, 0, list_size[6]);
      lowest = stack_base[6] >> 6;
      add_error(-1, KIND_STACK, 0, lowest, lowest + 1, -1, RESP_SLVERR, 2);

      hold_reads = 1;
      program_stack(4, list_size[4]);
      program_stack(6, list_size[6]);
      for (waited = 0; reads_open[0] + reads_open[1] < 4; waited++) begin
        if (waited > 400) hang("four refills held");
        cycles(1);
      end
      cycles(20);
      if (reads_open[0] + reads_open[1] != 4)
        fail($sformatf("%0d refills of classes 4 and 6 in flight, expected 4", reads_open[0] + reads_open[1]));
      hold_reads = 0;
      for (waited = 0; reads_open[0] + reads_open[1] > 0; waited++) begin
        if (waited > 400) hang("held refills");
        cycles(1);
      end
      cycles(40);
      if (errors_armed() != 0) fail("the two lower lines of class 6 were not both read");

      reg_expect(REG_STACK_ERROR, 32'h20, "STACK_ERROR after failed refills in line registers 2 and 3");
      expect_irq_bits(4'b0010, 4'b1111, "failed refills in line registers 2 and 3");
      expect_error_info(2'd2, -1, 6, 2, 1, 0, "failed refills in line registers 2 and 3");
      reg_write(REG_STACK_ERROR, 32'h20);
      reg_write(REG_IRQ_STATUS, 32'hF);
      wait_idle("class 6 after failed refills");
      check_stacks("class 6 after failed refills");
      drain_and_check("held refills");
    endtask

    // short drains
    // class 6 keeps one free address on chip, which a drain spills at once, and DRAIN is cleared one edge later in
    // each round. the class then wants a refill at once, and it must wait for the spill's write response, which the
    // memory model checks, before it reads that stack line back
    task automatic short_drains();
      localparam int ROUNDS = 16;
      logic [23:0] qp;

      restart_core();
      plan_memory();
      zero_table();
      program_bases();
      for (int t = 0; t < 2; t++) write_field_mask(4'(t), FIELD_MASKS[t]);
      list_size[1] = 64;
      list_size[6] = 3;
      stack_capacity[1] = list_size[1];
      stack_capacity[6] = list_size[6];
      build_free_list(1, 0, list_size[1]);
      build_free_list(6, 0, list_size[6]);
      program_stack(1, list_size[1]);
      program_stack(6, list_size[6]);
      for (int i = 0; i < 2; i++) spill(2, new_qp(2), 4'(i), 6);
      wait_quiet("class 6 images before short drains");

      for (int round = 0; round < ROUNDS; round++) begin
        reg_write(REG_CONTROL, 1);
        cycles(round);
        reg_write(REG_CONTROL, 0);
        qp = new_qp(2);
        spill(2, qp, 4'd1, 6);
        wait_quiet("class 6 spill after a short drain");
        spill(2, qp, 4'd1, 1);
        wait_quiet("class 6 free after a short drain");
      end
      wait_idle("short drains");
      check_stacks("short drains");
    endtask

    // table write-backs answered with an error
    function automatic int lost_count(logic [23:0] qps [$]);
      int count;
      count = 0;
      foreach (qps[i]) count += lost_spill.exists(qps[i]);
      return count;
    endfunction

    task automatic fill_lost(int lane, logic [23:0] qp, string what);
      int errors_before;
      errors_before = status_count[lane][STATUS_ERROR];
      fill(lane, qp, qp_type[qp]);
      wait_quiet(what);
      if (status_count[lane][STATUS_ERROR] != errors_before + 1)
        fail($sformatf("%s: the fill of %06h, whose table write-back had an error, did not return ERROR", what, qp));
    endtask

    task automatic wait_table_error(string what);
      for (int waited = 0; errors_armed() != 0; waited++) begin
        if (waited > 3000) hang(what);
        cycles(1);
      end
      cycles(FAILED_SETTLE + 8);
    endtask

    task automatic table_write_errors();
      logic [23:0] set_qps [$];
      logic [23:0] lost;
      logic [23:0] evicted;
      longint unsigned line;
      int waited;

      plan_memory();
      setup(4);
      cycles(100);

      // six spills of one set on lane 0, the first write-back answered SLVERR, so the newest entry is lost
      add_error(-1, KIND_TABLE, 1, 0, '1, 0, RESP_SLVERR, 1);
      for (int i = 0; i < 6; i++) begin
        set_qps.push_back(new_qp_in_set(0, 9'h0B3));
        spill(0, set_qps[i], 4'(i % 4), 5);
      end
      wait_quiet("evictions before a lost entry");
      wait_table_error("write-back with an error");
      if (lost_count(set_qps) != 1) fail($sformatf("bench: %0d entries lost by one table write error", lost_count(set_qps)));
      lost = set_qps[0];
      foreach (set_qps[i]) begin
        if (lost_spill.exists(set_qps[i])) lost = set_qps[i];
      end
      expect_irq_bits(4'b0001, 4'b1111, "table write-back error");
      reg_expect(REG_ERROR_ADDR, 32'(lost), "table write-back error: ERROR_ADDR");
      fill_lost(0, lost, "fill of a lost entry");
      foreach (set_qps[i]) begin
        if (set_qps[i] != lost) fill(0, set_qps[i], qp_type[set_qps[i]]);
      end
      wait_quiet("fills of the set after a lost entry");
      fill_lost(0, lost, "second fill of a lost entry");
      reg_write(REG_IRQ_STATUS, 32'hF);

      // a new spill of the queue pair is stored and filled as usual
      spill(0, lost, 4'd1, 2);
      wait_quiet("spill after a lost entry");
      fill(0, lost, 4'd1);
      wait_quiet("fill after a lost entry is spilled again");
      set_qps.delete();

      // a queue pair stored and written back, spilled again so that its update frees the first slot, then its
      // second write-back answered SLVERR while the table still leads to the freed slot
      evicted = new_qp_in_set(1, 9'h1C6);
      set_qps.push_back(evicted);
      spill(1, evicted, 4'd2, 3);
      wait_quiet("first image of the evicted queue pair");
      for (int i = 0; i < 5; i++) begin
        set_qps.push_back(new_qp_in_set(i % 4, 9'h1C6));
        spill(i % 4, set_qps[i + 1], 4'(i % 4), 1 + i % 2);
      end
      wait_quiet("first evictions");
      line = (table_base + 8 * evicted) >> 6;
      for (waited = 0; host_word(table_base + 8 * evicted) == 0; waited++) begin
        if (waited > 2000) hang("first write-back");
        cycles(1);
      end
      cycles(40);
      add_error(-1, KIND_TABLE, 1, line, line, 0, RESP_SLVERR, 1);
      spill(1, evicted, 4'd2, 5);
      wait_quiet("second image of the evicted queue pair");

      // class 3 allocations, which can take the freed slot
      for (int i = 0; i < 16; i++) spill(i % 4, new_qp(i % 4), 4'(i % 4), 3);
      wait_quiet("class 3 images after the free");
      for (int i = 0; i < 6; i++) begin
        set_qps.push_back(new_qp_in_set((i + 2) % 4, 9'h1C6));
        spill((i + 2) % 4, set_qps[set_qps.size() - 1], 4'(i % 4), 1 + i % 2);
      end
      wait_quiet("second evictions");
      wait_table_error("second write-back with an error");
      if (!lost_spill.exists(evicted) || lost_count(set_qps) != 1)
        fail("bench: the second write-back of the evicted queue pair was not the one answered SLVERR");
      expect_irq_bits(4'b0001, 4'b1111, "second table write-back error");
      fill_lost(1, evicted, "fill after the second write-back error");
      for (int i = 0; i < 16; i++) spill(i % 4, new_qp(i % 4), 4'(i % 4), 3);
      wait_quiet("class 3 images after the lost entry");
      fill_lost(1, evicted, "fill after more class 3 allocations");
      foreach (set_qps[i]) begin
        if (set_qps[i] != evicted) fill(qp_lane[set_qps[i]], set_qps[i], qp_type[set_qps[i]]);
      end
      wait_quiet("fills of the second set");
      reg_write(REG_IRQ_STATUS, 32'hF);

      // a new spill of the queue pair returns the new context, and class 3 keeps every address once
      spill(1, evicted, 4'd2, 2);
      wait_quiet("spill after the second lost entry");
      fill(1, evicted, 4'd2);
      for (int i = 0; i < 8; i++) spill(i % 4, new_qp(i % 4), 4'(i % 4), 3);
      wait_quiet("fill after the second lost entry is spilled again");
      fill_everything("fills after lost entries");

      // the lost images are of class 5, whose return to the stack the interface leaves open
      wait_idle("table write errors");
      check_counters(0);
      check_stacks("table write errors", 5);
      drain_and_check("table write errors", 5);
    endtask

    // drains under gapless traffic
    // every drain of this traffic that finished took 2,160 to 2,240 cycles, most of it the walk of the pointer
    // cache, so DRAINED is given over twice that
    localparam int DRAIN_BOUND = 5000;

    // each variant starts from a core reset and a random stream of its own, so that the steps before it do not
    // change its traffic
    task automatic drains_under_traffic(int first_size, int pool, int stream, int rounds);
      string what;
      logic [31:0] status;
      longint unsigned started;
      int unsigned starts [4];
      int unsigned requests [4];
      int longest;
      bit stuck;

      what = $sformatf("%0d to %0d addresses per class, %0d queue pairs per lane", first_size, first_size + 99, pool);
      restart_core();
      seed_random(stream);
      plan_memory();
      for (int c = 1; c <= 8; c++) list_size[c] = first_size + random_below(100);
      for (int p = 0; p < 2; p++) begin
        read_latency[p] = 4;
        write_latency[p] = 4;
      end
      setup(4);

      // spills and fills without gaps, most spills of queue pairs with a stored image
      traffic_stop = 0;
      fork
        random_traffic(4'hF, pool, 100, 100, 0);
      join_none

      longest = 0;
      stuck = 0;
      for (int round = 0; round < rounds && !stuck; round++) begin
        cycles(200 + random_below(400));
        reg_write(REG_CONTROL, 1);
        started = edge_count;
        for (int n = 0; n < 4; n++) begin
          starts[n] = spill_starts[n];
          requests[n] = fill_requests[n];
        end
        do begin
          cycles(10);
          reg_read(REG_STATUS, status);
        end while (status[1] !== 1 && edge_count < started + DRAIN_BOUND);
        if (status === 3 && int'(edge_count - started) > longest) longest = int'(edge_count - started);

        if (status !== 3) begin
          fail($sformatf("%s, round %0d: STATUS is %h %0d cycles after DRAIN was written under traffic, expected IDLE and DRAINED",
                         what, round, status, edge_count - started));
          for (int c = 1; c <= 8; c++) begin
            logic [31:0] count;
            logic [31:0] window;
            reg_read(stack_register(c, 8), count);
            reg_read(stack_register(c, 12), window);
            note($sformatf("%s: class %0d has STACK_COUNT %0d and STACK_WINDOW %0d", what, c, count, window));
          end
          stuck = 1;
        end else if (writes_open[0] + writes_open[1] + reads_open[0] + reads_open[1] != 0 || spills_open() != 0 ||
                     fills_open() != 0) begin
          fail($sformatf("%s, round %0d: DRAINED with work open: %s", what, round, activity()));
        end
        for (int n = 0; n < 4; n++) begin
          if (spill_starts[n] != starts[n] || fill_requests[n] != requests[n])
            fail($sformatf("%s, round %0d: lane %0d took %0d spills and %0d fill requests with DRAIN set", what, round, n,
                           spill_starts[n] - starts[n], fill_requests[n] - requests[n]));
        end
        reg_write(REG_CONTROL, 0);
      end
      note($sformatf("%s: the drains that finished took at most %0d cycles", what, longest));

      // normal operation once DRAIN is cleared
      cycles(400);
      traffic_stop = 1;
      cycles(2);
      wait_quiet({what, ": spills and fills after DRAIN is cleared"}, 6000);
      fill_everything({what, ": fills after drains under traffic"});
      wait_idle(what);
      check_counters(0);
      check_stacks(what);
    endtask

    // lost table entries across the reset that keeps stored contexts
    // the queue pair is stored and written back, spilled again so that its update frees the first slot, and its
    // second write-back is answered SLVERR, so the table still leads to the freed slot. every image is of type 1 and
    // class 3, on lane 0
    task automatic lose_second_entry(logic [23:0] qp, logic [8:0] set, output int first, output int second);
      logic [23:0] others [$];
      longint unsigned line;

      spill(0, qp, 4'd1, 3);
      wait_quiet("first image of a queue pair to lose");
      first = stored_spill(qp);
      for (int i = 0; i < 5; i++) begin
        others.push_back(new_qp_in_set(0, set));
        spill(0, others[i], 4'd1, 3);
      end
      wait_quiet("evictions before the first write-back");
      for (int waited = 0; host_entry(qp) == 0; waited++) begin
        if (waited > 2000) hang("first write-back of a queue pair to lose");
        cycles(1);
      end
      cycles(40);
      if (host_entry(qp) !== spill_entry(first))
        fail($sformatf("first write-back of %06h: table entry is %h, expected %h", qp, host_entry(qp), spill_entry(first)));

      spill(0, qp, 4'd1, 3);
      wait_quiet("second image of a queue pair to lose");
      second = stored_spill(qp);
      line = (table_base + 8 * qp) >> 6;
      add_error(-1, KIND_TABLE, 1, line, line, 0, RESP_SLVERR, 1);
      for (int i = 0; i < 6; i++) begin
        others.push_back(new_qp_in_set(0, set));
        spill(0, others[others.size() - 1], 4'd1, 3);
      end
      wait_quiet("evictions before the lost write-back");
      wait_table_error("second write-back answered SLVERR");
      if (!lost_spill.exists(qp) || lost_spill[qp] != second)
        fail($sformatf("bench: the second write-back of %06h was not the one answered SLVERR", qp));
      fill_lost(0, qp, "fill of a lost queue pair before the drain");
    endtask

    // after the reset a lost queue pair answers ERROR, or the context that was lost, and never its first context or
    // another queue pair's
    task automatic fill_after_reset(logic [23:0] qp, int first, int second, string what);
      int lane;
      lane = qp_lane[qp];
      fill(lane, qp, qp_type[qp]);
      wait_quiet(what);
      if (last_status[lane] == STATUS_ERROR) return;
      if (last_status[lane] != STATUS_OK) begin
        fail($sformatf("%s: the fill of %06h returned status %0d", what, qp, last_status[lane]));
      end else if (last_data[lane] === spills[second].fill_data) begin
        return;
      end else if (last_data[lane] === spills[first].fill_data) begin
        fail($sformatf("%s: the fill of %06h returned OK with its first context, whose slot %h was freed before its newer table entry was lost",
                       what, qp, spills[first].slot));
      end else begin
        for (int i = spills.size() - 1; i >= 0; i--) begin
          if (spills[i].fill_data === last_data[lane]) begin
            fail($sformatf("%s: the fill of %06h returned OK with the context of %06h, stored at slot %h", what, qp,
                           spills[i].qp, spills[i].slot));
            return;
          end
        end
        fail($sformatf("%s: the fill of %06h returned OK with data of no spill", what, qp));
      end
    endtask

    task automatic fast_memory();
      for (int p = 0; p < 2; p++) begin
        read_latency[p] = 4;
        write_latency[p] = 4;
      end
    endtask

    task automatic lost_entry_across_reset();
      logic [23:0] lost;
      int first;
      int second;

      restart_core();
      plan_memory();
      fast_memory();
      setup(2);
      lost = new_qp_in_set(0, 9'h0D5);
      lose_second_entry(lost, 9'h0D5, first, second);

      drain("lost entry");
      check_host_state("lost entry drained");
      reset_keeping_contexts(6 + random_below(15));
      fill_after_reset(lost, first, second, "fill of a lost queue pair after the reset");

      // class 3 allocations on another lane, which may take the freed first slot
      for (int i = 0; i < 24; i++) spill(1, new_qp(1), 4'd1, 3);
      wait_quiet("class 3 images after the reset");
      fill_after_reset(lost, first, second, "fill of a lost queue pair after class 3 allocations");

      // a new spill of the queue pair is stored as usual and frees nothing
      spill(0, lost, 4'd1, 3);
      wait_quiet("spill of a lost queue pair after the reset");
      fill(0, lost, 4'd1);
      wait_quiet("fill of a lost queue pair spilled again");
      fill_everything("fills after a lost entry across the reset");
      wait_idle("lost entry across the reset");
      check_counters(0);
      drain_and_check("lost entry across the reset");
    endtask

    // five lost entries overflow the list of four, so DRAINED stays clear until a plain reset
    task automatic lost_list_overflow();
      logic [23:0] set_qps [$];
      logic [31:0] status;
      longint unsigned started;

      restart_core();
      plan_memory();
      fast_memory();
      setup(2);
      add_error(-1, KIND_TABLE, 1, 0, '1, 0, RESP_SLVERR, 5);
      for (int i = 0; i < 9; i++) begin
        set_qps.push_back(new_qp_in_set(0, 9'h1E9));
        spill(0, set_qps[i], 4'd1, 3);
      end
      wait_quiet("evictions for five lost entries");
      wait_table_error("five write-backs answered SLVERR");
      if (lost_count(set_qps) != 5) fail($sformatf("bench: %0d entries lost by five table write errors", lost_count(set_qps)));

      reg_write(REG_CONTROL, 1);
      started = edge_count;
      do begin
        cycles(20);
        reg_read(REG_STATUS, status);
      end while (status[1] === 0 && edge_count < started + 2 * DRAIN_BOUND);
      if (status[1] !== 0)
        fail($sformatf("STATUS is %h %0d cycles after DRAIN with five table write-backs lost, one more than the lost list holds",
                       status, edge_count - started));
      else if (status !== 1)
        fail($sformatf("STATUS is %h %0d cycles after DRAIN with the lost list overflowed, expected IDLE alone", status,
                       edge_count - started));

      // a plain reset, after which software builds the table and the stacks again
      restart_core();
      plan_memory();
      fast_memory();
      setup(2);
      for (int i = 0; i < 16; i++) spill(i % 4, new_qp(i % 4), 4'd1, 3);
      wait_quiet("spills after the lost list overflowed");
      fill_everything("fills after the lost list overflowed");
      wait_idle("lost list overflow");
      check_counters(0);
      drain_and_check("after the lost list overflowed");
    endtask

    // the drain's write of a listed queue pair is answered SLVERR once, so DRAINED waits for a later one that lands
    task automatic lost_rewrite_error();
      logic [23:0] lost;
      longint unsigned line;
      int first;
      int second;

      lost = new_qp_in_set(0, 9'h07A);
      lose_second_entry(lost, 9'h07A, first, second);
      line = (table_base + 8 * lost) >> 6;
      add_error(-1, KIND_TABLE, 1, line, line, 0, RESP_SLVERR, 1);
      drain("lost entry whose write under DRAIN fails once");
      if (errors_armed() != 0) fail($sformatf("DRAINED with no write of the lost entry of %06h under DRAIN", lost));
      else if (lost_listed.exists(lost))
        fail($sformatf("DRAINED while %06h is listed, after its write under DRAIN was answered SLVERR", lost));
      check_host_state("lost entry whose write under DRAIN failed once, drained");
      reset_keeping_contexts(6 + random_below(15));
      fill_after_reset(lost, first, second, "fill of a lost queue pair whose write under DRAIN failed once");
      wait_idle("lost entry whose write under DRAIN failed once");
      drain_and_check("lost entry whose write under DRAIN failed once");
    endtask

  endclass

  initial begin
    ccc_tb_program steps;
    steps = new;
    rst_n = 0;
    lite_rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    watchdog_edges = 40000;
    quiet_models();
    clear_configuration();
    power_on();

    case (test_name)
      "directed": steps.run_directed();
      "vectors": steps.run_vectors();
      "random": steps.run_random();
      "errors": steps.run_errors();
      "order": steps.run_order();
      "stall": steps.run_stall();
      "reset_core": steps.run_reset_core();
      "reset_lite": steps.run_reset_lite();
      "drain": steps.run_drain();
      "fillhit": steps.run_fillhit();
      "workload": steps.run_workload();
      "stacks": steps.run_stacks();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    finish_run();
  end

endmodule
