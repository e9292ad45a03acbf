module ccc_lane_rdata
  import ccc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             mem_r_valid,
  input  logic [3:0]       mem_r_line,
  input  logic [511:0]     mem_r_data,
  input  logic [1:0]       mem_r_resp,
  input  logic             mem_r_last,
  input  logic             alc_found_valid,
  input  logic [3:0]       alc_found_line,
  input  logic [1:0]       alc_found_status,
  input  logic [2:0]       alc_found_class,

  input  logic                   reserve,
  input  logic [3:0]             reserve_line,
  input  logic [LINES-1:0][23:0] line_qp,
  input  logic [LINES-1:0][3:0]  line_type,

  // first beat of an image takes a free image buffer
  input  logic [1:0]       ibuf_free,
  output logic             claim_valid,
  output logic             claim_buf,
  output logic             beat_valid,
  output logic             stream_open,

  output logic             stream_valid,
  output logic             stream_buf,
  output logic [1:0]       stream_word,
  output logic [511:0]     stream_data,
  output logic             stream_error,

  output logic             land_valid,
  output logic [5:0]       land_addr,
  output logic [511:0]     land_data,

  output logic             go_valid,
  output logic             go_buf,
  output logic [3:0]       go_line,
  output logic [23:0]      go_qp,
  output logic [3:0]       go_type,
  output logic [2:0]       go_class,

  // images that wait for the copy engine
  output logic             job_valid,
  output logic [3:0]       job_line,
  output logic [1:0]       job_status,
  output logic [2:0]       job_class,
  output logic             job_copy,
  input  logic             job_take,

  output logic             busy
);

  // lane inputs
  logic         r_valid;
  logic [3:0]   r_line;
  logic [511:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         found_valid;
  logic [3:0]   found_line;
  logic [1:0]   found_status;
  logic [2:0]   found_class;

  // beat_valid is a second copy of r_valid for the copy engine, apart from the wide fanout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      beat_valid <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      r_valid <= mem_r_valid;
      beat_valid <= mem_r_valid;
      found_valid <= alc_found_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_line <= mem_r_line;
    r_data <= mem_r_data;
    r_resp <= mem_r_resp;
    r_last <= mem_r_last;
    found_line <= alc_found_line;
    found_status <= alc_found_status;
    found_class <= alc_found_class;
  end

  // state of each fill line
  logic [LINES-1:0]      owner;
  logic [LINES-1:0]      owner_buf;
  logic [LINES-1:0][1:0] beats;
  logic [LINES-1:0]      error;
  logic [LINES-1:0]      no_data;
  logic [LINES-1:0][1:0] status;
  logic [LINES-1:0][2:0] class_of;
  logic [LINES-1:0]      pending;

  logic         beat_owned;
  logic         beat_first;
  logic         free_buf;
  logic         stage_valid;
  logic         stage_stream;
  logic         stage_buf;
  logic [1:0]   stage_word;
  logic [3:0]   stage_line;
  logic         stage_last;
  logic         stage_error;
  logic [511:0] stage_data;

  // route the beat
  assign beat_owned = owner[r_line];
  assign beat_first = beats[r_line] == 2'd0;
  assign free_buf = !ibuf_free[0];
  assign claim_valid = r_valid && beat_first && |ibuf_free;
  assign claim_buf = free_buf;

  // an image streams from a claim to its last beat. while none does and no buffer is free, a
  // beat only lands, and the copy engine need not leave it the cycle
  logic [1:0] streams;
  logic [1:0] streams_next;

  assign streams_next = streams + 2'(claim_valid && !r_last) - 2'(r_valid && r_last && beat_owned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streams <= '0;
      stream_open <= 1'b0;
    end else begin
      streams <= streams_next;
      stream_open <= streams_next != '0;
    end
  end

  // the landing flag has a flop of its own, because it steers the whole write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      stage_valid <= r_valid;
      land_valid <= r_valid && !beat_owned && !claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      stage_stream <= beat_owned || claim_valid;
      stage_buf <= beat_owned ? owner_buf[r_line] : free_buf;
      stage_word <= beats[r_line];
      stage_line <= r_line;
      stage_last <= r_last;
      stage_error <= r_resp != RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= r_data;
  end

  assign stream_valid = stage_valid && stage_stream;
  assign stream_buf = stage_buf;
  assign stream_word = stage_word;
  assign stream_data = stage_data;
  assign stream_error = stage_error;
  assign land_addr = {stage_line, stage_word};
  assign land_data = stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
      beats <= '0;
      pending <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (reserve && reserve_line == 4'(l)) begin
          owner[l] <= 1'b0;
          beats[l] <= '0;
        end
        if (r_valid && r_line == 4'(l)) begin
          beats[l] <= beats[l] + 1'b1;
          if (claim_valid) begin
            owner[l] <= 1'b1;
          end
        end
        if (found_valid && found_line == 4'(l) && found_status != FILL_OK) begin
          pending[l] <= 1'b1;
        end
        if (stage_valid && !stage_stream && stage_last && stage_line == 4'(l)) begin
          pending[l] <= 1'b1;
        end
        if (job_take && job_line == 4'(l)) begin
          pending[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (reserve && reserve_line == 4'(l)) begin
        error[l] <= 1'b0;
        no_data[l] <= 1'b0;
      end
      if (r_valid && r_line == 4'(l)) begin
        if (claim_valid) begin
          owner_buf[l] <= free_buf;
        end
        if (r_resp != RESP_OKAY) begin
          error[l] <= 1'b1;
        end
      end
      if (found_valid && found_line == 4'(l)) begin
        class_of[l] <= found_class;
        status[l] <= found_status;
        if (found_status != FILL_OK) begin
          no_data[l] <= 1'b1;
        end
      end
    end
  end

  // a streamed image goes once its last word is written
  logic go_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_pending <= 1'b0;
    end else begin
      go_pending <= stage_valid && stage_stream && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_stream && stage_last) begin
      go_buf <= stage_buf;
      go_line <= stage_line;
      go_qp <= line_qp[stage_line];
      go_type <= line_type[stage_line];
      go_class <= class_of[stage_line];
    end
  end

  assign go_valid = go_pending;

  // landed images and lookups without data, taken in turn. the choice is registered, so
  // job_valid drops for the cycle after a take, while job_line still names the line taken
  logic [3:0]       last_job;
  logic [LINES-1:0] after_last;
  logic [LINES-1:0] candidates;
  logic [3:0]       next_job;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      after_last[l] = 4'(l) > last_job;
    end
  end

  assign candidates = |(pending & after_last) ? (pending & after_last) : pending;

  always_comb begin
    next_job = '0;
    for (int l = LINES - 1; l >= 0; l--) begin
      if (candidates[l]) begin
        next_job = 4'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      last_job <= '0;
    end else begin
      job_valid <= |pending && !job_take;
      if (job_take) begin
        last_job <= job_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    job_line <= next_job;
  end

  assign job_status = no_data[job_line] ? status[job_line] : (error[job_line] ? FILL_ERROR : FILL_OK);
  assign job_class = class_of[job_line];
  assign job_copy = !no_data[job_line] && !error[job_line];

  assign busy = r_valid || found_valid || stage_valid || go_pending;

endmodule
