module ccc_lane_spill_tb;
  import ccc_datapath_ref::*;

  parameter int LANE_BYTES = 64;
  parameter int CONTEXTS = 1200;

  localparam int BEAT_CYCLES = 64 / LANE_BYTES;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         spill_valid;
  logic         spill_ready;
  logic [23:0]  spill_qp;
  logic [3:0]   spill_type;
  logic [511:0] spill_data;
  logic         drain;
  logic [767:0] field_masks;
  logic         tmpl_wr_valid;
  logic [5:0]   tmpl_wr_addr;
  logic [511:0] tmpl_wr_data;
  logic         tmpl_wr_done;
  logic         line_avail;
  logic [3:0]   line_id;
  logic         line_take;
  logic [23:0]  take_qp;
  logic [3:0]   take_type;
  logic         buf_wr_valid;
  logic [5:0]   buf_wr_addr;
  logic [511:0] buf_wr_data;
  logic [63:0]  buf_wr_mask;
  logic         buf_wr_ready;
  logic         size_valid;
  logic [3:0]   size_line;
  logic [2:0]   size_class;
  logic         img_ending;
  logic         img_done;
  logic [3:0]   img_line;
  logic [2:0]   img_class;
  logic         count_spill;
  logic         count_raw;
  logic         busy;

  always #5 clk = !clk;

  ccc_lane_spill #(.LANE_BYTES(LANE_BYTES)) dut (.*, .scan_en(1'b0));

  class spill_job;
    bytes_t      context_bytes;
    logic [23:0] qp;
    logic [3:0]  type_code;
    int          line;
    bytes_t      template_old;
    logic [63:0] mask_old;
    int          accepted_cycle;
  endclass

  // bench copies of the configuration
  bytes_t      templates [12];
  logic [63:0] masks [12];

  always_comb begin
    for (int t = 0; t < 12; t++) field_masks[64*t +: 64] = masks[t];
  end

  // phases: setup writes every template word, then random traffic, full rate, long stalls
  typedef enum int {SETUP, RANDOM, RATE, STALLS, FINISH} phase_t;
  phase_t phase;

  int          cycle;
  int          errors;
  int          made;
  int          finished;
  int          raw_expected;
  int          raw_counted;
  int          spill_counted;
  spill_job    sending;
  int          sending_beat;
  spill_job    expected [$];
  spill_job    taken_job;
  bit          take_due;
  int          setup_word;
  int          writer_cooldown;
  int          pool [$];
  int          release_line [$];
  int          release_cycle [$];
  logic [511:0] lines [16][4];
  int          written [16];
  bit          drain_before;
  int          rate_first;
  int          rate_last;
  int          rate_count;
  int          rate_gaps_bad;
  int          class_seen [8];
  int          stall_length;
  int          rate_writes;
  int          rate_slow_gaps;
  int          write_start;
  int          write_slowest;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // a context whose XOR with the template has a chosen number of nonzero bytes
  function automatic spill_job make_job();
    spill_job    job;
    logic [63:0] used;
    int          target;
    int          slot_class;
    int          positions [$];

    job = new();
    job.qp = 24'($urandom);
    job.type_code = (pick(0, 9) == 0) ? 4'(pick(12, 15)) : 4'(pick(0, 11));
    slot_class = pick(0, 7);
    case (slot_class)
      0: target = 0;
      7: target = pick(193, 256);
      default: target = pick(32 * (slot_class - 1) + 1, 32 * slot_class);
    endcase

    used = used_fields(job.type_code, (job.type_code < 12) ? masks[job.type_code] : '1);
    for (int i = 0; i < 256; i++) begin
      if (used[i/4]) positions.push_back(i);
    end
    positions.shuffle();

    for (int i = 0; i < 256; i++) begin
      logic [7:0] base;
      base = (job.type_code < 12) ? templates[job.type_code][i] : 8'h00;
      job.context_bytes[i] = used[i/4] ? base : 8'($urandom);
    end
    for (int k = 0; k < target && k < positions.size(); k++) begin
      job.context_bytes[positions[k]] = job.context_bytes[positions[k]] ^ 8'(pick(1, 255));
    end
    return job;
  endfunction

  function automatic logic [511:0] beat_of(input bytes_t bytes, input int beat);
    logic [511:0] word;
    for (int j = 0; j < 64; j++) word[8*j +: 8] = bytes[64*beat + j];
    return word;
  endfunction

  function automatic bit image_matches(input bytes_t image, input int class_code, input int line);
    for (int w = 0; w < image_words(class_code); w++) begin
      for (int j = 0; j < 64; j++) begin
        if (lines[line][w][8*j +: 8] !== image[64*w + j]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_image(input spill_job job);
    bytes_t template_choice [2];
    logic [63:0] mask_choice [2];
    bit matched;

    if (img_line != 4'(job.line)) begin
      $display("ERROR cycle %0d: image line %0d, expected %0d", cycle, img_line, job.line);
      errors++;
    end
    if (written[job.line] != (1 << image_words(int'(img_class))) - 1) begin
      $display("ERROR cycle %0d: line %0d words written %b for class %0d", cycle, job.line, written[job.line], img_class);
      errors++;
    end

    template_choice[0] = job.template_old;
    template_choice[1] = (job.type_code < 12) ? templates[job.type_code] : job.template_old;
    mask_choice[0] = job.mask_old;
    mask_choice[1] = (job.type_code < 12) ? masks[job.type_code] : job.mask_old;
    matched = 1'b0;
    for (int t = 0; t < 2; t++) begin
      for (int m = 0; m < 2; m++) begin
        bytes_t image;
        int     class_code;
        compress(job.context_bytes, template_choice[t], job.type_code, mask_choice[m], image, class_code);
        if (!matched && class_code == int'(img_class) && image_matches(image, class_code, job.line)) begin
          matched = 1'b1;
          class_seen[class_code]++;
          if (class_code == 7) raw_expected++;
        end
      end
    end
    if (!matched) begin
      bytes_t image;
      int     class_code;
      compress(job.context_bytes, template_choice[0], job.type_code, mask_choice[0], image, class_code);
      $display("ERROR cycle %0d: image of qp %h type %0d on line %0d, class %0d, expected class %0d",
               cycle, job.qp, job.type_code, job.line, img_class, class_code);
      for (int w = 0; w < 4; w++) begin
        $display("  word %0d got %h", w, lines[job.line][w]);
        $display("  word %0d exp %h", w, beat_of(image, w));
      end
      errors++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    spill_valid = 1'b0;
    spill_qp = '0;
    spill_type = '0;
    spill_data = '0;
    drain = 1'b0;
    tmpl_wr_valid = 1'b0;
    tmpl_wr_addr = '0;
    tmpl_wr_data = '0;
    line_avail = 1'b0;
    line_id = '0;
    buf_wr_ready = 1'b0;
    for (int t = 0; t < 12; t++) begin
      for (int i = 0; i < 256; i++) templates[t][i] = 8'($urandom);
      case (t % 4)
        0: masks[t] = '1;
        1: masks[t] = {$urandom, $urandom};
        2: masks[t] = {$urandom, $urandom} | {$urandom, $urandom};
        default: masks[t] = {$urandom, $urandom} & {$urandom, $urandom};
      endcase
    end
    for (int l = 0; l < 16; l++) pool.push_back(l);
    phase = SETUP;
    cycle = 0;
    errors = 0;
    made = 0;
    finished = 0;
    setup_word = 0;
    writer_cooldown = 0;
    rate_count = 0;
    rate_gaps_bad = 0;
    stall_length = 0;
    rate_writes = 0;
    rate_slow_gaps = 0;
    write_slowest = 0;
    write_start = -1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // at the template macro: no write between the first and last read of a context
  bit template_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      template_open <= 1'b0;
    end else if (dut.u_template.ce) begin
      if (dut.u_template.we && template_open) begin
        $display("ERROR cycle %0d: template write inside a context", cycle);
        errors++;
      end
      if (!dut.u_template.we) begin
        template_open <= dut.u_template.addr[1:0] != 2'd3;
      end
    end
  end

  // every beat that uses the template had its word read in the cycle before
  logic       read_before;
  logic [5:0] read_addr_before;

  always @(posedge clk) begin
    if (rst_n && dut.xor_valid && !dut.xor_big
        && !(read_before && read_addr_before[1:0] == dut.xor_beat)) begin
      $display("ERROR cycle %0d: template word used without a read", cycle);
      errors++;
    end
    read_before <= dut.u_template.ce && !dut.u_template.we;
    read_addr_before <= dut.u_template.addr;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      bit accepted;
      cycle++;

      // template writer: whole table first, then now and then during random traffic
      if (tmpl_wr_valid && tmpl_wr_done) begin
        for (int j = 0; j < 64; j++) templates[tmpl_wr_addr / 4][64*(tmpl_wr_addr % 4) + j] = tmpl_wr_data[8*j +: 8];
        tmpl_wr_valid <= 1'b0;
        writer_cooldown = 120;
        if (write_start >= 0 && cycle - write_start > write_slowest) write_slowest = cycle - write_start;
        write_start = -1;
      end else if (!tmpl_wr_valid) begin
        if (writer_cooldown > 0) writer_cooldown--;
        if (phase == SETUP && setup_word < 48) begin
          tmpl_wr_valid <= 1'b1;
          tmpl_wr_addr <= 6'(setup_word);
          for (int j = 0; j < 64; j++) tmpl_wr_data[8*j +: 8] <= templates[setup_word / 4][64*(setup_word % 4) + j] ^ 8'(pick(0, 1) * pick(0, 255));
          setup_word++;
        end else if (phase == RANDOM && writer_cooldown == 0 && pick(0, 30) == 0) begin
          // half of the writes hit the type on the port, to catch a context that sees two versions
          tmpl_wr_valid <= 1'b1;
          if (sending != null && sending.type_code < 12 && pick(0, 1) == 0) begin
            tmpl_wr_addr <= {sending.type_code, 2'(pick(0, 3))};
          end else begin
            tmpl_wr_addr <= 6'(pick(0, 47));
          end
          tmpl_wr_data <= {16{$urandom}};
        end else if (phase == RATE && rate_count > 10 && rate_count % 40 == 0 && rate_writes < rate_count / 40) begin
          // under continuous traffic a write must still get in, at the cost of one cycle
          tmpl_wr_valid <= 1'b1;
          tmpl_wr_addr <= 6'(pick(0, 47));
          tmpl_wr_data <= {16{$urandom}};
          write_start = cycle;
          rate_writes++;
        end
      end

      if (phase == SETUP && setup_word == 48 && !tmpl_wr_valid && writer_cooldown > 0) begin
        phase = RANDOM;
        writer_cooldown = 0;
      end

      // field masks change between writes of the template
      if (phase == RANDOM && writer_cooldown == 60 && pick(0, 1) == 0) begin
        masks[pick(0, 11)] = {$urandom, $urandom} | {$urandom, $urandom};
      end

      // spill port
      accepted = spill_valid && spill_ready;
      if (accepted) begin
        if (sending_beat == 0) begin
          if (drain_before) begin
            $display("ERROR cycle %0d: first beat accepted under drain", cycle);
            errors++;
          end
          sending.accepted_cycle = cycle;
          if (sending.type_code < 12) begin
            sending.template_old = templates[sending.type_code];
            sending.mask_old = masks[sending.type_code];
          end else begin
            sending.mask_old = '1;
          end
        end
        if (sending_beat == 3) begin
          if (!line_avail) begin
            $display("ERROR cycle %0d: last beat accepted without a line", cycle);
            errors++;
          end
          sending.line = int'(line_id);
          expected.push_back(sending);
          taken_job = sending;
          if (phase == RATE) begin
            if (rate_count > 4 && cycle - rate_last == 4 * BEAT_CYCLES + 1) rate_slow_gaps++;
            else if (rate_count > 4 && cycle - rate_last != 4 * BEAT_CYCLES) rate_gaps_bad++;
            if (rate_count == 4) rate_first = cycle;
            rate_last = cycle;
            rate_count++;
          end
        end
        sending_beat = (sending_beat + 1) % 4;
        if (sending_beat == 0) sending = null;
      end
      drain_before = drain;

      if (take_due != line_take) begin
        $display("ERROR cycle %0d: line_take %0d, expected %0d", cycle, line_take, take_due);
        errors++;
      end
      if (line_take && take_due && (take_qp != taken_job.qp || take_type != taken_job.type_code)) begin
        $display("ERROR cycle %0d: take_qp %h take_type %0d, expected %h %0d", cycle, take_qp, take_type, taken_job.qp, taken_job.type_code);
        errors++;
      end
      take_due = accepted && sending_beat == 0;
      if (count_spill) spill_counted++;
      if (count_raw) raw_counted++;

      if (sending == null && made < CONTEXTS && phase != SETUP) begin
        sending = make_job();
        sending_beat = 0;
        made++;
        if (made == CONTEXTS / 2) phase = RATE;
        if (made == CONTEXTS / 2 + 150) phase = STALLS;
      end
      if (sending != null) begin
        if (!spill_valid || accepted) begin
          spill_valid <= (phase == RATE) ? 1'b1 : (pick(0, 3) != 0);
        end
        spill_qp <= sending.qp;
        spill_type <= sending.type_code;
        spill_data <= beat_of(sending.context_bytes, sending_beat);
      end else begin
        spill_valid <= 1'b0;
      end
      drain <= (phase == RANDOM) && (pick(0, 40) == 0 || (drain && pick(0, 3) != 0));

      // lines: the reserved line stays offered until it is taken
      if (line_take) begin
        line_avail <= 1'b0;
      end
      if ((line_take || !line_avail) && pool.size() > 0 && (phase == RATE || pick(0, 3) != 0)) begin
        line_avail <= 1'b1;
        line_id <= 4'(pool.pop_front());
      end
      for (int r = release_cycle.size() - 1; r >= 0; r--) begin
        if (release_cycle[r] <= cycle) begin
          pool.push_back(release_line[r]);
          release_line.delete(r);
          release_cycle.delete(r);
        end
      end

      // in-flight buffer
      if (buf_wr_valid && buf_wr_ready) begin
        int line;
        line = int'(buf_wr_addr[5:2]);
        if (buf_wr_mask != '1) begin
          $display("ERROR cycle %0d: partial write mask %h", cycle, buf_wr_mask);
          errors++;
        end
        if (written[line][buf_wr_addr[1:0]]) begin
          $display("ERROR cycle %0d: word %0d of line %0d written twice", cycle, buf_wr_addr[1:0], line);
          errors++;
        end
        lines[line][buf_wr_addr[1:0]] = buf_wr_data;
        written[line][buf_wr_addr[1:0]] = 1'b1;
      end
      if (phase == STALLS) begin
        if (stall_length > 0) begin
          stall_length--;
          buf_wr_ready <= 1'b0;
        end else begin
          buf_wr_ready <= 1'b1;
          if (pick(0, 20) == 0) stall_length = pick(10, 60);
        end
      end else begin
        buf_wr_ready <= (phase == RATE) || pick(0, 9) < 7;
      end

      // finished images, in order
      if (img_done) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: image done with none expected", cycle);
          errors++;
        end else begin
          spill_job job;
          job = expected.pop_front();
          check_image(job);
          written[job.line] = 0;
          release_line.push_back(job.line);
          release_cycle.push_back(cycle + ((phase == RATE) ? 0 : pick(0, 30)));
          finished++;
        end
      end

      if (finished == CONTEXTS && phase != FINISH) begin
        phase = FINISH;
      end
      if (phase == FINISH && !busy && expected.size() == 0) begin
        int rate_cycles;
        rate_cycles = (rate_count > 5) ? (rate_last - rate_first - rate_slow_gaps) / (rate_count - 5) : 0;
        $display("lane bytes %0d: %0d contexts, classes 1..8 seen %0d %0d %0d %0d %0d %0d %0d %0d",
                 LANE_BYTES, finished, class_seen[0], class_seen[1], class_seen[2], class_seen[3],
                 class_seen[4], class_seen[5], class_seen[6], class_seen[7]);
        $display("full-rate phase: %0d cycles a context over %0d contexts, %0d gaps off the rate",
                 rate_cycles, rate_count - 5, rate_gaps_bad);
        $display("template writes under full rate: %0d, %0d one-cycle gaps, slowest %0d cycles to done",
                 rate_writes, rate_slow_gaps, write_slowest);
        if (rate_writes == 0 || rate_slow_gaps > rate_writes || write_slowest > 4 * BEAT_CYCLES + 6) begin
          $display("ERROR: template writes under full rate cost more than a cycle or waited too long");
          errors++;
        end
        if (rate_cycles != 4 * BEAT_CYCLES || rate_gaps_bad != 0) begin
          $display("ERROR: spill rate below one context every %0d cycles", 4 * BEAT_CYCLES);
          errors++;
        end
        if (spill_counted != CONTEXTS || raw_counted != raw_expected) begin
          $display("ERROR: counters spill %0d raw %0d, expected %0d %0d", spill_counted, raw_counted, CONTEXTS, raw_expected);
          errors++;
        end
        for (int c = 0; c < 8; c++) begin
          if (class_seen[c] == 0) begin
            $display("ERROR: class %0d never seen", c + 1);
            errors++;
          end
        end
        if (errors != 0) begin
          $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS");
        $finish;
      end
      if (cycle > 200000) begin
        $fatal(1, "FAIL: timeout with %0d of %0d contexts finished", finished, CONTEXTS);
      end
    end
  end

endmodule
