module ccc_tb_memory
  import ccc_tb_pkg::*;
  import ccc_tb_scoreboard::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [7:0] id;
    longint unsigned line;
    int beats;
    int received;
    context_t data;
    logic [255:0] strobe;
    logic [3:0] last;
    longint unsigned due;
    logic [1:0] response;
  } write_t;

  typedef struct {
    logic [7:0] id;
    longint unsigned line;
    int beats;
    int sent;
    context_t data;
    logic [3:0][1:0] response;
    longint unsigned due;
    bit error_noted;
  } read_t;

  typedef struct packed {
    beat_t data;
    logic [63:0] strobe;
    logic last;
  } w_beat_t;

  write_t writes [$];
  w_beat_t early [$];
  read_t reads [$];
  int b_index;
  int r_index;
  int since_reset;
  int reset_edges;

  bit aw_waiting;
  logic [7:0] aw_id_seen;
  logic [63:0] aw_addr_seen;
  logic [7:0] aw_len_seen;
  bit w_waiting;
  logic [576:0] w_seen;
  bit ar_waiting;
  logic [7:0] ar_id_seen;
  logic [63:0] ar_addr_seen;
  logic [7:0] ar_len_seen;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    b_index = -1;
    r_index = -1;
    since_reset = 0;
  end

  function automatic string name();
    return $sformatf("m%0d", PORT);
  endfunction

  function automatic void check_burst(string channel, logic [63:0] address, logic [7:0] length);
    if (address[5:0] != 0) fail($sformatf("%s: %s address %h is not 64-byte aligned", name(), channel, address));
    if (length > 3) fail($sformatf("%s: %s length %0d beats", name(), channel, length + 1));
    if (int'(address[11:0]) + 64 * (int'(length) + 1) > 4096)
      fail($sformatf("%s: %s burst at %h of %0d beats crosses 4 KB", name(), channel, address, length + 1));
  endfunction

  // the newest victim of a queue pair is written only after the older writes of its entry have their responses
  function automatic void open_table_entries(int i, bit open);
    if (writes[i].id[7:6] != KIND_TABLE || writes[i].received < writes[i].beats) return;
    for (int e = 0; e < 8; e++) begin
      longint unsigned key;
      if (writes[i].strobe[8*e +: 8] == 8'h00) continue;
      key = (writes[i].line << 3) | 64'(e);
      if (!open) table_entry_open.delete(key);
      else if (table_entry_open.exists(key))
        fail($sformatf("%s: table entry at %h written while an earlier write of it has no response", name(),
                       (writes[i].line << 6) + 64'(8 * e)));
      else table_entry_open[key] = 1;
    end
  endfunction

  function automatic void drop_all();
    foreach (writes[i]) open_table_entries(i, 0);
    foreach (writes[i]) begin
      for (int b = 0; b < writes[i].beats; b++) begin
        if (writes[i].id[7:6] == KIND_IMAGE) open_line(OPEN_IMAGE_WRITE, writes[i].line + 64'(b), -1);
        if (writes[i].id[7:6] == KIND_STACK) open_line(OPEN_STACK_WRITE, writes[i].line + 64'(b), -1);
      end
    end
    foreach (reads[i]) begin
      if (reads[i].id[7:6] == KIND_FILL) begin
        for (int b = 0; b < reads[i].beats; b++) open_line(OPEN_FILL_READ, reads[i].line + 64'(b), -1);
      end
    end
    writes.delete();
    early.delete();
    reads.delete();
    b_index = -1;
    r_index = -1;
  endfunction

  function automatic void accept_aw();
    write_t entry;
    check_burst("AW", awaddr, awlen);
    entry.id = awid;
    entry.line = 64'(awaddr[63:6]);
    entry.beats = int'(awlen[1:0]) + 1;
    entry.received = 0;
    entry.data = '0;
    entry.strobe = '0;
    entry.last = '0;
    entry.due = 0;
    entry.response = RESP_OKAY;
    for (int b = 0; b < entry.beats; b++) begin
      if (awid[7:6] == KIND_IMAGE) begin
        if (line_open(OPEN_FILL_READ, entry.line + 64'(b)))
          fail($sformatf("%s: image written at %h while a fill read of it is outstanding", name(), (entry.line + 64'(b)) << 6));
        open_line(OPEN_IMAGE_WRITE, entry.line + 64'(b), 1);
      end
      if (awid[7:6] == KIND_STACK) open_line(OPEN_STACK_WRITE, entry.line + 64'(b), 1);
    end
    writes.push_back(entry);
  endfunction

  function automatic void complete_write(int i);
    int delay;
    if (writes[i].last != 4'(1 << (writes[i].beats - 1)))
      fail($sformatf("%s: WLAST pattern %b on a burst of %0d beats", name(), writes[i].last, writes[i].beats));
    check_write(PORT, writes[i].id, writes[i].line, writes[i].beats, writes[i].data, writes[i].strobe);
    open_table_entries(i, 1);
    writes[i].response = error_response(PORT, writes[i].id[7:6], 1, writes[i].line, 0);
    delay = write_latency[PORT] + int'(random_below(latency_jitter[PORT] + 1));
    if (writes[i].id[7:6] == KIND_IMAGE) delay += lane_write_delay[writes[i].id[5:4]];
    writes[i].due = edge_count + 64'(delay);
  endfunction

  function automatic void take_w_beat(w_beat_t beat);
    for (int i = 0; i < writes.size(); i++) begin
      if (writes[i].received < writes[i].beats) begin
        writes[i].data[512*writes[i].received +: 512] = beat.data;
        writes[i].strobe[64*writes[i].received +: 64] = beat.strobe;
        writes[i].last[writes[i].received] = beat.last;
        writes[i].received++;
        if (writes[i].received == writes[i].beats) complete_write(i);
        return;
      end
    end
  endfunction

  function automatic bit b_held(int i);
    case (writes[i].id[7:6])
      KIND_IMAGE: return hold_image_b[writes[i].id[5:4]];
      KIND_TABLE: return hold_table_b;
      KIND_STACK: return hold_stack_b;
      default: return 0;
    endcase
  endfunction

  function automatic int choose_b();
    int choices [$];
    for (int i = 0; i < writes.size(); i++) begin
      bit older;
      if (writes[i].received < writes[i].beats || writes[i].due > edge_count || b_held(i)) continue;
      older = 0;
      for (int j = 0; j < i; j++) older |= writes[j].id == writes[i].id;
      if (older) continue;
      choices.push_back(i);
      if (!reorder[PORT]) break;
    end
    if (choices.size() == 0) return -1;
    return choices[random_below(choices.size())];
  endfunction

  function automatic void finish_b();
    for (int b = 0; b < writes[b_index].beats; b++) begin
      if (writes[b_index].response == RESP_OKAY)
        host_write(writes[b_index].line + 64'(b), writes[b_index].data[512*b +: 512], writes[b_index].strobe[64*b +: 64]);
      if (writes[b_index].id[7:6] == KIND_IMAGE) open_line(OPEN_IMAGE_WRITE, writes[b_index].line + 64'(b), -1);
      if (writes[b_index].id[7:6] == KIND_STACK) open_line(OPEN_STACK_WRITE, writes[b_index].line + 64'(b), -1);
    end
    check_write_response(PORT, writes[b_index].id, writes[b_index].line, writes[b_index].data, writes[b_index].strobe,
                         writes[b_index].response);
    open_table_entries(b_index, 0);
    writes.delete(b_index);
    b_index = -1;
  endfunction

  function automatic void accept_ar();
    read_t entry;
    int delay;
    check_burst("AR", araddr, arlen);
    entry.id = arid;
    entry.line = 64'(araddr[63:6]);
    entry.beats = int'(arlen[1:0]) + 1;
    entry.sent = 0;
    entry.error_noted = 0;
    check_read_request(PORT, arid, entry.line, entry.beats);
    for (int b = 0; b < 4; b++) begin
      entry.data[512*b +: 512] = b < entry.beats ? host_read(entry.line + 64'(b)) : '0;
      entry.response[b] = b < entry.beats ? error_response(PORT, arid[7:6], 0, entry.line, b) : RESP_OKAY;
      if (b < entry.beats && arid[7:6] == KIND_STACK && line_open(OPEN_STACK_WRITE, entry.line + 64'(b)))
        fail($sformatf("%s: stack line %h read before the write response of its spill", name(), (entry.line + 64'(b)) << 6));
      if (b < entry.beats && arid[7:6] == KIND_FILL) begin
        if (line_open(OPEN_IMAGE_WRITE, entry.line + 64'(b)))
          fail($sformatf("%s: fill read of %h while an image write to it is outstanding", name(), (entry.line + 64'(b)) << 6));
        open_line(OPEN_FILL_READ, entry.line + 64'(b), 1);
      end
    end
    delay = read_latency[PORT] + int'(random_below(latency_jitter[PORT] + 1));
    entry.due = edge_count + 64'(delay);
    reads.push_back(entry);
    if (measure_fill_hit && arid[7:6] == KIND_FILL) begin
      int latency;
      latency = int'(edge_count - fillreq_edge[arid[5:4]]);
      if (latency > fill_hit_max) fill_hit_max = latency;
      fill_hit_count++;
    end
  endfunction

  function automatic int choose_r();
    int choices [$];
    if (hold_reads) return -1;
    if (r_index >= 0 && !interleave[PORT]) return r_index;
    for (int i = 0; i < reads.size(); i++) begin
      bit older;
      if (reads[i].due > edge_count || i == r_index) continue;
      older = 0;
      for (int j = 0; j < i; j++) older |= reads[j].id == reads[i].id;
      if (older) continue;
      choices.push_back(i);
      if (!reorder[PORT] && !interleave[PORT]) break;
    end
    if (choices.size() == 0) return r_index;
    if (interleave[PORT]) return choices[0];
    return choices[random_below(choices.size())];
  endfunction

  function automatic void finish_r_beat();
    int b;
    b = reads[r_index].sent;
    if (reads[r_index].response[b] != RESP_OKAY && !reads[r_index].error_noted) begin
      reads[r_index].error_noted = 1;
      note_read_error(PORT, reads[r_index].id, reads[r_index].line);
    end
    reads[r_index].sent++;
    if (reads[r_index].sent == reads[r_index].beats) begin
      if (reads[r_index].id[7:6] == KIND_FILL) begin
        for (int k = 0; k < reads[r_index].beats; k++) open_line(OPEN_FILL_READ, reads[r_index].line + 64'(k), -1);
      end
      reads.delete(r_index);
      r_index = -1;
    end
  endfunction

  always @(posedge clk) begin
    bit next_awready;
    bit next_wready;
    bit next_arready;
    bit waiting_data;

    if (!rst_n) begin
      since_reset = 0;
      reset_edges++;
      if (judging && reset_edges >= RESET_ENTRY_EDGES && (awvalid !== 0 || wvalid !== 0 || arvalid !== 0 || bready !== 0 || rready !== 0))
        fail($sformatf("%s: valid or ready output high in reset (aw %b w %b ar %b b %b r %b)", name(), awvalid, wvalid,
                       arvalid, bready, rready));
      drop_all();
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
      #(drive_delay);
      awready = 0;
      wready = 0;
      arready = 0;
      bvalid = 0;
      rvalid = 0;
      rlast = 0;
      writes_open[PORT] = 0;
      reads_open[PORT] = 0;
      partial_w[PORT] = 0;
    end else begin
      since_reset++;
      reset_edges = 0;

      // output rules
      if (judging && $isunknown({awvalid, wvalid, arvalid, bready, rready}))
        fail($sformatf("%s: unknown valid or ready output", name()));
      if (judging && since_reset >= 8 && (bready !== 1 || rready !== 1))
        fail($sformatf("%s: bready %b rready %b low out of reset", name(), bready, rready));
      if (aw_waiting && (awvalid !== 1 || awid !== aw_id_seen || awaddr !== aw_addr_seen || awlen !== aw_len_seen))
        fail($sformatf("%s: AW changed or dropped before awready", name()));
      if (w_waiting && (wvalid !== 1 || {wdata, wstrb, wlast} !== w_seen))
        fail($sformatf("%s: W changed or dropped before wready", name()));
      if (ar_waiting && (arvalid !== 1 || arid !== ar_id_seen || araddr !== ar_addr_seen || arlen !== ar_len_seen))
        fail($sformatf("%s: AR changed or dropped before arready", name()));

      // address and data channels
      if (awvalid === 1 && awready) accept_aw();
      // a beat joins the beats that came ahead of their address, so W order is kept
      if (wvalid === 1 && wready) begin
        w_beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        w_beats[PORT]++;
        early.push_back(beat);
      end
      while (early.size() > 0) begin
        bit placed;
        placed = 0;
        foreach (writes[i]) placed |= writes[i].received < writes[i].beats;
        if (!placed) break;
        take_w_beat(early.pop_front());
      end
      if (arvalid === 1 && arready) accept_ar();

      aw_waiting = awvalid === 1 && !awready;
      aw_id_seen = awid;
      aw_addr_seen = awaddr;
      aw_len_seen = awlen;
      w_waiting = wvalid === 1 && !wready;
      w_seen = {wdata, wstrb, wlast};
      ar_waiting = arvalid === 1 && !arready;
      ar_id_seen = arid;
      ar_addr_seen = araddr;
      ar_len_seen = arlen;

      // responses
      if (bvalid && bready === 1) finish_b();
      if (b_index < 0) b_index = choose_b();
      // a beat on offer stays until it is taken, so interleaving switches only after a transfer
      if (rvalid && rready === 1) begin
        logic [7:0] previous_id;
        bit previous_open;
        previous_id = reads[r_index].id;
        previous_open = reads[r_index].sent + 1 < reads[r_index].beats;
        finish_r_beat();
        r_index = choose_r();
        if (previous_open && r_index >= 0 && reads[r_index].id != previous_id) interleaved_beats++;
      end else if (r_index < 0) begin
        r_index = choose_r();
      end

      waiting_data = 0;
      foreach (writes[i]) waiting_data |= writes[i].received < writes[i].beats;
      next_awready = !chance(aw_stall_pct[PORT]);
      next_wready = (waiting_data || (w_before_aw[PORT] && early.size() < 8)) && !chance(w_stall_pct[PORT]);
      next_arready = !chance(ar_stall_pct[PORT]);
      writes_open[PORT] = writes.size();
      reads_open[PORT] = reads.size();
      partial_w[PORT] = 0;
      held_stack_writes[PORT] = 0;
      held_table_writes[PORT] = 0;
      foreach (writes[i]) begin
        partial_w[PORT] |= writes[i].received > 0 && writes[i].received < writes[i].beats;
        if (writes[i].received == writes[i].beats && b_held(i)) begin
          if (writes[i].id[7:6] == KIND_STACK) held_stack_writes[PORT]++;
          if (writes[i].id[7:6] == KIND_TABLE) held_table_writes[PORT]++;
        end
      end

      #(drive_delay);
      awready = next_awready;
      wready = next_wready;
      arready = next_arready;
      bvalid = b_index >= 0;
      if (b_index >= 0) begin
        bid = writes[b_index].id;
        bresp = writes[b_index].response;
      end
      rvalid = r_index >= 0;
      if (r_index >= 0) begin
        rid = reads[r_index].id;
        rdata = reads[r_index].data[512*reads[r_index].sent +: 512];
        rresp = reads[r_index].response[reads[r_index].sent];
        rlast = reads[r_index].sent == reads[r_index].beats - 1;
      end else begin
        rlast = 0;
      end
    end
  end

endmodule
