module ccc_lane_tb;
  import ccc_pkg::*;

  parameter int LANE_BYTES = 16;

  localparam int BEAT_CYCLES = 64 / LANE_BYTES;
  localparam int REQUEST_CYCLES = 256 / LANE_BYTES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [1:0]   lane_id;
  logic         drain;
  logic         idle;
  logic [7:0]   scan_out;
  logic         spill_valid;
  logic         spill_ready;
  logic [23:0]  spill_qp;
  logic [3:0]   spill_type;
  logic [511:0] spill_data;
  logic         fillreq_valid;
  logic         fillreq_ready;
  logic [23:0]  fillreq_qp;
  logic [3:0]   fillreq_type;
  logic         fill_valid;
  logic         fill_ready;
  logic [23:0]  fill_qp;
  logic [3:0]   fill_type;
  logic [1:0]   fill_status;
  logic [511:0] fill_data;
  logic         mem_aw_valid;
  logic [57:0]  mem_aw_addr;
  logic [1:0]   mem_aw_len;
  logic         mem_aw_credit;
  logic         mem_w_valid;
  logic [511:0] mem_w_data;
  logic [63:0]  mem_w_strb;
  logic         mem_w_last;
  logic         mem_w_credit;
  logic         mem_b_valid;
  logic [1:0]   mem_b_resp;
  logic         mem_r_valid;
  logic [3:0]   mem_r_line;
  logic [511:0] mem_r_data;
  logic [1:0]   mem_r_resp;
  logic         mem_r_last;
  logic         alc_alloc_valid;
  logic [2:0]   alc_alloc_class;
  logic         alc_alloc_credit;
  logic         alc_grant_valid;
  logic [31:0]  alc_grant_slot;
  logic         alc_lookup_valid;
  logic [23:0]  alc_lookup_qp;
  logic [3:0]   alc_lookup_type;
  logic [3:0]   alc_lookup_line;
  logic         alc_lookup_credit;
  logic         alc_found_valid;
  logic [3:0]   alc_found_line;
  logic [1:0]   alc_found_status;
  logic [2:0]   alc_found_class;
  logic         alc_update_valid;
  logic [23:0]  alc_update_qp;
  logic [31:0]  alc_update_slot;
  logic [2:0]   alc_update_class;
  logic [3:0]   alc_update_type;
  logic         alc_update_error;
  logic         alc_update_credit;
  logic         alc_ack_valid;
  logic         cfg_valid;
  logic         cfg_write;
  logic [13:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         cfg_busy;

  ccc_lane #(.LANE_BYTES(LANE_BYTES)) dut (.*, .scan_en(1'b0), .scan_in(8'h00));

  localparam logic [26:0] IMAGE_BASE = 27'h5a5a5a5;

  // knobs
  string       test;
  string       test_name;
  int unsigned seed;
  int          traffic_cycles;
  int          read_latency;
  int          lookup_latency;
  int          write_latency;
  int          fill_ready_pct;
  int          spill_pct;
  int          fill_pct;
  int          read_error_pct;
  int          write_error_pct;
  bit          error_on_last;
  bit          traffic_on;
  bit          fill_hold;
  int          errors;
  longint      cycle;
  bit [3:0]    busy_seen;
  bit          drain_watch;
  int          drain_spills;
  int          pinned_acked;
  longint      accept_cycle [logic [23:0]];
  longint      lookup_edges;
  bit          sparse_contexts;
  bit          small_images;
  bit          back_to_back;
  int          aw_credit_pct;
  int          w_credit_pct;
  int          read_beat_pct;
  int          spill_beat_pct;
  int          type_match_pct;

  // interface rates: allowances over the input buffer and staging, and over the output and spare registers
  int          spill_allowance;
  int          fill_allowance;
  longint      last_request;
  bit          request_seen;

  typedef struct {
    logic          spill_ready;
    logic          fillreq_ready;
    logic          fill_valid;
    logic [23:0]   fill_qp;
    logic [3:0]    fill_type;
    logic [1:0]    fill_status;
    logic [511:0]  fill_data;
    logic          mem_aw_valid;
    logic [57:0]   mem_aw_addr;
    logic [1:0]    mem_aw_len;
    logic          mem_w_valid;
    logic [511:0]  mem_w_data;
    logic [63:0]   mem_w_strb;
    logic          mem_w_last;
    logic          alc_alloc_valid;
    logic [2:0]    alc_alloc_class;
    logic          alc_lookup_valid;
    logic [23:0]   alc_lookup_qp;
    logic [3:0]    alc_lookup_type;
    logic [3:0]    alc_lookup_line;
    logic          alc_update_valid;
    logic [23:0]   alc_update_qp;
    logic [31:0]   alc_update_slot;
    logic [2:0]    alc_update_class;
    logic [3:0]    alc_update_type;
    logic          alc_update_error;
  } outputs_t;

  // lane outputs of the cycle before, whose handshakes took place at the last edge
  outputs_t seen;

  // memory
  typedef struct {
    logic [57:0] addr;
    int          beats;
  } burst_t;

  typedef struct {
    longint     due;
    logic [1:0] resp;
  } response_t;

  typedef struct {
    int          line;
    logic [57:0] addr;
    int          beats;
    int          sent;
    longint      due;
    int          error_beat;
  } read_t;

  logic [511:0] memory [logic [57:0]];
  burst_t       bursts[$];
  int           w_beat;
  response_t    responses[$];
  read_t        reads[$];
  int           aw_owed;
  int           w_owed;

  // allocator
  typedef struct {
    bit          valid;
    logic [31:0] slot;
    logic [2:0]  class_code;
    logic [3:0]  type_code;
    bit          failed;
  } entry_t;

  typedef struct {
    bit          update;
    longint      due;
    logic [23:0] qp;
    logic [3:0]  type_code;
    int          line;
    logic [31:0] slot;
    logic [2:0]  class_code;
    bit          error;
  } request_t;

  typedef struct {
    longint      due;
    int          line;
    logic [1:0]  status;
    logic [2:0]  class_code;
    logic [57:0] addr;
    int          error_beat;
  } found_t;

  entry_t      pointer [logic [23:0]];
  request_t    requests[$];
  longint      grant_due[$];
  longint      ack_due[$];
  found_t      founds[$];
  int          next_slot;
  int          lookup_owed;
  int          update_owed;
  int          alloc_owed;
  bit [15:0]   lines_reading;

  // context cache
  typedef struct {
    logic [23:0]   qp;
    logic [3:0]    type_code;
    logic [2047:0] data;
  } version_t;

  typedef struct {
    bit          valid;
    logic [3:0]  type_code;
    int          version;
    bit          read_error;
  } expect_t;

  version_t    versions[$];
  int          latest [logic [23:0]];
  bit          failed_version [int];
  int          slot_version [logic [31:0]];
  int          spill_order[$];
  expect_t     open_fill [logic [23:0]];
  logic [23:0] directed_fills[$];
  logic [23:0] directed_spills[$];
  logic [23:0] qp_pool[$];
  logic [2047:0] spill_context;
  int          spill_beat;
  bit          spill_active;
  int          fill_beat;
  int          spills_done;
  int          fills_sent;
  int          fills_done;
  int          fills_ok;

  // up to 64 nonzero bytes, so that against zero templates and full masks the image is of class 1, 2 or 3
  function automatic logic [2047:0] small_context();
    logic [2047:0] value;
    int image_class;
    int nonzero;
    int place;
    value = '0;
    image_class = $urandom_range(3, 1);
    nonzero = image_class == 1 ? 0 : $urandom_range(32 * (image_class - 1), 32 * (image_class - 2) + 1);
    for (int i = 0; i < nonzero; i++) begin
      do place = $urandom_range(255); while (value[8*place +: 8] != 8'h00);
      value[8*place +: 8] = 8'($urandom_range(255, 1));
    end
    return value;
  endfunction

  function automatic logic [2047:0] random_context();
    logic [2047:0] value;
    int density;
    if (small_images) begin
      return small_context();
    end
    value = '0;
    for (int b = 0; b < 4; b++) begin
      density = sparse_contexts ? 1 : $urandom_range(3);
      for (int k = 0; k < 64; k++) begin
        if ($urandom_range(99) < density * 30) begin
          value[512*b + 8*k +: 8] = 8'($urandom_range(255, 1));
        end
      end
    end
    return value;
  endfunction

  function automatic bit odds(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("%0d: error: %s", cycle, message);
  endtask

  // lane model, one process for every channel
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      spill_valid <= 1'b0;
      fillreq_valid <= 1'b0;
      fill_ready <= 1'b0;
      mem_aw_credit <= 1'b0;
      mem_w_credit <= 1'b0;
      mem_b_valid <= 1'b0;
      mem_r_valid <= 1'b0;
      alc_alloc_credit <= 1'b0;
      alc_grant_valid <= 1'b0;
      alc_lookup_credit <= 1'b0;
      alc_found_valid <= 1'b0;
      alc_update_credit <= 1'b0;
      alc_ack_valid <= 1'b0;
      spill_allowance = 8 * BEAT_CYCLES;
      fill_allowance = 4 * BEAT_CYCLES;
      request_seen = 1'b0;
    end else begin
      memory_step();
      allocator_step();
      spill_step();
      fill_step();
      response_step();
    end
    seen.spill_ready <= spill_ready;
    seen.fillreq_ready <= fillreq_ready;
    seen.fill_valid <= fill_valid;
    seen.fill_qp <= fill_qp;
    seen.fill_type <= fill_type;
    seen.fill_status <= fill_status;
    seen.fill_data <= fill_data;
    seen.mem_aw_valid <= mem_aw_valid;
    seen.mem_aw_addr <= mem_aw_addr;
    seen.mem_aw_len <= mem_aw_len;
    seen.mem_w_valid <= mem_w_valid;
    seen.mem_w_data <= mem_w_data;
    seen.mem_w_strb <= mem_w_strb;
    seen.mem_w_last <= mem_w_last;
    seen.alc_alloc_valid <= alc_alloc_valid;
    seen.alc_alloc_class <= alc_alloc_class;
    seen.alc_lookup_valid <= alc_lookup_valid;
    seen.alc_lookup_qp <= alc_lookup_qp;
    seen.alc_lookup_type <= alc_lookup_type;
    seen.alc_lookup_line <= alc_lookup_line;
    seen.alc_update_valid <= alc_update_valid;
    seen.alc_update_qp <= alc_update_qp;
    seen.alc_update_slot <= alc_update_slot;
    seen.alc_update_class <= alc_update_class;
    seen.alc_update_type <= alc_update_type;
    seen.alc_update_error <= alc_update_error;
  end

  task automatic memory_step();
    int pick;
    read_t read;
    response_t response;
    burst_t burst;
    logic [511:0] old_data;

    if (seen.mem_aw_valid) begin
      burst.addr = seen.mem_aw_addr;
      burst.beats = int'(seen.mem_aw_len) + 1;
      bursts.push_back(burst);
      aw_owed++;
      if (seen.mem_aw_addr[57:31] != IMAGE_BASE) begin
        fail($sformatf("write address %h outside the image base", seen.mem_aw_addr));
      end
    end

    if (seen.mem_w_valid) begin
      w_owed++;
      if (bursts.size() == 0) begin
        fail("write data without an address");
      end else begin
        old_data = memory.exists(bursts[0].addr + 58'(w_beat)) ? memory[bursts[0].addr + 58'(w_beat)] : '0;
        for (int k = 0; k < 64; k++) begin
          if (seen.mem_w_strb[k]) begin
            old_data[8*k +: 8] = seen.mem_w_data[8*k +: 8];
          end
        end
        memory[bursts[0].addr + 58'(w_beat)] = old_data;
        w_beat++;
        if (seen.mem_w_strb != ((w_beat == bursts[0].beats && !burst_class[bursts[0].addr][0]) ? 64'h0000_0000_ffff_ffff : '1)) begin
          fail($sformatf("strobes %h on beat %0d of a burst of class %0d", seen.mem_w_strb, w_beat - 1, burst_class[bursts[0].addr]));
        end
        if (seen.mem_w_last != (w_beat == bursts[0].beats)) begin
          fail("wlast out of place");
        end
        if (w_beat == bursts[0].beats) begin
          response.due = cycle + longint'($urandom_range(write_latency, 1));
          response.resp = odds(write_error_pct) ? 2'b10 : 2'b00;
          responses.push_back(response);
          void'(bursts.pop_front());
          w_beat = 0;
        end
      end
    end

    mem_aw_credit <= 1'b0;
    if (aw_owed > 0 && odds(aw_credit_pct)) begin
      mem_aw_credit <= 1'b1;
      aw_owed--;
    end
    mem_w_credit <= 1'b0;
    if (w_owed > 0 && odds(w_credit_pct)) begin
      mem_w_credit <= 1'b1;
      w_owed--;
    end

    mem_b_valid <= 1'b0;
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      mem_b_valid <= 1'b1;
      mem_b_resp <= responses[0].resp;
      void'(responses.pop_front());
    end

    // read beats of different lines interleave
    mem_r_valid <= 1'b0;
    pick = -1;
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].due <= cycle && (pick < 0 || odds(50))) begin
        pick = i;
      end
    end
    if (pick >= 0 && odds(read_beat_pct)) begin
      read = reads[pick];
      mem_r_valid <= 1'b1;
      mem_r_line <= 4'(read.line);
      mem_r_data <= memory.exists(read.addr + 58'(read.sent)) ? memory[read.addr + 58'(read.sent)] : 'x;
      mem_r_resp <= (read.sent == read.error_beat) ? 2'b10 : 2'b00;
      mem_r_last <= read.sent + 1 == read.beats;
      read.sent++;
      if (read.sent == read.beats) begin
        reads.delete(pick);
        lines_reading[read.line] = 1'b0;
      end else begin
        reads[pick] = read;
      end
    end
  endtask

  task automatic allocator_step();
    request_t request;
    found_t found;
    read_t read;
    entry_t entry;

    if (seen.alc_lookup_valid) begin
      if (cycle - accept_cycle[seen.alc_lookup_qp] - 1 < lookup_edges) begin
        lookup_edges = cycle - accept_cycle[seen.alc_lookup_qp] - 1;
      end
      request.update = 1'b0;
      request.due = cycle + longint'($urandom_range(lookup_latency, lookup_latency / 2 + 1));
      request.qp = seen.alc_lookup_qp;
      request.type_code = seen.alc_lookup_type;
      request.line = int'(seen.alc_lookup_line);
      requests.push_back(request);
      if (lines_reading[seen.alc_lookup_line]) begin
        fail($sformatf("lookup on line %0d, which still has a read", seen.alc_lookup_line));
      end
      lines_reading[seen.alc_lookup_line] = 1'b1;
    end
    if (seen.alc_update_valid) begin
      request.update = 1'b1;
      request.due = cycle + longint'($urandom_range(4, 1));
      request.qp = seen.alc_update_qp;
      request.type_code = seen.alc_update_type;
      request.slot = seen.alc_update_slot;
      request.class_code = seen.alc_update_class;
      request.error = seen.alc_update_error;
      requests.push_back(request);
    end
    if (seen.alc_alloc_valid) begin
      grant_due.push_back(cycle + longint'($urandom_range(6, 1)));
      alloc_classes.push_back(seen.alc_alloc_class);
      if (spill_order.size() == 0) begin
        fail("address request with no spill");
      end else begin
        slot_version[32'(next_slot * 8)] = spill_order.pop_front();
      end
      next_slot++;
    end

    // lookups and updates are applied in arrival order
    if (requests.size() > 0 && requests[0].due <= cycle) begin
      request = requests.pop_front();
      if (request.update) begin
        entry.valid = 1'b1;
        entry.slot = request.slot;
        entry.class_code = request.class_code;
        entry.type_code = request.type_code;
        entry.failed = request.error;
        pointer[request.qp] = entry;
        if (request.error) begin
          failed_version[slot_version[request.slot]] = 1'b1;
        end
        if (!slot_version.exists(request.slot) || versions[slot_version[request.slot]].qp != request.qp) begin
          fail("pointer update for the wrong queue pair");
        end
        ack_due.push_back(cycle + longint'($urandom_range(4, 1)));
        update_owed++;
      end else begin
        found.line = request.line;
        found.due = cycle + 1;
        found.error_beat = -1;
        if (!pointer.exists(request.qp)) begin
          found.status = FILL_MISS;
        end else if (pointer[request.qp].failed) begin
          found.status = FILL_ERROR;
        end else if (pointer[request.qp].type_code != request.type_code) begin
          found.status = FILL_TYPE;
        end else begin
          found.status = FILL_OK;
          found.class_code = pointer[request.qp].class_code;
          found.addr = {IMAGE_BASE, pointer[request.qp].slot[31:1]};
          if (odds(read_error_pct)) begin
            found.error_beat = error_on_last ? int'(found.class_code[2:1]) : $urandom_range(int'(found.class_code[2:1]));
            if (open_fill.exists(request.qp)) begin
              open_fill[request.qp].read_error = 1'b1;
            end
          end
        end
        if (found.status != FILL_OK) begin
          lines_reading[request.line] = 1'b0;
        end
        founds.push_back(found);
        lookup_owed++;
      end
    end

    alc_found_valid <= 1'b0;
    if (founds.size() > 0 && founds[0].due <= cycle) begin
      found = founds.pop_front();
      alc_found_valid <= 1'b1;
      alc_found_line <= 4'(found.line);
      alc_found_status <= found.status;
      alc_found_class <= found.class_code;
      if (found.status == FILL_OK) begin
        read.line = found.line;
        read.addr = found.addr;
        read.beats = int'(found.class_code[2:1]) + 1;
        read.sent = 0;
        read.due = cycle + 2 + longint'($urandom_range(read_latency));
        read.error_beat = found.error_beat;
        reads.push_back(read);
      end
    end

    alc_grant_valid <= 1'b0;
    if (grant_due.size() > 0 && grant_due[0] <= cycle) begin
      void'(grant_due.pop_front());
      alc_grant_valid <= 1'b1;
      alc_grant_slot <= 32'(next_slot_granted * 8);
      burst_class[{IMAGE_BASE, 31'(next_slot_granted * 4)}] = alloc_classes.pop_front();
      next_slot_granted++;
      alloc_owed++;
    end

    alc_ack_valid <= 1'b0;
    if (ack_due.size() > 0 && ack_due[0] <= cycle) begin
      void'(ack_due.pop_front());
      alc_ack_valid <= 1'b1;
    end

    alc_lookup_credit <= 1'b0;
    if (lookup_owed > 0) begin
      alc_lookup_credit <= 1'b1;
      lookup_owed--;
    end
    alc_update_credit <= 1'b0;
    if (update_owed > 0) begin
      alc_update_credit <= 1'b1;
      update_owed--;
    end
    alc_alloc_credit <= 1'b0;
    if (alloc_owed > 0) begin
      alc_alloc_credit <= 1'b1;
      alloc_owed--;
    end
  endtask

  int next_slot_granted;
  logic [2:0] alloc_classes[$];
  logic [2:0] burst_class [logic [57:0]];

  task automatic spill_step();
    version_t version;
    spill_allowance = spill_allowance >= 8 * BEAT_CYCLES ? 8 * BEAT_CYCLES : spill_allowance + 1;
    if (spill_valid && seen.spill_ready) begin
      if (spill_allowance < BEAT_CYCLES) begin
        fail($sformatf("spill beat beyond eight ahead of one every %0d cycles", BEAT_CYCLES));
      end
      spill_allowance = spill_allowance < BEAT_CYCLES ? 0 : spill_allowance - BEAT_CYCLES;
      if (drain_watch && spill_beat == 0) begin
        drain_spills++;
      end
      spill_beat++;
      if (spill_beat == 4) begin
        version.qp = spill_qp;
        version.type_code = spill_type;
        version.data = spill_context;
        versions.push_back(version);
        latest[spill_qp] = versions.size() - 1;
        spill_order.push_back(versions.size() - 1);
        spills_done++;
        spill_beat = 0;
        spill_active = 1'b0;
      end
    end

    // valid stays up until its beat is taken
    if (!(spill_valid && !seen.spill_ready)) begin
      spill_valid <= 1'b0;
      if (spill_active) begin
        if (odds(spill_beat_pct)) begin
          spill_valid <= 1'b1;
          spill_data <= spill_context[512*spill_beat +: 512];
        end
      end else if (directed_spills.size() > 0 || (traffic_on && odds(spill_pct))) begin
        spill_context = random_context();
        spill_active = 1'b1;
        spill_valid <= 1'b1;
        spill_qp <= directed_spills.size() > 0 ? directed_spills.pop_front() : qp_pool[$urandom_range(qp_pool.size() - 1)];
        spill_type <= 4'($urandom_range(sparse_contexts || small_images ? TYPES - 1 : 13));
        spill_data <= spill_context[511:0];
      end
    end
  endtask

  task automatic fill_step();
    expect_t expectation;
    logic [23:0] qp;
    if (fillreq_valid && seen.fillreq_ready) begin
      if (request_seen && cycle - last_request < REQUEST_CYCLES) begin
        fail($sformatf("fill request accepted %0d cycles after the one before", cycle - last_request));
      end
      last_request = cycle;
      request_seen = 1'b1;
      expectation.valid = latest.exists(fillreq_qp);
      expectation.version = expectation.valid ? latest[fillreq_qp] : -1;
      expectation.type_code = fillreq_type;
      expectation.read_error = 1'b0;
      open_fill[fillreq_qp] = expectation;
      accept_cycle[fillreq_qp] = cycle;
      fills_sent++;
    end
    if (!(fillreq_valid && !seen.fillreq_ready)) begin
      fillreq_valid <= 1'b0;
      if (directed_fills.size() > 0) begin
        qp = directed_fills.pop_front();
        fillreq_valid <= 1'b1;
        fillreq_qp <= qp;
        fillreq_type <= latest.exists(qp) ? versions[latest[qp]].type_code : 4'd0;
      end else if (traffic_on && odds(fill_pct)) begin
        qp = qp_pool[$urandom_range(qp_pool.size() - 1)];
        // back to back, a queue pair with a fill open is passed over rather than leaving a gap
        for (int tries = 0; back_to_back && tries < 16 && (open_fill.exists(qp) || (fillreq_valid && fillreq_qp == qp));
             tries++) begin
          qp = qp_pool[$urandom_range(qp_pool.size() - 1)];
        end
        if (!open_fill.exists(qp) && !(fillreq_valid && fillreq_qp == qp)) begin
          fillreq_valid <= 1'b1;
          fillreq_qp <= qp;
          if (latest.exists(qp) && odds(type_match_pct)) begin
            fillreq_type <= versions[latest[qp]].type_code;
          end else begin
            fillreq_type <= 4'($urandom_range(13));
          end
        end
      end
    end
  endtask

  // fill responses against the newest spill accepted before the request
  logic [2047:0] fill_context;

  task automatic response_step();
    expect_t expectation;
    version_t version;
    bit ok_allowed;
    bit error_allowed;
    fill_allowance = fill_allowance >= 4 * BEAT_CYCLES ? 4 * BEAT_CYCLES : fill_allowance + 1;
    if (seen.fill_valid && fill_ready && seen.fill_status == FILL_OK) begin
      if (fill_allowance < BEAT_CYCLES) begin
        fail($sformatf("fill data beat beyond four ahead of one every %0d cycles", BEAT_CYCLES));
      end
      fill_allowance = fill_allowance < BEAT_CYCLES ? 0 : fill_allowance - BEAT_CYCLES;
    end
    if (seen.fill_valid && fill_ready) begin
      if (!open_fill.exists(seen.fill_qp)) begin
        fail($sformatf("fill response for queue pair %h that has no request", seen.fill_qp));
      end else if (fill_beat == 0 && seen.fill_status != FILL_OK) begin
        expectation = open_fill[seen.fill_qp];
        if (!expectation.valid) begin
          if (seen.fill_status != FILL_MISS) begin
            fail($sformatf("qp %h: status %0d, expected MISS", seen.fill_qp, seen.fill_status));
          end
        end else begin
          version = versions[expectation.version];
          error_allowed = expectation.read_error || failed_version.exists(expectation.version);
          if (seen.fill_status == FILL_TYPE && version.type_code == expectation.type_code) begin
            fail($sformatf("qp %h: TYPE for a matching type", seen.fill_qp));
          end
          if (seen.fill_status == FILL_ERROR && !error_allowed) begin
            fail($sformatf("qp %h: ERROR without an error", seen.fill_qp));
          end
          if (seen.fill_status == FILL_MISS) begin
            fail($sformatf("qp %h: MISS for a spilled queue pair", seen.fill_qp));
          end
        end
        if (seen.fill_data != '0) begin
          fail("data with a status other than OK");
        end
        if (seen.fill_type != open_fill[seen.fill_qp].type_code) begin
          fail("fill type differs from the request");
        end
        open_fill.delete(seen.fill_qp);
        fills_done++;
      end else begin
        fill_context[512*fill_beat +: 512] = seen.fill_data;
        fill_beat++;
        if (fill_beat == 4) begin
          fill_beat = 0;
          expectation = open_fill[seen.fill_qp];
          if (!expectation.valid) begin
            fail($sformatf("qp %h: OK for a queue pair never spilled", seen.fill_qp));
          end else begin
            version = versions[expectation.version];
            ok_allowed = version.type_code == expectation.type_code && !expectation.read_error;
            if (!ok_allowed) begin
              fail($sformatf("qp %h: OK where %s was due", seen.fill_qp, expectation.read_error ? "ERROR" : "TYPE"));
            end else if (fill_context != version.data) begin
              fail($sformatf("qp %h: data differ from spill %0d", seen.fill_qp, expectation.version));
            end
          end
          open_fill.delete(seen.fill_qp);
          fills_done++;
          fills_ok++;
        end
      end
    end
    fill_ready <= fill_hold ? 1'b0 : (odds(fill_ready_pct) ? 1'b1 : 1'b0);
  endtask

  // configuration bus
  task automatic cfg_read(input logic [15:0] address, output logic [31:0] value, output bit answered);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address[15:2];
    for (int c = 0; c < 4; c++) begin
      @(negedge clk);
      cfg_valid = 1'b0;
      if (c == 1) begin
        answered = cfg_rvalid;
        value = cfg_rdata;
      end else if (cfg_rvalid || cfg_rdata != '0) begin
        fail($sformatf("read data %0d cycles after the request", c));
      end
    end
  endtask

  task automatic cfg_write_word(input logic [15:0] address, input logic [31:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address[15:2];
    cfg_wdata = value;
    for (int c = 0; c < 4; c++) begin
      @(negedge clk);
      cfg_valid = 1'b0;
      busy_seen[c] = cfg_busy;
    end
    while (cfg_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input bit answer);
    logic [31:0] data;
    bit answered;
    cfg_read(address, data, answered);
    if (answered != answer) begin
      fail($sformatf("read of %h answered %0d", address, answered));
    end else if (answer && data != value) begin
      fail($sformatf("read of %h gave %h, expected %h", address, data, value));
    end
  endtask

  // every beat of every type's template set to one repeated word
  task automatic write_templates(input logic [31:0] word);
    for (int j = 0; j < 16; j++) begin
      cfg_write_word(16'h1000 + 16'(4 * j), word);
    end
    for (int t = 0; t < TYPES; t++) begin
      for (int b = 0; b < 4; b++) begin
        cfg_write_word(16'h1040, 32'(16 * b + t));
      end
    end
  endtask

  task automatic setup(input bit with_templates = 1'b1);
    for (int t = 0; t < TYPES; t++) begin
      cfg_write_word(16'h1080 + 16'(8 * t), 32'hffff_ffff);
      cfg_write_word(16'h1084 + 16'(8 * t), 32'hffff_ffff);
    end
    cfg_write_word(16'h0014, 32'(IMAGE_BASE));
    if (with_templates) begin
      write_templates(32'h0);
    end
  endtask

  task automatic reset_lane();
    rst_n = 1'b0;
    traffic_on = 1'b0;
    fill_hold = 1'b0;
    cfg_valid = 1'b0;
    repeat (4) @(negedge clk);
    bursts.delete();
    responses.delete();
    reads.delete();
    requests.delete();
    grant_due.delete();
    ack_due.delete();
    founds.delete();
    pointer.delete();
    memory.delete();
    versions.delete();
    latest.delete();
    failed_version.delete();
    slot_version.delete();
    spill_order.delete();
    open_fill.delete();
    directed_fills.delete();
    directed_spills.delete();
    w_beat = 0;
    aw_owed = 0;
    w_owed = 0;
    lookup_owed = 0;
    update_owed = 0;
    alloc_owed = 0;
    next_slot = 0;
    next_slot_granted = 0;
    alloc_classes.delete();
    burst_class.delete();
    lines_reading = '0;
    spill_beat = 0;
    spill_active = 1'b0;
    fill_beat = 0;
    spills_done = 0;
    fills_sent = 0;
    fills_done = 0;
    fills_ok = 0;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // wait until every fill is answered and the lane is idle
  task automatic settle(input int limit);
    int waited;
    traffic_on = 1'b0;
    fill_hold = 1'b0;
    fill_ready_pct = 100;
    waited = 0;
    while ((open_fill.size() != 0 || directed_spills.size() != 0 || spill_valid || fillreq_valid || !idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("lane not idle after %0d cycles, %0d fills open", limit, open_fill.size()));
    end
  endtask

  task automatic run_random();
    traffic_on = 1'b1;
    repeat (traffic_cycles) @(negedge clk);
    settle(20000);
  endtask

  // 16 misses with the fill port held, then a spill must still get through
  task automatic run_misses();
    int waited;
    int spills_before;
    for (int i = 0; i < 17; i++) begin
      directed_spills.push_back(24'h100000 + 24'(i * 977));
    end
    settle(5000);
    fill_hold = 1'b1;
    for (int i = 0; i < 17; i++) begin
      directed_fills.push_back(24'h100000 + 24'(i * 977));
    end
    repeat (17 * REQUEST_CYCLES + 100) @(negedge clk);
    if (fills_sent != 16) begin
      fail($sformatf("%0d of 17 fill requests accepted, expected 16", fills_sent));
    end
    if (dut.u_lines.fill_count != 5'(FILL_LINES_MAX)) begin
      fail($sformatf("%0d lines held by fills, expected %0d", dut.u_lines.fill_count, FILL_LINES_MAX));
    end
    spills_before = spills_done;
    spill_pct = 100;
    fill_pct = 0;
    traffic_on = 1'b1;
    waited = 0;
    while (spills_done < spills_before + 3 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    traffic_on = 1'b0;
    if (spills_done < spills_before + 3) begin
      fail("spills stalled while fills held the lines");
    end
    repeat (50) @(negedge clk);
    settle(5000);
  endtask

  // hits held at the fill port while their lines are acknowledged and reused
  task automatic run_stall_ack();
    int count;
    fill_hold = 1'b1;
    write_latency = 20;
    for (int i = 0; i < 3; i++) begin
      count = spills_done;
      directed_spills.push_back(qp_pool[i]);
      while (spills_done == count) begin
        @(negedge clk);
      end
      directed_fills.push_back(qp_pool[i]);
    end
    for (int i = 0; i < 40; i++) begin
      directed_spills.push_back(24'h200000 + 24'(i));
    end
    repeat (600) @(negedge clk);
    settle(20000);
  endtask

  // a missed fill that waits for a lookup credit holds back the update of a later spill
  task automatic run_order();
    int count;
    lookup_latency = 150;
    directed_fills.push_back(24'h300001);
    directed_fills.push_back(24'h300002);
    directed_fills.push_back(24'h300003);
    while (fills_sent < 3) begin
      @(negedge clk);
    end
    count = spills_done;
    directed_spills.push_back(24'h300003);
    while (spills_done == count) begin
      @(negedge clk);
    end
    settle(5000);
  endtask

  // sparse contexts compress against the zero templates that reset leaves, so none is stored raw
  task automatic check_sparse_spills(input string when);
    logic [31:0] raw;
    bit answered;
    sparse_contexts = 1'b1;
    for (int i = 0; i < 4; i++) begin
      directed_spills.push_back(24'h400000 + 24'(i));
    end
    settle(2000);
    for (int i = 0; i < 4; i++) begin
      directed_fills.push_back(24'h400000 + 24'(i));
    end
    repeat (4 * REQUEST_CYCLES + 20) @(negedge clk);
    settle(2000);
    sparse_contexts = 1'b0;
    cfg_read(16'h020c, raw, answered);
    if (raw !== 32'h0 || fills_ok != 4) begin
      fail($sformatf("%s: RAW_SPILLS %h and %0d of 4 fills with data, templates not zero", when, raw, fills_ok));
    end
  endtask

  // templates and masks are zero after reset, from power-up and after earlier writes
  task automatic run_reset_templates();
    check_sparse_spills("after power-up");
    reset_lane();
    write_templates(32'ha5a5_a5a5);
    reset_lane();
    expect_read(16'h1080, 32'h0, 1'b1);
    setup(1'b0);
    check_sparse_spills("after template writes and a reset");
  endtask

  // drain stops new spills and fill requests, and the lane goes idle
  task automatic run_drain();
    int fills_before;
    traffic_on = 1'b1;
    repeat (500) @(negedge clk);
    drain = 1'b1;
    repeat (4) @(negedge clk);
    fills_before = fills_sent;
    drain_spills = 0;
    drain_watch = 1'b1;
    repeat (300) @(negedge clk);
    drain_watch = 1'b0;
    if (fills_sent != fills_before) begin
      fail("fill request accepted during drain");
    end
    if (drain_spills != 0) begin
      fail("spill started during drain");
    end
    traffic_on = 1'b0;
    fill_ready_pct = 100;
    while ((open_fill.size() != 0 || spill_beat != 0 || !idle) && drain_spills < 5000) begin
      @(negedge clk);
      drain_spills++;
    end
    if (!idle) begin
      fail("lane not idle under drain");
    end
    drain = 1'b0;
    traffic_on = 1'b1;
    repeat (300) @(negedge clk);
    settle(5000);
  endtask

  // contexts taken in a window, each way, as a share of one every 256/LANE_BYTES cycles
  task automatic measure_rate(input string phase, input bit spills_due, input bit fills_due);
    localparam int WARMUP = 200;
    localparam int WINDOW = 2000;
    int spills_before;
    int fills_before;
    real spill_rate;
    real fill_rate;
    spill_pct = spills_due ? 100 : 0;
    fill_pct = fills_due ? 100 : 0;
    traffic_on = 1'b1;
    repeat (WARMUP) @(negedge clk);
    spills_before = spills_done;
    fills_before = fills_sent;
    repeat (WINDOW) @(negedge clk);
    spill_rate = 100.0 * REQUEST_CYCLES * (spills_done - spills_before) / WINDOW;
    fill_rate = 100.0 * REQUEST_CYCLES * (fills_sent - fills_before) / WINDOW;
    settle(20000);
    $display("rate at LANE_BYTES %0d, %s: spills %0.1f%%, fills %0.1f%%", LANE_BYTES, phase, spill_rate, fill_rate);
    if (spills_due && spill_rate < 95.0) begin
      fail($sformatf("%s: spills at %0.1f%% of one context every %0d cycles", phase, spill_rate, REQUEST_CYCLES));
    end
    if (fills_due && fill_rate < 95.0) begin
      fail($sformatf("%s: fills at %0.1f%% of one context every %0d cycles", phase, fill_rate, REQUEST_CYCLES));
    end
  endtask

  // 40 stored queue pairs with images of classes 1 to 3, offered back to back against quick answers
  task automatic run_rate();
    logic [23:0] saved_pool[$];
    saved_pool = qp_pool;
    qp_pool.delete();
    for (int i = 0; i < 40; i++) begin
      qp_pool.push_back(24'h500000 + 24'(i * 131));
    end
    small_images = 1'b1;
    back_to_back = 1'b1;
    type_match_pct = 100;
    spill_beat_pct = 100;
    aw_credit_pct = 100;
    w_credit_pct = 100;
    read_beat_pct = 100;
    fill_ready_pct = 100;
    foreach (qp_pool[i]) begin
      directed_spills.push_back(qp_pool[i]);
    end
    settle(20000);
    measure_rate("fills alone", 1'b0, 1'b1);
    measure_rate("spills alone", 1'b1, 1'b0);
    measure_rate("both ways", 1'b1, 1'b1);
    qp_pool = saved_pool;
  endtask

  // counters against the traffic since the last reset
  task automatic check_counters(input bit hits_due);
    logic [31:0] value;
    bit answered;
    expect_read(16'h0200, 32'(spills_done), 1'b1);
    expect_read(16'h0204, 32'(fills_done), 1'b1);
    cfg_read(16'h0208, value, answered);
    if (value > 32'(fills_done) || (hits_due && value == 0)) begin
      fail($sformatf("FILL_HITS %0d of %0d fills", value, fills_done));
    end
    cfg_read(16'h020c, value, answered);
    if (value > 32'(spills_done)) begin
      fail($sformatf("RAW_SPILLS %0d of %0d spills", value, spills_done));
    end
    $display("%s: spills %0d, fills %0d, fills with data %0d", test_name, spills_done, fills_done, fills_ok);
  endtask

  task automatic check_config();
    expect_read(16'h10a8, 32'hffff_ffff, 1'b1);
    cfg_write_word(16'h108c, 32'h1234_5678);
    expect_read(16'h108c, 32'h1234_5678, 1'b1);
    expect_read(16'h1000, 32'h0, 1'b1);
    expect_read(16'h1040, 32'h0, 1'b1);
    expect_read(16'h10e0, 32'h0, 1'b1);
    expect_read(16'h0210, 32'h0, 1'b1);
    expect_read(16'h0240, 32'h0, 1'b0);
    expect_read(16'h0014, 32'h0, 1'b0);
    expect_read(16'h0100, 32'h0, 1'b0);
    for (int j = 0; j < 16; j++) begin
      cfg_write_word(16'h1000 + 16'(4 * j), 32'h0);
    end
    cfg_write_word(16'h1040, 32'h0000_0013);
    if (busy_seen[1:0] != 2'b10) begin
      fail($sformatf("cfg_busy %b after a template write", busy_seen));
    end
    cfg_write_word(16'h1040, 32'h0000_000c);
    if (busy_seen != 4'b0000) begin
      fail("cfg_busy after a template write of a reserved type");
    end
    lane_id = 2'd2;
    expect_read(16'h10a8, 32'h0, 1'b0);
    expect_read(16'h0288, 32'h0, 1'b1);
    expect_read(16'h0208, 32'h0, 1'b0);
    lane_id = 2'd0;
    setup();
  endtask

  task automatic begin_test(input string name, input bit with_templates = 1'b1);
    test_name = name;
    reset_lane();
    setup(with_templates);
    read_latency = 10;
    write_latency = 10;
    lookup_latency = 4;
    fill_ready_pct = 80;
    spill_pct = 30;
    fill_pct = 30;
    read_error_pct = 0;
    write_error_pct = 0;
    error_on_last = 1'b0;
    aw_credit_pct = 60;
    w_credit_pct = 70;
    read_beat_pct = 80;
    spill_beat_pct = 85;
    type_match_pct = 90;
    small_images = 1'b0;
    back_to_back = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", traffic_cycles)) begin
      traffic_cycles = 20000;
    end
    void'($urandom(seed));
    lane_id = 2'd0;
    drain = 1'b0;
    cycle = 0;
    errors = 0;
    cfg_valid = 1'b0;
    for (int i = 0; i < 12; i++) begin
      qp_pool.push_back(24'($urandom()));
    end

    if (test == "all" || test == "reset_templates") begin
      begin_test("reset_templates", 1'b0);
      run_reset_templates();
      check_counters(1'b0);
    end

    if (test == "all" || test == "config") begin
      begin_test("config");
      check_config();
    end

    if (test == "all" || test == "random") begin
      begin_test("random");
      read_error_pct = 2;
      write_error_pct = 2;
      run_random();
      check_counters(1'b1);
    end

    if (test == "all" || test == "slow") begin
      begin_test("slow");
      read_latency = 30;
      write_latency = 30;
      fill_ready_pct = 40;
      spill_pct = 40;
      fill_pct = 40;
      run_random();
      check_counters(1'b1);
    end

    if (test == "all" || test == "late_error") begin
      begin_test("late_error");
      read_latency = 6;
      write_latency = 6;
      fill_ready_pct = 50;
      spill_pct = 20;
      fill_pct = 50;
      read_error_pct = 40;
      error_on_last = 1'b1;
      run_random();
      check_counters(1'b0);
    end

    if (test == "all" || test == "misses") begin
      begin_test("misses");
      read_latency = 4;
      write_latency = 4;
      run_misses();
      check_counters(1'b0);
    end

    if (test == "all" || test == "drain") begin
      begin_test("drain");
      run_drain();
      check_counters(1'b0);
    end

    if (test == "all" || test == "order") begin
      begin_test("order");
      lookup_edges = 1000;
      run_order();
      $display("order: fewest edges from a fill request to its lookup %0d", lookup_edges);
      if (lookup_edges != 1) begin
        fail("a miss without a wait took more than one edge to its lookup");
      end
      check_counters(1'b0);
    end

    if (test == "all" || test == "stall_ack") begin
      begin_test("stall_ack");
      read_latency = 4;
      fill_ready_pct = 100;
      pinned_acked = 0;
      run_stall_ack();
      check_counters(1'b1);
      if (pinned_acked == 0) begin
        fail("no hit waited on an acknowledged line");
      end
    end

    if (test == "all" || test == "rate") begin
      begin_test("rate");
      read_latency = 10;
      write_latency = 10;
      lookup_latency = 10;
      run_rate();
      check_counters(1'b1);
    end

    if (errors != 0) begin
      $display("FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  // a waiting hit keeps its acknowledged line
  always @(negedge clk) begin
    if (rst_n && dut.pin_valid && dut.u_lines.acked[dut.hit_line]) begin
      pinned_acked++;
    end
  end

  // fills never hold more than their lines
  always @(negedge clk) begin
    if (rst_n && dut.u_lines.fill_count + 5'(dut.u_lines.copy_hit) + 5'(dut.pin_valid) > 5'(FILL_LINES_MAX)) begin
      fail("fills hold more than their lines");
    end
  end

  initial begin
    #4000000;
    $display("timeout");
    $fatal(1);
  end

endmodule
