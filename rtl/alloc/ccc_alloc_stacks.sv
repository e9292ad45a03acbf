module ccc_alloc_stacks
  import ccc_pkg::*, ccc_alloc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // the contract carries scan_en, which no register of this unit uses
  input  logic         scan_en,

  input  logic         lane0_alloc_valid,
  input  logic [2:0]   lane0_alloc_class,
  output logic         lane0_alloc_credit,
  output logic         lane0_grant_valid,
  output logic [31:0]  lane0_grant_slot,
  input  logic         lane1_alloc_valid,
  input  logic [2:0]   lane1_alloc_class,
  output logic         lane1_alloc_credit,
  output logic         lane1_grant_valid,
  output logic [31:0]  lane1_grant_slot,
  input  logic         lane2_alloc_valid,
  input  logic [2:0]   lane2_alloc_class,
  output logic         lane2_alloc_credit,
  output logic         lane2_grant_valid,
  output logic [31:0]  lane2_grant_slot,
  input  logic         lane3_alloc_valid,
  input  logic [2:0]   lane3_alloc_class,
  output logic         lane3_alloc_credit,
  output logic         lane3_grant_valid,
  output logic [31:0]  lane3_grant_slot,

  input  logic         free_valid,
  input  logic [31:0]  free_slot,
  input  logic [2:0]   free_class,
  output logic         free_ready,

  output logic         rd_valid,
  output logic         rd_port,
  output logic [57:0]  rd_addr,
  output logic [5:0]   rd_tag,
  input  logic         rd_ready,
  input  logic         rd_resp_valid,
  input  logic [5:0]   rd_resp_tag,
  input  logic [511:0] rd_resp_data,
  input  logic [1:0]   rd_resp_resp,

  output logic         wr_valid,
  output logic         wr_port,
  output logic [57:0]  wr_addr,
  output logic [5:0]   wr_tag,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_strb,
  input  logic         wr_ready,
  input  logic         wr_resp_valid,
  input  logic [5:0]   wr_resp_tag,
  input  logic [1:0]   wr_resp_resp,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [13:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_busy,

  input  logic         drain,
  output logic         drained,
  output logic         idle,

  output logic         err_misaligned,
  output logic         err_read,
  output logic         err_stack_empty,
  output logic [31:0]  err_addr,
  output logic [2:0]   err_class
);

  localparam logic [13:0] STACK_WINDOW_WORD = 14'h0040;
  localparam logic [13:0] STACK_ERROR_WORD = 14'h0062;

  // class state
  logic [7:0][31:0] host_count;
  logic [7:0][31:0] issue_count;
  logic [7:0][57:0] base_line;
  logic [7:0][8:0]  window_count;
  logic [7:0][8:0]  chip_count;
  logic [7:0][7:0]  window_bottom;
  logic [7:0]       stack_error;
  logic [7:0]       class_quiet;
  logic [7:0]       class_settled;
  logic [7:0]       empty_now;
  logic [7:0]       class_nonempty;
  logic [7:0]       class_plenty;
  logic [7:0][31:0] class_top_entry;
  logic [7:0]       free_room;
  logic [7:0]       free_to_stage;
  logic [7:0]       stage_request;
  logic [7:0][63:0] stage_word;
  logic [7:0][1:0]  stage_entries;
  logic [7:0]       fetch_want;
  logic [7:0][6:0]  fetch_word;
  logic [7:0][1:0]  fetch_count;
  logic [7:0]       fetch_high;
  logic [7:0]       fetch_urgent;
  logic [7:0]       push_ok;
  logic [7:0]       push_split;
  logic [7:0][6:0]  push_word;
  logic [7:0]       refill_want;
  logic [7:0]       refill_safe;
  logic [7:0]       spill_want;

  // strobes to the classes
  logic [7:0]       pop;
  logic [7:0]       free_offer;
  logic [7:0]       free_accept;
  logic [7:0]       stage_open;
  logic [7:0]       stage_grant;
  logic [7:0]       land_class_valid;
  logic [7:0]       hold_class;
  logic [7:0]       fetch_requested;
  logic [7:0]       fetch_grant_class;
  logic [7:0]       staged_class;
  logic [7:0][2:0]  staged_total;
  logic [7:0]       push_grant_class;
  logic [7:0]       refill_issue;
  logic [7:0]       spill_start;
  logic [7:0]       release_class;
  logic [7:0]       complete_class;
  logic [7:0]       write_issue;
  logic [7:0]       write_done;
  logic [7:0]       error_set;
  logic [7:0]       count_apply;
  logic [7:0][1:0]  refill_lines;
  logic [7:0]       spill_active;
  logic [7:0]       lane_wants;

  // fetched words on their way back
  logic        land_valid;
  logic [2:0]  land_class;
  logic [1:0]  land_count;
  logic        land_high;
  logic [63:0] land_word;

  logic drain_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_held <= 1'b0;
    end else begin
      drain_held <= drain;
    end
  end

  // lanes
  logic             misaligned_valid;
  logic [31:0]      misaligned_slot;
  logic [2:0]       misaligned_class;
  logic             lanes_idle;
  logic [3:0]       alloc_credit;
  logic [3:0]       grant_valid;
  logic [3:0][31:0] grant_slot;

  ccc_alloc_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc_valid      ({lane3_alloc_valid, lane2_alloc_valid, lane1_alloc_valid, lane0_alloc_valid}),
    .alloc_class      ({lane3_alloc_class, lane2_alloc_class, lane1_alloc_class, lane0_alloc_class}),
    .alloc_credit     (alloc_credit),
    .grant_valid      (grant_valid),
    .grant_slot       (grant_slot),
    .class_nonempty   (class_nonempty),
    .class_plenty     (class_plenty),
    .class_top_entry  (class_top_entry),
    .pop              (pop),
    .lane_wants       (lane_wants),
    .misaligned_valid (misaligned_valid),
    .misaligned_slot  (misaligned_slot),
    .misaligned_class (misaligned_class),
    .idle             (lanes_idle)
  );

  assign {lane3_alloc_credit, lane2_alloc_credit, lane1_alloc_credit, lane0_alloc_credit} = alloc_credit;
  assign {lane3_grant_valid, lane2_grant_valid, lane1_grant_valid, lane0_grant_valid} = grant_valid;
  assign lane0_grant_slot = grant_slot[0];
  assign lane1_grant_slot = grant_slot[1];
  assign lane2_grant_slot = grant_slot[2];
  assign lane3_grant_slot = grant_slot[3];

  // frees, two deep so that free_ready comes from a flop
  logic [1:0]  free_count;
  logic [2:0]  free_head_class;
  logic [31:0] free_head_slot;
  logic [2:0]  free_tail_class;
  logic [31:0] free_tail_slot;
  logic        free_take;
  logic        free_dequeue;

  assign free_take = free_valid && free_ready;
  assign free_dequeue = free_count != 2'd0 && free_room[free_head_class];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      free_offer[c] = free_count != 2'd0 && free_head_class == 3'(c);
      free_accept[c] = free_dequeue && free_head_class == 3'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= '0;
      free_ready <= 1'b0;
    end else begin
      free_count <= free_count + {1'b0, free_take} - {1'b0, free_dequeue};
      free_ready <= free_count + {1'b0, free_take} - {1'b0, free_dequeue} != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (free_dequeue) begin
      free_head_class <= free_count == 2'd2 ? free_tail_class : free_class;
      free_head_slot <= free_count == 2'd2 ? free_tail_slot : free_slot;
    end else if (free_count == 2'd0) begin
      free_head_class <= free_class;
      free_head_slot <= free_slot;
    end
    if (free_take) begin
      free_tail_class <= free_class;
      free_tail_slot <= free_slot;
    end
  end

  // push words, two deep; a word completed by a free goes ahead of a draining class
  logic [1:0]       stage_fill;
  logic             stage_read;
  logic             stage_write;
  logic [1:0][2:0]  stage_entry_class;
  logic [1:0][1:0]  stage_entry_count;
  logic [1:0][63:0] stage_entry_data;
  logic             stage_valid;
  logic [2:0]       stage_class;
  logic [1:0]       stage_count;
  logic [63:0]      stage_data;
  logic             push_valid;
  logic             push_grant;
  logic             push_done;
  logic             push_kept;
  logic             stage_space;
  logic             stage_load_free;
  logic             drain_pick;
  logic [2:0]       drain_class;
  logic             stage_load;
  logic [2:0]       stage_load_class;

  assign stage_valid = stage_fill != 2'd0;
  assign stage_class = stage_entry_class[stage_read];
  assign stage_count = stage_entry_count[stage_read];
  assign stage_data = stage_entry_data[stage_read];
  assign stage_space = stage_fill != 2'd2;
  // a push claims its macro only from the cycle after it became possible,
  // so that a word that cannot go never keeps the line registers off a macro
  logic [7:0] push_ready;
  logic       push_claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ready <= '0;
    end else begin
      push_ready <= push_ok;
    end
  end

  assign push_claim = stage_valid && push_ready[stage_class];
  assign push_valid = push_claim && push_ok[stage_class];
  assign push_done = push_grant && !push_split[stage_class];
  assign push_kept = push_grant && push_split[stage_class];
  assign stage_load_free = free_dequeue && free_to_stage[free_head_class];

  always_comb begin
    drain_pick = 1'b0;
    drain_class = '0;
    for (int c = 7; c >= 0; c--) begin
      if (stage_request[c]) begin
        drain_pick = 1'b1;
        drain_class = 3'(c);
      end
    end
  end

  assign stage_load = stage_space && (stage_load_free || drain_pick);
  assign stage_load_class = stage_load_free ? free_head_class : drain_class;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      stage_open[c] = stage_space;
      stage_grant[c] = stage_space && !stage_load_free && drain_pick && drain_class == 3'(c);
      staged_class[c] = 1'b0;
      staged_total[c] = '0;
      for (int e = 0; e < 2; e++) begin
        if ((stage_fill == 2'd2 || (stage_valid && stage_read == 1'(e))) && stage_entry_class[e] == 3'(c)) begin
          staged_class[c] = 1'b1;
          staged_total[c] = staged_total[c] + {1'b0, stage_entry_count[e]};
        end
      end
      push_grant_class[c] = push_grant && stage_class == 3'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_fill <= '0;
      stage_read <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_fill <= stage_fill + {1'b0, stage_load} - {1'b0, push_done};
      stage_read <= stage_read ^ push_done;
      stage_write <= stage_write ^ stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_entry_class[stage_write] <= stage_load_class;
      stage_entry_count[stage_write] <= stage_entries[stage_load_class];
      stage_entry_data[stage_write] <= stage_word[stage_load_class];
    end

    // a word split at an odd top stays with its low entry
    if (push_kept) begin
      stage_entry_count[stage_read] <= 2'd1;
      stage_entry_data[stage_read][63:32] <= stage_entry_data[stage_read][31:0];
    end
  end

  // fetches are chosen a cycle ahead and checked again at the macros,
  // which keeps the choice off the paths into the class counters
  logic [2:0] fetch_round;
  logic       fetch_pick;
  logic [2:0] fetch_pick_class;
  logic       request_valid;
  logic [2:0] request_class;
  logic       fetch_valid;
  logic       fetch_grant;

  always_comb begin
    fetch_pick = 1'b0;
    fetch_pick_class = '0;
    for (int i = 8; i >= 1; i--) begin
      if (fetch_want[3'(fetch_round + 3'(i))]) begin
        fetch_pick = 1'b1;
        fetch_pick_class = 3'(fetch_round + 3'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_round <= 3'd7;
      request_valid <= 1'b0;
    end else begin
      request_valid <= fetch_pick;
      if (fetch_pick) begin
        fetch_round <= fetch_pick_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_class <= fetch_pick_class;
  end

  assign fetch_valid = request_valid && fetch_want[request_class];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      fetch_requested[c] = request_valid && request_class == 3'(c);
      fetch_grant_class[c] = fetch_grant && request_class == 3'(c);
      land_class_valid[c] = land_valid && land_class == 3'(c);
    end
  end

  // refill line registers
  logic [LINE_REGISTERS-1:0]        line_busy;
  logic [LINE_REGISTERS-1:0][7:0]   drain_words;
  logic [LINE_REGISTERS-1:0]        line_done;
  logic [LINE_REGISTERS-1:0]        line_failed;
  logic [LINE_REGISTERS-1:0][2:0]   line_class;
  logic [LINE_REGISTERS-1:0][27:0]  line_index;
  logic [LINE_REGISTERS-1:0][4:0]   line_entries;
  logic [LINE_REGISTERS-1:0]        line_odd;
  logic [LINE_REGISTERS-1:0]        line_discarded;
  logic [LINE_REGISTERS-1:0][511:0] line_data;
  logic [LINE_REGISTERS-1:0][3:0]   line_slot;
  logic [LINE_REGISTERS-1:0][7:0]   drain_access;

  // lines in use by each class, a cycle late, which is safe because host
  // operations are three cycles apart and the count check also looks at
  // the operation in flight
  logic [7:0][1:0] lines_in_use;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      lines_in_use[c] = '0;
      for (int b = 0; b < LINE_REGISTERS; b++) begin
        if (line_busy[b] && line_class[b] == 3'(c)) begin
          lines_in_use[c] = lines_in_use[c] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_lines <= '0;
    end else begin
      refill_lines <= lines_in_use;
    end
  end

  always_comb begin
    for (int b = 0; b < LINE_REGISTERS; b++) begin
      line_slot[b] = line_index[b][3:0];
    end
  end

  // spill register
  logic         spill_busy;
  logic [2:0]   spill_class;
  logic [3:0]   spill_slot;
  logic [7:0]   gather_words;
  logic [7:0]   gather_access;
  logic [7:0]   gather_land;
  logic         spill_release;
  logic [4:0]   spill_release_entries;
  logic [255:0] macro_rdata;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      spill_active[c] = spill_busy && spill_class == 3'(c);
    end
  end

  // macros

  ccc_alloc_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .fetch_claim   (request_valid),
    .fetch_valid   (fetch_valid),
    .fetch_class   (request_class),
    .fetch_word    (fetch_word[request_class]),
    .fetch_count   (fetch_count[request_class]),
    .fetch_high    (fetch_high[request_class]),
    .fetch_urgent  (fetch_urgent[request_class]),
    .push_claim    (push_claim),
    .push_valid    (push_valid),
    .push_class    (stage_class),
    .push_word     (push_word[stage_class]),
    .push_data     (stage_data),
    .fetch_grant   (fetch_grant),
    .push_grant    (push_grant),
    .drain_words   (drain_words),
    .line_class    (line_class),
    .line_slot     (line_slot),
    .line_data     (line_data),
    .drain_access  (drain_access),
    .gather_words  (gather_words),
    .gather_class  (spill_class),
    .gather_slot   (spill_slot),
    .gather_access (gather_access),
    .gather_land   (gather_land),
    .land_valid    (land_valid),
    .land_class    (land_class),
    .land_count    (land_count),
    .land_high     (land_high),
    .land_word     (land_word),
    .macro_rdata   (macro_rdata)
  );

  // host operations: choose from last cycle's requests, commit against
  // this cycle's, then apply and form the address
  logic [7:0]  refill_asked;
  logic [7:0]  spill_asked;
  logic        choose;
  logic [2:0]  choice_round;
  logic        choose_valid;
  logic [2:0]  choose_class;
  logic        choose_refill;
  logic        free_line_valid;
  logic [2:0]  free_line;
  logic [7:0]  class_ready;
  logic        choice_valid;
  logic        commit_refill;
  logic        commit_spill;
  logic [31:0] choice_issue_count;
  logic        choice_refill;
  logic [2:0]  choice_class;
  logic [2:0]  choice_line;
  logic        action_valid;
  logic        action_refill;
  logic [2:0]  action_class;
  logic [2:0]  action_line;
  logic [27:0] action_index;
  logic [4:0]  action_entries;
  logic [3:0]  action_first;
  logic [31:0] action_count_base;
  logic [31:0] action_count_value;
  logic        action_odd;
  logic [57:0] action_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_asked <= '0;
      spill_asked <= '0;
    end else begin
      refill_asked <= refill_want;
      spill_asked <= spill_want;
    end
  end

  always_comb begin
    free_line_valid = 1'b0;
    free_line = '0;
    for (int b = LINE_REGISTERS - 1; b >= 0; b--) begin
      if (!line_busy[b]) begin
        free_line_valid = 1'b1;
        free_line = 3'(b);
      end
    end
    for (int c = 0; c < 8; c++) begin
      class_ready[c] = (refill_asked[c] && !rd_valid && free_line_valid) || (spill_asked[c] && !spill_busy);
    end
    choose_valid = 1'b0;
    choose_class = '0;
    for (int i = 8; i >= 1; i--) begin
      if (class_ready[3'(choice_round + 3'(i))]) begin
        choose_valid = 1'b1;
        choose_class = 3'(choice_round + 3'(i));
      end
    end
  end

  assign choose_refill = refill_asked[choose_class] && !rd_valid && free_line_valid;
  assign choose = choose_valid && !choice_valid && !action_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_round <= 3'd7;
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= choose;
      if (choose) begin
        choice_round <= choose_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    choice_refill <= choose_refill;
    choice_class <= choose_class;
    choice_line <= free_line;
  end

  // only a partial spill while draining, or a refill from an odd count,
  // depends on the window of the moment, so only these hold the class
  // from commit to apply
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n) begin
        hold_class[c] <= 1'b0;
      end else begin
        hold_class[c] <= (choose && choose_class == 3'(c) && (drain || (choose_refill && issue_count[c][0])))
                         || ((commit_refill || commit_spill) && choice_class == 3'(c) && (drain || (choice_refill && choice_issue_count[0])));
      end
    end
  end

  // registered completion, declared ahead of the commit that checks it
  logic        finish_valid;
  logic [2:0]  finish_class;
  logic        finish_join;
  logic        finish_failed;
  logic        finish_drop;
  logic        finish_odd;
  logic [4:0]  finish_entries;
  logic [27:0] finish_index;

  logic        failed_in_class;
  logic [31:0] choice_host_count;
  logic [8:0]  choice_window_count;
  logic        choice_whole_line;
  logic [27:0] refill_index;
  logic [4:0]  refill_entries;
  logic [4:0]  spill_room;
  logic [4:0]  spill_entries;

  // a refill must not pass a failed line of its class that is not yet dropped
  always_comb begin
    failed_in_class = finish_valid && finish_drop && finish_class == choice_class;
    for (int b = 0; b < LINE_REGISTERS; b++) begin
      failed_in_class |= line_failed[b] && line_class[b] == choice_class;
    end
  end

  // the refill request is a cycle old here, and of its terms only the
  // level and the line count can differ, which are safe to act on late
  assign commit_refill = choice_valid && choice_refill && refill_asked[choice_class] && refill_safe[choice_class] && !failed_in_class;
  assign commit_spill = choice_valid && !choice_refill && spill_want[choice_class];
  assign choice_issue_count = issue_count[choice_class];
  assign choice_host_count = host_count[choice_class];
  assign choice_window_count = window_count[choice_class];

  assign choice_whole_line = choice_issue_count[3:0] == 4'd0;
  assign refill_index = choice_whole_line ? choice_issue_count[31:4] - 28'd1 : choice_issue_count[31:4];
  assign refill_entries = choice_whole_line ? 5'd16 : {1'b0, choice_issue_count[3:0]};

  assign spill_room = 5'd16 - {1'b0, choice_host_count[3:0]};
  assign spill_entries = {4'd0, spill_room} > choice_window_count ? choice_window_count[4:0] : spill_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_valid <= 1'b0;
    end else begin
      action_valid <= commit_refill || commit_spill;
    end
  end

  always_ff @(posedge clk) begin
    action_refill <= choice_refill;
    action_class <= choice_class;
    action_line <= choice_line;
    action_index <= choice_refill ? refill_index : choice_host_count[31:4];
    action_entries <= choice_refill ? refill_entries : spill_entries;
    action_first <= choice_refill ? 4'd0 : choice_host_count[3:0];
    action_count_base <= choice_refill ? {refill_index, 4'd0} : choice_host_count;
    action_odd <= choice_issue_count[0];
    action_base <= base_line[choice_class];
  end

  // class strobes decoded a stage early, so each class sees a flop
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n) begin
        refill_issue[c] <= 1'b0;
        spill_start[c] <= 1'b0;
      end else begin
        refill_issue[c] <= commit_refill && choice_class == 3'(c);
        spill_start[c] <= commit_spill && choice_class == 3'(c);
      end
    end
  end

  logic [57:0] action_address;

  // the line start of a refill, or the host count after a spill
  assign action_count_value = action_count_base + (action_refill ? 32'd0 : {27'd0, action_entries});

  assign action_address = action_base + {30'd0, action_index};

  // refill reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (action_valid && action_refill) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (action_valid && action_refill) begin
      rd_addr <= action_address;
      rd_tag <= {action_line, action_class};
      rd_port <= !action_class[0];
    end
  end

  // completions, one a cycle and applied a cycle later: a drained line
  // joins the window it lies just below, a discarded one is freed and a
  // failed one dropped
  logic [7:0] joinable;
  logic [7:0] complete_candidate;
  logic       complete_pick;
  logic [2:0] complete_line;
  logic [7:0] discard;
  logic       read_pending;
  logic       read_blocked;

  assign read_blocked = read_pending || (finish_valid && finish_failed);

  // the join check is a cycle old, which only delays a join, because a
  // window bottom moves down only by the join of the line that meets it
  always_ff @(posedge clk) begin
    for (int b = 0; b < LINE_REGISTERS; b++) begin
      joinable[b] <= window_bottom[line_class[b]] == {line_index[b][3:0], 4'd0} + {3'd0, line_entries[b]};
    end
  end

  always_comb begin
    for (int b = 0; b < LINE_REGISTERS; b++) begin
      complete_candidate[b] = (line_done[b] && (line_discarded[b] || joinable[b])) || (line_failed[b] && !read_blocked);
    end
    complete_pick = 1'b0;
    complete_line = '0;
    for (int b = LINE_REGISTERS - 1; b >= 0; b--) begin
      if (complete_candidate[b]) begin
        complete_pick = 1'b1;
        complete_line = 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      complete_class <= '0;
    end else begin
      finish_valid <= complete_pick;
      for (int c = 0; c < 8; c++) begin
        complete_class[c] <= complete_pick && line_class[complete_line] == 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    finish_class <= line_class[complete_line];
    finish_join <= line_done[complete_line] && !line_discarded[complete_line];
    finish_failed <= line_failed[complete_line];
    finish_drop <= line_failed[complete_line] && !line_discarded[complete_line];
    finish_odd <= line_odd[complete_line];
    finish_entries <= line_entries[complete_line];
    finish_index <= line_index[complete_line];
  end

  logic [31:0] complete_count_value;

  assign complete_count_value = finish_drop ? {finish_index, 4'd0} + {27'd0, finish_entries} : {finish_index, 4'd0};

  // a dropped line takes every later refill of its class with it
  always_comb begin
    for (int b = 0; b < LINE_REGISTERS; b++) begin
      discard[b] = finish_valid && finish_drop && line_busy[b] && line_class[b] == finish_class && line_index[b] < finish_index;
    end
  end

  for (genvar b = 0; b < LINE_REGISTERS; b++) begin : g_line
    ccc_alloc_line u_line (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (action_valid && action_refill && action_line == 3'(b)),
      .start_class    (action_class),
      .start_line     (action_index),
      .start_entries  (action_entries),
      .start_odd      (action_odd),
      .response_valid (rd_resp_valid && rd_resp_tag[5:3] == 3'(b)),
      .response_error (rd_resp_resp != RESP_OKAY),
      .response_data  (rd_resp_data),
      .access_words   (drain_access[b]),
      .complete       (complete_pick && complete_line == 3'(b)),
      .discard        (discard[b]),
      .busy           (line_busy[b]),
      .drain_words    (drain_words[b]),
      .done           (line_done[b]),
      .failed         (line_failed[b]),
      .line_class     (line_class[b]),
      .line_index     (line_index[b]),
      .entries        (line_entries[b]),
      .odd            (line_odd[b]),
      .discarded      (line_discarded[b]),
      .data           (line_data[b])
    );
  end

  ccc_alloc_spill u_spill (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (action_valid && !action_refill),
    .start_class     (action_class),
    .start_slot      (action_index[3:0]),
    .start_first     (action_first),
    .start_entries   (action_entries),
    .set_address     (action_valid && !action_refill),
    .address_in      (action_address),
    .access_words    (gather_access),
    .land_words      (gather_land),
    .macro_rdata     (macro_rdata),
    .busy            (spill_busy),
    .spill_class     (spill_class),
    .slot            (spill_slot),
    .gather_words    (gather_words),
    .release_valid   (spill_release),
    .release_entries (spill_release_entries),
    .wr_valid        (wr_valid),
    .wr_port         (wr_port),
    .wr_addr         (wr_addr),
    .wr_tag          (wr_tag),
    .wr_data         (wr_data),
    .wr_strb         (wr_strb),
    .wr_ready        (wr_ready)
  );

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      release_class[c] = spill_release && spill_class == 3'(c);
      write_issue[c] = wr_valid && wr_ready && spill_class == 3'(c);
      write_done[c] = wr_resp_valid && wr_resp_tag[2:0] == 3'(c);
      error_set[c] = (complete_class[c] && finish_failed)
                     || (wr_resp_valid && wr_resp_resp != RESP_OKAY && wr_resp_tag[2:0] == 3'(c));
    end
  end

  // configuration
  logic        cfg_stack;
  logic [2:0]  cfg_class;
  logic [1:0]  cfg_register;
  logic        cfg_error;
  logic        count_write;
  logic        count_pending;
  logic [2:0]  count_class;
  logic [31:0] count_value;

  assign cfg_stack = cfg_addr[13:5] == STACK_WINDOW_WORD[13:5];
  assign cfg_class = cfg_addr[4:2];
  assign cfg_register = cfg_addr[1:0];
  assign cfg_error = cfg_addr == STACK_ERROR_WORD;
  assign count_write = cfg_valid && cfg_write && cfg_stack && cfg_register == 2'd2;

  // one STACK_COUNT write at a time, since the bus waits for cfg_busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pending <= 1'b0;
    end else if (count_write) begin
      count_pending <= 1'b1;
    end else if (count_apply != 8'd0) begin
      count_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_write) begin
      count_class <= cfg_class;
      count_value <= cfg_wdata;
    end
  end

  assign cfg_busy = count_pending;

  // STACK_COUNT is applied once nothing of the class is in flight
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      count_apply[c] = count_pending && count_class == 3'(c)
                       && refill_lines[c] == 2'd0 && !spill_active[c] && class_settled[c]
                       && !(choice_valid && choice_class == 3'(c)) && !(action_valid && action_class == 3'(c))
                       && !complete_class[c] && !fetch_requested[c] && !staged_class[c];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_class
    ccc_alloc_class u_class (
      .clk                  (clk),
      .rst_n                (rst_n),
      .drain                (drain_held),
      .lane_wants           (lane_wants[c]),
      .refill_lines       (refill_lines[c]),
      .spill_active         (spill_active[c]),
      .base_low_write       (cfg_valid && cfg_write && cfg_stack && cfg_class == 3'(c) && cfg_register == 2'd0),
      .base_high_write      (cfg_valid && cfg_write && cfg_stack && cfg_class == 3'(c) && cfg_register == 2'd1),
      .cfg_wdata            (cfg_wdata),
      .count_pending        (count_pending && count_class == 3'(c)),
      .count_apply          (count_apply[c]),
      .count_value          (count_value),
      .error_set            (error_set[c]),
      .error_clear          (cfg_valid && cfg_write && cfg_error && cfg_wdata[c]),
      .pop                  (pop[c]),
      .free_offer           (free_offer[c]),
      .free_valid           (free_accept[c]),
      .free_slot            (free_head_slot),
      .stage_open           (stage_open[c]),
      .stage_grant          (stage_grant[c]),
      .land_valid           (land_class_valid[c]),
      .land_count           (land_count),
      .land_high            (land_high),
      .land_word            (land_word),
      .hold                 (hold_class[c]),
      .fetch_grant          (fetch_grant_class[c]),
      .staged               (staged_class[c]),
      .staged_total         (staged_total[c]),
      .stage_head           (stage_valid && stage_class == 3'(c)),
      .push_entries         (stage_count),
      .push_grant           (push_grant_class[c]),
      .refill_issue         (refill_issue[c]),
      .refill_count_value   (action_count_value),
      .refill_entries       (action_entries),
      .spill_start          (spill_start[c]),
      .spill_count_value    (action_count_value),
      .spill_entries        (action_entries),
      .release_valid        (release_class[c]),
      .release_entries      (spill_release_entries),
      .complete_valid       (complete_class[c]),
      .complete_join        (finish_join),
      .complete_drop        (finish_drop),
      .complete_odd         (finish_odd),
      .complete_count_value (complete_count_value),
      .complete_entries     (finish_entries),
      .write_issue          (write_issue[c]),
      .write_done           (write_done[c]),
      .host_count           (host_count[c]),
      .issue_count          (issue_count[c]),
      .base_line            (base_line[c]),
      .window_count         (window_count[c]),
      .chip_count           (chip_count[c]),
      .window_bottom        (window_bottom[c]),
      .stack_error          (stack_error[c]),
      .quiet                (class_quiet[c]),
      .settled              (class_settled[c]),
      .empty_now            (empty_now[c]),
      .nonempty             (class_nonempty[c]),
      .plenty               (class_plenty[c]),
      .top_entry            (class_top_entry[c]),
      .free_room            (free_room[c]),
      .free_to_stage        (free_to_stage[c]),
      .stage_request        (stage_request[c]),
      .stage_word           (stage_word[c]),
      .stage_entries        (stage_entries[c]),
      .fetch_want           (fetch_want[c]),
      .fetch_word           (fetch_word[c]),
      .fetch_count          (fetch_count[c]),
      .fetch_high           (fetch_high[c]),
      .fetch_urgent         (fetch_urgent[c]),
      .push_ok              (push_ok[c]),
      .push_split           (push_split[c]),
      .push_word            (push_word[c]),
      .refill_want          (refill_want[c]),
      .refill_safe          (refill_safe[c]),
      .spill_want           (spill_want[c])
    );
  end

  // register reads
  logic [31:0] read_value;
  logic        read_hit;

  assign read_hit = cfg_valid && !cfg_write && (cfg_stack || cfg_error);

  always_comb begin
    read_value = '0;
    if (cfg_error) begin
      read_value = {24'd0, stack_error};
    end else begin
      unique case (cfg_register)
        2'd0: read_value = {base_line[cfg_class][25:0], 6'd0};
        2'd1: read_value = base_line[cfg_class][57:26];
        2'd2: read_value = host_count[cfg_class];
        default: read_value = {23'd0, chip_count[cfg_class]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= read_hit;
      cfg_rdata <= read_hit ? read_value : 32'd0;
    end
  end

  // empty episodes, one report each
  logic [7:0] empty_seen;
  logic [7:0] empty_report;
  logic       empty_pick;
  logic [2:0] empty_class;

  always_comb begin
    empty_pick = 1'b0;
    empty_class = '0;
    for (int c = 7; c >= 0; c--) begin
      if (empty_report[c]) begin
        empty_pick = 1'b1;
        empty_class = 3'(c);
      end
    end
  end

  // a read error waits behind a misaligned address, an empty stack behind both
  logic        read_source;
  logic [31:0] read_address;
  logic [2:0]  read_class;
  logic [31:0] pending_address;
  logic [2:0]  pending_class;
  logic        report_read;
  logic        report_empty;

  assign read_source = (finish_valid && finish_failed) || read_pending;
  assign read_address = read_pending ? pending_address : {finish_index, 4'd0};
  assign read_class = read_pending ? pending_class : finish_class;
  assign report_read = read_source && !misaligned_valid;
  assign report_empty = empty_pick && !misaligned_valid && !read_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_source && misaligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= read_address;
    pending_class <= read_class;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_seen <= '0;
      empty_report <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (count_apply[c] || free_accept[c]) begin
          empty_seen[c] <= 1'b0;
          empty_report[c] <= 1'b0;
        end else if (empty_now[c] && !empty_seen[c]) begin
          empty_seen[c] <= 1'b1;
          empty_report[c] <= 1'b1;
        end else if (report_empty && empty_class == 3'(c)) begin
          empty_report[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_misaligned <= 1'b0;
      err_read <= 1'b0;
      err_stack_empty <= 1'b0;
      err_addr <= '0;
      err_class <= '0;
    end else begin
      err_misaligned <= misaligned_valid;
      err_read <= report_read;
      err_stack_empty <= report_empty;
      if (misaligned_valid) begin
        err_addr <= misaligned_slot;
        err_class <= misaligned_class;
      end else if (report_read) begin
        err_addr <= read_address;
        err_class <= read_class;
      end else if (report_empty) begin
        err_addr <= '0;
        err_class <= empty_class;
      end
    end
  end

  // idle and drained
  logic units_idle;

  assign units_idle = lanes_idle && free_count == 2'd0 && !stage_valid && !request_valid && !rd_valid
                      && line_busy == 8'd0 && !spill_busy && !count_pending && !choice_valid && !action_valid && !finish_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      drained <= 1'b0;
    end else begin
      idle <= units_idle && class_settled == 8'hff;
      drained <= drain_held && units_idle && class_quiet == 8'hff;
    end
  end

endmodule
