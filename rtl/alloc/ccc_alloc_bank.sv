module ccc_alloc_bank
  import ccc_alloc_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [26:0] image_base,
  output logic        ready,

  input  logic        grant_valid,
  input  op_t         grant_op,
  input  logic        grant_older,
  input  logic        grant_newer,
  output logic        write_pending,
  output logic [6:0]  write_pending_row,

  output logic        compare_valid,
  output op_t         compare_op,
  input  logic        miss_conflict,
  input  entry_t      loaded_entry,
  input  logic        loaded_error,
  input  logic        victim_found,
  input  entry_t      victim_found_entry,

  output logic        found_valid,
  output logic [1:0]  found_status,
  output logic [2:0]  found_class,
  output logic        fill_valid,
  output logic [57:0] fill_addr,
  output logic [1:0]  fill_len,

  output logic        update_done,
  output logic        write_error,
  output logic        free_valid,
  output logic [31:0] free_slot,
  output logic [2:0]  free_class,

  output logic        victim_valid,
  output logic [23:0] victim_qp,
  output entry_t      victim_entry,

  output logic        miss,
  output logic        free_read,
  output logic        drain_dirty,
  output logic        busy
);

  import ccc_pkg::*;

  logic [ROW_BITS-1:0] grant_row;

  assign grant_row = grant_op.qp[8:2];

  // write register, written into the macros at the next edge
  logic                write_valid;
  logic [ROW_BITS-1:0] write_row;
  logic [3:0]          write_way;
  entry_t              write_data;

  logic                next_write_valid;
  logic [3:0]          next_write_way;
  entry_t              next_write_data;

  // the write of the cycle before, still needed by the compare
  entry_t              older_data;

  // clear every row after reset
  logic                init_active;
  logic [ROW_BITS-1:0] init_row;

  assign ready = !init_active;

  // macros, one a way
  entry_t [3:0] stored;
  logic   [3:0] read_enable;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    // a way is never read at the row it writes in the same cycle. the
    // compare takes that way from the older write register instead.
    assign read_enable[w] = grant_valid && reads_ways(grant_op.kind) && !(grant_older && write_way[w]);

    ccc_rf_128x64 u_way (
      .clk   (clk),
      .wen   (write_valid && write_way[w]),
      .waddr (write_row),
      .wdata (write_data),
      .wmask ({64{1'b1}}),
      .ren   (read_enable[w]),
      .raddr (grant_row),
      .rdata (stored[w])
    );
  end

  // read stage
  logic newer_row;
  logic older_row;
  logic [3:0] older_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_op <= grant_op;
    newer_row <= grant_newer;
    older_row <= grant_older;
    older_way <= write_way;
  end

  // bypass of the two writes that the macro read did not see
  logic [3:0]   take_newer;
  logic [3:0]   take_older;
  entry_t [3:0] ways;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      take_newer[w] = newer_row && write_valid && write_way[w];
      take_older[w] = !take_newer[w] && older_row && older_way[w];
      if (take_newer[w]) begin
        ways[w] = write_data;
      end else if (take_older[w]) begin
        ways[w] = older_data;
      end else begin
        ways[w] = stored[w];
      end
    end
  end

  // tag compare
  logic [3:0] hit_way;
  logic       hit;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit_way[w] = ways[w].valid && ways[w].tag == compare_op.qp[23:9];
    end
  end

  assign hit = hit_way != 4'b0000;

  // victim way: the first invalid one, else round robin
  logic [1:0] replace_way;
  logic [3:0] invalid_way;
  logic [3:0] victim_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      invalid_way[w] = !ways[w].valid;
    end
  end

  always_comb begin
    if (invalid_way != 4'b0000) begin
      victim_way = invalid_way & (~invalid_way + 4'd1);
    end else begin
      victim_way = 4'b0001 << replace_way;
    end
  end

  // first dirty way for the drain walk
  logic [3:0] dirty_way;
  logic [3:0] drain_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      dirty_way[w] = ways[w].valid && ways[w].dirty;
    end
  end

  assign drain_way = dirty_way & (~dirty_way + 4'd1);

  // entries that leave the ways: the hit, and the victim of an install or
  // the drain walk's dirty way, which no operation needs together. the
  // bypass registers join these selects directly, so that only the tag,
  // type and flags of each way pass a bypass mux.
  logic [3:0] other_way;

  assign other_way = compare_op.kind == OP_DRAIN ? drain_way : victim_way;

  function automatic entry_t select_way(logic [3:0] pick, logic [3:0] newer, logic [3:0] older, entry_t [3:0] macro_data, entry_t newer_value, entry_t older_value);
    entry_t result;
    result = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (pick[w] && newer[w]) begin
        result = result | newer_value;
      end else if (pick[w] && older[w]) begin
        result = result | older_value;
      end else if (pick[w]) begin
        result = result | macro_data[w];
      end
    end
    return result;
  endfunction

  entry_t hit_entry;
  entry_t victim_way_entry;
  entry_t drain_entry;

  assign hit_entry = select_way(hit_way, take_newer, take_older, stored, write_data, older_data);
  assign victim_way_entry = select_way(other_way, take_newer, take_older, stored, write_data, older_data);
  assign drain_entry = victim_way_entry;

  // the answer's flags are formed in each way, ahead of the hit select
  logic [3:0] way_failed;
  logic [3:0] way_other_type;
  logic       hit_failed;
  logic       hit_other_type;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_failed[w] = ways[w].failed;
      way_other_type[w] = ways[w].ctx_type != compare_op.ctx_type;
    end
  end

  assign hit_failed = (hit_way & way_failed) != 4'b0000;
  assign hit_other_type = (hit_way & way_other_type) != 4'b0000;

  // operation outcome
  logic is_lookup;
  logic is_update;
  logic is_install_lookup;
  logic is_release;
  logic is_answer;
  logic is_drain;
  logic proceed;
  logic waits;

  assign is_lookup = compare_valid && compare_op.kind == OP_LOOKUP;
  assign is_update = compare_valid && compare_op.kind == OP_UPDATE;
  assign is_install_lookup = compare_valid && compare_op.kind == OP_INSTALL_LOOKUP;
  assign is_release = compare_valid && compare_op.kind == OP_RELEASE;
  assign is_answer = compare_valid && compare_op.kind == OP_ANSWER;
  assign is_drain = compare_valid && compare_op.kind == OP_DRAIN;

  // a request fresh from a lane that meets a pending miss of its queue pair
  // waits behind it, hit or not, so that requests apply in grant order. an
  // install never finds its queue pair cached, because only the oldest miss
  // entry of a queue pair installs it.
  assign waits = !compare_op.from_miss && miss_conflict;
  assign proceed = hit && !waits;

  // lookup answer
  entry_t answer_entry;
  logic   answer;

  assign answer = (is_lookup && proceed) || is_install_lookup || is_answer;
  assign answer_entry = is_install_lookup ? loaded_entry : hit_entry;

  logic answer_failed;
  logic answer_other_type;

  assign answer_failed = is_install_lookup ? loaded_entry.failed : hit_failed;
  assign answer_other_type = is_install_lookup ? loaded_entry.ctx_type != compare_op.ctx_type : hit_other_type;

  always_comb begin
    if (is_answer) begin
      found_status = compare_op.status;
    end else if (answer_failed) begin
      found_status = FILL_ERROR;
    end else if (answer_other_type) begin
      found_status = FILL_TYPE;
    end else begin
      found_status = FILL_OK;
    end
  end

  assign found_valid = answer;
  assign found_class = answer_entry.size_class;
  assign fill_valid = answer && !is_answer && found_status == FILL_OK;
  assign fill_addr = {image_base, answer_entry.slot[31:1]};
  assign fill_len = answer_entry.size_class[2:1];

  // pointer update
  // an update that misses installs its entry at once. the previous entry is
  // then the newest victim of the queue pair or, failing that, the table
  // entry, which a free-read miss entry fetches so that its slot can be
  // freed later.
  logic   update_hit;
  logic   update_install;
  logic   update_apply;
  logic   installing;
  entry_t previous;
  logic   previous_known;
  entry_t new_entry;

  assign update_hit = is_update && proceed;
  assign update_install = is_update && !hit && !waits;
  assign update_apply = update_hit || update_install;
  assign installing = is_install_lookup || update_install;

  always_comb begin
    if (is_release) begin
      previous = loaded_entry;
      previous_known = !loaded_error;
    end else if (hit) begin
      previous = hit_entry;
      previous_known = 1'b1;
    end else begin
      previous = victim_found_entry;
      previous_known = victim_found;
    end
  end

  always_comb begin
    new_entry = '0;
    new_entry.valid = 1'b1;
    new_entry.dirty = 1'b1;
    new_entry.failed = compare_op.error;
    new_entry.tag = compare_op.qp[23:9];
    new_entry.ctx_type = compare_op.ctx_type;
    new_entry.size_class = compare_op.size_class;
    new_entry.slot = compare_op.slot;
  end

  assign update_done = update_apply;
  assign write_error = update_apply && compare_op.error;
  assign free_valid = (update_apply || is_release) && previous_known && previous.valid && !previous.failed;
  assign free_slot = previous.slot;
  assign free_class = previous.size_class;
  assign free_read = update_install && !victim_found;

  // installed entry
  entry_t install_entry;

  always_comb begin
    if (compare_op.kind == OP_INSTALL_LOOKUP) begin
      install_entry = loaded_entry;
      install_entry.zero = '0;
      install_entry.valid = 1'b1;
      install_entry.dirty = 1'b0;
      install_entry.tag = compare_op.qp[23:9];
    end else begin
      install_entry = new_entry;
    end
  end

  // eviction and drain write-back
  logic drain_any;

  assign drain_any = is_drain && dirty_way != 4'b0000;
  assign drain_dirty = drain_any;

  always_comb begin
    if (is_drain) begin
      victim_valid = drain_any;
      victim_entry = drain_entry;
    end else begin
      victim_valid = installing && victim_way_entry.valid && victim_way_entry.dirty;
      victim_entry = victim_way_entry;
    end
  end

  assign victim_qp = {victim_entry.tag, compare_op.qp[8:2], BANK};

  assign miss = (is_lookup && !proceed) || (is_update && waits);

  // next write
  always_comb begin
    next_write_valid = update_hit;
    next_write_way = hit_way;
    next_write_data = new_entry;
    if (installing) begin
      next_write_valid = 1'b1;
      next_write_way = victim_way;
      next_write_data = install_entry;
    end else if (drain_any) begin
      next_write_valid = 1'b1;
      next_write_way = drain_way;
      next_write_data = drain_entry;
      next_write_data.dirty = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
      write_valid <= 1'b0;
      replace_way <= 2'd0;
    end else begin
      if (init_active) begin
        init_row <= init_row + 1'b1;
        init_active <= init_row != '1;
        write_valid <= 1'b1;
      end else begin
        write_valid <= next_write_valid;
      end
      if (installing && invalid_way == 4'b0000) begin
        replace_way <= replace_way + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      write_row <= init_row;
      write_way <= 4'b1111;
      write_data <= '0;
    end else begin
      write_row <= compare_op.qp[8:2];
      write_way <= next_write_way;
      write_data <= next_write_data;
    end
    older_data <= write_data;
  end

  assign write_pending = write_valid;
  assign write_pending_row = write_row;

  assign busy = compare_valid || write_valid && !init_active;

endmodule
