module ccc_alloc_tb;
  import ccc_pkg::*;

  localparam logic [57:0] TABLE_LINE = 58'h0000_0040_0000;
  localparam logic [26:0] IMAGE_BASE = 27'h0000_123;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane side
  logic [3:0]       lane_alloc_valid = '0;
  logic [3:0][2:0]  lane_alloc_class = '0;
  logic [3:0]       lane_alloc_credit;
  logic [3:0]       lane_grant_valid;
  logic [3:0][31:0] lane_grant_slot;
  logic [3:0]       lane_lookup_valid = '0;
  logic [3:0][23:0] lane_lookup_qp = '0;
  logic [3:0][3:0]  lane_lookup_type = '0;
  logic [3:0][3:0]  lane_lookup_line = '0;
  logic [3:0]       lane_lookup_credit;
  logic [3:0]       lane_found_valid;
  logic [3:0][3:0]  lane_found_line;
  logic [3:0][1:0]  lane_found_status;
  logic [3:0][2:0]  lane_found_class;
  logic [3:0]       lane_update_valid = '0;
  logic [3:0][23:0] lane_update_qp = '0;
  logic [3:0][31:0] lane_update_slot = '0;
  logic [3:0][2:0]  lane_update_class = '0;
  logic [3:0][3:0]  lane_update_type = '0;
  logic [3:0]       lane_update_error = '0;
  logic [3:0]       lane_update_credit;
  logic [3:0]       lane_ack_valid;

  // memory side
  logic [1:0]         mem_ar_valid;
  logic [1:0][57:0]   mem_ar_addr;
  logic [1:0][1:0]    mem_ar_len;
  logic [1:0][7:0]    mem_ar_id;
  logic [1:0]         mem_ar_credit = '0;
  logic [1:0]         mem_wr_valid;
  logic [1:0][57:0]   mem_wr_addr;
  logic [1:0][7:0]    mem_wr_id;
  logic [1:0][511:0]  mem_wr_data;
  logic [1:0][63:0]   mem_wr_strb;
  logic [1:0]         mem_wr_credit = '0;
  logic [1:0]         mem_b_valid = '0;
  logic [1:0][5:0]    mem_b_id = '0;
  logic [1:0]         mem_b_kind = '0;
  logic [1:0][1:0]    mem_b_resp = '0;
  logic [1:0]         mem_r_valid = '0;
  logic [1:0][5:0]    mem_r_id = '0;
  logic [1:0]         mem_r_kind = '0;
  logic [1:0][511:0]  mem_r_data = '0;
  logic [1:0][1:0]    mem_r_resp = '0;
  logic [1:0]         mem_done_valid = '0;
  logic [1:0][5:0]    mem_done_id = '0;

  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [13:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        cfg_busy;
  logic        drain = 1'b0;
  logic        idle;
  logic        drained;
  logic        err_write;
  logic        err_read;
  logic        err_misaligned;
  logic        err_stack_empty;
  logic [7:0]  scan_out;

  ccc_alloc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .lane0_alloc_valid   (lane_alloc_valid[0]),
    .lane0_alloc_class   (lane_alloc_class[0]),
    .lane0_alloc_credit  (lane_alloc_credit[0]),
    .lane0_grant_valid   (lane_grant_valid[0]),
    .lane0_grant_slot    (lane_grant_slot[0]),
    .lane0_lookup_valid  (lane_lookup_valid[0]),
    .lane0_lookup_qp     (lane_lookup_qp[0]),
    .lane0_lookup_type   (lane_lookup_type[0]),
    .lane0_lookup_line   (lane_lookup_line[0]),
    .lane0_lookup_credit (lane_lookup_credit[0]),
    .lane0_found_valid   (lane_found_valid[0]),
    .lane0_found_line    (lane_found_line[0]),
    .lane0_found_status  (lane_found_status[0]),
    .lane0_found_class   (lane_found_class[0]),
    .lane0_update_valid  (lane_update_valid[0]),
    .lane0_update_qp     (lane_update_qp[0]),
    .lane0_update_slot   (lane_update_slot[0]),
    .lane0_update_class  (lane_update_class[0]),
    .lane0_update_type   (lane_update_type[0]),
    .lane0_update_error  (lane_update_error[0]),
    .lane0_update_credit (lane_update_credit[0]),
    .lane0_ack_valid     (lane_ack_valid[0]),
    .lane1_alloc_valid   (lane_alloc_valid[1]),
    .lane1_alloc_class   (lane_alloc_class[1]),
    .lane1_alloc_credit  (lane_alloc_credit[1]),
    .lane1_grant_valid   (lane_grant_valid[1]),
    .lane1_grant_slot    (lane_grant_slot[1]),
    .lane1_lookup_valid  (lane_lookup_valid[1]),
    .lane1_lookup_qp     (lane_lookup_qp[1]),
    .lane1_lookup_type   (lane_lookup_type[1]),
    .lane1_lookup_line   (lane_lookup_line[1]),
    .lane1_lookup_credit (lane_lookup_credit[1]),
    .lane1_found_valid   (lane_found_valid[1]),
    .lane1_found_line    (lane_found_line[1]),
    .lane1_found_status  (lane_found_status[1]),
    .lane1_found_class   (lane_found_class[1]),
    .lane1_update_valid  (lane_update_valid[1]),
    .lane1_update_qp     (lane_update_qp[1]),
    .lane1_update_slot   (lane_update_slot[1]),
    .lane1_update_class  (lane_update_class[1]),
    .lane1_update_type   (lane_update_type[1]),
    .lane1_update_error  (lane_update_error[1]),
    .lane1_update_credit (lane_update_credit[1]),
    .lane1_ack_valid     (lane_ack_valid[1]),
    .lane2_alloc_valid   (lane_alloc_valid[2]),
    .lane2_alloc_class   (lane_alloc_class[2]),
    .lane2_alloc_credit  (lane_alloc_credit[2]),
    .lane2_grant_valid   (lane_grant_valid[2]),
    .lane2_grant_slot    (lane_grant_slot[2]),
    .lane2_lookup_valid  (lane_lookup_valid[2]),
    .lane2_lookup_qp     (lane_lookup_qp[2]),
    .lane2_lookup_type   (lane_lookup_type[2]),
    .lane2_lookup_line   (lane_lookup_line[2]),
    .lane2_lookup_credit (lane_lookup_credit[2]),
    .lane2_found_valid   (lane_found_valid[2]),
    .lane2_found_line    (lane_found_line[2]),
    .lane2_found_status  (lane_found_status[2]),
    .lane2_found_class   (lane_found_class[2]),
    .lane2_update_valid  (lane_update_valid[2]),
    .lane2_update_qp     (lane_update_qp[2]),
    .lane2_update_slot   (lane_update_slot[2]),
    .lane2_update_class  (lane_update_class[2]),
    .lane2_update_type   (lane_update_type[2]),
    .lane2_update_error  (lane_update_error[2]),
    .lane2_update_credit (lane_update_credit[2]),
    .lane2_ack_valid     (lane_ack_valid[2]),
    .lane3_alloc_valid   (lane_alloc_valid[3]),
    .lane3_alloc_class   (lane_alloc_class[3]),
    .lane3_alloc_credit  (lane_alloc_credit[3]),
    .lane3_grant_valid   (lane_grant_valid[3]),
    .lane3_grant_slot    (lane_grant_slot[3]),
    .lane3_lookup_valid  (lane_lookup_valid[3]),
    .lane3_lookup_qp     (lane_lookup_qp[3]),
    .lane3_lookup_type   (lane_lookup_type[3]),
    .lane3_lookup_line   (lane_lookup_line[3]),
    .lane3_lookup_credit (lane_lookup_credit[3]),
    .lane3_found_valid   (lane_found_valid[3]),
    .lane3_found_line    (lane_found_line[3]),
    .lane3_found_status  (lane_found_status[3]),
    .lane3_found_class   (lane_found_class[3]),
    .lane3_update_valid  (lane_update_valid[3]),
    .lane3_update_qp     (lane_update_qp[3]),
    .lane3_update_slot   (lane_update_slot[3]),
    .lane3_update_class  (lane_update_class[3]),
    .lane3_update_type   (lane_update_type[3]),
    .lane3_update_error  (lane_update_error[3]),
    .lane3_update_credit (lane_update_credit[3]),
    .lane3_ack_valid     (lane_ack_valid[3]),
    .mem0_ar_valid   (mem_ar_valid[0]),
    .mem0_ar_addr    (mem_ar_addr[0]),
    .mem0_ar_len     (mem_ar_len[0]),
    .mem0_ar_id      (mem_ar_id[0]),
    .mem0_ar_credit  (mem_ar_credit[0]),
    .mem0_wr_valid   (mem_wr_valid[0]),
    .mem0_wr_addr    (mem_wr_addr[0]),
    .mem0_wr_id      (mem_wr_id[0]),
    .mem0_wr_data    (mem_wr_data[0]),
    .mem0_wr_strb    (mem_wr_strb[0]),
    .mem0_wr_credit  (mem_wr_credit[0]),
    .mem0_b_valid    (mem_b_valid[0]),
    .mem0_b_id       (mem_b_id[0]),
    .mem0_b_kind     (mem_b_kind[0]),
    .mem0_b_resp     (mem_b_resp[0]),
    .mem0_r_valid    (mem_r_valid[0]),
    .mem0_r_id       (mem_r_id[0]),
    .mem0_r_kind     (mem_r_kind[0]),
    .mem0_r_data     (mem_r_data[0]),
    .mem0_r_resp     (mem_r_resp[0]),
    .mem0_done_valid (mem_done_valid[0]),
    .mem0_done_id    (mem_done_id[0]),
    .mem1_ar_valid   (mem_ar_valid[1]),
    .mem1_ar_addr    (mem_ar_addr[1]),
    .mem1_ar_len     (mem_ar_len[1]),
    .mem1_ar_id      (mem_ar_id[1]),
    .mem1_ar_credit  (mem_ar_credit[1]),
    .mem1_wr_valid   (mem_wr_valid[1]),
    .mem1_wr_addr    (mem_wr_addr[1]),
    .mem1_wr_id      (mem_wr_id[1]),
    .mem1_wr_data    (mem_wr_data[1]),
    .mem1_wr_strb    (mem_wr_strb[1]),
    .mem1_wr_credit  (mem_wr_credit[1]),
    .mem1_b_valid    (mem_b_valid[1]),
    .mem1_b_id       (mem_b_id[1]),
    .mem1_b_kind     (mem_b_kind[1]),
    .mem1_b_resp     (mem_b_resp[1]),
    .mem1_r_valid    (mem_r_valid[1]),
    .mem1_r_id       (mem_r_id[1]),
    .mem1_r_kind     (mem_r_kind[1]),
    .mem1_r_data     (mem_r_data[1]),
    .mem1_r_resp     (mem_r_resp[1]),
    .mem1_done_valid (mem_done_valid[1]),
    .mem1_done_id    (mem_done_id[1]),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .cfg_busy        (cfg_busy),
    .drain           (drain),
    .idle            (idle),
    .drained         (drained),
    .err_write       (err_write),
    .err_read        (err_read),
    .err_misaligned  (err_misaligned),
    .err_stack_empty (err_stack_empty)
  );

  int errors = 0;

  // control outputs are known from the second cycle of reset on, which a
  // four-state simulator checks
  always @(posedge clk) begin
    if (cycle > 4 && $isunknown({lane_lookup_credit, lane_found_valid, lane_update_credit, lane_ack_valid, lane_alloc_credit,
                                lane_grant_valid, mem_ar_valid, mem_wr_valid, cfg_rvalid, cfg_busy, idle, drained,
                                err_write, err_read, err_misaligned, err_stack_empty})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
  end

  // memory model
  logic [511:0] memory [logic [57:0]];
  bit           poisoned [logic [57:0]];

  typedef struct {
    int          due;
    logic [7:0]  id;
    logic [57:0] addr;
  } read_t;

  typedef struct {
    int           due;
    logic [7:0]   id;
    logic [57:0]  addr;
    logic [511:0] data;
    logic [63:0]  strb;
  } write_t;

  read_t  reads [2][$];
  read_t  dones [2][$];
  write_t writes [2][$];
  int     read_delay = 10;
  int     read_jitter = 0;
  int     slow_read_line [logic [57:0]];
  int     fill_delay = 12;
  int     write_delay = 10;
  // the first table write of one watched entry is held back
  logic [57:0] watch_line = '1;
  logic [63:0] watch_strb = '0;
  int          watch_writes = 0;
  int          watch_delay = 400;
  int          watch_victims = 0;
  int          watch_qp = -1;

  always @(posedge clk) begin
    if (dut.victim_insert && int'(dut.victim_insert_qp) == watch_qp) begin
      watch_victims++;
    end
  end
  int     table_writes = 0;

  // fill reads seen at the ports, by slot for the quarantine check and by
  // lane and line for the reuse check
  int          reading [logic [30:0]];
  logic [30:0] reading_slot [64];
  bit          line_reading [64];

  // read-address credits can be held back to stall the fill reads
  bit hold_ar_credit = 1'b0;
  int ar_credit_owed [2] = '{0, 0};

  function automatic int earliest(ref read_t queue[$], input int now);
    int best;
    best = -1;
    foreach (queue[i]) begin
      if (queue[i].due <= now && (best < 0 || queue[i].due < queue[best].due)) begin
        best = i;
      end
    end
    return best;
  endfunction

  function automatic int earliest_write(ref write_t queue[$], input int now);
    int best;
    best = -1;
    foreach (queue[i]) begin
      if (queue[i].due <= now && (best < 0 || queue[i].due < queue[best].due)) begin
        best = i;
      end
    end
    return best;
  endfunction

  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      int pick;
      ar_credit_owed[k] += int'(mem_ar_valid[k]);
      mem_ar_credit[k] <= 1'b0;
      if (!hold_ar_credit && ar_credit_owed[k] > 0) begin
        mem_ar_credit[k] <= 1'b1;
        ar_credit_owed[k]--;
      end
      mem_wr_credit[k] <= mem_wr_valid[k];
      mem_r_valid[k] <= 1'b0;
      mem_b_valid[k] <= 1'b0;
      mem_done_valid[k] <= 1'b0;

      if (mem_ar_valid[k]) begin
        if (mem_ar_id[k][7:6] == ID_FILL) begin
          dones[k].push_back('{cycle + fill_delay + int'(mem_ar_len[k]), mem_ar_id[k], mem_ar_addr[k]});
          if (line_reading[mem_ar_id[k][5:0]]) begin
            $error("fill read on lane %0d line %0d before the done of its previous read", mem_ar_id[k][5:4], mem_ar_id[k][3:0]);
            errors++;
          end
          line_reading[mem_ar_id[k][5:0]] = 1'b1;
          reading_slot[mem_ar_id[k][5:0]] = mem_ar_addr[k][30:0];
          if (reading.exists(mem_ar_addr[k][30:0])) begin
            reading[mem_ar_addr[k][30:0]] += 1;
          end else begin
            reading[mem_ar_addr[k][30:0]] = 1;
          end
        end else begin
          reads[k].push_back('{cycle + (slow_read_line.exists(mem_ar_addr[k]) ? slow_read_line[mem_ar_addr[k]] : read_delay + int'($urandom_range(0, read_jitter))), mem_ar_id[k], mem_ar_addr[k]});
        end
      end
      if (mem_wr_valid[k]) begin
        if (mem_wr_addr[k] == watch_line && mem_wr_strb[k] == watch_strb) begin
          watch_writes++;
        end
        writes[k].push_back('{cycle + (mem_wr_addr[k] == watch_line && mem_wr_strb[k] == watch_strb && watch_writes == 1 ? watch_delay : write_delay),
                              mem_wr_id[k], mem_wr_addr[k], mem_wr_data[k], mem_wr_strb[k]});
        if (mem_wr_id[k][7:6] == ID_TABLE) begin
          table_writes++;
        end
      end

      pick = earliest(reads[k], cycle);
      if (pick >= 0) begin
        read_t r;
        r = reads[k][pick];
        reads[k].delete(pick);
        mem_r_valid[k] <= 1'b1;
        mem_r_id[k] <= r.id[5:0];
        mem_r_kind[k] <= r.id[6];
        mem_r_data[k] <= memory.exists(r.addr) ? memory[r.addr] : '0;
        mem_r_resp[k] <= poisoned.exists(r.addr) ? 2'b10 : 2'b00;
      end

      pick = earliest(dones[k], cycle);
      if (pick >= 0) begin
        read_t d;
        d = dones[k][pick];
        dones[k].delete(pick);
        mem_done_valid[k] <= 1'b1;
        mem_done_id[k] <= d.id[5:0];
        reading[reading_slot[d.id[5:0]]] -= 1;
        line_reading[d.id[5:0]] = 1'b0;
      end

      pick = earliest_write(writes[k], cycle);
      if (pick >= 0) begin
        write_t w;
        logic [511:0] line;
        w = writes[k][pick];
        writes[k].delete(pick);
        line = memory.exists(w.addr) ? memory[w.addr] : '0;
        for (int b = 0; b < 64; b++) begin
          if (w.strb[b]) begin
            line[8*b +: 8] = w.data[8*b +: 8];
          end
        end
        memory[w.addr] = line;
        mem_b_valid[k] <= 1'b1;
        mem_b_id[k] <= w.id[5:0];
        mem_b_kind[k] <= w.id[6];
        mem_b_resp[k] <= 2'b00;
      end
    end
  end

  // reference model of the pointer entries, applied in grant order
  typedef struct {
    bit          valid;
    bit          failed;
    logic [3:0]  ctx_type;
    logic [2:0]  size_class;
    logic [31:0] slot;
  } pointer_t;

  typedef struct {
    bit          valid;
    logic [1:0]  status;
    logic [2:0]  size_class;
    logic [31:0] slot;
  } expect_t;

  pointer_t pointers [int];
  expect_t  expected [4][16];
  logic [31:0] expected_free [$];
  logic [31:0] observed_free [$];
  int found_count = 0;
  int ack_count [4] = '{0, 0, 0, 0};
  int lookup_credits [4] = '{2, 2, 2, 2};
  int update_credits [4] = '{4, 4, 4, 4};
  bit table_error_qp [int];

  function automatic expect_t predict(int qp, logic [3:0] ctx_type);
    expect_t e;
    pointer_t p;
    e.valid = 1'b1;
    e.size_class = '0;
    e.slot = '0;
    p = '{1'b0, 1'b0, 4'd0, 3'd0, 32'd0};
    if (pointers.exists(qp)) begin
      p = pointers[qp];
    end
    if (table_error_qp.exists(qp)) begin
      e.status = FILL_ERROR;
    end else if (!p.valid) begin
      e.status = FILL_MISS;
    end else if (p.failed) begin
      e.status = FILL_ERROR;
    end else if (p.ctx_type != ctx_type) begin
      e.status = FILL_TYPE;
    end else begin
      e.status = FILL_OK;
      e.size_class = p.size_class;
      e.slot = p.slot;
    end
    return e;
  endfunction

  // lookups at the allocator's port and not yet granted, by lane
  int queued_lookup [4][$];

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (dut.lookup_grant[l]) begin
        void'(queued_lookup[l].pop_front());
      end
      if (dut.update_grant[l]) begin
        foreach (queued_lookup[l][i]) begin
          if (queued_lookup[l][i] == int'(dut.update_qp[l])) begin
            $error("update of %h granted ahead of a lookup of it that arrived first", dut.update_qp[l]);
            errors++;
          end
        end
      end
      if (lane_lookup_valid[l]) begin
        queued_lookup[l].push_back(int'(lane_lookup_qp[l]));
      end
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_lookup_credit[l]) begin
        lookup_credits[l]++;
      end
      if (lane_update_credit[l]) begin
        update_credits[l]++;
      end
      if (lane_ack_valid[l]) begin
        ack_count[l]++;
      end
      if (dut.lookup_grant[l]) begin
        expected[l][dut.lookup_line[l]] = predict(int'(dut.lookup_qp[l]), dut.lookup_type[l]);
      end
      if (dut.update_grant[l]) begin
        int qp;
        qp = int'(dut.update_qp[l]);
        if (pointers.exists(qp) && pointers[qp].valid && !pointers[qp].failed) begin
          expected_free.push_back(pointers[qp].slot);
        end
        pointers[qp] = '{1'b1, dut.update_error[l], dut.update_type[l], dut.update_class[l], dut.update_slot[l]};
      end
    end
  end

  // answers to the lanes
  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_found_valid[l]) begin
        expect_t e;
        e = expected[l][lane_found_line[l]];
        found_count++;
        if (!e.valid) begin
          $error("lane %0d line %0d: answer without a lookup", l, lane_found_line[l]);
          errors++;
        end else if (e.status != lane_found_status[l]) begin
          $error("lane %0d line %0d: status %0d, expected %0d", l, lane_found_line[l], lane_found_status[l], e.status);
          errors++;
        end else if (e.status == FILL_OK) begin
          if (!mem_ar_valid[l/2] || mem_ar_id[l/2] != {ID_FILL, 2'(l), lane_found_line[l]}) begin
            $error("lane %0d line %0d: answer OK without its read address in the same cycle", l, lane_found_line[l]);
            errors++;
          end else if (mem_ar_addr[l/2] != {IMAGE_BASE, e.slot[31:1]} || mem_ar_len[l/2] != e.size_class[2:1] || lane_found_class[l] != e.size_class) begin
            $error("lane %0d line %0d: read of %h len %0d class %0d, expected slot %h class %0d", l, lane_found_line[l], mem_ar_addr[l/2], mem_ar_len[l/2], lane_found_class[l], e.slot, e.size_class);
            errors++;
          end
        end
        expected[l][lane_found_line[l]].valid = 1'b0;
      end
    end
  end

  // frees reaching the stacks, never while a fill read of the slot is out
  always @(posedge clk) begin
    if (dut.free_valid && dut.free_ready) begin
      observed_free.push_back(dut.free_slot);
      if (reading.exists(dut.free_slot[31:1]) && reading[dut.free_slot[31:1]] > 0) begin
        $error("slot %h freed while a fill read of it is outstanding", dut.free_slot);
        errors++;
      end
    end
  end

  // an install never finds its queue pair cached
  always @(posedge clk) begin
    if (dut.u_ptrcache.g_bank[0].u_bank.installing && dut.u_ptrcache.g_bank[0].u_bank.hit ||
        dut.u_ptrcache.g_bank[1].u_bank.installing && dut.u_ptrcache.g_bank[1].u_bank.hit ||
        dut.u_ptrcache.g_bank[2].u_bank.installing && dut.u_ptrcache.g_bank[2].u_bank.hit ||
        dut.u_ptrcache.g_bank[3].u_bank.installing && dut.u_ptrcache.g_bank[3].u_bank.hit) begin
      $error("install of a queue pair that is already cached");
      errors++;
    end
  end

  // error events
  int write_errors = 0;
  int read_errors = 0;

  always @(posedge clk) begin
    if (err_write) begin
      write_errors++;
    end
    if (err_read) begin
      read_errors++;
    end
  end

  // lane requests
  task automatic tick(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic send_lookup(int lane, int qp, logic [3:0] ctx_type, logic [3:0] line);
    while (lookup_credits[lane] == 0) begin
      @(posedge clk);
    end
    lookup_credits[lane]--;
    lane_lookup_valid[lane] <= 1'b1;
    lane_lookup_qp[lane] <= 24'(qp);
    lane_lookup_type[lane] <= ctx_type;
    lane_lookup_line[lane] <= line;
    @(posedge clk);
    lane_lookup_valid[lane] <= 1'b0;
  endtask

  task automatic send_update(int lane, int qp, logic [31:0] slot, logic [2:0] size_class, logic [3:0] ctx_type, bit error);
    while (update_credits[lane] == 0) begin
      @(posedge clk);
    end
    update_credits[lane]--;
    lane_update_valid[lane] <= 1'b1;
    lane_update_qp[lane] <= 24'(qp);
    lane_update_slot[lane] <= slot;
    lane_update_class[lane] <= size_class;
    lane_update_type[lane] <= ctx_type;
    lane_update_error[lane] <= error;
    @(posedge clk);
    lane_update_valid[lane] <= 1'b0;
  endtask

  task automatic wait_quiet(int limit);
    int start;
    start = cycle;
    while (!(idle && lookup_credits[0] == 2 && lookup_credits[1] == 2 && lookup_credits[2] == 2 && lookup_credits[3] == 2 &&
             update_credits[0] == 4 && update_credits[1] == 4 && update_credits[2] == 4 && update_credits[3] == 4 &&
             dones[0].size() == 0 && dones[1].size() == 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $error("no quiet state within %0d cycles", limit);
        errors++;
        return;
      end
    end
  endtask

  task automatic cfg_access(bit write, logic [13:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int start;
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    @(posedge clk);
    start = cycle;
    cfg_valid <= 1'b0;
    rdata = '0;
    if (!write) begin
      while (!cfg_rvalid) begin
        @(posedge clk);
        if (cycle - start > 10) begin
          $error("no read data for address %h", addr);
          errors++;
          return;
        end
      end
      rdata = cfg_rdata;
    end
    tick(4);
  endtask

  logic [31:0] next_slot = 32'h0000_1000;

  function automatic logic [31:0] new_slot();
    next_slot += 32'h10;
    return next_slot;
  endfunction

  // fill-hit latency at the ports
  // a lookup on line 15 is timed from the edge that loads it into the lane's
  // output register (edge 1) to the edge that loads its read address into
  // the allocator's output register, plus the top's register and transfer.
  int probe_start [4];
  int probe_edges [4];
  int worst_edges;

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_lookup_valid[l] && lane_lookup_line[l] == 4'hF) begin
        probe_start[l] = cycle - 1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (mem_ar_valid[k] && mem_ar_id[k][7:6] == ID_FILL && mem_ar_id[k][3:0] == 4'hF) begin
        probe_edges[mem_ar_id[k][5:4]] = (cycle - 1) - probe_start[mem_ar_id[k][5:4]] + 1 + 2;
      end
    end
  end

  // reads of the allocator window are answered exactly two cycles after the
  // request is at the port, and nothing else is answered
  logic [2:0] read_asked = '0;
  int         read_answers = 0;

  always @(posedge clk) begin
    read_asked <= {read_asked[1:0], cfg_valid && !cfg_write && cfg_addr[13:6] == 8'h01};
    if (cfg_rvalid != read_asked[1]) begin
      $error("configuration read answered out of its cycle");
      errors++;
    end
    if (cfg_rvalid) begin
      read_answers++;
    end
  end

  task automatic check_log(logic [1:0] kind, logic [1:0] lane, logic [31:0] addr);
    logic [31:0] info;
    logic [31:0] value;
    cfg_access(1'b0, 14'h061, '0, info);
    cfg_access(1'b0, 14'h060, '0, value);
    if (info[1:0] != kind || info[5:4] != lane || value != addr) begin
      $error("error log kind %0d lane %0d address %h, expected kind %0d lane %0d address %h", info[1:0], info[5:4], value, kind, lane, addr);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    int qp;

    tick(3);
    rst_n <= 1'b1;
    tick(140);

    // pointer table and image base
    cfg_access(1'b1, 14'h006, {TABLE_LINE[25:0], 6'd0}, value);
    cfg_access(1'b1, 14'h007, TABLE_LINE[57:26], value);
    cfg_access(1'b1, 14'h005, {5'd0, IMAGE_BASE}, value);
    if (dut.table_base != TABLE_LINE || dut.image_base != IMAGE_BASE) begin
      $error("base addresses not taken from the configuration bus");
      errors++;
    end
    cfg_access(1'b0, 14'h070, '0, value);
    if (value != 0) begin
      $error("unused allocator word answered %h", value);
      errors++;
    end

    // a queue pair never spilled
    send_lookup(0, 24'h000100, 4'd1, 4'd0);
    wait_quiet(200);

    // first update misses, then hits, then a lookup reads it
    send_update(1, 24'h000201, new_slot(), 3'd2, 4'd3, 1'b0);
    wait_quiet(200);
    send_lookup(1, 24'h000201, 4'd3, 4'd1);
    wait_quiet(200);
    send_update(1, 24'h000201, new_slot(), 3'd5, 4'd3, 1'b0);
    wait_quiet(200);
    send_lookup(1, 24'h000201, 4'd3, 4'd2);
    send_lookup(1, 24'h000201, 4'd4, 4'd3);
    wait_quiet(200);
    $display("basic: done at cycle %0d", cycle);

    // a free waits for the fill read of its slot
    fill_delay = 150;
    send_lookup(2, 24'h000302, 4'd1, 4'd0);
    wait_quiet(200);
    send_update(2, 24'h000302, new_slot(), 3'd0, 4'd1, 1'b0);
    wait_quiet(200);
    send_lookup(2, 24'h000302, 4'd1, 4'd1);
    tick(10);
    send_update(2, 24'h000302, new_slot(), 3'd1, 4'd1, 1'b0);
    tick(40);
    if (observed_free.size() != expected_free.size() - 1) begin
      $error("quarantine: %0d frees seen while one read is outstanding, expected %0d", observed_free.size(), expected_free.size() - 1);
      errors++;
    end
    tick(150);
    fill_delay = 12;
    wait_quiet(400);
    $display("quarantine: done at cycle %0d", cycle);

    // write error, failed entry and its slot never freed
    send_update(3, 24'h000403, new_slot(), 3'd3, 4'd2, 1'b0);
    wait_quiet(200);
    value = next_slot + 32'h10;
    send_update(3, 24'h000403, new_slot(), 3'd4, 4'd2, 1'b1);
    wait_quiet(200);
    check_log(2'd1, 2'd3, value);
    send_lookup(3, 24'h000403, 4'd2, 4'd5);
    send_update(3, 24'h000403, new_slot(), 3'd4, 4'd2, 1'b0);
    wait_quiet(200);
    if (write_errors != 1) begin
      $error("%0d write error events, expected 1", write_errors);
      errors++;
    end

    // table read with an error response
    poisoned[TABLE_LINE + 58'(24'h000504 >> 3)] = 1'b1;
    table_error_qp[24'h000504] = 1'b1;
    send_lookup(0, 24'h000504, 4'd1, 4'd6);
    wait_quiet(200);
    check_log(2'd2, 2'd0, 32'h000504);
    if (read_errors != 1) begin
      $error("%0d read error events, expected 1", read_errors);
      errors++;
    end
    // an update whose table read fails still installs, and frees nothing
    poisoned[TABLE_LINE + 58'(24'h000604 >> 3)] = 1'b1;
    send_update(0, 24'h000604, new_slot(), 3'd2, 4'd1, 1'b0);
    wait_quiet(200);
    check_log(2'd2, 2'd0, 32'h000604);
    if (read_errors != 2) begin
      $error("%0d read error events, expected 2", read_errors);
      errors++;
    end
    send_lookup(0, 24'h000604, 4'd1, 4'd7);
    wait_quiet(200);
    poisoned.delete();
    table_error_qp.delete();
    $display("errors: done at cycle %0d", cycle);

    // four lanes on one bank with an update of that bank waiting
    for (int l = 0; l < 4; l++) begin
      send_update(l, 24'h010000 + l * 8, new_slot(), 3'(l + 1), 4'd5, 1'b0);
    end
    send_update(0, 24'h010100, new_slot(), 3'd1, 4'd5, 1'b0);
    wait_quiet(300);
    send_lookup(0, 24'h010000, 4'd5, 4'hF);
    wait_quiet(200);
    if (probe_edges[0] != 6) begin
      $error("isolated fill hit took %0d edges, expected 6", probe_edges[0]);
      errors++;
    end
    for (int round = 0; round < 3; round++) begin
      fork
        send_update(0, 24'h010100, new_slot(), 3'd1, 4'd5, 1'b0);
        begin
          tick(round);
          fork
            send_lookup(0, 24'h010000, 4'd5, 4'hF);
            send_lookup(1, 24'h010008, 4'd5, 4'hF);
            send_lookup(2, 24'h010010, 4'd5, 4'hF);
            send_lookup(3, 24'h010018, 4'd5, 4'hF);
          join
        end
      join
      wait_quiet(200);
      worst_edges = 0;
      for (int l = 0; l < 4; l++) begin
        worst_edges = probe_edges[l] > worst_edges ? probe_edges[l] : worst_edges;
      end
      $display("fill_hit_cycles %0d (update %0d cycles ahead)", worst_edges, round);
      if (worst_edges > 9) begin
        $error("fill hit took %0d edges", worst_edges);
        errors++;
      end
    end

    // a line is not read again before the done of its previous read
    fill_delay = 100;
    send_lookup(1, 24'h010008, 4'd5, 4'd9);
    tick(5);
    send_lookup(1, 24'h010100, 4'd5, 4'd9);
    tick(30);
    if (line_reading[{2'd1, 4'd9}] && dones[0].size() != 1) begin
      $error("second read of a line issued while the first is outstanding");
      errors++;
    end
    fill_delay = 12;
    wait_quiet(300);

    // a lookup stalled for a read credit stays ahead of an update of its
    // queue pair that arrives later
    hold_ar_credit = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send_lookup(i % 2, 24'h010000 + (i % 2) * 8, 4'd5, 4'(10 + i));
    end
    send_lookup(0, 24'h040000, 4'd5, 4'd14);
    tick(3);
    send_update(0, 24'h040000, new_slot(), 3'd1, 4'd5, 1'b0);
    tick(30);
    hold_ar_credit = 1'b0;
    wait_quiet(300);
    $display("ordering: done at cycle %0d", cycle);

    // lookups and updates meeting on one set
    for (int step = 0; step < 600; step++) begin
      int lane;
      int tag;
      tag = $urandom_range(0, 5);
      qp = 24'h020040 + tag * 512;
      lane = tag % 4;
      if ($urandom_range(0, 2) == 0) begin
        send_update(lane, qp, new_slot(), 3'($urandom_range(0, 7)), 4'($urandom_range(6, 7)), $urandom_range(0, 15) == 0);
      end else if (lookup_credits[lane] != 0) begin
        send_lookup(lane, qp, 4'($urandom_range(6, 7)), 4'(step % 15));
      end
      tick($urandom_range(0, 2));
      if (step % 15 == 14) begin
        wait_quiet(400);
      end
    end
    wait_quiet(400);
    $display("one set: done at cycle %0d", cycle);

    // the same over three sets in every bank, with table reads of varied
    // latency
    read_jitter = 30;
    for (int step = 0; step < 600; step++) begin
      int lane;
      int tag;
      tag = $urandom_range(0, 23);
      qp = 24'h070040 + (tag % 6) * 512 + (tag / 6) * 5;
      lane = tag % 4;
      if ($urandom_range(0, 2) == 0) begin
        send_update(lane, qp, new_slot(), 3'($urandom_range(0, 7)), 4'($urandom_range(6, 7)), $urandom_range(0, 15) == 0);
      end else if (lookup_credits[lane] != 0) begin
        send_lookup(lane, qp, 4'($urandom_range(6, 7)), 4'(step % 15));
      end
      tick($urandom_range(0, 2));
      if (step % 15 == 14) begin
        wait_quiet(400);
      end
    end
    wait_quiet(400);
    read_jitter = 0;
    $display("several sets: done at cycle %0d", cycle);

    // evict then miss on one entry, its table write held back
    write_delay = 300;
    begin
      int writes_before;
      writes_before = table_writes;
      for (int tag = 0; tag < 5; tag++) begin
        send_update(tag % 4, 24'h030080 + tag * 512, new_slot(), 3'd2, 4'd8, 1'b0);
      end
      tick(60);
      if (table_writes == writes_before) begin
        $error("fifth queue pair of a set evicted nothing");
        errors++;
      end
      for (int tag = 0; tag < 5; tag++) begin
        send_lookup(tag % 4, 24'h030080 + tag * 512, 4'd8, 4'(tag));
      end
      tick(60);
      if (writes[0].size() + writes[1].size() == 0) begin
        $error("victim write landed before the lookups");
        errors++;
      end
    end
    write_delay = 10;
    wait_quiet(800);
    for (int tag = 0; tag < 5; tag++) begin
      send_lookup(tag % 4, 24'h030080 + tag * 512, 4'd8, 4'(tag + 5));
    end
    wait_quiet(400);
    $display("eviction: done at cycle %0d", cycle);

    // a queue pair evicted again while its first table write is out: the
    // newer victim wins the search, and its write lands after the older
    begin
      int base;
      int tag;
      base = 24'h050100;
      watch_qp = base;
      watch_line = TABLE_LINE + 58'(base >> 3);
      watch_strb = 64'hFF << (8 * (base % 8));
      tag = 0;
      send_update(0, base, new_slot(), 3'd1, 4'd9, 1'b0);
      while (watch_victims == 0 && tag < 40) begin
        tag++;
        send_update(tag % 4, base + tag * 512, new_slot(), 3'd1, 4'd9, 1'b0);
        tick(20);
      end
      send_lookup(0, base, 4'd9, 4'd0);
      tick(20);
      send_update(0, base, new_slot(), 3'd1, 4'd9, 1'b0);
      tick(20);
      while (watch_victims == 1 && tag < 80) begin
        tag++;
        send_update(tag % 4, base + tag * 512, new_slot(), 3'd1, 4'd9, 1'b0);
        tick(3);
      end
      send_lookup(0, base, 4'd9, 4'd1);
      tick(10);
      if (watch_writes != 1) begin
        $error("the newer victim was written before the older one's response");
        errors++;
      end
      tick(watch_delay + 100);
      send_lookup(0, base, 4'd9, 4'd2);
      wait_quiet(1500);
      if (watch_writes != 2) begin
        $error("the watched entry was written %0d times, expected 2", watch_writes);
        errors++;
      end
      watch_line = '1;
      watch_qp = -1;
    end
    $display("second eviction: done at cycle %0d", cycle);

    // an update that misses installs at once and reads the table entry it
    // replaces in the background; the new entry's table write waits for
    // that read, or the read could return the new entry and free its slot
    begin
      int qp_x;
      int tag;
      int acks_before;
      logic [57:0] line_x;
      qp_x = 24'h060200;
      line_x = TABLE_LINE + 58'(qp_x >> 3);
      memory[line_x] = '0;
      memory[line_x][64 * (qp_x % 8) +: 64] = {7'd0, 32'h0000_7700, 3'd2, 4'd10, 15'(qp_x >> 9), 1'b0, 1'b0, 1'b1};
      pointers[qp_x] = '{1'b1, 1'b0, 4'd10, 3'd2, 32'h0000_7700};
      slow_read_line[line_x] = 300;
      watch_qp = qp_x;
      watch_line = line_x;
      watch_strb = 64'hFF << (8 * (qp_x % 8));
      watch_writes = 0;
      watch_victims = 0;
      watch_delay = write_delay;
      acks_before = ack_count[2];
      send_update(2, qp_x, new_slot(), 3'd1, 4'd10, 1'b0);
      tick(20);
      if (ack_count[2] == acks_before) begin
        $error("an update that missed was not acknowledged while its table read is out");
        errors++;
      end
      tag = 0;
      while (watch_victims == 0 && tag < 40) begin
        tag++;
        send_update(tag % 4, qp_x + tag * 512, new_slot(), 3'd1, 4'd10, 1'b0);
        tick(5);
      end
      tick(100);
      if (watch_writes != 0) begin
        $error("the table write of a new entry left before the read of the entry it replaces");
        errors++;
      end
      wait_quiet(1500);
      slow_read_line.delete();
      watch_qp = -1;
      watch_line = '1;
      watch_delay = 400;
    end
    $display("update miss: done at cycle %0d", cycle);

    // drain writes every dirty entry back, and an update after it has
    // ended starts the walk again
    drain <= 1'b1;
    begin
      int start;
      start = cycle;
      while (!drained && cycle - start < 20000) begin
        @(posedge clk);
      end
      send_update(1, 24'h000201, new_slot(), 3'd3, 4'd3, 1'b0);
      tick(5);
      if (drained) begin
        $error("drained stays set after an update made an entry dirty");
        errors++;
      end
    end
    begin
      int start;
      start = cycle;
      while (!drained && cycle - start < 20000) begin
        @(posedge clk);
      end
      if (!drained) begin
        $error("drain did not finish");
        errors++;
      end
      $display("drain: %0d cycles", cycle - start);
    end
    foreach (pointers[q]) begin
      logic [57:0] line;
      logic [63:0] stored;
      logic [63:0] entry;
      if (!pointers[q].valid) begin
        continue;
      end
      line = TABLE_LINE + 58'(q >> 3);
      stored = memory.exists(line) ? memory[line][64 * (q % 8) +: 64] : '0;
      entry = {7'd0, pointers[q].slot, pointers[q].size_class, pointers[q].ctx_type, 15'(q >> 9), pointers[q].failed, 1'b0, 1'b1};
      if (stored != entry) begin
        $error("table entry of %h is %h, expected %h", q, stored, entry);
        errors++;
      end
    end
    drain <= 1'b0;
    tick(20);

    // every free expected, and no other
    expected_free.sort();
    observed_free.sort();
    if (expected_free != observed_free) begin
      $error("frees differ: %0d expected, %0d seen", expected_free.size(), observed_free.size());
      errors++;
    end

    if (read_answers != 7) begin
      $error("%0d configuration reads answered, expected 7", read_answers);
      errors++;
    end
    $display("%0d answers, %0d frees, %0d table writes", found_count, observed_free.size(), table_writes);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("time-out");
    $finish;
  end

endmodule
