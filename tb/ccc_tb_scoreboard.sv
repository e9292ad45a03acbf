package ccc_tb_scoreboard;

  import ccc_tb_pkg::*;

  localparam int SPILL_STAGED = 0;
  localparam int SPILL_WRITTEN = 1;
  localparam int SPILL_STORED = 2;
  localparam int SPILL_FAILED = 3;

  // a failed write reaches the pointer entry within this many edges of its response
  localparam int FAILED_SETTLE = 64;

  typedef struct {
    int lane;
    qp_t qp;
    logic [3:0] context_type;
    context_t data;
    context_t fill_data;
    context_t image;
    int image_class;
    longint unsigned accepted;
    int state;
    slot_t slot;
    longint unsigned responded;
  } spill_t;

  typedef struct {
    qp_t qp;
    logic [3:0] context_type;
    longint unsigned accepted;
  } fill_t;

  spill_t spills [$];
  int unwritten [4][$];
  int unanswered [4][$];
  int history [qp_t][$];
  int stored [qp_t];
  int owner [qp_t];
  int image_at [slot_t];
  int slot_class [slot_t];
  bit slot_free [slot_t];
  int free_total [1:8];
  fill_t outstanding [4][$];
  int error_token [qp_t];

  // a table write-back answered with an error loses the entry of that spill
  int lost_spill [qp_t];
  longint unsigned lost_edge [qp_t];
  // the allocator's lost list, which a core reset clears and a table write of the queue pair that lands leaves
  bit lost_listed [qp_t];

  // per-lane counts since the last core reset
  int unsigned spill_count [4];
  int unsigned fill_count [4];
  int unsigned ok_fill_count [4];
  int unsigned fill_read_count [4];
  int unsigned raw_count [4];
  int unsigned status_count [4][4];
  logic [1:0] last_status [4];
  context_t last_data [4];

  // port activity, for the figures
  int unsigned w_beats [2];
  int unsigned table_read_errors;
  int unsigned stack_read_errors;
  longint unsigned stack_error_line;

  function automatic void forget_all();
    spills.delete();
    history.delete();
    stored.delete();
    owner.delete();
    image_at.delete();
    slot_class.delete();
    slot_free.delete();
    error_token.delete();
    lost_spill.delete();
    lost_edge.delete();
    for (int c = 1; c <= 8; c++) free_total[c] = 0;
    forget_lanes();
  endfunction

  function automatic void drop_spill(int sid);
    qp_t qp;
    int count;
    qp = spills[sid].qp;
    count = history[qp].size();
    for (int i = 0; i < count; i++) begin
      if (history[qp][i] == sid) begin
        history[qp].delete(i);
        break;
      end
    end
  endfunction

  // what a core reset loses beyond the stored contexts
  function automatic void forget_lanes();
    lost_listed.delete();
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < unwritten[n].size(); i++) drop_spill(unwritten[n][i]);
      for (int i = 0; i < unanswered[n].size(); i++) drop_spill(unanswered[n][i]);
      unwritten[n].delete();
      unanswered[n].delete();
      outstanding[n].delete();
      spill_count[n] = 0;
      fill_count[n] = 0;
      ok_fill_count[n] = 0;
      fill_read_count[n] = 0;
      raw_count[n] = 0;
      for (int s = 0; s < 4; s++) status_count[n][s] = 0;
    end
  endfunction

  // free lists that software builds
  function automatic void give_slot(slot_t slot, int image_class);
    slot_class[slot] = image_class;
    slot_free[slot] = 1;
    free_total[image_class]++;
  endfunction

  function automatic void release_slot(slot_t slot);
    if (!slot_free[slot]) free_total[slot_class[slot]]++;
    slot_free[slot] = 1;
  endfunction

  function automatic void take_slot(slot_t slot);
    if (slot_free[slot]) free_total[slot_class[slot]]--;
    slot_free[slot] = 0;
  endfunction

  function automatic bit is_free(slot_t slot, int image_class);
    return slot_class.exists(slot) && slot_class[slot] == image_class && slot_free[slot];
  endfunction

  function automatic string hex_context(context_t value, int beats);
    string text;
    text = "";
    for (int b = beats - 1; b >= 0; b--) text = {text, $sformatf("%0h ", value[512*b +: 512])};
    return text;
  endfunction

  function automatic string first_difference(context_t got, context_t wanted, context_t bytes);
    for (int k = 0; k < 256; k++) begin
      if (bytes[8*k] && got[8*k +: 8] !== wanted[8*k +: 8])
        return $sformatf("byte %0d (beat %0d) is %02h, expected %02h", k, k / 64, got[8*k +: 8], wanted[8*k +: 8]);
    end
    return "no difference";
  endfunction

  // north edge
  function automatic void record_spill(int lane, qp_t qp, logic [3:0] context_type, context_t data);
    spill_t entry;
    entry.lane = lane;
    entry.qp = qp;
    entry.context_type = context_type;
    entry.data = data;
    entry.fill_data = expected_fill(data, context_type);
    expected_image(data, context_type, entry.image, entry.image_class);
    entry.accepted = edge_count;
    entry.state = SPILL_STAGED;
    entry.slot = 0;
    entry.responded = 0;
    if (owner.exists(qp) && owner[qp] != lane) fail($sformatf("bench: queue pair %06h used on lanes %0d and %0d", qp, owner[qp], lane));
    owner[qp] = lane;
    spills.push_back(entry);
    history[qp].push_back(spills.size() - 1);
    unwritten[lane].push_back(spills.size() - 1);
    spill_count[lane]++;
    if (entry.image_class == 8) raw_count[lane]++;
  endfunction

  function automatic void record_fill_request(int lane, qp_t qp, logic [3:0] context_type);
    fill_t entry;
    entry.qp = qp;
    entry.context_type = context_type;
    entry.accepted = edge_count;
    outstanding[lane].push_back(entry);
  endfunction

  // the newest spill whose last beat was accepted at or before the fill request's edge
  function automatic int newest_spill(qp_t qp, longint unsigned accepted);
    int found;
    int count;
    found = -1;
    if (history.exists(qp)) begin
      count = history[qp].size();
      for (int i = 0; i < count; i++) begin
        if (spills[history[qp][i]].accepted <= accepted) found = history[qp][i];
      end
    end
    return found;
  endfunction

  function automatic bit outcome_allowed(fill_t request, logic [1:0] status, context_t data, output bit by_token,
                                         output string reason);
    int sid;
    bit ok_allowed;
    bit error_allowed;
    bit type_allowed;
    bit miss_allowed;

    by_token = 0;
    sid = newest_spill(request.qp, request.accepted);
    ok_allowed = 0;
    error_allowed = 0;
    type_allowed = 0;
    miss_allowed = 0;
    if (sid < 0) begin
      miss_allowed = 1;
      reason = "never spilled, MISS";
    end else if (lost_spill.exists(request.qp) && lost_spill[request.qp] == sid) begin
      error_allowed = 1;
      if (request.accepted <= lost_edge[request.qp] + 64'(FAILED_SETTLE)) begin
        type_allowed = spills[sid].context_type != request.context_type;
        ok_allowed = !type_allowed && spills[sid].state != SPILL_FAILED;
      end
      reason = "table write-back failed, ERROR";
    end else if (spills[sid].context_type != request.context_type) begin
      type_allowed = 1;
      error_allowed = spills[sid].state == SPILL_FAILED;
      reason = $sformatf("stored type %0d, TYPE", spills[sid].context_type);
    end else if (spills[sid].state == SPILL_FAILED) begin
      error_allowed = 1;
      ok_allowed = request.accepted <= spills[sid].responded + 64'(FAILED_SETTLE);
      reason = "failed write, ERROR";
    end else begin
      ok_allowed = 1;
      reason = $sformatf("OK, spill at edge %0d", spills[sid].accepted);
    end

    if (status == STATUS_ERROR && !error_allowed && error_token.exists(request.qp) && error_token[request.qp] > 0) begin
      error_allowed = 1;
      by_token = 1;
    end

    case (status)
      STATUS_OK: return ok_allowed && data === spills[sid].fill_data;
      STATUS_MISS: return miss_allowed && data === '0;
      STATUS_TYPE: return type_allowed && data === '0;
      default: return error_allowed && data === '0;
    endcase
  endfunction

  function automatic void check_fill_response(int lane, qp_t qp, logic [3:0] context_type, logic [1:0] status,
                                              context_t data);
    int first;
    bit by_token;
    string reason;

    fill_count[lane]++;
    status_count[lane][status]++;
    last_status[lane] = status;
    last_data[lane] = data;
    if (status == STATUS_OK) ok_fill_count[lane]++;

    first = -1;
    for (int i = 0; i < outstanding[lane].size(); i++) begin
      if (outstanding[lane][i].qp == qp && outstanding[lane][i].context_type == context_type) begin
        if (first < 0) first = i;
        if (outcome_allowed(outstanding[lane][i], status, data, by_token, reason)) begin
          if (by_token) error_token[qp]--;
          outstanding[lane].delete(i);
          return;
        end
      end
    end

    if (first < 0) begin
      fail($sformatf("lane %0d: fill response for queue pair %06h type %0d without a request", lane, qp, context_type));
      return;
    end

    void'(outcome_allowed(outstanding[lane][first], status, data, by_token, reason));
    if (status == STATUS_OK && reason.substr(0, 1) == "OK") begin
      fail($sformatf("lane %0d: fill of %06h returned wrong data, %s", lane, qp,
                     first_difference(data, spills[newest_spill(qp, outstanding[lane][first].accepted)].fill_data, '1)));
    end else begin
      fail($sformatf("lane %0d: fill of %06h type %0d accepted at edge %0d returned status %0d%s, expected %s", lane, qp,
                     context_type, outstanding[lane][first].accepted, status, data === '0 ? "" : " with data", reason));
      if (status == STATUS_OK) begin
        for (int i = spills.size() - 1; i >= 0; i--) begin
          if (spills[i].fill_data === data) begin
            note($sformatf("lane %0d: the data returned for %06h is the context of %06h spilled at edge %0d", lane, qp,
                           spills[i].qp, spills[i].accepted));
            break;
          end
        end
      end
    end
    outstanding[lane].delete(first);
  endfunction

  // south edge
  function automatic slot_t image_slot(longint unsigned line, output bit in_window);
    longint unsigned address;
    address = line << 6;
    in_window = address[63:37] == image_base;
    return address[36:5];
  endfunction

  function automatic bit in_table(longint unsigned line);
    longint unsigned address;
    address = line << 6;
    return address >= table_base && address - table_base < 64'd8 << 24;
  endfunction

  function automatic bit in_stack(longint unsigned line, int image_class);
    longint unsigned address;
    address = line << 6;
    return address >= stack_base[image_class] && address - stack_base[image_class] < 4 * stack_capacity[image_class];
  endfunction

  function automatic void check_image_write(int port, logic [7:0] id, longint unsigned line, int beats, context_t data,
                                            logic [255:0] strobe);
    int lane;
    int sid;
    int wanted_beats;
    logic [255:0] wanted_strobe;
    context_t bytes;
    slot_t slot;
    bit in_window;

    lane = int'(id[5:4]);
    if (lane / 2 != port) fail($sformatf("m%0d: image write with the ID of lane %0d", port, lane));
    if (id[3:0] != 0) fail($sformatf("m%0d: image write ID %02h has nonzero bits 3:0", port, id));
    if (unwritten[lane].size() == 0) begin
      fail($sformatf("m%0d: image write of lane %0d with no spill waiting", port, lane));
      return;
    end
    sid = unwritten[lane].pop_front();

    wanted_beats = image_beats(spills[sid].image_class);
    wanted_strobe = '0;
    for (int k = 0; k < 64 * wanted_beats; k++) wanted_strobe[k] = 1;
    if (spills[sid].image_class % 2 == 1) wanted_strobe[64 * wanted_beats - 32 +: 32] = '0;
    for (int k = 0; k < 256; k++) bytes[8*k +: 8] = {8{strobe[k]}};

    if (beats != wanted_beats || strobe !== wanted_strobe || (data & bytes) !== (spills[sid].image & bytes)) begin
      string what;
      what = beats != wanted_beats ? $sformatf("%0d beats, expected %0d", beats, wanted_beats) :
             strobe !== wanted_strobe ? $sformatf("strobe %0h, expected %0h", strobe, wanted_strobe) :
             first_difference(data, spills[sid].image, bytes);
      fail($sformatf("lane %0d: image of %06h (class %0d) is wrong: %s", lane, spills[sid].qp, spills[sid].image_class,
                     what));
      for (int i = 0; i < unwritten[lane].size(); i++) begin
        if (spills[unwritten[lane][i]].image === (data & bytes))
          fail($sformatf("lane %0d: the image written is that of a later spill", lane));
      end
    end

    slot = image_slot(line, in_window);
    if (!in_window) fail($sformatf("lane %0d: image written at %h, outside IMAGE_BASE", lane, line << 6));
    if (int'(slot) % slot_alignment(spills[sid].image_class) != 0)
      fail($sformatf("lane %0d: class %0d image at slot %h is misaligned", lane, spills[sid].image_class, slot));
    if (!is_free(slot, spills[sid].image_class))
      fail($sformatf("lane %0d: class %0d image at slot %h, which is not a free address of the class", lane,
                     spills[sid].image_class, slot));
    if (slot_free.exists(slot)) take_slot(slot);
    spills[sid].slot = slot;
    spills[sid].state = SPILL_WRITTEN;
    image_at[slot] = sid;
    unanswered[lane].push_back(sid);
  endfunction

  function automatic void check_image_response(int port, logic [7:0] id, logic [1:0] response);
    int lane;
    int sid;
    int previous;
    qp_t qp;

    lane = int'(id[5:4]);
    if (unanswered[lane].size() == 0) begin
      fail($sformatf("m%0d: write response for lane %0d with no image outstanding", port, lane));
      return;
    end
    sid = unanswered[lane].pop_front();
    qp = spills[sid].qp;
    spills[sid].responded = edge_count;
    spills[sid].state = response == RESP_OKAY ? SPILL_STORED : SPILL_FAILED;

    // the model frees no lost entry's slot, although the design frees it when an
    // update finds that entry on chip, so a spill that took it then would be
    // reported as written to an address that is not free
    previous = stored.exists(qp) ? stored[qp] : -1;
    if (previous >= 0 && spills[previous].state == SPILL_STORED && !(lost_spill.exists(qp) && lost_spill[qp] == previous))
      release_slot(spills[previous].slot);
    stored[qp] = sid;
  endfunction

  // the entry that a drain writes for a listed queue pair, valid and failed with type, class and slot zero
  function automatic logic [63:0] failed_entry(qp_t qp);
    logic [63:0] entry;
    entry = '0;
    entry[0] = 1;
    entry[2] = 1;
    entry[17:3] = qp[23:9];
    return entry;
  endfunction

  function automatic void check_table_write(int port, longint unsigned line, context_t data, logic [255:0] strobe);
    if (!in_table(line)) begin
      fail($sformatf("m%0d: table write at %h, outside the table", port, line << 6));
      return;
    end
    if (strobe[255:64] != 0) fail($sformatf("m%0d: table write longer than one beat", port));
    for (int e = 0; e < 8; e++) begin
      logic [63:0] entry;
      qp_t qp;
      entry = data[64*e +: 64];
      qp = 24'((((line << 6) + 8 * e) - table_base) >> 3);
      if (strobe[8*e +: 8] != 8'h00 && strobe[8*e +: 8] != 8'hFF)
        fail($sformatf("m%0d: table write strobe %h splits an entry", port, strobe[63:0]));
      if (strobe[8*e +: 8] == 8'hFF) begin
        if (entry[1] || entry[63:57] != 0) fail($sformatf("m%0d: table entry of %06h is %h, with dirty or high bits set", port, qp, entry));
        if (entry[0]) begin
          slot_t slot;
          int sid;
          slot = entry[56:25];
          if (entry[17:3] != qp[23:9]) fail($sformatf("m%0d: table entry of %06h has tag %h", port, qp, entry[17:3]));
          if (entry == failed_entry(qp)) begin
            if (!lost_listed.exists(qp))
              fail($sformatf("m%0d: failed table entry written for %06h, which is not on the lost list", port, qp));
          end else if (!image_at.exists(slot) || spills[image_at[slot]].qp != qp) begin
            fail($sformatf("m%0d: table entry of %06h points at slot %h, which holds no image of it", port, qp, slot));
          end else begin
            sid = image_at[slot];
            if (entry[21:18] != spills[sid].context_type || int'(entry[24:22]) + 1 != spills[sid].image_class ||
                entry[2] != (spills[sid].state == SPILL_FAILED))
              fail($sformatf("m%0d: table entry of %06h is %h, expected type %0d class %0d failed %0d", port, qp, entry,
                             spills[sid].context_type, spills[sid].image_class, spills[sid].state == SPILL_FAILED));
          end
        end
      end
    end
  endfunction

  function automatic void check_stack_write(int port, logic [7:0] id, longint unsigned line, context_t data,
                                            logic [255:0] strobe);
    int image_class;
    image_class = int'(id[2:0]) + 1;
    if (!in_stack(line, image_class)) begin
      fail($sformatf("m%0d: stack write of class %0d at %h, outside its stack", port, image_class, line << 6));
      return;
    end
    if (strobe[255:64] != 0) fail($sformatf("m%0d: stack write longer than one beat", port));
    for (int e = 0; e < 16; e++) begin
      if (strobe[4*e +: 4] != 4'h0 && strobe[4*e +: 4] != 4'hF)
        fail($sformatf("m%0d: stack write strobe %h splits an address", port, strobe[63:0]));
      if (strobe[4*e +: 4] == 4'hF && !is_free(data[32*e +: 32], image_class))
        fail($sformatf("m%0d: class %0d stack spill holds %h, which is not a free address of the class", port,
                       image_class, data[32*e +: 32]));
    end
  endfunction

  function automatic void check_write(int port, logic [7:0] id, longint unsigned line, int beats, context_t data,
                                      logic [255:0] strobe);
    case (id[7:6])
      KIND_IMAGE: check_image_write(port, id, line, beats, data, strobe);
      KIND_TABLE: check_table_write(port, line, data, strobe);
      KIND_STACK: check_stack_write(port, id, line, data, strobe);
      default: fail($sformatf("m%0d: write with fill-read ID %02h", port, id));
    endcase
  endfunction

  function automatic void check_table_response(longint unsigned line, context_t data, logic [255:0] strobe,
                                               logic [1:0] response);
    for (int e = 0; e < 8; e++) begin
      logic [63:0] entry;
      qp_t qp;
      slot_t slot;
      entry = data[64*e +: 64];
      qp = 24'((((line << 6) + 8 * e) - table_base) >> 3);
      slot = entry[56:25];
      if (strobe[8*e +: 8] != 8'hFF) continue;
      if (response == RESP_OKAY) begin
        lost_listed.delete(qp);
        continue;
      end
      if (!entry[0] || !image_at.exists(slot) || spills[image_at[slot]].qp != qp) continue;
      lost_spill[qp] = image_at[slot];
      lost_edge[qp] = edge_count;
      lost_listed[qp] = 1;
    end
  endfunction

  function automatic void check_write_response(int port, logic [7:0] id, longint unsigned line, context_t data,
                                               logic [255:0] strobe, logic [1:0] response);
    if (id[7:6] == KIND_IMAGE) check_image_response(port, id, response);
    if (id[7:6] == KIND_TABLE) check_table_response(line, data, strobe, response);
  endfunction

  function automatic void check_read_request(int port, logic [7:0] id, longint unsigned line, int beats);
    bit in_window;
    slot_t slot;
    int lane;
    case (id[7:6])
      KIND_FILL: begin
        lane = int'(id[5:4]);
        if (lane / 2 != port) fail($sformatf("m%0d: fill read with the ID of lane %0d", port, lane));
        slot = image_slot(line, in_window);
        if (!in_window || !image_at.exists(slot)) begin
          fail($sformatf("m%0d: fill read at %h, where no image was written", port, line << 6));
        end else if (beats != image_beats(spills[image_at[slot]].image_class)) begin
          fail($sformatf("m%0d: fill read of %0d beats for a class %0d image", port, beats,
                         spills[image_at[slot]].image_class));
        end
        fill_read_count[lane]++;
      end
      KIND_TABLE: begin
        if (!in_table(line)) fail($sformatf("m%0d: table read at %h, outside the table", port, line << 6));
      end
      KIND_STACK: begin
        if (!in_stack(line, int'(id[2:0]) + 1))
          fail($sformatf("m%0d: class %0d stack read at %h, outside its stack", port, int'(id[2:0]) + 1, line << 6));
      end
      default: fail($sformatf("m%0d: read with image-write ID %02h", port, id));
    endcase
  endfunction

  function automatic void note_read_error(int port, logic [7:0] id, longint unsigned line);
    bit in_window;
    slot_t slot;
    case (id[7:6])
      KIND_FILL: begin
        slot = image_slot(line, in_window);
        if (image_at.exists(slot)) begin
          qp_t qp;
          qp = spills[image_at[slot]].qp;
          error_token[qp] = error_token.exists(qp) ? error_token[qp] + 1 : 1;
        end
      end
      KIND_TABLE: begin
        table_read_errors++;
        for (int e = 0; e < 8; e++) begin
          qp_t qp;
          qp = 24'((((line << 6) + 8 * e) - table_base) >> 3);
          for (int n = 0; n < 4; n++) begin
            for (int i = 0; i < outstanding[n].size(); i++) begin
              if (outstanding[n][i].qp == qp) error_token[qp] = error_token.exists(qp) ? error_token[qp] + 1 : 1;
            end
          end
        end
      end
      default: begin
        stack_read_errors++;
        stack_error_line = line;
      end
    endcase
  endfunction

  // quiet-state queries
  function automatic int fills_open();
    int count;
    count = 0;
    for (int n = 0; n < 4; n++) count += outstanding[n].size();
    return count;
  endfunction

  function automatic int spills_open();
    int count;
    count = 0;
    for (int n = 0; n < 4; n++) count += unwritten[n].size() + unanswered[n].size();
    return count;
  endfunction

  function automatic int tokens_left();
    int count;
    count = 0;
    foreach (error_token[qp]) count += error_token[qp];
    return count;
  endfunction

  function automatic int stored_spill(qp_t qp);
    return stored.exists(qp) ? stored[qp] : -1;
  endfunction

  function automatic int last_spill(qp_t qp);
    if (!history.exists(qp) || history[qp].size() == 0) return -1;
    return history[qp][history[qp].size() - 1];
  endfunction

endpackage
