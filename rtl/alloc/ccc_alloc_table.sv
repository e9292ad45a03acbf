module ccc_alloc_table
  import ccc_alloc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [57:0]       table_base,
  input  logic              walked,

  input  logic [15:0]       read_wanted,
  input  logic [15:0][23:0] entry_qp,
  input  logic [15:0][1:0]  entry_lane,
  input  logic [15:0]       releasing,
  input  logic [15:0]       finished,
  output logic [1:0]        read_taken,
  output logic [1:0][3:0]   read_taken_index,

  output logic [1:0]        read_valid,
  output logic [1:0][57:0]  read_addr,
  output logic [1:0][5:0]   read_tag,
  input  logic [1:0]        read_accept,

  input  logic [1:0]        r_valid,
  input  logic [1:0][5:0]   r_tag,
  input  logic [1:0][511:0] r_data,
  input  logic [1:0][1:0]   r_resp,
  output logic [1:0]        response_valid,
  output logic [1:0][3:0]   response_index,
  output entry_t [1:0]      response_data,
  output logic [1:0]        response_error,
  output logic [1:0]        response_lost,
  output logic [1:0][1:0]   response_lane,
  output logic [1:0][23:0]  response_qp,

  input  logic              victim_insert,
  input  logic [23:0]       victim_insert_qp,
  input  entry_t            victim_insert_entry,
  input  logic              victim_in_compare,
  output logic              victim_ok,

  input  logic [3:0][23:0]  search_qp,
  output logic [3:0]        search_hit,
  output entry_t [3:0]      search_entry,

  output logic [1:0]        write_valid,
  output logic [1:0][57:0]  write_addr,
  output logic [1:0][5:0]   write_tag,
  output logic [1:0][511:0] write_data,
  output logic [1:0][63:0]  write_strb,
  input  logic [1:0]        write_accept,

  input  logic [1:0]        b_valid,
  input  logic [1:0][5:0]   b_tag,
  input  logic [1:0][1:0]   b_resp,
  output logic [1:0]        write_failed,
  output logic [1:0][23:0]  write_failed_qp,

  output logic              lost_any,
  output logic              busy
);

  import ccc_pkg::*;

  // queue pairs whose table entry is older than their lost victim
  logic [LOST_ENTRIES-1:0]       lost_valid;
  logic [LOST_ENTRIES-1:0][23:0] lost_qp;
  logic                          lost_overflow;

  // reads of a listed queue pair, marked as their address is registered
  logic [15:0]      read_lost;
  logic [1:0]       read_moved;
  logic [1:0][3:0]  read_moved_index;
  logic [1:0]       read_moved_lost;

  // table reads, two request registers a port
  // the pick among sixteen entries and the address sum get a cycle each
  for (genvar p = 0; p < 2; p++) begin : g_read
    logic [15:0] request;
    logic [15:0] pick;
    logic [3:0]  pick_index;
    logic        picked;
    logic [3:0]  picked_index;
    logic [23:0] picked_qp;
    logic        move;
    logic        load;
    logic        lost;

    always_comb begin
      pick_index = 4'd0;
      for (int i = 0; i < 16; i++) begin
        request[i] = read_wanted[i] && entry_lane[i][1] == 1'(p);
        if (pick[i]) begin
          pick_index = 4'(i);
        end
      end
    end

    assign move = picked && (!read_valid[p] || read_accept[p]);
    assign load = request != 16'd0 && (!picked || move);

    ccc_alloc_round_robin #(.N(16)) u_turn (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .advance (load),
      .grant   (pick)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        picked <= 1'b0;
        read_valid[p] <= 1'b0;
      end else begin
        if (load) begin
          picked <= 1'b1;
        end else if (move) begin
          picked <= 1'b0;
        end
        if (move) begin
          read_valid[p] <= 1'b1;
        end else if (read_accept[p]) begin
          read_valid[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        picked_index <= pick_index;
        picked_qp <= entry_qp[pick_index];
      end
      if (move) begin
        read_tag[p] <= {2'b00, picked_index};
        read_addr[p] <= table_base + {37'd0, picked_qp[23:3]};
      end
    end

    always_comb begin
      lost = lost_overflow;
      for (int i = 0; i < LOST_ENTRIES; i++) begin
        if (lost_valid[i] && lost_qp[i] == picked_qp) begin
          lost = 1'b1;
        end
      end
    end

    assign read_taken[p] = load;
    assign read_taken_index[p] = pick_index;
    assign read_moved[p] = move;
    assign read_moved_index[p] = picked_index;
    assign read_moved_lost[p] = lost;

    // table read data, the entry picked from its line
    logic [3:0]  index;
    logic [23:0] qp;

    assign index = r_tag[p][3:0];
    assign qp = entry_qp[index];
    assign response_valid[p] = r_valid[p];
    assign response_index[p] = index;
    assign response_data[p] = r_data[p][64*qp[2:0] +: 64];
    assign response_error[p] = r_resp[p] != RESP_OKAY;
    assign response_lost[p] = read_lost[index];
    assign response_lane[p] = entry_lane[index];
    assign response_qp[p] = qp;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (read_moved[p]) begin
        read_lost[read_moved_index[p]] <= read_moved_lost[p];
      end
    end
  end

  // victims enter through a staging register, which keeps the late end of
  // the tag compare away from the buffer's many enables
  logic        staged;
  logic [23:0] staged_qp;
  entry_t      staged_entry;

  // victim buffer
  // a newer victim of a queue pair makes older ones stale for searches, and
  // its write waits for their responses, so the table ends with the newest.
  // a victim's write also waits while a miss entry reads the table entry
  // that it replaces, to learn the slot to free.
  logic [VICTIMS-1:0]       victim_valid;
  logic [VICTIMS-1:0]       victim_issued;
  logic [VICTIMS-1:0]       victim_stale;
  logic [VICTIMS-1:0][VICTIMS-1:0] victim_wait;
  logic [VICTIMS-1:0][23:0] victim_qp;
  logic [VICTIMS-1:0][15:0] victim_hold;
  logic [15:0]              staged_hold;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      staged_hold[e] = releasing[e] && !finished[e] && entry_qp[e] == staged_qp;
    end
  end
  entry_t [VICTIMS-1:0]     victim_entry;

  // once the drain's walk has written back every dirty entry, the table
  // entry of each queue pair still listed is written again as a failed
  // entry, which answers ERROR and frees nothing, so that the table marks it
  // after rst_n too. one such write is made at a time, only with the victim
  // buffer empty and no victim in the compare stage, so that no newer entry
  // of the queue pair is in flight before it; a newer victim that follows
  // waits for its response. the write goes
  // through the buffer as a victim does, and the queue pair leaves the list
  // when it lands. a failed write keeps it listed, and it is written again.
  logic                          mark;
  logic [LOST_ENTRIES-1:0]       mark_pick;
  logic [23:0]                   mark_qp;
  entry_t                        mark_entry;
  logic [1:0]                    written;

  assign mark_pick = lost_valid & (~lost_valid + 1'b1);

  always_comb begin
    mark_qp = '0;
    for (int i = 0; i < LOST_ENTRIES; i++) begin
      if (mark_pick[i]) begin
        mark_qp = mark_qp | lost_qp[i];
      end
    end
    mark_entry = '0;
    mark_entry.valid = 1'b1;
    mark_entry.failed = 1'b1;
    mark_entry.tag = mark_qp[23:9];
  end

  // the list changes two cycles after a write response, so no write may
  // have been answered in the last two cycles
  assign mark = walked && lost_valid != '0 && !victim_in_compare && !staged && victim_valid == '0 &&
                b_valid == 2'b00 && written == 2'b00;

  assign lost_any = lost_valid != '0 || lost_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= victim_insert || mark;
    end
  end

  always_ff @(posedge clk) begin
    staged_qp <= mark ? mark_qp : victim_insert_qp;
    staged_entry <= mark ? mark_entry : victim_insert_entry;
  end

  logic [VICTIMS-1:0] same_victim;
  logic [VICTIMS-1:0] insert_at;

  always_comb begin
    insert_at = '0;
    for (int i = VICTIMS - 1; i >= 0; i--) begin
      same_victim[i] = victim_valid[i] && victim_qp[i] == staged_qp;
      if (!victim_valid[i]) begin
        insert_at = '0;
        insert_at[i] = 1'b1;
      end
    end
    if (!staged) begin
      insert_at = '0;
    end
  end

  logic [2:0] victim_free;

  always_comb begin
    victim_free = 3'd0;
    for (int i = 0; i < VICTIMS; i++) begin
      victim_free = victim_free + {2'b00, !victim_valid[i]};
    end
  end

  assign victim_ok = victim_free > {1'b0, {1'b0, victim_in_compare} + {1'b0, staged}};

  // searches by the compare stage of each bank, the staged victim newest
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      search_hit[b] = 1'b0;
      search_entry[b] = '0;
      if (staged && staged_qp == search_qp[b]) begin
        search_hit[b] = 1'b1;
        search_entry[b] = staged_entry;
      end
      for (int i = 0; i < VICTIMS; i++) begin
        if (victim_valid[i] && !victim_stale[i] && victim_qp[i] == search_qp[b] && !(staged && staged_qp == search_qp[b])) begin
          search_hit[b] = 1'b1;
          search_entry[b] = victim_entry[i];
        end
      end
    end
  end

  // write responses
  logic [VICTIMS-1:0] released;
  logic [1:0]         failed;

  always_comb begin
    released = '0;
    for (int p = 0; p < 2; p++) begin
      if (b_valid[p]) begin
        released[b_tag[p][1:0]] = 1'b1;
      end
      failed[p] = b_valid[p] && b_resp[p] != RESP_OKAY;
      write_failed_qp[p] = victim_qp[b_tag[p][1:0]];
    end
  end

  assign write_failed = failed;

  // lost entries
  // a failed write leaves the table with an entry older than the victim,
  // whose slot may already be freed, so the queue pair is listed and its
  // table reads answer as failed until a write of it lands. with the list
  // full, every table read answers so until reset, which wastes freed slots
  // but never hands one out twice.
  logic [1:0]                   written_failed;
  logic [1:0][23:0]             written_qp;
  logic [1:0][LOST_ENTRIES-1:0] written_listed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 2'b00;
    end else begin
      written <= b_valid;
    end
  end

  // the list is compared in the response cycle and changed in the next.
  // responses of one queue pair are a round trip apart, so the compare
  // never misses the change made in between.
  always_ff @(posedge clk) begin
    written_failed <= failed;
    written_qp <= write_failed_qp;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < LOST_ENTRIES; i++) begin
        written_listed[p][i] <= lost_valid[i] && lost_qp[i] == write_failed_qp[p];
      end
    end
  end

  logic [LOST_ENTRIES-1:0]      lost_kept;
  logic [LOST_ENTRIES-1:0]      lost_open;
  logic [1:0][LOST_ENTRIES-1:0] lost_take;
  logic                         lost_full;

  always_comb begin
    lost_kept = lost_valid;
    for (int p = 0; p < 2; p++) begin
      if (written[p] && !written_failed[p]) begin
        lost_kept = lost_kept & ~written_listed[p];
      end
    end
  end

  always_comb begin
    lost_open = ~lost_kept;
    lost_full = 1'b0;
    for (int p = 0; p < 2; p++) begin
      lost_take[p] = '0;
      if (written[p] && written_failed[p] && written_listed[p] == '0) begin
        lost_take[p] = lost_open & (~lost_open + 1'b1);
        lost_full = lost_full || lost_open == '0;
      end
      lost_open = lost_open & ~lost_take[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= '0;
      lost_overflow <= 1'b0;
    end else begin
      lost_valid <= lost_kept | lost_take[0] | lost_take[1];
      if (lost_full) begin
        lost_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOST_ENTRIES; i++) begin
      for (int p = 0; p < 2; p++) begin
        if (lost_take[p][i]) begin
          lost_qp[i] <= written_qp[p];
        end
      end
    end
  end

  // two write request registers a port, the port from queue-pair bit 3
  // as for reads, the pick and the address sum get a cycle each
  logic [1:0][VICTIMS-1:0] write_pick;
  logic [1:0]              write_load;
  logic [1:0][2:0]         write_word;
  entry_t [1:0]            write_entry;

  for (genvar p = 0; p < 2; p++) begin : g_write
    logic [VICTIMS-1:0] ready;
    logic [1:0]         pick_index;
    logic               chosen;
    logic [1:0]         chosen_index;
    logic               move;

    always_comb begin
      pick_index = 2'd0;
      for (int i = 0; i < VICTIMS; i++) begin
        ready[i] = victim_valid[i] && !victim_issued[i] && victim_wait[i] == '0 && victim_hold[i] == '0 && victim_qp[i][3] == 1'(p);
        if (write_pick[p][i]) begin
          pick_index = 2'(i);
        end
      end
    end

    assign write_pick[p] = ready & (~ready + 1'b1);
    assign move = chosen && (!write_valid[p] || write_accept[p]);
    assign write_load[p] = ready != '0 && (!chosen || move);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chosen <= 1'b0;
        write_valid[p] <= 1'b0;
      end else begin
        if (write_load[p]) begin
          chosen <= 1'b1;
        end else if (move) begin
          chosen <= 1'b0;
        end
        if (move) begin
          write_valid[p] <= 1'b1;
        end else if (write_accept[p]) begin
          write_valid[p] <= 1'b0;
        end
      end
    end

    // a victim's fields stay put until its write response, so the second
    // register reads them by index
    always_ff @(posedge clk) begin
      if (write_load[p]) begin
        chosen_index <= pick_index;
      end
      if (move) begin
        write_tag[p] <= {4'b0000, chosen_index};
        write_addr[p] <= table_base + {37'd0, victim_qp[chosen_index][23:3]};
        write_word[p] <= victim_qp[chosen_index][2:0];
        write_entry[p] <= victim_entry[chosen_index];
      end
    end

    entry_t clean;

    always_comb begin
      clean = write_entry[p];
      clean.dirty = 1'b0;
    end

    assign write_data[p] = {8{clean}};
    assign write_strb[p] = 64'hFF << {write_word[p], 3'b000};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= '0;
      victim_issued <= '0;
      victim_stale <= '0;
      victim_wait <= '0;
    end else begin
      for (int i = 0; i < VICTIMS; i++) begin
        victim_wait[i] <= victim_wait[i] & ~released;
        if (released[i]) begin
          victim_valid[i] <= 1'b0;
        end
        if (write_load[0] && write_pick[0][i] || write_load[1] && write_pick[1][i]) begin
          victim_issued[i] <= 1'b1;
        end
        if (staged && same_victim[i]) begin
          victim_stale[i] <= 1'b1;
        end
        if (insert_at[i]) begin
          victim_valid[i] <= 1'b1;
          victim_issued[i] <= 1'b0;
          victim_stale[i] <= 1'b0;
          victim_wait[i] <= same_victim & ~released;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VICTIMS; i++) begin
      if (insert_at[i]) begin
        victim_qp[i] <= staged_qp;
        victim_entry[i] <= staged_entry;
        victim_hold[i] <= staged_hold;
      end else begin
        victim_hold[i] <= victim_hold[i] & ~finished;
      end
    end
  end

  assign busy = staged || victim_valid != '0 || g_read[0].picked || g_read[1].picked || read_valid != 2'b00;

endmodule
