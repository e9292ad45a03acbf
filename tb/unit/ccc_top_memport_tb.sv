module ccc_top_memport_tb;
  import ccc_pkg::*;

  localparam logic PORT = 1'b1;
  localparam int LANE_BURSTS = 60;
  localparam int ALLOC_WRITES = 40;
  localparam int ALLOC_READS = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [1:0]          lane_aw_valid = '0;
  logic [1:0][57:0]    lane_aw_addr;
  logic [1:0][1:0]     lane_aw_len;
  logic [1:0]          lane_aw_credit;
  logic [1:0]          lane_w_valid = '0;
  logic [1:0][511:0]   lane_w_data;
  logic [1:0][63:0]    lane_w_strb;
  logic [1:0]          lane_w_last;
  logic [1:0]          lane_w_credit;
  logic [1:0]          lane_b_valid;
  logic [1:0]          lane_r_valid;
  logic                ar_valid = 1'b0;
  logic [57:0]         ar_addr;
  logic [1:0]          ar_len;
  logic [7:0]          ar_id;
  logic                ar_credit;
  logic                wr_valid = 1'b0;
  logic [57:0]         wr_addr;
  logic [7:0]          wr_id;
  logic [511:0]        wr_data;
  logic [63:0]         wr_strb;
  logic                wr_credit;
  logic                alloc_b_valid;
  logic                alloc_r_valid;
  logic                done_valid;
  logic [5:0]          b_id;
  logic                b_kind;
  logic [1:0]          b_resp;
  logic [5:0]          r_id;
  logic                r_kind;
  logic [511:0]        r_data;
  logic [1:0]          r_resp;
  logic                r_last;
  logic                idle;
  logic                m_awvalid;
  logic                m_awready = 1'b0;
  logic [7:0]          m_awid;
  logic [63:0]         m_awaddr;
  logic [7:0]          m_awlen;
  logic                m_wvalid;
  logic                m_wready = 1'b0;
  logic [511:0]        m_wdata;
  logic [63:0]         m_wstrb;
  logic                m_wlast;
  logic                m_bvalid = 1'b0;
  logic                m_bready;
  logic [7:0]          m_bid;
  logic [1:0]          m_bresp;
  logic                m_arvalid;
  logic                m_arready = 1'b0;
  logic [7:0]          m_arid;
  logic [63:0]         m_araddr;
  logic [7:0]          m_arlen;
  logic                m_rvalid = 1'b0;
  logic                m_rready;
  logic [7:0]          m_rid;
  logic [511:0]        m_rdata;
  logic [1:0]          m_rresp;
  logic                m_rlast;

  ccc_top_memport #(
    .PORT (PORT)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .lane_aw_valid  (lane_aw_valid),
    .lane_aw_addr   (lane_aw_addr),
    .lane_aw_len    (lane_aw_len),
    .lane_aw_credit (lane_aw_credit),
    .lane_w_valid   (lane_w_valid),
    .lane_w_data    (lane_w_data),
    .lane_w_strb    (lane_w_strb),
    .lane_w_last    (lane_w_last),
    .lane_w_credit  (lane_w_credit),
    .lane_b_valid   (lane_b_valid),
    .lane_r_valid   (lane_r_valid),
    .ar_valid       (ar_valid),
    .ar_addr        (ar_addr),
    .ar_len         (ar_len),
    .ar_id          (ar_id),
    .ar_credit      (ar_credit),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_id          (wr_id),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .wr_credit      (wr_credit),
    .alloc_b_valid  (alloc_b_valid),
    .alloc_r_valid  (alloc_r_valid),
    .done_valid     (done_valid),
    .b_id           (b_id),
    .b_kind         (b_kind),
    .b_resp         (b_resp),
    .r_id           (r_id),
    .r_kind         (r_kind),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .idle           (idle),
    .m_awvalid      (m_awvalid),
    .m_awready      (m_awready),
    .m_awid         (m_awid),
    .m_awaddr       (m_awaddr),
    .m_awlen        (m_awlen),
    .m_wvalid       (m_wvalid),
    .m_wready       (m_wready),
    .m_wdata        (m_wdata),
    .m_wstrb        (m_wstrb),
    .m_wlast        (m_wlast),
    .m_bvalid       (m_bvalid),
    .m_bready       (m_bready),
    .m_bid          (m_bid),
    .m_bresp        (m_bresp),
    .m_arvalid      (m_arvalid),
    .m_arready      (m_arready),
    .m_arid         (m_arid),
    .m_araddr       (m_araddr),
    .m_arlen        (m_arlen),
    .m_rvalid       (m_rvalid),
    .m_rready       (m_rready),
    .m_rid          (m_rid),
    .m_rdata        (m_rdata),
    .m_rresp        (m_rresp),
    .m_rlast        (m_rlast)
  );

  int errors = 0;
  int cycle = 0;

  function automatic logic [31:0] mix(input int a, input int b, input int c);
    logic [31:0] x;
    x = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA77 ^ 32'(c) * 32'hC2B2_AE3D;
    x = x ^ (x >> 15);
    return x * 32'h27D4_EB2F;
  endfunction

  function automatic logic [511:0] beat_data(input int source, input int burst, input int beat);
    logic [511:0] d;
    for (int i = 0; i < 16; i++) begin
      d[32*i +: 32] = mix(source * 1000 + burst, beat, i);
    end
    return d;
  endfunction

  function automatic logic [57:0] burst_line(input int source, input int burst);
    return {26'(mix(source, burst, 77)), mix(burst, source, 78)};
  endfunction

  function automatic int burst_len(input int lane, input int burst);
    return int'(mix(lane, burst, 5) % 4);
  endfunction

  // traffic settings of the current phase
  int aw_ready_pct = 70;
  int w_ready_pct = 60;
  int ar_ready_pct = 70;
  int source_pct = 70;
  logic traffic = 1'b0;

  // source models
  int lane_aw_sent [2];
  int lane_w_burst [2];
  int lane_w_beat [2];
  int lane_aw_credits [2];
  int lane_w_credits [2];
  int alloc_wr_sent;
  int alloc_wr_credits;
  int alloc_ar_sent;
  int alloc_ar_credits;
  int ar_in_cycle [$];

  // memory model state
  int slave_lane_bursts [2];
  int slave_alloc_writes;
  int slave_alloc_reads;
  int aw_order_source [$];
  int aw_order_burst [$];
  int aw_order_len [$];
  int w_beat;
  int w_source;
  int w_burst;
  int w_len;
  int w_next_burst [3];
  int w_led_source [$];
  int w_led_burst [$];
  int w_led_total = 0;
  int w_beats_total;
  int aw_total;
  int ar_total;
  logic aw_presented;
  logic [79:0] aw_held;

  // expected partition-side responses
  logic [63:0] expect_lane_r [2][$];
  logic [63:0] expect_lane_b [2][$];
  logic [63:0] expect_alloc_r [$];
  logic [63:0] expect_alloc_b [$];
  logic [63:0] expect_done [$];
  logic [511:0] r_data_history [$];
  int responses_checked;
  int fill_latency_max;

  task automatic reset_models();
    for (int i = 0; i < 2; i++) begin
      lane_aw_sent[i] = 0;
      lane_w_burst[i] = 0;
      lane_w_beat[i] = 0;
      lane_aw_credits[i] = CREDITS_AW;
      lane_w_credits[i] = CREDITS_W;
      slave_lane_bursts[i] = 0;
      expect_lane_r[i].delete();
      expect_lane_b[i].delete();
    end
    alloc_wr_sent = 0;
    alloc_wr_credits = CREDITS_WR;
    alloc_ar_sent = 0;
    alloc_ar_credits = CREDITS_AR;
    ar_in_cycle.delete();
    slave_alloc_writes = 0;
    slave_alloc_reads = 0;
    aw_order_source.delete();
    aw_order_burst.delete();
    aw_order_len.delete();
    w_beat = 0;
    w_source = -1;
    for (int i = 0; i < 3; i++) w_next_burst[i] = 0;
    w_led_source.delete();
    w_led_burst.delete();
    aw_presented = 1'b0;
    expect_alloc_r.delete();
    expect_alloc_b.delete();
    expect_done.delete();
    r_data_history.delete();
  endtask

  function automatic void fail(input string what);
    errors++;
    if (errors < 20) $display("error at cycle %0d: %s", cycle, what);
  endfunction

  function automatic logic chance(input int pct);
    return ($urandom % 100) < pct;
  endfunction

  // everything is driven and checked at the falling edge; the DUT has no path from input to output
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (m_awvalid || m_wvalid || m_arvalid || m_bready || m_rready) fail("south valid or ready in reset");
      if (|lane_aw_credit || |lane_w_credit || ar_credit || wr_credit) fail("credit in reset");
      if (|lane_b_valid || |lane_r_valid || alloc_b_valid || alloc_r_valid || done_valid) fail("response in reset");
      lane_aw_valid = '0;
      lane_w_valid = '0;
      wr_valid = 1'b0;
      ar_valid = 1'b0;
      m_awready = 1'b0;
      m_wready = 1'b0;
      m_arready = 1'b0;
      m_bvalid = 1'b0;
      m_rvalid = 1'b0;
    end else begin
      // credits returned by the last edge
      for (int i = 0; i < 2; i++) begin
        if (lane_aw_credit[i]) lane_aw_credits[i]++;
        if (lane_w_credit[i]) lane_w_credits[i]++;
        if (lane_aw_credits[i] > CREDITS_AW || lane_w_credits[i] > CREDITS_W) fail("lane credit overflow");
      end
      if (wr_credit) alloc_wr_credits++;
      if (ar_credit) alloc_ar_credits++;
      if (alloc_wr_credits > CREDITS_WR || alloc_ar_credits > CREDITS_AR) fail("allocator credit overflow");

      // partition-side outputs of the last edge
      for (int i = 0; i < 2; i++) begin
        if (lane_r_valid[i]) begin
          if (expect_lane_r[i].size() == 0) fail($sformatf("unexpected read beat to lane %0d", i));
          else begin
            logic [63:0] e;
            e = expect_lane_r[i].pop_front();
            if ({r_id[3:0], r_resp, r_last} != e[6:0] || r_data != r_data_history[e[63:32]])
              fail($sformatf("lane %0d read beat wrong", i));
            responses_checked++;
          end
        end
        if (lane_b_valid[i]) begin
          if (expect_lane_b[i].size() == 0) fail($sformatf("unexpected write response to lane %0d", i));
          else if (64'(b_resp) != expect_lane_b[i].pop_front()) fail("lane write response wrong");
          else responses_checked++;
        end
      end
      if (alloc_r_valid) begin
        if (expect_alloc_r.size() == 0) fail("unexpected read beat to allocator");
        else begin
          logic [63:0] e;
          e = expect_alloc_r.pop_front();
          if ({r_kind, r_id, r_resp} != e[8:0] || r_data != r_data_history[e[63:32]]) fail("allocator read beat wrong");
          responses_checked++;
        end
      end
      if (alloc_b_valid) begin
        if (expect_alloc_b.size() == 0) fail("unexpected write response to allocator");
        else if (64'({b_kind, b_id, b_resp}) != expect_alloc_b.pop_front()) fail("allocator write response wrong");
        else responses_checked++;
      end
      if (done_valid) begin
        if (expect_done.size() == 0) fail("unexpected done");
        else if (64'(r_id) != expect_done.pop_front()) fail("done id wrong");
      end
      if (!m_bready || !m_rready) fail("bready or rready low out of reset");

      // lane sources
      for (int i = 0; i < 2; i++) begin
        lane_aw_valid[i] = 1'b0;
        lane_w_valid[i] = 1'b0;
        if (traffic && lane_aw_sent[i] < LANE_BURSTS && lane_aw_credits[i] > 0 && chance(source_pct)) begin
          lane_aw_valid[i] = 1'b1;
          lane_aw_addr[i] = burst_line(i, lane_aw_sent[i]);
          lane_aw_len[i] = 2'(burst_len(i, lane_aw_sent[i]));
          lane_aw_sent[i]++;
          lane_aw_credits[i]--;
        end
        // W may run ahead of its AW
        if (traffic && lane_w_burst[i] < LANE_BURSTS && lane_w_credits[i] > 0 && chance(source_pct)) begin
          lane_w_valid[i] = 1'b1;
          lane_w_data[i] = beat_data(i, lane_w_burst[i], lane_w_beat[i]);
          lane_w_strb[i] = {32'(mix(i, lane_w_burst[i], lane_w_beat[i])), 32'hFFFF_FFFF};
          lane_w_last[i] = lane_w_beat[i] == burst_len(i, lane_w_burst[i]);
          lane_w_credits[i]--;
          if (lane_w_last[i]) begin
            lane_w_burst[i]++;
            lane_w_beat[i] = 0;
          end else begin
            lane_w_beat[i]++;
          end
        end
      end

      // allocator writes and reads
      wr_valid = 1'b0;
      if (traffic && alloc_wr_sent < ALLOC_WRITES && alloc_wr_credits > 0 && chance(source_pct / 2)) begin
        wr_valid = 1'b1;
        wr_addr = burst_line(2, alloc_wr_sent);
        wr_id = {1'b1, 7'(mix(2, alloc_wr_sent, 9))};
        wr_data = beat_data(2, alloc_wr_sent, 0);
        wr_strb = {mix(2, alloc_wr_sent, 1), 32'h0};
        alloc_wr_sent++;
        alloc_wr_credits--;
      end
      ar_valid = 1'b0;
      if (traffic && alloc_ar_sent < ALLOC_READS && alloc_ar_credits > 0 && chance(source_pct)) begin
        ar_valid = 1'b1;
        ar_addr = burst_line(3, alloc_ar_sent);
        ar_len = 2'(mix(3, alloc_ar_sent, 2));
        ar_id = 8'(mix(3, alloc_ar_sent, 3));
        ar_in_cycle.push_back(cycle);
        alloc_ar_sent++;
        alloc_ar_credits--;
      end

      // memory handshakes that take place at the next edge
      m_awready = chance(aw_ready_pct);
      m_wready = chance(w_ready_pct);
      m_arready = chance(ar_ready_pct);

      // an AW enters the write order when it is first presented
      if (m_awvalid && !aw_presented) begin
        int source;
        int burst;
        int len;
        aw_total++;
        aw_presented = 1'b1;
        if (m_awid[7:6] == ID_SPILL) begin
          source = int'(m_awid[4]);
          burst = slave_lane_bursts[source]++;
          len = burst_len(source, burst);
          if (m_awid != {ID_SPILL, PORT, m_awid[4], 4'b0}) fail("lane AW ID wrong");
          if (m_awaddr != {burst_line(source, burst), 6'b0} || m_awlen != 8'(len)) fail("lane AW address or length wrong");
        end else begin
          source = 2;
          burst = slave_alloc_writes++;
          len = 0;
          if (m_awid != {1'b1, 7'(mix(2, burst, 9))}) fail("allocator AW ID wrong");
          if (m_awaddr != {burst_line(2, burst), 6'b0} || m_awlen != 8'd0) fail("allocator AW address or length wrong");
        end
        if (w_led_source.size() != 0) begin
          if (w_led_source[0] != source || w_led_burst[0] != burst) fail("AW out of the order of its led W burst");
          void'(w_led_source.pop_front());
          void'(w_led_burst.pop_front());
        end else begin
          aw_order_source.push_back(source);
          aw_order_burst.push_back(burst);
          aw_order_len.push_back(len);
        end
        aw_held = {m_awid, m_awaddr, m_awlen};
      end
      if (m_awvalid && {m_awid, m_awaddr, m_awlen} != aw_held) fail("AW changed before its transfer");
      if (!m_awvalid && aw_presented) fail("AW withdrawn before its transfer");
      if (m_awvalid && m_awready) aw_presented = 1'b0;

      // a W burst is known by its data, and its start must match the AW order, which it may
      // lead by one burst
      if (m_wvalid && m_wready) begin
        w_beats_total++;
        if (w_beat == 0) begin
          w_source = -1;
          for (int source = 0; source < 3; source++) begin
            if (m_wdata == beat_data(source, w_next_burst[source], 0)) w_source = source;
          end
          if (w_source < 0) begin
            fail("W beat of no expected burst");
          end else begin
            w_burst = w_next_burst[w_source]++;
            w_len = (w_source == 2) ? 0 : burst_len(w_source, w_burst);
            if (aw_order_source.size() != 0) begin
              if (aw_order_source[0] != w_source || aw_order_burst[0] != w_burst) fail("W burst out of AW order");
              void'(aw_order_source.pop_front());
              void'(aw_order_burst.pop_front());
              void'(aw_order_len.pop_front());
            end else begin
              w_led_total++;
              w_led_source.push_back(w_source);
              w_led_burst.push_back(w_burst);
              if (w_led_source.size() > 1) fail("W leads its AW by more than one burst");
            end
          end
        end
        if (w_source >= 0) begin
          logic [63:0] strobes;
          strobes = (w_source == 2) ? {mix(2, w_burst, 1), 32'h0}
                                    : {32'(mix(w_source, w_burst, w_beat)), 32'hFFFF_FFFF};
          if (m_wdata != beat_data(w_source, w_burst, w_beat) || m_wstrb != strobes)
            fail($sformatf("W beat data wrong, source %0d burst %0d beat %0d", w_source, w_burst, w_beat));
          if (m_wlast != (w_beat == w_len)) fail("WLAST wrong");
        end
        if (w_beat == w_len || w_source < 0) w_beat = 0;
        else w_beat++;
      end

      if (m_arvalid && m_arready) begin
        int n;
        n = slave_alloc_reads++;
        ar_total++;
        if (m_araddr != {burst_line(3, n), 6'b0} || m_arlen != 8'(2'(mix(3, n, 2))) || m_arid != 8'(mix(3, n, 3)))
          fail("AR wrong or out of order");
        if (ar_in_cycle.size() == 0) fail("AR with none sent");
        else begin
          int latency;
          latency = cycle - ar_in_cycle.pop_front();
          if (ar_ready_pct == 100 && latency > fill_latency_max) fill_latency_max = latency;
        end
      end

      // read data and write responses, always accepted
      m_rvalid = traffic && chance(50);
      if (m_rvalid) begin
        int pick;
        pick = int'($urandom % 6);
        m_rdata = {16{$urandom}};
        m_rresp = 2'($urandom);
        m_rlast = 1'($urandom);
        case (pick)
          0, 1: m_rid = {ID_FILL, PORT, 1'(pick), 4'($urandom)};
          2: m_rid = {ID_FILL, !PORT, 1'($urandom), 4'($urandom)};
          3: m_rid = {ID_TABLE, 6'($urandom)};
          4: m_rid = {ID_STACK, 6'($urandom)};
          default: m_rid = {ID_SPILL, 6'($urandom)};
        endcase
        r_data_history.push_back(m_rdata);
        if (m_rid[7:6] == ID_FILL && m_rid[5] == PORT) begin
          expect_lane_r[m_rid[4]].push_back({32'(r_data_history.size() - 1), 25'b0, m_rid[3:0], m_rresp, m_rlast});
          if (m_rlast) expect_done.push_back(64'(m_rid[5:0]));
        end
        if (m_rid[7]) expect_alloc_r.push_back({32'(r_data_history.size() - 1), 23'b0, m_rid[6:0], m_rresp});
      end
      m_bvalid = traffic && chance(40);
      if (m_bvalid) begin
        int pick;
        pick = int'($urandom % 5);
        m_bresp = 2'($urandom);
        case (pick)
          0, 1: m_bid = {ID_SPILL, PORT, 1'(pick), 4'b0};
          2: m_bid = {ID_SPILL, !PORT, 1'($urandom), 4'b0};
          3: m_bid = {1'b1, 7'($urandom)};
          default: m_bid = {ID_FILL, 6'($urandom)};
        endcase
        if (m_bid[7:6] == ID_SPILL && m_bid[5] == PORT) expect_lane_b[m_bid[4]].push_back(64'(m_bresp));
        if (m_bid[7]) expect_alloc_b.push_back({55'b0, m_bid[6:0], m_bresp});
      end
    end
  end

  task automatic run_until_done(input int limit);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      @(posedge clk);
      if (lane_w_burst[0] == LANE_BURSTS && lane_w_burst[1] == LANE_BURSTS && alloc_wr_sent == ALLOC_WRITES
          && alloc_ar_sent == ALLOC_READS && aw_order_source.size() == 0 && w_led_source.size() == 0
          && w_next_burst[0] == LANE_BURSTS && w_next_burst[1] == LANE_BURSTS && w_next_burst[2] == ALLOC_WRITES
          && slave_alloc_reads == ALLOC_READS
          && slave_lane_bursts[0] == LANE_BURSTS && slave_lane_bursts[1] == LANE_BURSTS
          && slave_alloc_writes == ALLOC_WRITES)
        break;
    end
    if (cycle - start >= limit) fail("traffic did not complete");
  endtask

  task automatic drain_responses();
    int guard;
    traffic = 1'b0;
    guard = 0;
    while ((!idle || w_beat != 0) && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    repeat (6) @(posedge clk);
    for (int i = 0; i < 2; i++) begin
      if (expect_lane_r[i].size() != 0 || expect_lane_b[i].size() != 0) fail("lane response missing");
    end
    if (expect_alloc_r.size() != 0 || expect_alloc_b.size() != 0 || expect_done.size() != 0) fail("allocator response missing");
    if (!idle) fail("port not idle after traffic");
  endtask

  // reset changes just after a falling edge, away from the checks
  task automatic do_reset(input int length);
    @(negedge clk);
    #1 rst_n = 1'b0;
    repeat (length) @(negedge clk);
    #1 reset_models();
    rst_n = 1'b1;
  endtask

  initial begin
    reset_models();
    responses_checked = 0;
    fill_latency_max = 0;
    aw_total = 0;
    ar_total = 0;
    w_beats_total = 0;
    do_reset(4);

    // three sources with stalls on every channel
    traffic = 1'b1;
    run_until_done(20000);
    drain_responses();
    $display("stalled traffic: %0d AW, %0d W beats, %0d AR, %0d responses", aw_total, w_beats_total, ar_total, responses_checked);

    // ready held high: throughput and the direct AR path
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ar_ready_pct = 100;
    source_pct = 100;
    do_reset(3);
    begin
      int start;
      start = cycle;
      traffic = 1'b1;
      run_until_done(20000);
      $display("ready high: %0d W beats in %0d cycles", w_beats_total, cycle - start);
    end
    drain_responses();
    if (fill_latency_max != 1) fail($sformatf("AR took %0d cycles through the port with arready high", fill_latency_max));

    // awready slow and wready high, so that data leads its address
    aw_ready_pct = 15;
    w_ready_pct = 100;
    ar_ready_pct = 70;
    source_pct = 90;
    do_reset(3);
    traffic = 1'b1;
    run_until_done(20000);
    drain_responses();

    // reset in mid-burst, then traffic again
    aw_ready_pct = 80;
    w_ready_pct = 30;
    ar_ready_pct = 50;
    source_pct = 80;
    do_reset(3);
    traffic = 1'b1;
    repeat (57) @(posedge clk);
    if (w_beat == 0 && aw_order_source.size() == 0) fail("reset test did not cut a burst");
    traffic = 1'b0;
    do_reset(5);
    traffic = 1'b1;
    run_until_done(20000);
    drain_responses();

    $display("responses checked %0d, AR latency with arready high %0d, W bursts ahead of their AW %0d",
             responses_checked, fill_latency_max, w_led_total);
    if (w_led_total == 0) fail("no W burst led its AW");
    if (errors == 0) $display("PASS ccc_top_memport_tb");
    else $fatal(1, "FAIL ccc_top_memport_tb: %0d errors", errors);
    $finish;
  end

endmodule
