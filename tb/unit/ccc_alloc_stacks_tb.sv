module ccc_alloc_stacks_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // dut ports
  logic [3:0]       alloc_valid;
  logic [3:0][2:0]  alloc_class;
  logic [3:0]       alloc_credit;
  logic [3:0]       grant_valid;
  logic [3:0][31:0] grant_slot;
  logic             free_valid;
  logic [31:0]      free_slot;
  logic [2:0]       free_class;
  logic             free_ready;
  logic             rd_valid;
  logic             rd_port;
  logic [57:0]      rd_addr;
  logic [5:0]       rd_tag;
  logic             rd_ready;
  logic             rd_resp_valid;
  logic [5:0]       rd_resp_tag;
  logic [511:0]     rd_resp_data;
  logic [1:0]       rd_resp_resp;
  logic             wr_valid;
  logic             wr_port;
  logic [57:0]      wr_addr;
  logic [5:0]       wr_tag;
  logic [511:0]     wr_data;
  logic [63:0]      wr_strb;
  logic             wr_ready;
  logic             wr_resp_valid;
  logic [5:0]       wr_resp_tag;
  logic [1:0]       wr_resp_resp;
  logic             cfg_valid;
  logic             cfg_write;
  logic [13:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_rvalid;
  logic [31:0]      cfg_rdata;
  logic             cfg_busy;
  logic             drain;
  logic             drained;
  logic             idle;
  logic             err_misaligned;
  logic             err_read;
  logic             err_stack_empty;
  logic [31:0]      err_addr;
  logic [2:0]       err_class;

  ccc_alloc_stacks u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .lane0_alloc_valid  (alloc_valid[0]),
    .lane0_alloc_class  (alloc_class[0]),
    .lane0_alloc_credit (alloc_credit[0]),
    .lane0_grant_valid  (grant_valid[0]),
    .lane0_grant_slot   (grant_slot[0]),
    .lane1_alloc_valid  (alloc_valid[1]),
    .lane1_alloc_class  (alloc_class[1]),
    .lane1_alloc_credit (alloc_credit[1]),
    .lane1_grant_valid  (grant_valid[1]),
    .lane1_grant_slot   (grant_slot[1]),
    .lane2_alloc_valid  (alloc_valid[2]),
    .lane2_alloc_class  (alloc_class[2]),
    .lane2_alloc_credit (alloc_credit[2]),
    .lane2_grant_valid  (grant_valid[2]),
    .lane2_grant_slot   (grant_slot[2]),
    .lane3_alloc_valid  (alloc_valid[3]),
    .lane3_alloc_class  (alloc_class[3]),
    .lane3_alloc_credit (alloc_credit[3]),
    .lane3_grant_valid  (grant_valid[3]),
    .lane3_grant_slot   (grant_slot[3]),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .free_class         (free_class),
    .free_ready         (free_ready),
    .rd_valid           (rd_valid),
    .rd_port            (rd_port),
    .rd_addr            (rd_addr),
    .rd_tag             (rd_tag),
    .rd_ready           (rd_ready),
    .rd_resp_valid      (rd_resp_valid),
    .rd_resp_tag        (rd_resp_tag),
    .rd_resp_data       (rd_resp_data),
    .rd_resp_resp       (rd_resp_resp),
    .wr_valid           (wr_valid),
    .wr_port            (wr_port),
    .wr_addr            (wr_addr),
    .wr_tag             (wr_tag),
    .wr_data            (wr_data),
    .wr_strb            (wr_strb),
    .wr_ready           (wr_ready),
    .wr_resp_valid      (wr_resp_valid),
    .wr_resp_tag        (wr_resp_tag),
    .wr_resp_resp       (wr_resp_resp),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .cfg_busy           (cfg_busy),
    .drain              (drain),
    .drained            (drained),
    .idle               (idle),
    .err_misaligned     (err_misaligned),
    .err_read           (err_read),
    .err_stack_empty    (err_stack_empty),
    .err_addr           (err_addr),
    .err_class          (err_class)
  );

  // checking
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // scoreboard: every slot address the bench gave out, and where it is
  int          owner [int unsigned];
  bit          held [int unsigned];
  bit          dropped [int unsigned];
  longint      stack_base [8];

  function automatic int unsigned alignment(int code);
    return code < 2 ? 2 : (code < 4 ? 4 : 8);
  endfunction

  function automatic int unsigned make_slot(int code, int index);
    return (32'(code + 1) << 24) | 32'(index * 8);
  endfunction

  // host memory, one 32-bit word per entry
  bit [31:0] memory [longint];
  int        outstanding_write [longint];
  longint    answered [longint];
  int        refill_waits = 0;
  bit        bad_line [longint];
  int        read_latency = 10;
  int        read_jitter = 0;
  int        write_latency = 10;
  int        ready_percent = 100;
  int        reads = 0;
  int        writes = 0;

  typedef struct {
    longint       due;
    logic [5:0]   tag;
    logic [511:0] data;
    logic [1:0]   resp;
  } read_reply_t;

  typedef struct {
    longint       due;
    logic [5:0]   tag;
    longint       line;
    logic [511:0] data;
    logic [63:0]  strobe;
  } write_reply_t;

  read_reply_t  read_replies[$];
  write_reply_t write_replies[$];

  task automatic stack_setup(int code, longint base, int unsigned entries[$]);
    stack_base[code] = base;
    foreach (entries[i]) begin
      memory[(base >> 2) + longint'(i)] = entries[i];
    end
  endtask

  // lanes
  int       lane_code [4];
  int       lane_choices [$];
  int       lane_budget [4];
  int       lane_credits [4];
  int       lane_expected [4][$];
  int       grants = 0;
  int       code_grants [8];

  // frees
  typedef struct {
    int unsigned slot;
    int          code;
  } free_t;

  free_t free_queue[$];
  bit    free_taken;
  int    frees_taken = 0;

  // error pulses
  int  misaligned_seen = 0;
  int  read_errors_seen = 0;
  int  empty_seen [8];

  always @(negedge clk) begin
    if (!rst_n) begin
      alloc_valid <= '0;
      free_valid = 1'b0;
      free_taken = 1'b0;
      rd_ready = 1'b0;
      wr_ready = 1'b0;
      rd_resp_valid <= 1'b0;
      wr_resp_valid <= 1'b0;
      for (int l = 0; l < 4; l++) begin
        lane_credits[l] = 2;
        lane_expected[l].delete();
      end
      read_replies.delete();
      write_replies.delete();
      outstanding_write.delete();
      answered.delete();
      refill_waits = 0;
    end else begin
      // grants and credits
      for (int l = 0; l < 4; l++) begin
        if (alloc_credit[l]) begin
          lane_credits[l]++;
        end
        if (grant_valid[l]) begin
          automatic int unsigned slot = grant_slot[l];
          automatic int want = -1;
          if (lane_expected[l].size() == 0) begin
            fail($sformatf("lane %0d granted without a request", l));
          end else begin
            want = lane_expected[l].pop_front();
            if (!owner.exists(slot)) begin
              fail($sformatf("lane %0d granted unknown slot %h", l, slot));
            end else if (owner[slot] != want) begin
              fail($sformatf("lane %0d granted slot %h of class code %0d for %0d", l, slot, owner[slot], want));
            end
            if (held.exists(slot)) begin
              fail($sformatf("slot %h granted twice", slot));
            end
            if (slot % alignment(want) != 0) begin
              fail($sformatf("misaligned slot %h granted", slot));
            end
          end
          held[slot] = 1'b1;
          grants++;
          code_grants[want]++;
        end
      end

      // requests
      for (int l = 0; l < 4; l++) begin
        alloc_valid[l] <= 1'b0;
        if (lane_code[l] >= 0 && lane_budget[l] != 0 && lane_credits[l] > 0) begin
          automatic int code = lane_code[l];
          if (code == 8) begin
            code = lane_choices[$urandom % lane_choices.size()];
          end
          alloc_valid[l] <= 1'b1;
          alloc_class[l] <= 3'(code);
          lane_credits[l]--;
          lane_expected[l].push_back(code);
          if (lane_budget[l] > 0) begin
            lane_budget[l]--;
          end
        end
      end

      // Inputs change here, half a cycle before the edge that samples them,
      // so every handshake is judged with the values that edge will see.
      if (free_taken) begin
        frees_taken++;
      end
      if (!free_valid || free_taken) begin
        free_valid = 1'b0;
        if (free_queue.size() != 0) begin
          automatic free_t next = free_queue.pop_front();
          free_valid = 1'b1;
          free_slot = next.slot;
          free_class = 3'(next.code);
          held.delete(next.slot);
        end
      end
      free_taken = free_valid && free_ready;

      rd_ready = ($urandom % 100) < ready_percent;
      wr_ready = ($urandom % 100) < ready_percent;

      // refill reads
      if (rd_valid && rd_ready) begin
        automatic read_reply_t reply;
        automatic longint line = longint'(rd_addr);
        automatic int unsigned jitter;
        if (outstanding_write.exists(line) && outstanding_write[line] != 0) begin
          fail($sformatf("refill read of line %h while its spill write is outstanding", line));
        end
        if (answered.exists(line) && cycle - answered[line] <= 8) begin
          refill_waits++;
        end
        if (rd_port != !rd_tag[0]) begin
          fail("read port does not follow the class");
        end
        jitter = $urandom_range(read_jitter, 0);
        reply.due = cycle + longint'(read_latency) + longint'(jitter);
        reply.tag = rd_tag;
        reply.resp = bad_line.exists(line) ? 2'b10 : 2'b00;
        for (int e = 0; e < 16; e++) begin
          automatic longint word = line * 16 + longint'(e);
          reply.data[32*e +: 32] = memory.exists(word) ? memory[word] : 32'hdead_0000 | 32'(e);
        end
        read_replies.push_back(reply);
        reads++;
      end
      // every refill has its own ID, so replies may come in any order
      rd_resp_valid <= 1'b0;
      if (read_replies.size() != 0) begin
        automatic int pick = 0;
        foreach (read_replies[i]) begin
          if (read_replies[i].due < read_replies[pick].due) begin
            pick = i;
          end
        end
        if (read_replies[pick].due <= cycle) begin
          automatic read_reply_t reply = read_replies[pick];
          read_replies.delete(pick);
          rd_resp_valid <= 1'b1;
        rd_resp_tag <= reply.tag;
        rd_resp_data <= reply.data;
          rd_resp_resp <= reply.resp;
        end
      end

      // spill writes, applied to memory when answered
      if (wr_valid && wr_ready) begin
        automatic write_reply_t reply;
        reply.due = cycle + longint'(write_latency);
        reply.tag = wr_tag;
        reply.line = longint'(wr_addr);
        reply.data = wr_data;
        reply.strobe = wr_strb;
        if (!outstanding_write.exists(reply.line)) begin
          outstanding_write[reply.line] = 0;
        end
        outstanding_write[reply.line]++;
        write_replies.push_back(reply);
        writes++;
        if (wr_port != !wr_tag[0]) begin
          fail("write port does not follow the class");
        end
      end
      wr_resp_valid <= 1'b0;
      if (write_replies.size() != 0 && write_replies[0].due <= cycle) begin
        automatic write_reply_t reply = write_replies.pop_front();
        for (int e = 0; e < 16; e++) begin
          if (reply.strobe[4*e +: 4] == 4'hf) begin
            memory[reply.line * 16 + longint'(e)] = reply.data[32*e +: 32];
          end else if (reply.strobe[4*e +: 4] != 4'h0) begin
            fail("partial entry strobe");
          end
        end
        outstanding_write[reply.line]--;
        answered[reply.line] = cycle;
        wr_resp_valid <= 1'b1;
        wr_resp_tag <= reply.tag;
        wr_resp_resp <= 2'b00;
      end

      // error events
      if (err_misaligned) begin
        automatic int unsigned slot = err_addr;
        misaligned_seen++;
        if (!owner.exists(slot) || owner[slot] != int'(err_class)) begin
          fail($sformatf("misaligned report of unknown slot %h", slot));
        end else if (slot % alignment(int'(err_class)) == 0) begin
          fail($sformatf("aligned slot %h reported misaligned", slot));
        end
        dropped[slot] = 1'b1;
      end
      if (err_read) begin
        read_errors_seen++;
        if (!bad_line.exists((stack_base[err_class] >> 6) + (longint'(err_addr) >> 4)) || err_addr[3:0] != 4'd0) begin
          fail($sformatf("read error reported at %h", err_addr));
        end
      end
      if (err_stack_empty) begin
        empty_seen[err_class]++;
      end
      if (int'(err_misaligned) + int'(err_read) + int'(err_stack_empty) > 1) begin
        fail("two error events in one cycle");
      end
    end
  end

  // configuration bus, as the partition port delivers it
  task automatic cfg_write_word(int byte_address, logic [31:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 14'(byte_address >> 2);
    cfg_wdata = value;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    repeat (3) @(negedge clk);
    while (cfg_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic cfg_read_word(int byte_address, output logic [31:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 14'(byte_address >> 2);
    @(negedge clk);
    cfg_valid = 1'b0;
    if (!cfg_rvalid) begin
      fail($sformatf("no read data for %h", byte_address));
    end
    value = cfg_rdata;
    @(negedge clk);
    if (cfg_rvalid || cfg_rdata != 32'd0) begin
      fail("read data held past its cycle");
    end
  endtask

  task automatic set_stack(int code, longint base, int count);
    cfg_write_word('h100 + 16 * code, 32'(base));
    cfg_write_word('h104 + 16 * code, 32'(base >> 32));
    cfg_write_word('h108 + 16 * code, 32'(count));
  endtask

  // fills a class's host stack with fresh slots; every n-th one can be made misaligned
  task automatic build_stack(int code, int count, int first_index, int misaligned_every);
    int unsigned entries[$];
    longint base = 64'h1_0000_0000 + 64'(code) * 64'h10_0000;
    for (int i = 0; i < count; i++) begin
      int unsigned slot = make_slot(code, first_index + i);
      if (misaligned_every != 0 && i % misaligned_every == misaligned_every - 1) begin
        slot = slot | alignment(code) / 2;
      end
      owner[slot] = code;
      entries.push_back(slot);
    end
    entries.shuffle();
    stack_setup(code, base, entries);
    set_stack(code, base, count);
  endtask

  // slots that the lanes hold, ready to be freed
  task automatic hold_slots(int code, int count, int first_index);
    for (int i = 0; i < count; i++) begin
      int unsigned slot = make_slot(code, first_index + i);
      owner[slot] = code;
      held[slot] = 1'b1;
    end
  endtask

  task automatic free_held(int code, int count);
    int n = 0;
    foreach (held[slot]) begin
      if (n < count && owner[slot] == code) begin
        free_t item;
        item.slot = slot;
        item.code = code;
        free_queue.push_back(item);
        n++;
      end
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    drain = 1'b0;
    owner.delete();
    held.delete();
    dropped.delete();
    memory.delete();
    bad_line.delete();
    free_queue.delete();
    read_latency = 10;
    read_jitter = 0;
    write_latency = 10;
    ready_percent = 100;
    grants = 0;
    frees_taken = 0;
    reads = 0;
    writes = 0;
    misaligned_seen = 0;
    read_errors_seen = 0;
    for (int c = 0; c < 8; c++) begin
      empty_seen[c] = 0;
      code_grants[c] = 0;
      stack_base[c] = 64'h1_0000_0000 + 64'(c) * 64'h10_0000;
    end
    for (int l = 0; l < 4; l++) begin
      lane_code[l] = -1;
      lane_budget[l] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_lanes(int limit);
    int waited = 0;
    while (waited < limit) begin
      bit busy = free_queue.size() != 0 || free_valid;
      for (int l = 0; l < 4; l++) begin
        busy |= lane_budget[l] != 0 || lane_expected[l].size() != 0;
      end
      if (!busy) begin
        break;
      end
      @(negedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail("lanes did not finish");
    end
    for (int l = 0; l < 4; l++) begin
      lane_code[l] = -1;
    end
  endtask

  // drain, then every slot must be on a host stack, held by a lane, or dropped
  task automatic drain_and_count(string name);
    int waited = 0;
    logic [31:0] value;
    int on_host [int unsigned];
    drain = 1'b1;
    while (!drained && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!drained) begin
      fail($sformatf("%s: not drained", name));
    end
    for (int c = 0; c < 8; c++) begin
      cfg_read_word('h10c + 16 * c, value);
      if (value != 0) begin
        fail($sformatf("%s: class code %0d keeps %0d on chip", name, c, value));
      end
      cfg_read_word('h108 + 16 * c, value);
      for (int i = 0; i < int'(value); i++) begin
        longint word = (stack_base[c] >> 2) + longint'(i);
        int unsigned slot = memory.exists(word) ? memory[word] : 0;
        if (!owner.exists(slot) || owner[slot] != c) begin
          fail($sformatf("%s: host stack %0d entry %0d is %h", name, c, i, slot));
        end else if (on_host.exists(slot) || held.exists(slot) || dropped.exists(slot)) begin
          fail($sformatf("%s: slot %h is on a stack twice or also held", name, slot));
        end
        on_host[slot] = c;
      end
    end
    foreach (owner[slot]) begin
      if (!on_host.exists(slot) && !held.exists(slot) && !dropped.exists(slot)) begin
        fail($sformatf("%s: slot %h of class code %0d was lost", name, slot, owner[slot]));
      end
    end
    drain = 1'b0;
    $display("%s: %0d grants, %0d frees, %0d reads, %0d writes, drained in %0d cycles, %0d errors so far",
             name, grants, frees_taken, reads, writes, waited, errors);
  endtask

  // tests
  task automatic test_refill();
    reset_all();
    build_stack(0, 300, 0, 0);
    build_stack(1, 300, 0, 0);
    lane_choices = '{0, 1};
    for (int l = 0; l < 4; l++) begin
      lane_code[l] = 8;
      lane_budget[l] = 60;
    end
    lane_code[0] = 0;
    wait_lanes(5000);
    drain_and_count("refill and request order");
  endtask

  task automatic test_spill();
    reset_all();
    build_stack(2, 20, 0, 0);
    hold_slots(2, 400, 1000);
    free_held(2, 400);
    wait_lanes(5000);
    drain_and_count("spill");
  endtask

  task automatic test_migration(int latency);
    longint start;
    int grants_before;
    int frees_before;
    real alloc_rate;
    real free_rate;
    reset_all();
    read_latency = latency;
    write_latency = latency;
    build_stack(1, 4000, 0, 0);
    build_stack(0, 0, 0, 0);
    hold_slots(0, 4000, 10000);
    free_held(0, 4000);
    for (int l = 0; l < 4; l++) begin
      lane_code[l] = 1;
      lane_budget[l] = 950;
    end
    repeat (400) @(negedge clk);
    start = cycle;
    grants_before = grants;
    frees_before = frees_taken;
    repeat (2000) @(negedge clk);
    alloc_rate = real'(grants - grants_before) / real'(cycle - start);
    free_rate = real'(frees_taken - frees_before) / real'(cycle - start);
    $display("migration at latency %0d: %.3f allocations and %.3f frees a cycle", latency, alloc_rate, free_rate);
    if (alloc_rate < 0.99 || free_rate < 0.99) begin
      fail("migration below one allocation and one free a cycle");
    end
    wait_lanes(5000);
    drain_and_count($sformatf("migration, latency %0d", latency));
  endtask

  task automatic test_empty();
    logic [31:0] value;
    int unsigned entries[$];
    reset_all();
    build_stack(4, 0, 0, 0);
    lane_code[0] = 4;
    lane_budget[0] = 1;
    repeat (100) @(negedge clk);
    if (empty_seen[4] != 1 || grants != 0) begin
      fail($sformatf("empty: %0d reports, %0d grants", empty_seen[4], grants));
    end
    hold_slots(4, 1, 500);
    free_held(4, 1);
    repeat (30) @(negedge clk);
    if (grants != 1) begin
      fail("empty: a free did not resume the allocation");
    end
    lane_budget[0] = 1;
    repeat (100) @(negedge clk);
    if (empty_seen[4] != 2) begin
      fail($sformatf("empty: %0d reports after the second episode", empty_seen[4]));
    end
    for (int i = 0; i < 5; i++) begin
      int unsigned slot = make_slot(4, 600 + i);
      owner[slot] = 4;
      entries.push_back(slot);
    end
    stack_setup(4, stack_base[4], entries);
    cfg_write_word('h148, 32'd5);
    lane_budget[0] = 4;
    wait_lanes(2000);
    if (grants != 6 || empty_seen[4] != 2) begin
      fail($sformatf("empty: %0d grants and %0d reports after the count write", grants, empty_seen[4]));
    end
    cfg_read_word('h148, value);
    drain_and_count("stack empty");
  endtask

  task automatic test_misaligned();
    reset_all();
    build_stack(0, 50, 0, 9);
    build_stack(3, 120, 0, 10);
    build_stack(6, 40, 0, 7);
    lane_code[0] = 3;
    lane_budget[0] = 108;
    lane_code[1] = 6;
    lane_budget[1] = 35;
    lane_code[2] = 0;
    lane_budget[2] = 45;
    wait_lanes(5000);
    // a bad slot is reported when it is popped, and the rest go back to the host
    if (misaligned_seen == 0 || misaligned_seen > 22) begin
      fail($sformatf("misaligned: %0d reports for 22 bad slots", misaligned_seen));
    end
    drain_and_count("misaligned");
  endtask

  task automatic test_read_error();
    logic [31:0] value;
    reset_all();
    build_stack(5, 80, 0, 0);
    bad_line[(stack_base[5] >> 6) + 3] = 1'b1;
    lane_code[2] = 5;
    lane_budget[2] = 80;
    repeat (300) @(negedge clk);
    cfg_read_word('h188, value);
    if (value != 32'h20 || read_errors_seen == 0) begin
      fail($sformatf("read error: STACK_ERROR %h, %0d reports", value, read_errors_seen));
    end
    if (grants != 16) begin
      fail($sformatf("read error: %0d grants before the bit was cleared", grants));
    end
    cfg_read_word('h158, value);
    if (value != 64) begin
      fail($sformatf("read error: STACK_COUNT %0d after the failed line", value));
    end
    bad_line.delete();
    cfg_write_word('h188, 32'h20);
    wait_lanes(3000);
    cfg_read_word('h188, value);
    if (value != 0) begin
      fail("read error: bit not cleared");
    end
    drain_and_count("refill read error");
  endtask

  task automatic test_spill_then_refill();
    reset_all();
    write_latency = 600;
    build_stack(6, 0, 0, 0);
    hold_slots(6, 230, 0);
    free_held(6, 230);
    repeat (260) @(negedge clk);
    for (int l = 0; l < 4; l++) begin
      lane_code[l] = 6;
      lane_budget[l] = 57;
    end
    lane_budget[3] = 59;
    wait_lanes(6000);
    if (refill_waits == 0) begin
      fail("spill then refill: no refill had to wait for a write response");
    end
    drain_and_count("spill then refill of one line");
  endtask

  task automatic test_count_write();
    int unsigned entries[$];
    int unsigned lost[$];
    int grants_before;
    longint new_base = 64'h2_0000_0000;
    reset_all();
    build_stack(7, 200, 0, 0);
    for (int l = 0; l < 4; l++) begin
      lane_code[l] = 7;
      lane_budget[l] = -1;
    end
    repeat (60) @(negedge clk);
    for (int i = 0; i < 101; i++) begin
      entries.push_back(make_slot(7, 5000 + i));
    end
    stack_setup(7, new_base, entries);
    cfg_write_word('h178, 32'd0);
    repeat (4) @(negedge clk);
    grants_before = grants;
    foreach (owner[slot]) begin
      if (!held.exists(slot)) begin
        lost.push_back(slot);
      end
    end
    foreach (lost[i]) begin
      owner.delete(lost[i]);
    end
    foreach (entries[i]) begin
      owner[entries[i]] = 7;
    end
    set_stack(7, new_base, 101);
    repeat (600) @(negedge clk);
    if (grants - grants_before != 101) begin
      fail($sformatf("count write: %0d grants from the new stack", grants - grants_before));
    end
    if (empty_seen[7] == 0) begin
      fail("count write: no empty report once the new stack ran out");
    end
    for (int l = 0; l < 4; l++) begin
      lane_budget[l] = 0;
      lane_code[l] = -1;
    end
    hold_slots(7, 20, 9000);
    free_held(7, 20);
    wait_lanes(2000);
    drain_and_count("count write during traffic");
  endtask

  // Odd host counts leave a half word at the window top or bottom: a refill
  // from one, frees while that refill is in flight, and frees and partial
  // spills into an odd count while draining.
  task automatic test_odd_counts();
    reset_all();
    build_stack(2, 37, 0, 0);
    hold_slots(2, 60, 3000);
    lane_code[0] = 2;
    lane_budget[0] = 5;
    wait_lanes(2000);
    free_held(2, 60);
    wait_lanes(2000);
    lane_code[1] = 2;
    lane_budget[1] = 20;
    wait_lanes(2000);
    build_stack(4, 21, 0, 0);
    hold_slots(4, 45, 3000);
    drain = 1'b1;
    free_held(4, 45);
    wait_lanes(2000);
    drain = 1'b0;
    repeat (50) @(negedge clk);
    drain_and_count("odd host counts");
  endtask

  // frees into classes with odd counts while their first refills are in
  // flight, and other classes fetching and pushing on the same macros
  task automatic test_odd_traffic();
    reset_all();
    read_latency = 40;
    read_jitter = 20;
    for (int c = 0; c < 8; c += 2) begin
      build_stack(c + 1, 29 + 12 * c, 0, 0);
      build_stack(c, 300, 1000, 0);
      hold_slots(c + 1, 40, 3000);
      free_held(c + 1, 40);
    end
    free_queue.shuffle();
    lane_choices = '{0, 2, 4, 6};
    for (int l = 0; l < 4; l++) begin
      lane_code[l] = 8;
      lane_budget[l] = 100;
    end
    wait_lanes(4000);
    read_latency = 10;
    read_jitter = 0;
    lane_choices = '{1, 3, 5, 7};
    for (int l = 0; l < 4; l++) begin
      lane_code[l] = 8;
      lane_budget[l] = 30;
    end
    wait_lanes(2000);
    drain_and_count("odd counts under traffic");
  endtask

  task automatic test_drain_random();
    reset_all();
    ready_percent = 70;
    read_latency = 17;
    read_jitter = 20;
    write_latency = 23;
    for (int c = 0; c < 8; c++) begin
      build_stack(c, 100 + 37 * c, 0, 0);
      hold_slots(c, 150, 20000);
    end
    lane_choices = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int l = 0; l < 4; l++) begin
      lane_code[l] = 8;
      lane_budget[l] = 150;
    end
    for (int c = 0; c < 8; c++) begin
      free_held(c, 60);
    end
    free_queue.shuffle();
    wait_lanes(8000);
    drain_and_count("random traffic and drain");
  endtask

  function automatic bit chosen(string name);
    string only;
    return !$value$plusargs("test=%s", only) || only == name;
  endfunction

  initial begin
    if (chosen("refill")) test_refill();
    if (chosen("spill")) test_spill();
    if (chosen("migration")) test_migration(10);
    if (chosen("migration")) test_migration(24);
    if (chosen("empty")) test_empty();
    if (chosen("misaligned")) test_misaligned();
    if (chosen("read_error")) test_read_error();
    if (chosen("spill_refill")) test_spill_then_refill();
    if (chosen("count_write")) test_count_write();
    if (chosen("odd")) test_odd_counts();
    if (chosen("odd_traffic")) test_odd_traffic();
    if (chosen("random")) test_drain_random();
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
