module ccc_lane_copy
  import ccc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // read data streamed by the read-data unit
  input  logic                    stream_claim_valid,
  input  logic                    stream_claim_buf,
  input  logic                    beat_valid,
  input  logic                    stream_open,
  input  logic                    stream_valid,
  input  logic                    stream_buf,
  input  logic [1:0]              stream_word,
  input  logic [511:0]            stream_data,
  input  logic                    stream_error,
  input  logic                    stream_go_valid,
  input  logic                    stream_go_buf,
  input  logic [23:0]             stream_go_qp,
  input  logic [3:0]              stream_go_type,
  input  logic [2:0]              stream_go_class,

  // jobs
  input  logic                    hit_valid,
  input  logic [3:0]              hit_line,
  input  logic [1:0]              hit_status,
  input  logic [2:0]              hit_class,
  input  logic [23:0]             hit_qp,
  input  logic [3:0]              hit_type,
  output logic                    hit_accept,
  input  logic                    job_valid,
  input  logic [3:0]              job_line,
  input  logic [1:0]              job_status,
  input  logic [2:0]              job_class,
  input  logic                    job_copy,
  output logic                    job_take,
  input  logic [LINES-1:0][23:0]  line_qp,
  input  logic [LINES-1:0][3:0]   line_type,

  // line reads
  output logic                    read_valid,
  output logic                    read_hold,
  output logic [5:0]              read_addr,
  input  logic                    read_grant,
  input  logic [511:0]            read_data,
  output logic                    copy_valid,
  output logic [3:0]              copy_line,
  output logic                    copy_hit,
  output logic                    free_valid,
  output logic [3:0]              free_line,

  // image buffers of the decompressor
  input  logic [1:0]              ibuf_free,
  input  logic [1:0]              ibuf_open,
  input  logic                    ibuf_draining,
  output logic                    ibuf_claim_valid,
  output logic                    ibuf_claim_buf,
  output logic                    ibuf_wr_valid,
  output logic                    ibuf_wr_buf,
  output logic [1:0]              ibuf_wr_word,
  output logic [511:0]            ibuf_wr_data,
  output logic                    ibuf_wr_error,
  output logic                    ibuf_go_valid,
  output logic                    ibuf_go_buf,
  output logic [23:0]             ibuf_go_qp,
  output logic [3:0]              ibuf_go_type,
  output logic [2:0]              ibuf_go_class,
  output logic [1:0]              ibuf_go_status,

  output logic                    busy
);

  logic        start;
  logic        start_buf;
  logic        finish;
  logic        go_slot_free;
  logic        go_fire;

  logic        issue_valid;
  logic [3:0]  issue_line;
  logic [1:0]  issue_word;
  logic [1:0]  issue_last;
  logic        issue_copy;
  logic        issue_fill;
  logic        issue_hit;
  logic        issue_buf;
  logic [23:0] issue_qp;
  logic [3:0]  issue_type;
  logic [2:0]  issue_class;
  logic [1:0]  issue_status;

  logic        data_valid;
  logic        data_buf;
  logic [1:0]  data_word;

  logic        go_valid;
  logic        go_buf;
  logic [23:0] go_qp;
  logic [3:0]  go_type;
  logic [2:0]  go_class;
  logic [1:0]  go_status;

  // start a job, read-data images first, when a buffer is open. a cycle with a read beat is left
  // to the read-data unit while it may claim a free buffer
  assign start_buf = !ibuf_open[0];
  assign start = !issue_valid && (job_valid || hit_valid) && |ibuf_open && !(beat_valid && |ibuf_free);
  assign job_take = start && job_valid;
  assign hit_accept = start && !job_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      issue_buf <= start_buf;
      issue_word <= '0;
      if (job_valid) begin
        issue_line <= job_line;
        issue_qp <= line_qp[job_line];
        issue_type <= line_type[job_line];
        issue_class <= job_class;
        issue_status <= job_status;
        issue_copy <= job_copy;
        issue_fill <= 1'b1;
        issue_hit <= 1'b0;
        issue_last <= job_class[2:1];
      end else begin
        issue_line <= hit_line;
        issue_qp <= hit_qp;
        issue_type <= hit_type;
        issue_class <= hit_class;
        issue_status <= hit_status;
        issue_copy <= hit_status == FILL_OK;
        issue_fill <= 1'b0;
        issue_hit <= 1'b1;
        issue_last <= hit_class[2:1];
      end
    end else if (read_grant) begin
      issue_word <= issue_word + 1'b1;
    end
  end

  // one word a cycle. the buffer holds the read in a cycle with a read beat that may stream, so
  // that its data never meets a streamed beat on the image-buffer port, and while the claimed
  // buffer drains. the last word waits for an empty go record, which keeps the go out of the
  // read path
  assign go_slot_free = !go_valid;
  assign read_hold = (beat_valid && (stream_open || |ibuf_free)) || ibuf_draining;
  assign read_valid = issue_valid && issue_copy && (issue_word != issue_last || go_slot_free);
  assign read_addr = {issue_line, issue_word};
  assign finish = issue_valid && (issue_copy ? (read_grant && issue_word == issue_last) : go_slot_free && !ibuf_draining);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      data_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      issue_valid <= start || (issue_valid && !finish);
      data_valid <= read_grant;
      free_valid <= finish && issue_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      data_buf <= issue_buf;
      data_word <= issue_word;
    end
    if (finish) begin
      free_line <= issue_line;
    end
  end

  assign copy_valid = issue_valid;
  assign copy_line = issue_line;
  assign copy_hit = issue_valid && issue_hit && issue_copy;

  // go with the last word's write, streamed images first
  assign go_fire = go_valid && !stream_go_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_valid <= 1'b0;
    end else begin
      go_valid <= finish || (go_valid && !go_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      go_buf <= issue_buf;
      go_qp <= issue_qp;
      go_type <= issue_type;
      go_class <= issue_class;
      go_status <= issue_status;
    end
  end

  // image buffer port
  assign ibuf_claim_valid = stream_claim_valid || start;
  assign ibuf_claim_buf = stream_claim_valid ? stream_claim_buf : start_buf;

  assign ibuf_wr_valid = stream_valid || data_valid;
  assign ibuf_wr_buf = stream_valid ? stream_buf : data_buf;
  assign ibuf_wr_word = stream_valid ? stream_word : data_word;
  assign ibuf_wr_data = stream_valid ? stream_data : read_data;
  assign ibuf_wr_error = stream_valid && stream_error;

  assign ibuf_go_valid = stream_go_valid || go_fire;
  assign ibuf_go_buf = stream_go_valid ? stream_go_buf : go_buf;
  assign ibuf_go_qp = stream_go_valid ? stream_go_qp : go_qp;
  assign ibuf_go_type = stream_go_valid ? stream_go_type : go_type;
  assign ibuf_go_class = stream_go_valid ? stream_go_class : go_class;
  assign ibuf_go_status = stream_go_valid ? FILL_OK : go_status;

  assign busy = issue_valid || data_valid || go_valid || free_valid;

endmodule
