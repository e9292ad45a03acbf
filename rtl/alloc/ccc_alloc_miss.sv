module ccc_alloc_miss
  import ccc_alloc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             compare_valid,
  input  op_t              compare_op,
  input  logic             miss,
  input  logic             free_read,
  output logic             conflict,
  output entry_t           loaded_entry,
  output logic             loaded_error,
  input  logic             victim_hit,
  input  entry_t           victim_data,

  output logic             candidate_valid,
  output op_t              candidate_op,
  input  logic             candidate_grant,

  output logic [3:0]       read_wanted,
  output logic [3:0][23:0] entry_qp,
  output logic [3:0][1:0]  entry_lane,
  input  logic [1:0]       read_taken,
  input  logic [1:0][1:0]  read_taken_index,
  input  logic [1:0]       response_valid,
  input  logic [1:0][1:0]  response_index,
  input  entry_t [1:0]     response_data,
  input  logic [1:0]       response_error,

  output logic [3:0]       releasing,
  output logic [3:0]       finished,

  output logic             miss_ok,
  output logic             busy
);

  import ccc_pkg::*;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;
  localparam logic [2:0] REPLAY = 3'd2;
  localparam logic [2:0] TO_READ = 3'd3;
  localparam logic [2:0] READING = 3'd4;
  localparam logic [2:0] LOADED = 3'd5;
  localparam logic [2:0] ISSUED = 3'd6;

  logic [2:0]  state [MISS_ENTRIES];
  logic        is_update [MISS_ENTRIES];
  logic        release_only [MISS_ENTRIES];
  logic [23:0] qp [MISS_ENTRIES];
  logic [1:0]  lane [MISS_ENTRIES];
  logic [3:0]  line [MISS_ENTRIES];
  logic [3:0]  ctx_type [MISS_ENTRIES];
  logic [31:0] slot [MISS_ENTRIES];
  logic [2:0]  size_class [MISS_ENTRIES];
  logic        error [MISS_ENTRIES];
  logic [1:0]  seq [MISS_ENTRIES];
  logic [3:0]  wait_on [MISS_ENTRIES];
  entry_t      table_entry [MISS_ENTRIES];
  logic        table_error [MISS_ENTRIES];

  // active entries of the compared queue pair
  // an entry that only fetches the previous entry for its free holds no
  // change of the ways, so nothing waits for it.
  logic [3:0] active;
  logic [3:0] same_qp;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      active[i] = state[i] != FREE;
      releasing[i] = active[i] && release_only[i];
      same_qp[i] = active[i] && !release_only[i] && qp[i] == compare_op.qp;
    end
  end

  assign conflict = same_qp != 4'b0000;

  // room for a fresh request granted now, after the one in the compare stage
  // the count is taken from the entries' next states and registered, so that
  // the bank arbitration, which miss_ok gates, starts from a flop.
  logic [3:0] free_next;
  logic [2:0] free_count;

  always_comb begin
    free_count = 3'd0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      free_count = free_count + {2'b00, free_next[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_ok <= 1'b1;
    end else begin
      miss_ok <= free_count >= 3'd2;
    end
  end

  // outcome of the compare stage
  logic [3:0] allocate;
  logic [3:0] missed_again;
  logic [3:0] to_release;

  // the entry that the compared request would take is known before the
  // compare ends, and its fields are written whether or not the request
  // misses, so the late miss only moves the entry state.
  logic [3:0] target;
  logic [3:0] fresh_target;

  always_comb begin
    target = 4'b0000;
    if (compare_op.from_miss) begin
      target[compare_op.miss_index] = 1'b1;
    end else begin
      for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
        if (!active[i]) begin
          target = 4'b0000;
          target[i] = 1'b1;
        end
      end
    end
    fresh_target = compare_valid && !compare_op.from_miss ? target : 4'b0000;
  end

  always_comb begin
    allocate = 4'b0000;
    missed_again = 4'b0000;
    to_release = 4'b0000;
    finished = 4'b0000;
    if (compare_valid && compare_op.from_miss) begin
      if (miss) begin
        missed_again = target;
      end else if (free_read) begin
        to_release = target;
      end else begin
        finished = target;
      end
    end else if (compare_valid && miss) begin
      allocate = target;
    end else if (compare_valid && free_read) begin
      to_release = target;
    end
  end

  // candidate for the bank, lowest entry first
  // the candidate is chosen a cycle ahead, leaving out the entry granted in
  // this cycle, so that the bank arbitration starts from flops.
  logic [3:0] ready_entry;
  logic [3:0] available;
  logic [3:0] pick;
  logic [3:0] next_pick;
  logic [1:0] next_index;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      ready_entry[i] = state[i] == REPLAY || state[i] == LOADED;
    end
  end

  assign available = ready_entry & ~(candidate_grant ? pick : 4'b0000);
  assign next_pick = available & (~available + 4'd1);

  always_comb begin
    next_index = 2'd0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (next_pick[i]) begin
        next_index = 2'(i);
      end
    end
  end

  op_t next_candidate;

  always_comb begin
    next_candidate = '0;
    next_candidate.from_miss = 1'b1;
    next_candidate.miss_index = next_index;
    next_candidate.lane = lane[next_index];
    next_candidate.qp = qp[next_index];
    next_candidate.line = line[next_index];
    next_candidate.ctx_type = ctx_type[next_index];
    next_candidate.slot = slot[next_index];
    next_candidate.size_class = size_class[next_index];
    next_candidate.error = error[next_index];
    next_candidate.seq = seq[next_index];
    if (state[next_index] == REPLAY) begin
      next_candidate.kind = is_update[next_index] ? OP_UPDATE : OP_LOOKUP;
    end else if (release_only[next_index]) begin
      next_candidate.kind = OP_RELEASE;
    end else if (table_error[next_index]) begin
      next_candidate.kind = OP_ANSWER;
      next_candidate.status = FILL_ERROR;
    end else if (!table_entry[next_index].valid) begin
      next_candidate.kind = OP_ANSWER;
      next_candidate.status = FILL_MISS;
    end else begin
      next_candidate.kind = OP_INSTALL_LOOKUP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      pick <= 4'b0000;
    end else begin
      candidate_valid <= available != 4'b0000;
      pick <= next_pick;
    end
  end

  always_ff @(posedge clk) begin
    candidate_op <= next_candidate;
  end

  // entry state
  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_entry
    logic taken;
    logic answered;

    always_comb begin
      taken = 1'b0;
      answered = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (read_taken[p] && read_taken_index[p] == 2'(i)) begin
          taken = 1'b1;
        end
        if (response_valid[p] && response_index[p] == 2'(i)) begin
          answered = 1'b1;
        end
      end
    end

    logic [2:0] next_state;

    always_comb begin
      next_state = state[i];
      if (allocate[i]) begin
        if (same_qp != 4'b0000) begin
          next_state = WAITING;
        end else begin
          next_state = victim_hit ? LOADED : TO_READ;
        end
      end else if (missed_again[i]) begin
        next_state = victim_hit ? LOADED : TO_READ;
      end else if (to_release[i]) begin
        next_state = TO_READ;
      end else if (finished[i]) begin
        next_state = FREE;
      end else if (state[i] == WAITING && wait_on[i] == 4'b0000) begin
        next_state = REPLAY;
      end else if (candidate_grant && pick[i]) begin
        next_state = ISSUED;
      end else if (state[i] == TO_READ && taken) begin
        next_state = READING;
      end else if (state[i] == READING && answered) begin
        next_state = LOADED;
      end
    end

    assign free_next[i] = next_state == FREE;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= FREE;
        wait_on[i] <= 4'b0000;
        release_only[i] <= 1'b0;
      end else begin
        if (allocate[i]) begin
          release_only[i] <= 1'b0;
        end else if (to_release[i]) begin
          release_only[i] <= 1'b1;
        end
        wait_on[i] <= wait_on[i] & ~(finished | to_release);
        if (allocate[i]) begin
          wait_on[i] <= same_qp;
        end
        state[i] <= next_state;
      end
    end

    always_ff @(posedge clk) begin
      if (fresh_target[i]) begin
        is_update[i] <= compare_op.kind == OP_UPDATE;
        qp[i] <= compare_op.qp;
        lane[i] <= compare_op.lane;
        line[i] <= compare_op.line;
        ctx_type[i] <= compare_op.ctx_type;
        slot[i] <= compare_op.slot;
        size_class[i] <= compare_op.size_class;
        error[i] <= compare_op.error;
        seq[i] <= compare_op.seq;
      end
      if (compare_valid && target[i]) begin
        table_entry[i] <= victim_data;
        table_error[i] <= 1'b0;
      end else if (state[i] == READING && answered) begin
        for (int p = 0; p < 2; p++) begin
          if (response_valid[p] && response_index[p] == 2'(i)) begin
            table_entry[i] <= response_data[p];
            table_error[i] <= response_error[p];
          end
        end
      end
    end

    assign read_wanted[i] = state[i] == TO_READ;
    assign entry_qp[i] = qp[i];
    assign entry_lane[i] = lane[i];
  end

  // table data of the entry in the compare stage
  assign loaded_entry = table_entry[compare_op.miss_index];
  assign loaded_error = table_error[compare_op.miss_index];

  assign busy = active != 4'b0000;

endmodule
