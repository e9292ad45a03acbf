module ccc_alloc_issue
  import ccc_alloc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       lookup_queued,
  input  logic [3:0]       lookup_valid,
  input  logic [3:0][23:0] lookup_qp,
  input  logic [3:0][3:0]  lookup_type,
  input  logic [3:0][3:0]  lookup_line,
  output logic [3:0]       lookup_grant,

  input  logic [3:0]       update_valid,
  input  logic [3:0][23:0] update_qp,
  input  logic [3:0][31:0] update_slot,
  input  logic [3:0][2:0]  update_class,
  input  logic [3:0][3:0]  update_type,
  input  logic [3:0]       update_error,
  input  logic [3:0][1:0]  update_seq,
  output logic [3:0]       update_grant,

  input  logic [3:0]       miss_valid,
  input  op_t [3:0]        miss_op,
  output logic [3:0]       miss_grant,

  input  logic             drain_valid,
  input  logic [8:0]       drain_set,
  output logic             drain_grant,

  input  logic [1:0]       fill_ok,
  input  logic [3:0]       miss_ok,
  input  logic             free_ok,
  input  logic             victim_ok,

  input  logic [3:0]       write_valid,
  input  logic [3:0][6:0]  write_row,
  input  logic [3:0]       compare_valid,
  input  logic [3:0][6:0]  compare_row,

  output logic [3:0]       bank_valid,
  output op_t [3:0]        bank_op,
  output logic [3:0]       bank_older,
  output logic [3:0]       bank_newer,
  output logic [1:0]       port_grant
);

  // lookups, one per memory port
  logic [1:0][1:0] port_request;
  logic [1:0][1:0] port_pick;
  logic [1:0]      port_valid;
  logic [1:0][1:0] port_lane;
  logic [1:0][1:0] port_bank;
  logic [1:0]      lookup_win;

  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar j = 0; j < 2; j++) begin : g_lane
      assign port_request[p][j] = lookup_valid[2*p+j] && fill_ok[p] && miss_ok[lookup_qp[2*p+j][1:0]];
    end

    ccc_alloc_round_robin #(.N(2)) u_lane_turn (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (port_request[p]),
      .advance (lookup_win[p]),
      .grant   (port_pick[p])
    );

    assign port_valid[p] = port_request[p] != 2'b00;
    assign port_lane[p] = {1'(p), port_pick[p][1]};
    assign port_bank[p] = lookup_qp[port_lane[p]][1:0];
  end

  // two ports on one bank alternate
  logic same_bank;
  logic bank_turn;

  assign same_bank = port_valid[0] && port_valid[1] && port_bank[0] == port_bank[1];
  assign lookup_win[0] = port_valid[0] && !(same_bank && bank_turn);
  assign lookup_win[1] = port_valid[1] && !(same_bank && !bank_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_turn <= 1'b0;
    end else if (same_bank) begin
      bank_turn <= !bank_turn;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lookup_grant
    assign lookup_grant[l] = lookup_win[l/2] && port_pick[l/2][l%2];
  end

  // lower priorities look at the lookups that could be granted rather than
  // at the grants themselves, which keeps the arbitration shallow. A bank
  // or port that a lookup wants stays idle for them when that lookup loses.
  logic [3:0] lookup_wants_bank;

  always_comb begin
    lookup_wants_bank = 4'b0000;
    for (int l = 0; l < 4; l++) begin
      if (port_request[l/2][l%2]) begin
        lookup_wants_bank[lookup_qp[l][1:0]] = 1'b1;
      end
    end
  end

  // miss entries, one per cycle
  logic [3:0] miss_request;
  logic [3:0] miss_pick;
  logic       any_miss;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      miss_request[b] = miss_valid[b] && !lookup_wants_bank[b];
      if (is_lookup_class(miss_op[b].kind)) begin
        miss_request[b] = miss_request[b] && !port_valid[miss_op[b].lane[1]] && fill_ok[miss_op[b].lane[1]];
      end
      if (is_update_class(miss_op[b].kind)) begin
        miss_request[b] = miss_request[b] && free_ok;
      end
      if (needs_victim(miss_op[b].kind)) begin
        miss_request[b] = miss_request[b] && victim_ok;
      end
    end
  end

  assign any_miss = miss_request != 4'b0000;

  ccc_alloc_round_robin #(.N(4)) u_miss_turn (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (miss_request),
    .advance (any_miss),
    .grant   (miss_pick)
  );

  assign miss_grant = miss_pick;

  // lane updates, one per cycle when no miss entry goes
  // an update waits while a lookup of its lane is queued, because that
  // lookup may be of the same queue pair and arrived first.
  logic [3:0] update_request;
  logic [3:0] update_pick;
  logic       any_update;

  for (genvar l = 0; l < 4; l++) begin : g_update_request
    assign update_request[l] = update_valid[l] && !lookup_queued[l] && !lookup_wants_bank[update_qp[l][1:0]] && miss_ok[update_qp[l][1:0]] && free_ok && victim_ok && !any_miss;
  end

  assign any_update = update_request != 4'b0000;

  ccc_alloc_round_robin #(.N(4)) u_update_turn (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (update_request),
    .advance (any_update),
    .grant   (update_pick)
  );

  assign update_grant = update_pick;

  // drain walk, last
  assign drain_grant = drain_valid && !lookup_wants_bank[drain_set[1:0]] && victim_ok && !any_miss && !any_update;

  // operation for each bank
  logic [1:0] update_lane;
  op_t        update_op;
  op_t [1:0]  lookup_op;
  op_t        drain_op;

  always_comb begin
    update_lane = 2'd0;
    for (int l = 0; l < 4; l++) begin
      if (update_pick[l]) begin
        update_lane = 2'(l);
      end
    end
  end

  always_comb begin
    update_op = '0;
    update_op.kind = OP_UPDATE;
    update_op.lane = update_lane;
    update_op.qp = update_qp[update_lane];
    update_op.ctx_type = update_type[update_lane];
    update_op.slot = update_slot[update_lane];
    update_op.size_class = update_class[update_lane];
    update_op.error = update_error[update_lane];
    update_op.seq = update_seq[update_lane];
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lookup_op[p] = '0;
      lookup_op[p].kind = OP_LOOKUP;
      lookup_op[p].lane = port_lane[p];
      lookup_op[p].qp = lookup_qp[port_lane[p]];
      lookup_op[p].line = lookup_line[port_lane[p]];
      lookup_op[p].ctx_type = lookup_type[port_lane[p]];
    end
  end

  always_comb begin
    drain_op = '0;
    drain_op.kind = OP_DRAIN;
    drain_op.qp[8:0] = drain_set;
  end

  // rows that the write register and the compare stage of the target bank
  // hold, compared for every candidate ahead of the choice
  // The bank's bypass and read enable then need no compare after the grant.
  function automatic logic [1:0] row_hits(logic [23:0] qp, logic [3:0] valid_w, logic [3:0][6:0] row_w, logic [3:0] valid_c, logic [3:0][6:0] row_c);
    return {valid_c[qp[1:0]] && row_c[qp[1:0]] == qp[8:2], valid_w[qp[1:0]] && row_w[qp[1:0]] == qp[8:2]};
  endfunction

  logic [3:0][1:0] lookup_hits;
  logic [3:0][1:0] update_hits;
  logic [3:0][1:0] miss_hits;
  logic [1:0][1:0] port_hits;
  logic [1:0]      update_pick_hits;
  logic [1:0]      drain_hits;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lookup_hits[l] = row_hits(lookup_qp[l], write_valid, write_row, compare_valid, compare_row);
      update_hits[l] = row_hits(update_qp[l], write_valid, write_row, compare_valid, compare_row);
    end
    for (int b = 0; b < 4; b++) begin
      miss_hits[b] = row_hits(miss_op[b].qp, write_valid, write_row, compare_valid, compare_row);
    end
    for (int p = 0; p < 2; p++) begin
      port_hits[p] = lookup_hits[port_lane[p]];
    end
    update_pick_hits = update_hits[update_lane];
    drain_hits = row_hits({15'd0, drain_set}, write_valid, write_row, compare_valid, compare_row);
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (lookup_win[0] && port_bank[0] == 2'(b)) begin
        bank_valid[b] = 1'b1;
        bank_op[b] = lookup_op[0];
        {bank_newer[b], bank_older[b]} = port_hits[0];
      end else if (lookup_win[1] && port_bank[1] == 2'(b)) begin
        bank_valid[b] = 1'b1;
        bank_op[b] = lookup_op[1];
        {bank_newer[b], bank_older[b]} = port_hits[1];
      end else if (miss_pick[b]) begin
        bank_valid[b] = 1'b1;
        bank_op[b] = miss_op[b];
        {bank_newer[b], bank_older[b]} = miss_hits[b];
      end else if (any_update && update_op.qp[1:0] == 2'(b)) begin
        bank_valid[b] = 1'b1;
        bank_op[b] = update_op;
        {bank_newer[b], bank_older[b]} = update_pick_hits;
      end else begin
        bank_valid[b] = drain_grant && drain_set[1:0] == 2'(b);
        bank_op[b] = drain_op;
        {bank_newer[b], bank_older[b]} = drain_hits;
      end
    end
  end

  // memory port of each lookup-class grant
  always_comb begin
    port_grant = lookup_win;
    for (int b = 0; b < 4; b++) begin
      if (miss_pick[b] && is_lookup_class(miss_op[b].kind)) begin
        port_grant[miss_op[b].lane[1]] = 1'b1;
      end
    end
  end

endmodule
