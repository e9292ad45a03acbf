module ccc_alloc_ptrcache
  import ccc_alloc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [26:0]       image_base,
  input  logic              drain,

  input  logic [3:0]        lookup_queued,
  input  logic [3:0]        lookup_valid,
  input  logic [3:0][23:0]  lookup_qp,
  input  logic [3:0][3:0]   lookup_type,
  input  logic [3:0][3:0]   lookup_line,
  output logic [3:0]        lookup_grant,

  input  logic [3:0]        update_valid,
  input  logic [3:0][23:0]  update_qp,
  input  logic [3:0][31:0]  update_slot,
  input  logic [3:0][2:0]   update_class,
  input  logic [3:0][3:0]   update_type,
  input  logic [3:0]        update_error,
  input  logic [3:0][1:0]   update_seq,
  output logic [3:0]        update_grant,
  output logic [3:0]        update_done,
  output logic [1:0]        update_done_seq,

  output logic [3:0]        found_valid,
  output logic [3:0][3:0]   found_line,
  output logic [3:0][1:0]   found_status,
  output logic [3:0][2:0]   found_class,

  input  logic [1:0]        fill_ok,
  output logic [1:0]        fill_in_compare,
  output logic [1:0]        fill_valid,
  output logic [1:0][57:0]  fill_addr,
  output logic [1:0][1:0]   fill_len,
  output logic [1:0][7:0]   fill_id,

  input  logic              free_ok,
  output logic              update_in_compare,
  output logic              release_valid,
  output logic [1:0]        release_lane,
  output logic [31:0]       release_slot,
  output logic [2:0]        release_class,

  output logic              write_error,
  output logic [1:0]        write_error_lane,
  output logic [31:0]       write_error_slot,
  output logic [2:0]        write_error_class,

  input  logic              victim_ok,
  output logic              victim_in_compare,
  output logic              victim_insert,
  output logic [23:0]       victim_insert_qp,
  output entry_t            victim_insert_entry,
  output logic [3:0][23:0]  search_qp,
  input  logic [3:0]        search_hit,
  input  entry_t [3:0]      search_entry,

  output logic [15:0]       read_wanted,
  output logic [15:0][23:0] entry_qp,
  output logic [15:0][1:0]  entry_lane,
  output logic [15:0]       releasing,
  output logic [15:0]       finished,
  input  logic [1:0]        read_taken,
  input  logic [1:0][3:0]   read_taken_index,
  input  logic [1:0]        response_valid,
  input  logic [1:0][3:0]   response_index,
  input  entry_t [1:0]      response_data,
  input  logic [1:0]        response_error,

  output logic              walked,
  output logic              busy
);

  import ccc_pkg::*;

  // banks clear their macros after reset before any request is taken
  logic [3:0] bank_ready;
  logic       ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= bank_ready == 4'b1111;
    end
  end

  // issue
  logic [3:0]      miss_valid;
  op_t [3:0]       miss_op;
  logic [3:0]      miss_grant;
  logic [3:0]      miss_ok;
  logic            drain_valid;
  logic [8:0]      drain_set;
  logic            drain_grant;
  logic [3:0]      bank_valid;
  op_t [3:0]       bank_op;
  logic [1:0]      port_grant;
  logic [3:0]      bank_older;
  logic [3:0]      bank_newer;
  logic [3:0]      write_pending;
  logic [3:0][6:0] write_pending_row;
  logic [3:0][6:0] compare_row;
  logic [3:0]      compare_valid;
  op_t [3:0]       compare_op;

  ccc_alloc_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_queued (lookup_queued),
    .lookup_valid (lookup_valid & {4{ready}}),
    .lookup_qp    (lookup_qp),
    .lookup_type  (lookup_type),
    .lookup_line  (lookup_line),
    .lookup_grant (lookup_grant),
    .update_valid (update_valid & {4{ready}}),
    .update_qp    (update_qp),
    .update_slot  (update_slot),
    .update_class (update_class),
    .update_type  (update_type),
    .update_error (update_error),
    .update_seq   (update_seq),
    .update_grant (update_grant),
    .miss_valid   (miss_valid),
    .miss_op      (miss_op),
    .miss_grant   (miss_grant),
    .drain_valid  (drain_valid),
    .drain_set    (drain_set),
    .drain_grant  (drain_grant),
    .fill_ok      (fill_ok),
    .miss_ok      (miss_ok),
    .free_ok      (free_ok),
    .victim_ok    (victim_ok),
    .write_valid  (write_pending),
    .write_row    (write_pending_row),
    .compare_valid (compare_valid),
    .compare_row  (compare_row),
    .bank_valid   (bank_valid),
    .bank_op      (bank_op),
    .bank_older   (bank_older),
    .bank_newer   (bank_newer),
    .port_grant   (port_grant)
  );

  // banks and their miss entries
  logic [3:0]            conflict;
  entry_t [3:0]          loaded_entry;
  logic [3:0]            loaded_error;
  logic [3:0]            bank_found;
  logic [3:0][1:0]       bank_status;
  logic [3:0][2:0]       bank_class;
  logic [3:0]            bank_fill;
  logic [3:0][57:0]      bank_fill_addr;
  logic [3:0][1:0]       bank_fill_len;
  logic [3:0]            bank_done;
  logic [3:0]            bank_write_error;
  logic [3:0]            bank_free;
  logic [3:0][31:0]      bank_free_slot;
  logic [3:0][2:0]       bank_free_class;
  logic [3:0]            bank_victim;
  logic [3:0][23:0]      bank_victim_qp;
  entry_t [3:0]          bank_victim_entry;
  logic [3:0]            bank_miss;
  logic [3:0]            bank_free_read;
  logic [3:0]            bank_drain_dirty;
  logic [3:0]            bank_busy;
  logic [3:0]            miss_busy;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ccc_alloc_bank #(.BANK(2'(b))) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .image_base    (image_base),
      .ready         (bank_ready[b]),
      .grant_valid   (bank_valid[b]),
      .grant_op      (bank_op[b]),
      .grant_older   (bank_older[b]),
      .grant_newer   (bank_newer[b]),
      .write_pending (write_pending[b]),
      .write_pending_row (write_pending_row[b]),
      .compare_valid (compare_valid[b]),
      .compare_op    (compare_op[b]),
      .miss_conflict (conflict[b]),
      .loaded_entry  (loaded_entry[b]),
      .loaded_error  (loaded_error[b]),
      .victim_found  (search_hit[b]),
      .victim_found_entry (search_entry[b]),
      .found_valid   (bank_found[b]),
      .found_status  (bank_status[b]),
      .found_class   (bank_class[b]),
      .fill_valid    (bank_fill[b]),
      .fill_addr     (bank_fill_addr[b]),
      .fill_len      (bank_fill_len[b]),
      .update_done   (bank_done[b]),
      .write_error   (bank_write_error[b]),
      .free_valid    (bank_free[b]),
      .free_slot     (bank_free_slot[b]),
      .free_class    (bank_free_class[b]),
      .victim_valid  (bank_victim[b]),
      .victim_qp     (bank_victim_qp[b]),
      .victim_entry  (bank_victim_entry[b]),
      .miss          (bank_miss[b]),
      .free_read     (bank_free_read[b]),
      .drain_dirty   (bank_drain_dirty[b]),
      .busy          (bank_busy[b])
    );

    logic [1:0]      taken;
    logic [1:0][1:0] taken_index;
    logic [1:0]      answered;
    logic [1:0][1:0] answered_index;

    for (genvar p = 0; p < 2; p++) begin : g_port
      assign taken[p] = read_taken[p] && read_taken_index[p][3:2] == 2'(b);
      assign taken_index[p] = read_taken_index[p][1:0];
      assign answered[p] = response_valid[p] && response_index[p][3:2] == 2'(b);
      assign answered_index[p] = response_index[p][1:0];
    end

    ccc_alloc_miss u_miss (
      .clk              (clk),
      .rst_n            (rst_n),
      .compare_valid    (compare_valid[b]),
      .compare_op       (compare_op[b]),
      .miss             (bank_miss[b]),
      .free_read        (bank_free_read[b]),
      .conflict         (conflict[b]),
      .loaded_entry     (loaded_entry[b]),
      .loaded_error     (loaded_error[b]),
      .victim_hit       (search_hit[b]),
      .victim_data      (search_entry[b]),
      .candidate_valid  (miss_valid[b]),
      .candidate_op     (miss_op[b]),
      .candidate_grant  (miss_grant[b]),
      .read_wanted      (read_wanted[4*b +: 4]),
      .entry_qp         (entry_qp[4*b +: 4]),
      .entry_lane       (entry_lane[4*b +: 4]),
      .read_taken       (taken),
      .read_taken_index (taken_index),
      .response_valid   (answered),
      .response_index   (answered_index),
      .response_data    (response_data),
      .response_error   (response_error),
      .releasing        (releasing[4*b +: 4]),
      .finished         (finished[4*b +: 4]),
      .miss_ok          (miss_ok[b]),
      .busy             (miss_busy[b])
    );

    assign search_qp[b] = compare_op[b].qp;
    assign compare_row[b] = compare_op[b].qp[8:2];
  end

  // compare-stage results
  // at most one lookup-class operation of a memory port, one update-class
  // operation and one victim-taking operation are in the compare stage, so
  // each result is an OR over the banks.
  logic [3:0] lookup_class;
  logic [3:0] update_class_op;
  logic [3:0] victim_class;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_class[b] = compare_valid[b] && is_lookup_class(compare_op[b].kind);
      update_class_op[b] = compare_valid[b] && is_update_class(compare_op[b].kind);
      victim_class[b] = compare_valid[b] && needs_victim(compare_op[b].kind);
    end
  end

  // the port of the lookup-class operation in the compare stage, from a flop
  // for the credit check of the next grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_in_compare <= 2'b00;
    end else begin
      fill_in_compare <= port_grant;
    end
  end

  always_comb begin
    fill_valid = 2'b00;
    fill_addr = '0;
    fill_len = '0;
    fill_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (lookup_class[b]) begin
        fill_valid[compare_op[b].lane[1]] = bank_fill[b];
        fill_addr[compare_op[b].lane[1]] = bank_fill_addr[b];
        fill_len[compare_op[b].lane[1]] = bank_fill_len[b];
        fill_id[compare_op[b].lane[1]] = {ID_FILL, compare_op[b].lane, compare_op[b].line};
      end
    end
  end

  logic [3:0]      next_found;
  logic [3:0][3:0] next_line;
  logic [3:0][1:0] next_status;
  logic [3:0][2:0] next_class;

  always_comb begin
    next_found = 4'b0000;
    next_line = '0;
    next_status = '0;
    next_class = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (lookup_class[b]) begin
        next_found[compare_op[b].lane] = bank_found[b];
        next_line[compare_op[b].lane] = compare_op[b].line;
        next_status[compare_op[b].lane] = bank_status[b];
        next_class[compare_op[b].lane] = bank_class[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 4'b0000;
    end else begin
      found_valid <= next_found;
    end
  end

  always_ff @(posedge clk) begin
    found_line <= next_line;
    found_status <= next_status;
    found_class <= next_class;
  end

  always_comb begin
    update_in_compare = 1'b0;
    update_done = 4'b0000;
    update_done_seq = 2'd0;
    release_valid = 1'b0;
    release_lane = '0;
    release_slot = '0;
    release_class = '0;
    write_error = 1'b0;
    write_error_lane = '0;
    write_error_slot = '0;
    write_error_class = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (update_class_op[b]) begin
        update_in_compare = 1'b1;
        update_done[compare_op[b].lane] = bank_done[b];
        update_done_seq = compare_op[b].seq;
        release_valid = bank_free[b];
        release_lane = compare_op[b].lane;
        release_slot = bank_free_slot[b];
        release_class = bank_free_class[b];
        write_error = bank_write_error[b];
        write_error_lane = compare_op[b].lane;
        write_error_slot = compare_op[b].slot;
        write_error_class = compare_op[b].size_class;
      end
    end
  end

  always_comb begin
    victim_in_compare = 1'b0;
    victim_insert = 1'b0;
    victim_insert_qp = '0;
    victim_insert_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (victim_class[b]) begin
        victim_in_compare = 1'b1;
        victim_insert = bank_victim[b];
        victim_insert_qp = bank_victim_qp[b];
        victim_insert_entry = bank_victim_entry[b];
      end
    end
  end

  // drain walk over every set
  // an update applied during the walk can leave a set behind the walk dirty,
  // so the walk runs again until one pass meets no such update.
  logic       walking;
  logic       walk_pending;
  logic       walk_again;
  logic       drain_seen;
  logic       set_clean;
  logic       last_set;
  logic       dirty_write;

  always_comb begin
    drain_seen = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (compare_valid[b] && compare_op[b].kind == OP_DRAIN) begin
        drain_seen = 1'b1;
      end
    end
  end

  assign drain_valid = walking && !walk_pending;
  assign set_clean = drain_seen && bank_drain_dirty == 4'b0000;
  assign last_set = set_clean && drain_set == '1;
  assign dirty_write = bank_done != 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n || !drain) begin
      walking <= 1'b0;
      walk_pending <= 1'b0;
      walk_again <= 1'b0;
      walked <= 1'b0;
      drain_set <= '0;
    end else begin
      if (drain_grant) begin
        walk_pending <= 1'b1;
      end else if (drain_seen) begin
        walk_pending <= 1'b0;
      end
      if (set_clean) begin
        drain_set <= drain_set + 9'd1;
      end
      if (dirty_write && (walked || last_set)) begin
        walking <= 1'b1;
        walked <= 1'b0;
        walk_again <= 1'b0;
      end else if (dirty_write) begin
        walk_again <= 1'b1;
      end else if (last_set) begin
        walking <= walk_again;
        walked <= !walk_again;
        walk_again <= 1'b0;
      end else if (!walking && !walked) begin
        walking <= 1'b1;
      end
    end
  end

  assign busy = bank_busy != 4'b0000 || miss_busy != 4'b0000;

endmodule
