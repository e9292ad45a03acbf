module ccc_lane
  import ccc_pkg::*;
#(
  parameter int LANE_BYTES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,
  input  logic         drain,
  output logic         idle,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         spill_valid,
  output logic         spill_ready,
  input  logic [23:0]  spill_qp,
  input  logic [3:0]   spill_type,
  input  logic [511:0] spill_data,

  input  logic         fillreq_valid,
  output logic         fillreq_ready,
  input  logic [23:0]  fillreq_qp,
  input  logic [3:0]   fillreq_type,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [23:0]  fill_qp,
  output logic [3:0]   fill_type,
  output logic [1:0]   fill_status,
  output logic [511:0] fill_data,

  output logic         mem_aw_valid,
  output logic [57:0]  mem_aw_addr,
  output logic [1:0]   mem_aw_len,
  input  logic         mem_aw_credit,
  output logic         mem_w_valid,
  output logic [511:0] mem_w_data,
  output logic [63:0]  mem_w_strb,
  output logic         mem_w_last,
  input  logic         mem_w_credit,
  input  logic         mem_b_valid,
  input  logic [1:0]   mem_b_resp,
  input  logic         mem_r_valid,
  input  logic [3:0]   mem_r_line,
  input  logic [511:0] mem_r_data,
  input  logic [1:0]   mem_r_resp,
  input  logic         mem_r_last,

  output logic         alc_alloc_valid,
  output logic [2:0]   alc_alloc_class,
  input  logic         alc_alloc_credit,
  input  logic         alc_grant_valid,
  input  logic [31:0]  alc_grant_slot,
  output logic         alc_lookup_valid,
  output logic [23:0]  alc_lookup_qp,
  output logic [3:0]   alc_lookup_type,
  output logic [3:0]   alc_lookup_line,
  input  logic         alc_lookup_credit,
  input  logic         alc_found_valid,
  input  logic [3:0]   alc_found_line,
  input  logic [1:0]   alc_found_status,
  input  logic [2:0]   alc_found_class,
  output logic         alc_update_valid,
  output logic [23:0]  alc_update_qp,
  output logic [31:0]  alc_update_slot,
  output logic [2:0]   alc_update_class,
  output logic [3:0]   alc_update_type,
  output logic         alc_update_error,
  input  logic         alc_update_credit,
  input  logic         alc_ack_valid,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [13:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_busy
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // the reset port has a quarter of the cycle, too little for its fanout, so it is registered first
  logic local_rst_n;
  logic drain_q;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      drain_q <= 1'b0;
    end else begin
      drain_q <= drain;
    end
  end

  // configuration
  logic [767:0] field_masks;
  logic [26:0]  image_base;
  logic         tmpl_spill_valid;
  logic         tmpl_spill_done;
  logic         tmpl_fill_valid;
  logic         tmpl_fill_done;
  logic [5:0]   tmpl_addr;
  logic [511:0] tmpl_data;
  logic         tmpl_ready;
  logic         count_spill;
  logic         count_raw;
  logic         count_fill;
  logic         count_hit;

  ccc_lane_config u_config (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .lane_id          (lane_id),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .cfg_busy         (cfg_busy),
    .count_spill      (count_spill),
    .count_fill       (count_fill),
    .count_hit        (count_hit),
    .count_raw        (count_raw),
    .field_masks      (field_masks),
    .image_base       (image_base),
    .tmpl_spill_valid (tmpl_spill_valid),
    .tmpl_spill_done  (tmpl_spill_done),
    .tmpl_fill_valid  (tmpl_fill_valid),
    .tmpl_fill_done   (tmpl_fill_done),
    .tmpl_addr        (tmpl_addr),
    .tmpl_data        (tmpl_data),
    .tmpl_ready       (tmpl_ready)
  );

  // the north ports stay closed while the templates are cleared after reset
  logic north_hold;

  assign north_hold = drain_q || !tmpl_ready;

  // compressor
  logic         line_avail;
  logic         line_soon;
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
  logic         spill_busy;

  ccc_lane_spill #(.LANE_BYTES(LANE_BYTES)) u_spill (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .spill_valid   (spill_valid),
    .spill_ready   (spill_ready),
    .spill_qp      (spill_qp),
    .spill_type    (spill_type),
    .spill_data    (spill_data),
    .drain         (north_hold),
    .field_masks   (field_masks),
    .tmpl_wr_valid (tmpl_spill_valid),
    .tmpl_wr_addr  (tmpl_addr),
    .tmpl_wr_data  (tmpl_data),
    .tmpl_wr_done  (tmpl_spill_done),
    .line_avail    (line_avail || line_soon),
    .line_id       (line_id),
    .line_take     (line_take),
    .take_qp       (take_qp),
    .take_type     (take_type),
    .buf_wr_valid  (buf_wr_valid),
    .buf_wr_addr   (buf_wr_addr),
    .buf_wr_data   (buf_wr_data),
    .buf_wr_mask   (buf_wr_mask),
    .buf_wr_ready  (buf_wr_ready),
    .size_valid    (size_valid),
    .size_line     (size_line),
    .size_class    (size_class),
    .img_ending    (img_ending),
    .img_done      (img_done),
    .img_line      (img_line),
    .img_class     (img_class),
    .count_spill   (count_spill),
    .count_raw     (count_raw),
    .busy          (spill_busy)
  );

  // decompressor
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
  logic         fill_busy;

  ccc_lane_fill #(.LANE_BYTES(LANE_BYTES)) u_fill (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_qp          (fill_qp),
    .fill_type        (fill_type),
    .fill_status      (fill_status),
    .fill_data        (fill_data),
    .field_masks      (field_masks),
    .tmpl_wr_valid    (tmpl_fill_valid),
    .tmpl_wr_addr     (tmpl_addr),
    .tmpl_wr_data     (tmpl_data),
    .tmpl_wr_done     (tmpl_fill_done),
    .ibuf_free        (ibuf_free),
    .ibuf_open        (ibuf_open),
    .ibuf_draining    (ibuf_draining),
    .ibuf_claim_valid (ibuf_claim_valid),
    .ibuf_claim_buf   (ibuf_claim_buf),
    .ibuf_wr_valid    (ibuf_wr_valid),
    .ibuf_wr_buf      (ibuf_wr_buf),
    .ibuf_wr_word     (ibuf_wr_word),
    .ibuf_wr_data     (ibuf_wr_data),
    .ibuf_wr_error    (ibuf_wr_error),
    .ibuf_go_valid    (ibuf_go_valid),
    .ibuf_go_buf      (ibuf_go_buf),
    .ibuf_go_qp       (ibuf_go_qp),
    .ibuf_go_type     (ibuf_go_type),
    .ibuf_go_class    (ibuf_go_class),
    .ibuf_go_status   (ibuf_go_status),
    .count_fill       (count_fill),
    .busy             (fill_busy)
  );

  // lines and search
  logic [23:0]             search_qp;
  logic [23:0]             request_qp;
  logic [3:0]              request_type;
  logic                    search_hit;
  logic [3:0]              search_line;
  logic                    fill_line_valid;
  logic [3:0]              fill_line;
  logic                    fill_room;
  logic                    ack_valid;
  logic [3:0]              ack_line;
  logic                    pin_valid;
  logic                    request_pin;
  logic [3:0]              request_line;
  logic                    request_held;
  logic [23:0]             hit_qp;
  logic [3:0]              hit_type;
  logic                    copy_valid;
  logic [3:0]              copy_line;
  logic                    copy_hit;
  logic                    copy_free_valid;
  logic [3:0]              copy_free_line;
  logic                    stream_go_valid;
  logic                    stream_go_buf;
  logic [3:0]              stream_go_line;
  logic [23:0]             stream_go_qp;
  logic [3:0]              stream_go_type;
  logic [2:0]              stream_go_class;
  logic [LINES-1:0][23:0]  line_qp;
  logic [LINES-1:0][3:0]   line_type;
  logic [LINES-1:0][2:0]   line_class;
  logic [LINES-1:0]        line_complete;
  logic                    lines_idle;

  logic                    hit_valid;
  logic [3:0]              hit_line;
  logic [1:0]              hit_status;
  logic [2:0]              hit_class;
  logic                    hit_accept;
  logic                    hit_spare_valid;
  logic [3:0]              hit_spare_line;
  logic                    writeback_busy;
  logic                    request_open;
  logic                    fillreq_busy;

  ccc_lane_lines #(.LANE_BYTES(LANE_BYTES)) u_lines (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .line_avail      (line_avail),
    .line_soon       (line_soon),
    .line_id         (line_id),
    .line_take       (line_take),
    .take_qp         (take_qp),
    .take_type       (take_type),
    .img_done        (img_done),
    .img_line        (img_line),
    .img_class       (img_class),
    .search_qp       (search_qp),
    .search_hit      (search_hit),
    .search_line     (search_line),
    .fill_line_valid (fill_line_valid),
    .fill_line       (fill_line),
    .fill_room       (fill_room),
    .reserve         (alc_lookup_valid),
    .reserve_line    (alc_lookup_line),
    .reserve_qp      (alc_lookup_qp),
    .reserve_type    (alc_lookup_type),
    .ack_valid       (ack_valid),
    .ack_line        (ack_line),
    .pin_valid       (pin_valid),
    .pin_line        (hit_line),
    .request_pin     (request_pin),
    .hit_spare_valid (hit_spare_valid),
    .hit_spare_line  (hit_spare_line),
    .request_line    (request_line),
    .copy_valid      (copy_valid),
    .copy_line       (copy_line),
    .copy_hit        (copy_hit),
    .request_held    (request_held),
    .free_a_valid    (copy_free_valid),
    .free_a_line     (copy_free_line),
    .free_b_valid    (stream_go_valid),
    .free_b_line     (stream_go_line),
    .writeback_busy  (writeback_busy),
    .line_qp         (line_qp),
    .line_type       (line_type),
    .line_class      (line_class),
    .line_complete   (line_complete),
    .idle            (lines_idle)
  );

  ccc_lane_fillreq #(.LANE_BYTES(LANE_BYTES)) u_fillreq (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .drain             (north_hold),
    .fillreq_valid     (fillreq_valid),
    .fillreq_ready     (fillreq_ready),
    .fillreq_qp        (fillreq_qp),
    .fillreq_type      (fillreq_type),
    .search_qp         (search_qp),
    .request_qp        (request_qp),
    .request_type      (request_type),
    .search_hit        (search_hit),
    .search_line       (search_line),
    .fill_line_valid   (fill_line_valid),
    .fill_line         (fill_line),
    .fill_room         (fill_room),
    .line_type         (line_type),
    .line_class        (line_class),
    .line_complete     (line_complete),
    .alc_lookup_valid  (alc_lookup_valid),
    .alc_lookup_qp     (alc_lookup_qp),
    .alc_lookup_type   (alc_lookup_type),
    .alc_lookup_line   (alc_lookup_line),
    .alc_lookup_credit (alc_lookup_credit),
    .hit_valid         (hit_valid),
    .hit_line          (hit_line),
    .hit_qp            (hit_qp),
    .hit_type          (hit_type),
    .hit_status        (hit_status),
    .hit_class         (hit_class),
    .hit_accept        (hit_accept),
    .pin_valid         (pin_valid),
    .request_pin       (request_pin),
    .hit_spare_valid   (hit_spare_valid),
    .hit_spare_line    (hit_spare_line),
    .request_line      (request_line),
    .request_open      (request_open),
    .request_held      (request_held),
    .busy              (fillreq_busy)
  );

  assign count_hit = hit_accept;

  // read data
  logic             stream_claim_valid;
  logic             stream_claim_buf;
  logic             beat_valid;
  logic             stream_open;
  logic             stream_valid;
  logic             stream_buf;
  logic [1:0]       stream_word;
  logic [511:0]     stream_data;
  logic             stream_error;
  logic             land_valid;
  logic [5:0]       land_addr;
  logic [511:0]     land_data;
  logic             job_valid;
  logic [3:0]       job_line;
  logic [1:0]       job_status;
  logic [2:0]       job_class;
  logic             job_copy;
  logic             job_take;
  logic             rdata_busy;

  ccc_lane_rdata u_rdata (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .mem_r_valid      (mem_r_valid),
    .mem_r_line       (mem_r_line),
    .mem_r_data       (mem_r_data),
    .mem_r_resp       (mem_r_resp),
    .mem_r_last       (mem_r_last),
    .alc_found_valid  (alc_found_valid),
    .alc_found_line   (alc_found_line),
    .alc_found_status (alc_found_status),
    .alc_found_class  (alc_found_class),
    .reserve          (alc_lookup_valid),
    .reserve_line     (alc_lookup_line),
    .line_qp          (line_qp),
    .line_type        (line_type),
    .ibuf_free        (ibuf_free),
    .claim_valid      (stream_claim_valid),
    .claim_buf        (stream_claim_buf),
    .beat_valid       (beat_valid),
    .stream_open      (stream_open),
    .stream_valid     (stream_valid),
    .stream_buf       (stream_buf),
    .stream_word      (stream_word),
    .stream_data      (stream_data),
    .stream_error     (stream_error),
    .land_valid       (land_valid),
    .land_addr        (land_addr),
    .land_data        (land_data),
    .go_valid         (stream_go_valid),
    .go_buf           (stream_go_buf),
    .go_line          (stream_go_line),
    .go_qp            (stream_go_qp),
    .go_type          (stream_go_type),
    .go_class         (stream_go_class),
    .job_valid        (job_valid),
    .job_line         (job_line),
    .job_status       (job_status),
    .job_class        (job_class),
    .job_copy         (job_copy),
    .job_take         (job_take),
    .busy             (rdata_busy)
  );

  // in-flight buffer
  logic         wb_read_valid;
  logic [5:0]   wb_read_addr;
  logic         wb_read_grant;
  logic         copy_read_valid;
  logic         copy_read_hold;
  logic [5:0]   copy_read_addr;
  logic         copy_read_grant;
  logic [511:0] read_data;

  ccc_lane_buffer #(.LANE_BYTES(LANE_BYTES)) u_buffer (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .spill_valid     (buf_wr_valid),
    .spill_ready     (buf_wr_ready),
    .spill_addr      (buf_wr_addr),
    .spill_data      (buf_wr_data),
    .spill_mask      (buf_wr_mask),
    .land_valid      (land_valid),
    .land_addr       (land_addr),
    .land_data       (land_data),
    .wb_read_valid   (wb_read_valid),
    .wb_read_addr    (wb_read_addr),
    .wb_read_grant   (wb_read_grant),
    .copy_read_valid (copy_read_valid),
    .copy_read_hold  (copy_read_hold),
    .copy_read_addr  (copy_read_addr),
    .copy_read_grant (copy_read_grant),
    .read_data       (read_data)
  );

  // copies into the image buffers
  logic copy_busy;

  ccc_lane_copy u_copy (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .stream_claim_valid (stream_claim_valid),
    .stream_claim_buf   (stream_claim_buf),
    .beat_valid         (beat_valid),
    .stream_open        (stream_open),
    .stream_valid       (stream_valid),
    .stream_buf         (stream_buf),
    .stream_word        (stream_word),
    .stream_data        (stream_data),
    .stream_error       (stream_error),
    .stream_go_valid    (stream_go_valid),
    .stream_go_buf      (stream_go_buf),
    .stream_go_qp       (stream_go_qp),
    .stream_go_type     (stream_go_type),
    .stream_go_class    (stream_go_class),
    .hit_valid          (hit_valid),
    .hit_line           (hit_line),
    .hit_status         (hit_status),
    .hit_class          (hit_class),
    .hit_qp             (hit_qp),
    .hit_type           (hit_type),
    .hit_accept         (hit_accept),
    .job_valid          (job_valid),
    .job_line           (job_line),
    .job_status         (job_status),
    .job_class          (job_class),
    .job_copy           (job_copy),
    .job_take           (job_take),
    .line_qp            (line_qp),
    .line_type          (line_type),
    .read_valid         (copy_read_valid),
    .read_hold          (copy_read_hold),
    .read_addr          (copy_read_addr),
    .read_grant         (copy_read_grant),
    .read_data          (read_data),
    .copy_valid         (copy_valid),
    .copy_line          (copy_line),
    .copy_hit           (copy_hit),
    .free_valid         (copy_free_valid),
    .free_line          (copy_free_line),
    .ibuf_free          (ibuf_free),
    .ibuf_open          (ibuf_open),
    .ibuf_draining      (ibuf_draining),
    .ibuf_claim_valid   (ibuf_claim_valid),
    .ibuf_claim_buf     (ibuf_claim_buf),
    .ibuf_wr_valid      (ibuf_wr_valid),
    .ibuf_wr_buf        (ibuf_wr_buf),
    .ibuf_wr_word       (ibuf_wr_word),
    .ibuf_wr_data       (ibuf_wr_data),
    .ibuf_wr_error      (ibuf_wr_error),
    .ibuf_go_valid      (ibuf_go_valid),
    .ibuf_go_buf        (ibuf_go_buf),
    .ibuf_go_qp         (ibuf_go_qp),
    .ibuf_go_type       (ibuf_go_type),
    .ibuf_go_class      (ibuf_go_class),
    .ibuf_go_status     (ibuf_go_status),
    .busy               (copy_busy)
  );

  // writeback
  ccc_lane_writeback #(.LANE_BYTES(LANE_BYTES)) u_writeback (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .size_valid        (size_valid),
    .size_line         (size_line),
    .size_class        (size_class),
    .img_ending        (img_ending),
    .image_base        (image_base),
    .line_qp           (line_qp),
    .line_type         (line_type),
    .request_open      (request_open),
    .request_qp        (request_qp),
    .alc_alloc_valid   (alc_alloc_valid),
    .alc_alloc_class   (alc_alloc_class),
    .alc_alloc_credit  (alc_alloc_credit),
    .alc_grant_valid   (alc_grant_valid),
    .alc_grant_slot    (alc_grant_slot),
    .mem_aw_valid      (mem_aw_valid),
    .mem_aw_addr       (mem_aw_addr),
    .mem_aw_len        (mem_aw_len),
    .mem_aw_credit     (mem_aw_credit),
    .mem_w_valid       (mem_w_valid),
    .mem_w_data        (mem_w_data),
    .mem_w_strb        (mem_w_strb),
    .mem_w_last        (mem_w_last),
    .mem_w_credit      (mem_w_credit),
    .mem_b_valid       (mem_b_valid),
    .mem_b_resp        (mem_b_resp),
    .alc_update_valid  (alc_update_valid),
    .alc_update_qp     (alc_update_qp),
    .alc_update_slot   (alc_update_slot),
    .alc_update_class  (alc_update_class),
    .alc_update_type   (alc_update_type),
    .alc_update_error  (alc_update_error),
    .alc_update_credit (alc_update_credit),
    .alc_ack_valid     (alc_ack_valid),
    .read_valid        (wb_read_valid),
    .read_addr         (wb_read_addr),
    .read_grant        (wb_read_grant),
    .read_data         (read_data),
    .ack_valid         (ack_valid),
    .ack_line          (ack_line),
    .busy              (writeback_busy)
  );

  // nothing in flight anywhere in the lane
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= lines_idle && !fillreq_busy && !rdata_busy && !copy_busy && !writeback_busy && !spill_busy && !fill_busy;
    end
  end

endmodule
