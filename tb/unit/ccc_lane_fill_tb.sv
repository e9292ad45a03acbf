module ccc_lane_fill_tb;
  import ccc_datapath_ref::*;

  parameter int LANE_BYTES = 64;
  parameter int IMAGES = 1200;
  parameter int PAIRS = 60;

  localparam int BEAT_CYCLES = 64 / LANE_BYTES;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         fill_valid;
  logic         fill_ready;
  logic [23:0]  fill_qp;
  logic [3:0]   fill_type;
  logic [1:0]   fill_status;
  logic [511:0] fill_data;
  logic [767:0] field_masks;
  logic         tmpl_wr_valid;
  logic [5:0]   tmpl_wr_addr;
  logic [511:0] tmpl_wr_data;
  logic         tmpl_wr_done;
  logic [1:0]   ibuf_free;
  logic [1:0]   ibuf_open;
  logic         ibuf_draining;
  logic         ibuf_claim_valid;
  logic         ibuf_claim_buf;
  logic         ibuf_wr_valid;
  logic         ibuf_wr_buf;
  logic [1:0]   ibuf_wr_word;
  logic [511:0] ibuf_wr_data;
  logic         ibuf_wr_error;
  logic         ibuf_go_valid;
  logic         ibuf_go_buf;
  logic [23:0]  ibuf_go_qp;
  logic [3:0]   ibuf_go_type;
  logic [2:0]   ibuf_go_class;
  logic [1:0]   ibuf_go_status;
  logic         count_fill;
  logic         busy;

  always #5 clk = !clk;

  ccc_lane_fill #(.LANE_BYTES(LANE_BYTES)) dut (.*, .scan_en(1'b0));

  class fill_job;
    bytes_t      context_bytes;
    logic [23:0] qp;
    logic [3:0]  type_code;
    bytes_t      image;
    int          class_code;
    logic [1:0]  status;
    bit          error;
    int          error_word;
    int          words [$];
    int          last_write;
    int          go_delay;
    bytes_t      template_old;
    logic [63:0] mask_old;
    int          buffer;
    logic [511:0] beats [4];
    int          beats_seen;
    bit          released;
  endclass

  bytes_t      templates [12];
  logic [63:0] masks [12];

  always_comb begin
    for (int t = 0; t < 12; t++) field_masks[64*t +: 64] = masks[t];
  end

  typedef enum int {SETUP, RANDOM, PAIRED, RATE, FINISH} phase_t;
  phase_t phase;

  int          cycle;
  int          errors;
  int          made;
  int          finished;
  int          fills_counted;
  int          setup_word;
  int          writer_cooldown;
  fill_job     holding [2];
  fill_job     expected [$];
  bit          held_before;
  logic [511:0] data_before;
  fill_job     release_check [$];
  int          pair_gone;
  int          pair_stage;
  int          pair_count;
  int          pair_first_beat;
  int          pair_beats;
  int          pair_bad;
  int          rate_first;
  int          rate_last;
  int          rate_count;
  int          kinds [4];
  int          write_start;
  int          write_slowest;
  int          pair_writes;
  int          pair_write_due;
  bit          pair_with_write;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [511:0] word_of(input bytes_t bytes, input int word);
    logic [511:0] value;
    for (int j = 0; j < 64; j++) value[8*j +: 8] = bytes[64*word + j];
    return value;
  endfunction

  // an image built by the reference compressor, or a response without data
  // mode 0: any image or status, 1: one-word images, 2: images with data, 3: compressed images
  function automatic fill_job make_job(input int mode);
    fill_job     job;
    logic [63:0] used;
    int          target;
    int          slot_class;
    int          positions [$];
    int          kind;

    job = new();
    job.qp = 24'($urandom);
    job.type_code = (pick(0, 9) == 0) ? 4'(pick(12, 15)) : 4'(pick(0, 11));
    slot_class = (mode == 1) ? pick(0, 1) : (mode == 3) ? pick(0, 6) : pick(0, 7);
    case (slot_class)
      0: target = 0;
      7: target = pick(193, 256);
      default: target = pick(32 * (slot_class - 1) + 1, 32 * slot_class);
    endcase
    if ((mode == 1 || mode == 3) && job.type_code >= 12) job.type_code = 4'(pick(0, 11));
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
    compress(job.context_bytes, (job.type_code < 12) ? templates[job.type_code] : job.context_bytes,
             job.type_code, (job.type_code < 12) ? masks[job.type_code] : '1, job.image, job.class_code);

    kind = (mode == 0) ? pick(0, 9) : 0;
    job.status = 2'd0;
    job.error = 1'b0;
    if (kind == 8) begin
      job.status = 2'(pick(1, 3));
    end else if (kind == 9) begin
      job.error = 1'b1;
    end
    for (int w = 0; w < image_words(job.class_code); w++) job.words.push_back(w);
    if (job.status != 2'd0) begin
      job.words.delete();
      for (int w = 0; w < pick(0, 4); w++) job.words.push_back(w);
    end
    job.words.shuffle();
    job.error_word = job.error ? pick(0, job.words.size() - 1) : -1;
    job.go_delay = (mode == 0) ? pick(0, 3) : 0;
    job.beats_seen = 0;
    return job;
  endfunction

  task automatic check_response(input fill_job job);
    bytes_t template_choice [2];
    logic [63:0] mask_choice [2];
    bit matched;

    template_choice[0] = job.template_old;
    template_choice[1] = (job.type_code < 12) ? templates[job.type_code] : job.template_old;
    mask_choice[0] = job.mask_old;
    mask_choice[1] = (job.type_code < 12) ? masks[job.type_code] : job.mask_old;
    matched = 1'b0;
    for (int t = 0; t < 2; t++) begin
      for (int m = 0; m < 2; m++) begin
        bytes_t restored;
        bit     same;
        expand(job.image, job.class_code, template_choice[t], job.type_code, mask_choice[m], restored);
        same = 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (job.beats[b] !== word_of(restored, b)) same = 1'b0;
        end
        if (same) matched = 1'b1;
      end
    end
    if (!matched) begin
      bytes_t restored;
      expand(job.image, job.class_code, template_choice[0], job.type_code, mask_choice[0], restored);
      $display("ERROR cycle %0d: response of qp %h type %0d class %0d differs", cycle, job.qp, job.type_code, job.class_code);
      for (int b = 0; b < 4; b++) begin
        $display("  beat %0d got %h", b, job.beats[b]);
        $display("  beat %0d exp %h", b, word_of(restored, b));
      end
      errors++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    fill_ready = 1'b0;
    tmpl_wr_valid = 1'b0;
    tmpl_wr_addr = '0;
    tmpl_wr_data = '0;
    ibuf_claim_valid = 1'b0;
    ibuf_claim_buf = 1'b0;
    ibuf_wr_valid = 1'b0;
    ibuf_wr_buf = 1'b0;
    ibuf_wr_word = '0;
    ibuf_wr_data = '0;
    ibuf_wr_error = 1'b0;
    ibuf_go_valid = 1'b0;
    ibuf_go_buf = 1'b0;
    ibuf_go_qp = '0;
    ibuf_go_type = '0;
    ibuf_go_class = '0;
    ibuf_go_status = '0;
    for (int t = 0; t < 12; t++) begin
      for (int i = 0; i < 256; i++) templates[t][i] = 8'($urandom);
      case (t % 4)
        0: masks[t] = '1;
        1: masks[t] = {$urandom, $urandom};
        2: masks[t] = {$urandom, $urandom} | {$urandom, $urandom};
        default: masks[t] = {$urandom, $urandom} & {$urandom, $urandom};
      endcase
    end
    phase = SETUP;
    cycle = 0;
    errors = 0;
    made = 0;
    finished = 0;
    setup_word = 0;
    writer_cooldown = 0;
    pair_stage = 0;
    pair_count = 0;
    pair_bad = 0;
    pair_beats = 9;
    rate_count = 0;
    write_start = -1;
    write_slowest = 0;
    pair_writes = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // at the template macro, one chunk a beat: no write between the first and last read of an image
  bit template_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      template_open <= 1'b0;
    end else if (dut.u_template.ce && LANE_BYTES == 64) begin
      if (dut.u_template.we && template_open) begin
        $display("ERROR cycle %0d: template write inside an image", cycle);
        errors++;
      end
      if (!dut.u_template.we) begin
        template_open <= dut.u_template.addr[1:0] != 2'd3;
      end
    end
  end

  // every chunk that uses the template had its word read in the cycle before
  logic       read_before;
  logic [5:0] read_addr_before;

  always @(posedge clk) begin
    if (rst_n && dut.restore_valid && !dut.restore_raw && !dut.restore_status_only
        && !(read_before && read_addr_before == {dut.restore_type, dut.restore_beat})) begin
      $display("ERROR cycle %0d: template word used without a read", cycle);
      errors++;
    end
    read_before <= dut.u_template.ce && !dut.u_template.we;
    read_addr_before <= dut.u_template.addr;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      bit claimed;
      bit wrote;
      bit went;
      cycle++;

      // template writer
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
          for (int j = 0; j < 64; j++) tmpl_wr_data[8*j +: 8] <= templates[setup_word / 4][64*(setup_word % 4) + j];
          setup_word++;
        end else if (pair_write_due == 1) begin
          // the write comes once the first of two queued compressed images is being read
          tmpl_wr_valid <= 1'b1;
          tmpl_wr_addr <= 6'(pick(0, 47));
          tmpl_wr_data <= {16{$urandom}};
          write_start = cycle;
          pair_writes++;
          pair_with_write = 1'b1;
        end else if (phase == RANDOM && made < IMAGES / 2 - 40 && writer_cooldown == 0 && pick(0, 30) == 0) begin
          tmpl_wr_valid <= 1'b1;
          tmpl_wr_addr <= 6'(pick(0, 47));
          tmpl_wr_data <= {16{$urandom}};
        end
      end
      if (pair_write_due > 0) pair_write_due--;
      if (phase == SETUP && setup_word == 48 && !tmpl_wr_valid && writer_cooldown > 0) begin
        phase = RANDOM;
        writer_cooldown = 0;
      end
      if (phase == RANDOM && made < IMAGES / 2 - 40 && writer_cooldown == 60 && pick(0, 1) == 0) begin
        masks[pick(0, 11)] = {$urandom, $urandom} | {$urandom, $urandom};
      end

      // fill port: hold while not taken, check each response whole
      if (held_before && (!fill_valid || fill_data !== data_before)) begin
        $display("ERROR cycle %0d: fill beat changed before it was taken", cycle);
        errors++;
      end
      held_before = fill_valid && !fill_ready;
      data_before = fill_data;
      if (fill_valid && fill_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: fill beat with no response expected", cycle);
          errors++;
        end else begin
          fill_job job;
          bit      data_expected;
          logic [1:0] status;
          job = expected[0];
          status = job.error ? 2'd3 : job.status;
          data_expected = status == 2'd0;
          if (fill_qp != job.qp || fill_type != job.type_code || fill_status != status) begin
            $display("ERROR cycle %0d: fill qp %h type %0d status %0d, expected %h %0d %0d",
                     cycle, fill_qp, fill_type, fill_status, job.qp, job.type_code, status);
            errors++;
          end
          if (data_expected) begin
            job.beats[job.beats_seen] = fill_data;
          end else if (fill_data != '0) begin
            $display("ERROR cycle %0d: data on a response of status %0d", cycle, status);
            errors++;
          end
          if (phase == PAIRED && pair_beats < 8) begin
            if (pair_beats == 0) pair_first_beat = cycle;
            pair_beats++;
            if (pair_beats == 8) begin
              if (cycle - pair_first_beat != 7 * BEAT_CYCLES + int'(pair_with_write)) pair_bad++;
              pair_with_write = 1'b0;
            end
          end
          job.beats_seen++;
          if (!data_expected || job.beats_seen == 4) begin
            void'(expected.pop_front());
            if (data_expected) check_response(job);
            kinds[job.error ? 3 : (job.status != 2'd0) ? 2 : (job.class_code == 7) ? 1 : 0]++;
            release_check.push_back(job);
            finished++;
            if (phase == RATE) begin
              if (rate_count == 8) rate_first = cycle;
              rate_last = cycle;
              rate_count++;
            end
          end
        end
      end
      if (count_fill) fills_counted++;
      fill_ready <= (phase == RANDOM) ? (pick(0, 9) < 7) : 1'b1;

      // a buffer must have been freed by the cycle after its response is taken
      while (release_check.size() > 0 && release_check[0].beats_seen < 0) begin
        fill_job job;
        job = release_check.pop_front();
        if (!job.released && !ibuf_free[job.buffer]) begin
          $display("ERROR cycle %0d: buffer %0d still held after its response", cycle, job.buffer);
          errors++;
        end
      end
      foreach (release_check[k]) release_check[k].beats_seen = -1;
      foreach (expected[k]) begin
        if (ibuf_free[expected[k].buffer]) expected[k].released = 1'b1;
      end

      // image supply: claim, write the words in any order, then go
      claimed = 1'b0;
      wrote = 1'b0;
      went = 1'b0;
      ibuf_claim_valid <= 1'b0;
      ibuf_wr_valid <= 1'b0;
      ibuf_go_valid <= 1'b0;

      if (phase == PAIRED) begin
        // both buffers written before either goes, so the two images leave back to back
        if (pair_stage == 0 && holding[0] == null && holding[1] == null && ibuf_free == 2'b11 && expected.size() == 0) begin
          if (pair_count == PAIRS) begin
            phase = RATE;
          end else begin
            pair_stage = 1;
            pair_beats = 0;
            pair_gone = 0;
          end
        end
      end

      for (int b = 0; b < 2; b++) begin
        int other;
        other = 1 - b;
        if (holding[b] == null && ibuf_free[b] && !claimed && made < IMAGES && phase != SETUP
            && (phase != PAIRED || pair_stage == 1)
            && (phase == RATE || phase == PAIRED || pick(0, 2) == 0)) begin
          holding[b] = make_job((phase == RATE) ? 1 : (phase != PAIRED) ? 0 : (pair_count % 4 == 3) ? 3 : 2);
          holding[b].buffer = b;
          holding[b].last_write = cycle;
          made++;
          ibuf_claim_valid <= 1'b1;
          ibuf_claim_buf <= 1'(b);
          claimed = 1'b1;
          if (made == IMAGES / 2) phase = PAIRED;
        end
      end
      for (int k = 0; k < 2; k++) begin
        int b;
        b = (cycle % 2 == 0) ? k : 1 - k;
        if (holding[b] != null && holding[b].last_write < cycle && holding[b].words.size() > 0 && !wrote
            && (phase != RANDOM || pick(0, 3) != 0)) begin
          int w;
          w = holding[b].words.pop_front();
          ibuf_wr_valid <= 1'b1;
          ibuf_wr_buf <= 1'(b);
          ibuf_wr_word <= 2'(w);
          ibuf_wr_data <= (holding[b].status == 2'd0) ? word_of(holding[b].image, w) : {16{$urandom}};
          ibuf_wr_error <= holding[b].error && holding[b].words.size() == holding[b].error_word;
          holding[b].last_write = cycle;
          wrote = 1'b1;
        end
      end
      for (int b = 0; b < 2; b++) begin
        bit pair_ready;
        pair_ready = phase != PAIRED || pair_stage == 0 || pair_gone == 1
                     || (holding[1-b] != null && holding[1-b].words.size() == 0);
        if (holding[b] != null && holding[b].words.size() == 0 && holding[b].last_write + holding[b].go_delay < cycle
            && !went && pair_ready) begin
          fill_job job;
          job = holding[b];
          ibuf_go_valid <= 1'b1;
          ibuf_go_buf <= 1'(b);
          ibuf_go_qp <= job.qp;
          ibuf_go_type <= job.type_code;
          ibuf_go_class <= 3'(job.class_code);
          ibuf_go_status <= job.status;
          if (job.type_code < 12) begin
            job.template_old = templates[job.type_code];
            job.mask_old = masks[job.type_code];
          end else begin
            job.mask_old = '1;
          end
          expected.push_back(job);
          job.released = 1'b0;

          holding[b] = null;
          went = 1'b1;
          if (phase == PAIRED && pair_stage == 1) begin
            pair_gone++;
            if (pair_gone == 2) begin
              pair_write_due = (pair_count % 4 == 3) ? 2 : 0;
              pair_stage = 0;
              pair_count++;
            end
          end
        end
      end

      if (finished == IMAGES && phase != FINISH) phase = FINISH;
      if (phase == FINISH && !busy && expected.size() == 0) begin
        int rate_cycles;
        rate_cycles = (rate_count > 9) ? (rate_last - rate_first) * 10 / (rate_count - 9) : 0;
        $display("lane bytes %0d: %0d responses, compressed %0d raw %0d status %0d error %0d",
                 LANE_BYTES, finished, kinds[0], kinds[1], kinds[2], kinds[3]);
        $display("pairs of waiting images: %0d, %0d not back to back", pair_count, pair_bad);
        $display("supply of one-word images: %0d.%0d cycles a response", rate_cycles / 10, rate_cycles % 10);
        $display("template writes beside queued images: %0d, slowest %0d cycles to done", pair_writes, write_slowest);
        if (pair_writes == 0 || write_slowest > 4 * BEAT_CYCLES + 5) begin
          $display("ERROR: a template write waited behind queued images");
          errors++;
        end
        if (pair_bad != 0 || pair_count != PAIRS) begin
          $display("ERROR: two waiting images did not leave back to back");
          errors++;
        end
        if (fills_counted != IMAGES) begin
          $display("ERROR: %0d fills counted, expected %0d", fills_counted, IMAGES);
          errors++;
        end
        for (int k = 0; k < 4; k++) begin
          if (kinds[k] == 0) begin
            $display("ERROR: a kind of response was never seen");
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
        $fatal(1, "FAIL: timeout with %0d of %0d responses", finished, IMAGES);
      end
    end
  end

endmodule
