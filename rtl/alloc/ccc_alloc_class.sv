module ccc_alloc_class (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drain,
  input  logic        lane_wants,
  input  logic [1:0]  refill_lines,
  input  logic        spill_active,

  input  logic        base_low_write,
  input  logic        base_high_write,
  input  logic [31:0] cfg_wdata,
  input  logic        count_pending,
  input  logic        count_apply,
  input  logic [31:0] count_value,
  input  logic        error_set,
  input  logic        error_clear,

  input  logic        pop,
  input  logic        free_offer,
  input  logic        free_valid,
  input  logic [31:0] free_slot,
  input  logic        stage_open,
  input  logic        stage_grant,
  input  logic        land_valid,
  input  logic [1:0]  land_count,
  input  logic        land_high,
  input  logic [63:0] land_word,

  input  logic        hold,
  input  logic        fetch_grant,
  input  logic        staged,
  input  logic [2:0]  staged_total,
  input  logic        stage_head,
  input  logic [1:0]  push_entries,
  input  logic        push_grant,

  input  logic        refill_issue,
  input  logic [31:0] refill_count_value,
  input  logic [4:0]  refill_entries,
  input  logic        spill_start,
  input  logic [31:0] spill_count_value,
  input  logic [4:0]  spill_entries,
  input  logic        release_valid,
  input  logic [4:0]  release_entries,
  input  logic        complete_valid,
  input  logic        complete_join,
  input  logic        complete_drop,
  input  logic        complete_odd,
  input  logic [31:0] complete_count_value,
  input  logic [4:0]  complete_entries,
  input  logic        write_issue,
  input  logic        write_done,

  output logic [31:0] host_count,
  output logic [31:0] issue_count,
  output logic [57:0] base_line,
  output logic [8:0]  window_count,
  output logic [8:0]  chip_count,
  output logic [7:0]  window_bottom,
  output logic        stack_error,
  output logic        quiet,
  output logic        settled,
  output logic        empty_now,

  output logic        nonempty,
  output logic        plenty,
  output logic [31:0] top_entry,
  output logic        free_room,
  output logic        free_to_stage,
  output logic        stage_request,
  output logic [63:0] stage_word,
  output logic [1:0]  stage_entries,

  output logic        fetch_want,
  output logic [6:0]  fetch_word,
  output logic [1:0]  fetch_count,
  output logic        fetch_high,
  output logic        fetch_urgent,
  output logic        push_ok,
  output logic        push_split,
  output logic [6:0]  push_word,

  output logic        refill_want,
  output logic        refill_safe,
  output logic        spill_want
);

  localparam int HEAD_MARK = 3;
  localparam int FETCH_MARK = 5;
  localparam int REFILL_LINES = 3;
  localparam int REFILL_MARK = 96;
  localparam int SPILL_MARK = 192;
  localparam int WINDOW_LIMIT = 242;

  logic [25:0] base_low;
  logic [31:0] base_high;
  logic [7:0]  window_top;
  logic [3:0]  pending;
  logic [5:0]  reserved;
  logic [3:0]  writes;
  logic        odd_refill;
  logic        pair_valid;
  logic [31:0] pair_slot;
  logic        head_low;
  logic        push_room;

  logic [3:0]  head_count;
  logic [31:0] head_top;
  logic        head_pop;
  logic        head_free;

  logic [1:0]      fetch_taken;
  logic [1:0]      push_taken;
  logic [4:0]      join_entries;
  logic [4:0]      spill_taken;
  logic [8:0]      window_settled;
  logic [2:0]      top_step;
  logic [7:0][8:0] window_moved;
  logic [7:0][7:0] top_moved;

  logic [4:0] head_total;
  logic [2:0] staged_count;
  logic [9:0] stock;
  logic [9:0] window_used;
  logic       window_empty;
  logic       dry;
  logic       top_odd;
  logic       odd_empty;
  logic       fix_pending;
  logic       fix_fetch;
  logic       drain_out;

  logic free_to_head;
  logic free_to_pair;
  logic stage_closed;
  logic drain_pop;
  logic pair_to_head;
  logic pair_from_head;
  logic fetch_desired;

  assign base_line = {base_high, base_low};

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_low <= '0;
      base_high <= '0;
    end else begin
      if (base_low_write) begin
        base_low <= cfg_wdata[31:6];
      end
      if (base_high_write) begin
        base_high <= cfg_wdata;
      end
    end
  end

  // window steps of this cycle
  assign fetch_taken = fetch_grant ? fetch_count : 2'd0;
  assign push_taken = push_grant ? (odd_empty ? 2'd1 : push_entries) : 2'd0;
  assign join_entries = (complete_valid && complete_join) ? complete_entries : 5'd0;
  assign spill_taken = spill_start ? spill_entries : 5'd0;

  // the grants come late, so every step they can make is formed first
  assign window_settled = window_count + {4'd0, join_entries} - {4'd0, spill_taken};
  assign top_step = {1'b0, push_taken} - {1'b0, fetch_taken};

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      window_moved[d] = window_settled + 9'(signed'(3'(d)));
      top_moved[d] = window_top + 8'(signed'(3'(d)));
    end
  end

  // host and window counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_count <= '0;
      issue_count <= '0;
      window_count <= '0;
      window_top <= '0;
      window_bottom <= '0;
      reserved <= '0;
      odd_refill <= 1'b0;
    end else if (count_apply) begin
      host_count <= count_value;
      issue_count <= count_value;
      window_count <= '0;
      window_top <= count_value[7:0];
      window_bottom <= count_value[7:0];
      reserved <= '0;
      odd_refill <= 1'b0;
    end else begin
      window_count <= window_moved[top_step];
      window_top <= top_moved[top_step];
      window_bottom <= window_bottom - {3'd0, join_entries} + {3'd0, spill_taken};
      reserved <= reserved + (refill_issue ? {1'b0, refill_entries} : 6'd0) + (spill_start ? {1'b0, spill_entries} : 6'd0)
                  - (complete_valid ? {1'b0, complete_entries} : 6'd0) - (release_valid ? {1'b0, release_entries} : 6'd0);

      if (refill_issue) begin
        issue_count <= refill_count_value;
      end else if (spill_start) begin
        issue_count <= spill_count_value;
      end else if (complete_valid && complete_drop) begin
        issue_count <= complete_count_value;
      end

      if (spill_start) begin
        host_count <= spill_count_value;
      end else if (complete_valid && complete_join) begin
        host_count <= complete_count_value;
      end

      if (refill_issue && issue_count[0]) begin
        odd_refill <= 1'b1;
      end else if (complete_valid && complete_odd) begin
        odd_refill <= 1'b0;
      end
    end
  end

  // fetches in flight and spill writes outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      writes <= '0;
    end else begin
      pending <= pending + {2'b00, fetch_taken} - (land_valid ? {2'b00, land_count} : 4'd0);
      writes <= writes + {3'b000, write_issue} - {3'b000, write_done};
    end
  end

  // refill error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_error <= 1'b0;
    end else if (error_set) begin
      stack_error <= 1'b1;
    end else if (error_clear) begin
      stack_error <= 1'b0;
    end
  end

  // occupancy
  assign head_total = {1'b0, head_count} + {1'b0, pending};
  assign staged_count = staged ? staged_total : 3'd0;
  assign chip_count = window_count + {4'd0, head_total} + {8'd0, pair_valid} + {6'd0, staged_count};
  assign stock = {1'b0, window_count} + {4'd0, reserved} + {5'd0, head_total};
  assign window_used = {1'b0, window_count} + {4'd0, reserved};
  assign window_empty = window_count == 9'd0;
  assign dry = window_empty && head_total == 5'd0 && !pair_valid && !staged && reserved == 6'd0;
  assign top_odd = window_top[0];
  assign drain_out = drain && !lane_wants;

  assign settled = pending == 4'd0 && writes == 4'd0;
  assign quiet = dry && settled;
  assign empty_now = lane_wants && dry && host_count == 32'd0 && !count_pending;

  // pushes write whole words: with an odd host count and an empty window
  // the top is odd, and a push writes only its high half, which evens it
  // and keeps the other entry of a word of two queued, while a lone entry
  // in the low half of the top word is fetched before the next push, with
  // a head slot kept for it, or spilled with the window while draining
  assign odd_empty = top_odd && window_empty && reserved == 6'd0;
  assign fix_pending = top_odd && !window_empty;

  // the head level is a cycle old, which can hide a fetch of two and a
  // free, and the marks leave room for both and for a lone entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_low <= 1'b0;
    end else begin
      head_low <= head_total <= ((fix_pending || odd_refill) ? 5'(HEAD_MARK - 1) : 5'(HEAD_MARK));
    end
  end

  // frees go to the head while it is low, otherwise in pairs to the window
  assign free_to_head = head_low && !drain_out;
  assign free_to_pair = !free_to_head && !pair_valid;
  assign free_to_stage = !free_to_head && pair_valid;

  // no push words are added while a STACK_COUNT write waits for them,
  // and an odd empty window takes one single word at a time
  assign stage_closed = count_pending || (odd_empty && staged);
  assign free_room = free_to_head || free_to_pair || (stage_open && !stage_closed);

  // a waiting lane takes the pair's entry through the head
  assign pair_to_head = pair_valid && head_count == 4'd0 && lane_wants && !free_offer && head_total <= 5'd6;

  // while draining, the head empties through the pair register
  assign drain_pop = drain_out && head_count != 4'd0 && !pair_valid && !free_offer;
  assign stage_request = drain_out && pair_valid && !free_offer && !stage_closed;
  assign pair_from_head = stage_grant && head_count != 4'd0 && !odd_empty;

  always_comb begin
    if (free_offer) begin
      stage_word = odd_empty ? {pair_slot, pair_slot} : {free_slot, pair_slot};
      stage_entries = odd_empty ? 2'd1 : 2'd2;
    end else begin
      stage_word = pair_from_head ? {head_top, pair_slot} : {pair_slot, pair_slot};
      stage_entries = (head_count != 4'd0 && !odd_empty) ? 2'd2 : 2'd1;
    end
  end

  assign head_pop = (pop && head_count != 4'd0) || drain_pop || pair_from_head;
  assign head_free = (free_valid && free_to_head) || pair_to_head;

  // pair register
  always_ff @(posedge clk) begin
    if (!rst_n || count_apply) begin
      pair_valid <= 1'b0;
    end else if (free_valid && (free_to_pair || (free_to_stage && odd_empty))) begin
      pair_valid <= 1'b1;
    end else if (drain_pop) begin
      pair_valid <= 1'b1;
    end else if ((free_valid && free_to_stage) || stage_grant || pair_to_head) begin
      pair_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid && (free_to_pair || free_to_stage)) begin
      pair_slot <= free_slot;
    end else if (drain_pop) begin
      pair_slot <= head_top;
    end
  end

  // head
  ccc_alloc_head u_head (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (count_apply),
    .pop         (head_pop),
    .free_valid  (head_free),
    .free_slot   (pair_to_head ? pair_slot : free_slot),
    .land_count  (land_valid ? land_count : 2'd0),
    .land_first  ((land_count == 2'd1 && land_high) ? land_word[63:32] : land_word[31:0]),
    .land_second (land_word[63:32]),
    .count       (head_count),
    .top_entry   (head_top)
  );

  assign nonempty = head_count != 4'd0;
  assign plenty = head_count >= 4'd2;
  assign top_entry = head_top;

  // while draining, the lone entry is fetched only for a first word of two,
  // which puts back more than it takes, so that no entry can circle between
  // the head and the window top, and a word of one waits for the spills,
  // except under a waiting STACK_COUNT write, which stops spills and new words
  assign fix_fetch = fix_pending && staged && (!drain_out || count_pending || (stage_head && push_entries == 2'd2));

  // fetches count room for a free in the same cycle, and none empties an
  // odd-count window while a word waits to be pushed
  assign fetch_word = 7'((window_top - 8'd1) >> 1);
  assign fetch_count = (top_odd || window_count == 9'd1) ? 2'd1 : 2'd2;
  assign fetch_high = !top_odd;
  assign fetch_urgent = head_count <= 4'd1;
  assign fetch_desired = (head_total <= 5'(FETCH_MARK) && !drain_out) || fix_fetch;
  assign fetch_want = !hold && !window_empty && (count_pending ? fix_fetch : fetch_desired)
                      && !(staged && window_count == 9'd1 && !top_odd)
                      && head_total + {3'd0, fetch_count} <= 5'd7;

  // push room, a cycle old, since the window grows by two at most a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_room <= 1'b0;
    end else begin
      push_room <= window_used <= 10'(WINDOW_LIMIT - 4);
    end
  end

  assign push_word = window_top[7:1];
  assign push_ok = staged && !hold && !odd_refill && push_room && (!top_odd || odd_empty);
  assign push_split = odd_empty && push_entries == 2'd2;

  // refills and spills, of which refill_safe must still hold at the commit
  assign refill_safe = !count_pending && !stack_error
                       && (!issue_count[0] || (window_empty && reserved == 6'd0 && !staged));
  assign refill_want = refill_safe && issue_count != 32'd0
                       && refill_lines != 2'(REFILL_LINES) && !spill_active && writes == 4'd0
                       && (drain ? (lane_wants && dry) : stock < 10'(REFILL_MARK));
  assign spill_want = !count_pending && refill_lines == 2'd0 && !spill_active && writes != 4'hf
                      && !window_empty
                      && (drain ? !lane_wants : window_count >= 9'(SPILL_MARK));

endmodule
