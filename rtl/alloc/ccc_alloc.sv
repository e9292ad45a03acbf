module ccc_alloc
  import ccc_alloc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic        lane0_alloc_valid,
  input  logic [2:0]  lane0_alloc_class,
  output logic        lane0_alloc_credit,
  output logic        lane0_grant_valid,
  output logic [31:0] lane0_grant_slot,
  input  logic        lane0_lookup_valid,
  input  logic [23:0] lane0_lookup_qp,
  input  logic [3:0]  lane0_lookup_type,
  input  logic [3:0]  lane0_lookup_line,
  output logic        lane0_lookup_credit,
  output logic        lane0_found_valid,
  output logic [3:0]  lane0_found_line,
  output logic [1:0]  lane0_found_status,
  output logic [2:0]  lane0_found_class,
  input  logic        lane0_update_valid,
  input  logic [23:0] lane0_update_qp,
  input  logic [31:0] lane0_update_slot,
  input  logic [2:0]  lane0_update_class,
  input  logic [3:0]  lane0_update_type,
  input  logic        lane0_update_error,
  output logic        lane0_update_credit,
  output logic        lane0_ack_valid,

  input  logic        lane1_alloc_valid,
  input  logic [2:0]  lane1_alloc_class,
  output logic        lane1_alloc_credit,
  output logic        lane1_grant_valid,
  output logic [31:0] lane1_grant_slot,
  input  logic        lane1_lookup_valid,
  input  logic [23:0] lane1_lookup_qp,
  input  logic [3:0]  lane1_lookup_type,
  input  logic [3:0]  lane1_lookup_line,
  output logic        lane1_lookup_credit,
  output logic        lane1_found_valid,
  output logic [3:0]  lane1_found_line,
  output logic [1:0]  lane1_found_status,
  output logic [2:0]  lane1_found_class,
  input  logic        lane1_update_valid,
  input  logic [23:0] lane1_update_qp,
  input  logic [31:0] lane1_update_slot,
  input  logic [2:0]  lane1_update_class,
  input  logic [3:0]  lane1_update_type,
  input  logic        lane1_update_error,
  output logic        lane1_update_credit,
  output logic        lane1_ack_valid,

  input  logic        lane2_alloc_valid,
  input  logic [2:0]  lane2_alloc_class,
  output logic        lane2_alloc_credit,
  output logic        lane2_grant_valid,
  output logic [31:0] lane2_grant_slot,
  input  logic        lane2_lookup_valid,
  input  logic [23:0] lane2_lookup_qp,
  input  logic [3:0]  lane2_lookup_type,
  input  logic [3:0]  lane2_lookup_line,
  output logic        lane2_lookup_credit,
  output logic        lane2_found_valid,
  output logic [3:0]  lane2_found_line,
  output logic [1:0]  lane2_found_status,
  output logic [2:0]  lane2_found_class,
  input  logic        lane2_update_valid,
  input  logic [23:0] lane2_update_qp,
  input  logic [31:0] lane2_update_slot,
  input  logic [2:0]  lane2_update_class,
  input  logic [3:0]  lane2_update_type,
  input  logic        lane2_update_error,
  output logic        lane2_update_credit,
  output logic        lane2_ack_valid,

  input  logic        lane3_alloc_valid,
  input  logic [2:0]  lane3_alloc_class,
  output logic        lane3_alloc_credit,
  output logic        lane3_grant_valid,
  output logic [31:0] lane3_grant_slot,
  input  logic        lane3_lookup_valid,
  input  logic [23:0] lane3_lookup_qp,
  input  logic [3:0]  lane3_lookup_type,
  input  logic [3:0]  lane3_lookup_line,
  output logic        lane3_lookup_credit,
  output logic        lane3_found_valid,
  output logic [3:0]  lane3_found_line,
  output logic [1:0]  lane3_found_status,
  output logic [2:0]  lane3_found_class,
  input  logic        lane3_update_valid,
  input  logic [23:0] lane3_update_qp,
  input  logic [31:0] lane3_update_slot,
  input  logic [2:0]  lane3_update_class,
  input  logic [3:0]  lane3_update_type,
  input  logic        lane3_update_error,
  output logic        lane3_update_credit,
  output logic        lane3_ack_valid,

  output logic         mem0_ar_valid,
  output logic [57:0]  mem0_ar_addr,
  output logic [1:0]   mem0_ar_len,
  output logic [7:0]   mem0_ar_id,
  input  logic         mem0_ar_credit,
  output logic         mem0_wr_valid,
  output logic [57:0]  mem0_wr_addr,
  output logic [7:0]   mem0_wr_id,
  output logic [511:0] mem0_wr_data,
  output logic [63:0]  mem0_wr_strb,
  input  logic         mem0_wr_credit,
  input  logic         mem0_b_valid,
  input  logic [5:0]   mem0_b_id,
  input  logic         mem0_b_kind,
  input  logic [1:0]   mem0_b_resp,
  input  logic         mem0_r_valid,
  input  logic [5:0]   mem0_r_id,
  input  logic         mem0_r_kind,
  input  logic [511:0] mem0_r_data,
  input  logic [1:0]   mem0_r_resp,
  input  logic         mem0_done_valid,
  input  logic [5:0]   mem0_done_id,

  output logic         mem1_ar_valid,
  output logic [57:0]  mem1_ar_addr,
  output logic [1:0]   mem1_ar_len,
  output logic [7:0]   mem1_ar_id,
  input  logic         mem1_ar_credit,
  output logic         mem1_wr_valid,
  output logic [57:0]  mem1_wr_addr,
  output logic [7:0]   mem1_wr_id,
  output logic [511:0] mem1_wr_data,
  output logic [63:0]  mem1_wr_strb,
  input  logic         mem1_wr_credit,
  input  logic         mem1_b_valid,
  input  logic [5:0]   mem1_b_id,
  input  logic         mem1_b_kind,
  input  logic [1:0]   mem1_b_resp,
  input  logic         mem1_r_valid,
  input  logic [5:0]   mem1_r_id,
  input  logic         mem1_r_kind,
  input  logic [511:0] mem1_r_data,
  input  logic [1:0]   mem1_r_resp,
  input  logic         mem1_done_valid,
  input  logic [5:0]   mem1_done_id,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [13:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_busy,

  input  logic         drain,
  output logic         idle,
  output logic         drained,

  output logic         err_write,
  output logic         err_read,
  output logic         err_misaligned,
  output logic         err_stack_empty
);

  // chains are stitched after placement
  assign scan_out = '0;

  // the reset is registered at the port like every other input, so the
  // partition leaves reset one cycle after its neighbours.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // lane requests
  logic [3:0]       lookup_port_valid;
  logic [3:0][23:0] lookup_port_qp;
  logic [3:0][3:0]  lookup_port_type;
  logic [3:0][3:0]  lookup_port_line;
  logic [3:0]       lookup_credit;
  logic [3:0]       update_port_valid;
  logic [3:0][23:0] update_port_qp;
  logic [3:0][31:0] update_port_slot;
  logic [3:0][2:0]  update_port_class;
  logic [3:0][3:0]  update_port_type;
  logic [3:0]       update_port_error;
  logic [3:0]       update_credit;
  logic [3:0]       ack_valid;

  assign lookup_port_valid = {lane3_lookup_valid, lane2_lookup_valid, lane1_lookup_valid, lane0_lookup_valid};
  assign lookup_port_qp = {lane3_lookup_qp, lane2_lookup_qp, lane1_lookup_qp, lane0_lookup_qp};
  assign lookup_port_type = {lane3_lookup_type, lane2_lookup_type, lane1_lookup_type, lane0_lookup_type};
  assign lookup_port_line = {lane3_lookup_line, lane2_lookup_line, lane1_lookup_line, lane0_lookup_line};
  assign update_port_valid = {lane3_update_valid, lane2_update_valid, lane1_update_valid, lane0_update_valid};
  assign update_port_qp = {lane3_update_qp, lane2_update_qp, lane1_update_qp, lane0_update_qp};
  assign update_port_slot = {lane3_update_slot, lane2_update_slot, lane1_update_slot, lane0_update_slot};
  assign update_port_class = {lane3_update_class, lane2_update_class, lane1_update_class, lane0_update_class};
  assign update_port_type = {lane3_update_type, lane2_update_type, lane1_update_type, lane0_update_type};
  assign update_port_error = {lane3_update_error, lane2_update_error, lane1_update_error, lane0_update_error};

  logic [3:0]       lookup_valid;
  logic [3:0][23:0] lookup_qp;
  logic [3:0][3:0]  lookup_type;
  logic [3:0][3:0]  lookup_line;
  logic [3:0]       lookup_grant;
  logic [3:0]       lookup_busy;
  logic [3:0]       update_valid;
  logic [3:0][23:0] update_qp;
  logic [3:0][31:0] update_slot;
  logic [3:0][2:0]  update_class;
  logic [3:0][3:0]  update_type;
  logic [3:0]       update_error;
  logic [3:0][1:0]  update_seq;
  logic [3:0]       update_grant;
  logic [3:0]       update_done;
  logic [1:0]       update_done_seq;
  logic [3:0]       update_busy;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    ccc_alloc_lookup_queue u_lookup (
      .clk           (clk),
      .rst_n         (local_rst_n),
      .lookup_valid  (lookup_port_valid[l]),
      .lookup_qp     (lookup_port_qp[l]),
      .lookup_type   (lookup_port_type[l]),
      .lookup_line   (lookup_port_line[l]),
      .lookup_credit (lookup_credit[l]),
      .head_valid    (lookup_valid[l]),
      .head_qp       (lookup_qp[l]),
      .head_type     (lookup_type[l]),
      .head_line     (lookup_line[l]),
      .head_grant    (lookup_grant[l]),
      .busy          (lookup_busy[l])
    );

    ccc_alloc_update_queue u_update (
      .clk           (clk),
      .rst_n         (local_rst_n),
      .update_valid  (update_port_valid[l]),
      .update_qp     (update_port_qp[l]),
      .update_slot   (update_port_slot[l]),
      .update_class  (update_port_class[l]),
      .update_type   (update_port_type[l]),
      .update_error  (update_port_error[l]),
      .update_credit (update_credit[l]),
      .ack_valid     (ack_valid[l]),
      .issue_valid   (update_valid[l]),
      .issue_qp      (update_qp[l]),
      .issue_slot    (update_slot[l]),
      .issue_class   (update_class[l]),
      .issue_type    (update_type[l]),
      .issue_error   (update_error[l]),
      .issue_seq     (update_seq[l]),
      .issue_grant   (update_grant[l]),
      .done_valid    (update_done[l]),
      .done_seq      (update_done_seq),
      .busy          (update_busy[l])
    );
  end

  assign {lane3_lookup_credit, lane2_lookup_credit, lane1_lookup_credit, lane0_lookup_credit} = lookup_credit;
  assign {lane3_update_credit, lane2_update_credit, lane1_update_credit, lane0_update_credit} = update_credit;
  assign {lane3_ack_valid, lane2_ack_valid, lane1_ack_valid, lane0_ack_valid} = ack_valid;

  // configuration and status
  logic             bus_valid;
  logic             bus_write;
  logic [13:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic             stack_rvalid;
  logic [31:0]      stack_rdata;
  logic             stack_busy;
  logic [26:0]      image_base;
  logic [57:0]      table_base;
  logic             drain_request;
  logic             own_idle;
  logic             own_drained;
  logic             stack_idle;
  logic             stack_drained;
  logic             stack_misaligned;
  logic             stack_read_error;
  logic             stack_empty;
  logic [31:0]      stack_error_addr;
  logic [2:0]       stack_error_class;
  logic             write_error;
  logic [1:0]       write_error_lane;
  logic [31:0]      write_error_slot;
  logic [2:0]       write_error_class;
  logic [1:0]       table_write_failed;
  logic [1:0][23:0] table_write_failed_qp;
  logic [1:0]       response_valid;
  logic [1:0]       response_error;
  logic [1:0]       response_lost;
  logic [1:0][1:0]  response_lane;
  logic [1:0][23:0] response_qp;

  ccc_alloc_regs u_regs (
    .clk                    (clk),
    .rst_n                  (local_rst_n),
    .cfg_valid              (cfg_valid),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_rvalid             (cfg_rvalid),
    .cfg_rdata              (cfg_rdata),
    .cfg_busy               (cfg_busy),
    .bus_valid              (bus_valid),
    .bus_write              (bus_write),
    .bus_addr               (bus_addr),
    .bus_wdata              (bus_wdata),
    .stack_rvalid           (stack_rvalid),
    .stack_rdata            (stack_rdata),
    .stack_busy             (stack_busy),
    .image_base             (image_base),
    .table_base             (table_base),
    .write_error            (write_error),
    .write_error_lane       (write_error_lane),
    .write_error_slot       (write_error_slot),
    .write_error_class      (write_error_class),
    .table_write_failed     (table_write_failed),
    .table_write_failed_qp  (table_write_failed_qp),
    .table_read_failed      (response_valid & response_error),
    .table_read_failed_lane (response_lane),
    .table_read_failed_qp   (response_qp),
    .stack_misaligned       (stack_misaligned),
    .stack_read_error       (stack_read_error),
    .stack_empty            (stack_empty),
    .stack_error_addr       (stack_error_addr),
    .stack_error_class      (stack_error_class),
    .err_write              (err_write),
    .err_read               (err_read),
    .err_misaligned         (err_misaligned),
    .err_stack_empty        (err_stack_empty),
    .drain                  (drain),
    .drain_request          (drain_request),
    .own_idle               (own_idle),
    .own_drained            (own_drained),
    .stack_idle             (stack_idle),
    .stack_drained          (stack_drained),
    .idle                   (idle),
    .drained                (drained)
  );

  // pointer cache
  logic [3:0][3:0]  found_line;
  logic [3:0][1:0]  found_status;
  logic [3:0][2:0]  found_class;
  logic [3:0]       found_valid;
  logic [1:0]       fill_ok;
  logic [1:0]       fill_in_compare;
  logic [1:0]       fill_valid;
  logic [1:0][57:0] fill_addr;
  logic [1:0][1:0]  fill_len;
  logic [1:0][7:0]  fill_id;
  logic             release_ok;
  logic             update_in_compare;
  logic             release_valid;
  logic [1:0]       release_lane;
  logic [31:0]      release_slot;
  logic [2:0]       release_class;
  logic             victim_ok;
  logic             victim_in_compare;
  logic             victim_insert;
  logic [23:0]      victim_insert_qp;
  entry_t           victim_insert_entry;
  logic [3:0][23:0] search_qp;
  logic [3:0]       search_hit;
  entry_t [3:0]     search_entry;
  logic [15:0]       read_wanted;
  logic [15:0][23:0] entry_qp;
  logic [15:0][1:0]  entry_lane;
  logic [15:0]       releasing;
  logic [15:0]       finished;
  logic [1:0]       read_taken;
  logic [1:0][3:0]  read_taken_index;
  logic [1:0][3:0]  response_index;
  entry_t [1:0]     response_data;
  logic             walked;
  logic             ptrcache_busy;

  // a lookup waits while the previous fill read of its line is outstanding,
  // because the done of that read would clear the record of the new one.
  logic [63:0] reading;
  logic [3:0]  line_busy;

  for (genvar l = 0; l < 4; l++) begin : g_line_busy
    assign line_busy[l] = reading[{2'(l), lookup_line[l]}];
  end

  ccc_alloc_ptrcache u_ptrcache (
    .clk                 (clk),
    .rst_n               (local_rst_n),
    .image_base          (image_base),
    .drain               (drain_request),
    .lookup_queued       (lookup_valid),
    .lookup_valid        (lookup_valid & ~line_busy),
    .lookup_qp           (lookup_qp),
    .lookup_type         (lookup_type),
    .lookup_line         (lookup_line),
    .lookup_grant        (lookup_grant),
    .update_valid        (update_valid),
    .update_qp           (update_qp),
    .update_slot         (update_slot),
    .update_class        (update_class),
    .update_type         (update_type),
    .update_error        (update_error),
    .update_seq          (update_seq),
    .update_grant        (update_grant),
    .update_done         (update_done),
    .update_done_seq     (update_done_seq),
    .found_valid         (found_valid),
    .found_line          (found_line),
    .found_status        (found_status),
    .found_class         (found_class),
    .fill_ok             (fill_ok),
    .fill_in_compare     (fill_in_compare),
    .fill_valid          (fill_valid),
    .fill_addr           (fill_addr),
    .fill_len            (fill_len),
    .fill_id             (fill_id),
    .free_ok             (release_ok),
    .update_in_compare   (update_in_compare),
    .release_valid       (release_valid),
    .release_lane        (release_lane),
    .release_slot        (release_slot),
    .release_class       (release_class),
    .write_error         (write_error),
    .write_error_lane    (write_error_lane),
    .write_error_slot    (write_error_slot),
    .write_error_class   (write_error_class),
    .victim_ok           (victim_ok),
    .victim_in_compare   (victim_in_compare),
    .victim_insert       (victim_insert),
    .victim_insert_qp    (victim_insert_qp),
    .victim_insert_entry (victim_insert_entry),
    .search_qp           (search_qp),
    .search_hit          (search_hit),
    .search_entry        (search_entry),
    .read_wanted         (read_wanted),
    .entry_qp            (entry_qp),
    .entry_lane          (entry_lane),
    .releasing           (releasing),
    .finished            (finished),
    .read_taken          (read_taken),
    .read_taken_index    (read_taken_index),
    .response_valid      (response_valid),
    .response_index      (response_index),
    .response_data       (response_data),
    .response_error      (response_error | response_lost),
    .walked              (walked),
    .busy                (ptrcache_busy)
  );

  assign {lane3_found_valid, lane2_found_valid, lane1_found_valid, lane0_found_valid} = found_valid;
  assign {lane3_found_line, lane2_found_line, lane1_found_line, lane0_found_line} = found_line;
  assign {lane3_found_status, lane2_found_status, lane1_found_status, lane0_found_status} = found_status;
  assign {lane3_found_class, lane2_found_class, lane1_found_class, lane0_found_class} = found_class;

  // pointer table and victim buffer
  logic [1:0]        table_read_valid;
  logic [1:0][57:0]  table_read_addr;
  logic [1:0][5:0]   table_read_tag;
  logic [1:0]        table_read_accept;
  logic [1:0]        table_write_valid;
  logic [1:0][57:0]  table_write_addr;
  logic [1:0][5:0]   table_write_tag;
  logic [1:0][511:0] table_write_data;
  logic [1:0][63:0]  table_write_strb;
  logic [1:0]        table_write_accept;
  logic [1:0]        table_r_valid;
  logic [1:0]        stack_r_valid;
  logic [1:0][5:0]   port_r_id;
  logic [1:0][511:0] port_r_data;
  logic [1:0][1:0]   port_r_resp;
  logic [1:0]        table_b_valid;
  logic [1:0]        stack_b_valid;
  logic [1:0][5:0]   port_b_id;
  logic [1:0][1:0]   port_b_resp;
  logic              table_busy;
  logic              table_lost;

  ccc_alloc_table u_table (
    .clk                 (clk),
    .rst_n               (local_rst_n),
    .table_base          (table_base),
    .walked              (walked),
    .read_wanted         (read_wanted),
    .entry_qp            (entry_qp),
    .entry_lane          (entry_lane),
    .releasing           (releasing),
    .finished            (finished),
    .read_taken          (read_taken),
    .read_taken_index    (read_taken_index),
    .read_valid          (table_read_valid),
    .read_addr           (table_read_addr),
    .read_tag            (table_read_tag),
    .read_accept         (table_read_accept),
    .r_valid             (table_r_valid),
    .r_tag               (port_r_id),
    .r_data              (port_r_data),
    .r_resp              (port_r_resp),
    .response_valid      (response_valid),
    .response_index      (response_index),
    .response_data       (response_data),
    .response_error      (response_error),
    .response_lost       (response_lost),
    .response_lane       (response_lane),
    .response_qp         (response_qp),
    .victim_insert       (victim_insert),
    .victim_insert_qp    (victim_insert_qp),
    .victim_insert_entry (victim_insert_entry),
    .victim_in_compare   (victim_in_compare),
    .victim_ok           (victim_ok),
    .search_qp           (search_qp),
    .search_hit          (search_hit),
    .search_entry        (search_entry),
    .write_valid         (table_write_valid),
    .write_addr          (table_write_addr),
    .write_tag           (table_write_tag),
    .write_data          (table_write_data),
    .write_strb          (table_write_strb),
    .write_accept        (table_write_accept),
    .b_valid             (table_b_valid),
    .b_tag               (port_b_id),
    .b_resp              (port_b_resp),
    .write_failed        (table_write_failed),
    .write_failed_qp     (table_write_failed_qp),
    .lost_any            (table_lost),
    .busy                (table_busy)
  );

  // free stacks
  logic         free_valid;
  logic [31:0]  free_slot;
  logic [2:0]   free_class;
  logic         free_ready;
  logic         stack_rd_valid;
  logic         stack_rd_port;
  logic [57:0]  stack_rd_addr;
  logic [5:0]   stack_rd_tag;
  logic         stack_rd_ready;
  logic         stack_rd_resp_valid;
  logic [5:0]   stack_rd_resp_tag;
  logic [511:0] stack_rd_resp_data;
  logic [1:0]   stack_rd_resp_resp;
  logic         stack_wr_valid;
  logic         stack_wr_port;
  logic [57:0]  stack_wr_addr;
  logic [5:0]   stack_wr_tag;
  logic [511:0] stack_wr_data;
  logic [63:0]  stack_wr_strb;
  logic         stack_wr_ready;
  logic         stack_wr_resp_valid;
  logic [5:0]   stack_wr_resp_tag;
  logic [1:0]   stack_wr_resp_resp;

  ccc_alloc_stacks u_stacks (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .scan_en            (scan_en),
    .lane0_alloc_valid  (lane0_alloc_valid),
    .lane0_alloc_class  (lane0_alloc_class),
    .lane0_alloc_credit (lane0_alloc_credit),
    .lane0_grant_valid  (lane0_grant_valid),
    .lane0_grant_slot   (lane0_grant_slot),
    .lane1_alloc_valid  (lane1_alloc_valid),
    .lane1_alloc_class  (lane1_alloc_class),
    .lane1_alloc_credit (lane1_alloc_credit),
    .lane1_grant_valid  (lane1_grant_valid),
    .lane1_grant_slot   (lane1_grant_slot),
    .lane2_alloc_valid  (lane2_alloc_valid),
    .lane2_alloc_class  (lane2_alloc_class),
    .lane2_alloc_credit (lane2_alloc_credit),
    .lane2_grant_valid  (lane2_grant_valid),
    .lane2_grant_slot   (lane2_grant_slot),
    .lane3_alloc_valid  (lane3_alloc_valid),
    .lane3_alloc_class  (lane3_alloc_class),
    .lane3_alloc_credit (lane3_alloc_credit),
    .lane3_grant_valid  (lane3_grant_valid),
    .lane3_grant_slot   (lane3_grant_slot),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .free_class         (free_class),
    .free_ready         (free_ready),
    .rd_valid           (stack_rd_valid),
    .rd_port            (stack_rd_port),
    .rd_addr            (stack_rd_addr),
    .rd_tag             (stack_rd_tag),
    .rd_ready           (stack_rd_ready),
    .rd_resp_valid      (stack_rd_resp_valid),
    .rd_resp_tag        (stack_rd_resp_tag),
    .rd_resp_data       (stack_rd_resp_data),
    .rd_resp_resp       (stack_rd_resp_resp),
    .wr_valid           (stack_wr_valid),
    .wr_port            (stack_wr_port),
    .wr_addr            (stack_wr_addr),
    .wr_tag             (stack_wr_tag),
    .wr_data            (stack_wr_data),
    .wr_strb            (stack_wr_strb),
    .wr_ready           (stack_wr_ready),
    .wr_resp_valid      (stack_wr_resp_valid),
    .wr_resp_tag        (stack_wr_resp_tag),
    .wr_resp_resp       (stack_wr_resp_resp),
    .cfg_valid          (bus_valid),
    .cfg_write          (bus_write),
    .cfg_addr           (bus_addr),
    .cfg_wdata          (bus_wdata),
    .cfg_rvalid         (stack_rvalid),
    .cfg_rdata          (stack_rdata),
    .cfg_busy           (stack_busy),
    .drain              (drain_request),
    .drained            (stack_drained),
    .idle               (stack_idle),
    .err_misaligned     (stack_misaligned),
    .err_read           (stack_read_error),
    .err_stack_empty    (stack_empty),
    .err_addr           (stack_error_addr),
    .err_class          (stack_error_class)
  );

  // quarantine of freed slots
  logic [1:0]       port_ar_valid;
  logic [1:0][7:0]  port_ar_id;
  logic [1:0][57:0] port_ar_addr;
  logic [1:0]       port_done_valid;
  logic [1:0][5:0]  port_done_id;
  logic             quarantine_busy;

  ccc_alloc_quarantine u_quarantine (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .ar_valid          (port_ar_valid),
    .ar_id             (port_ar_id),
    .ar_addr           (port_ar_addr),
    .done_valid        (port_done_valid),
    .done_id           (port_done_id),
    .reading           (reading),
    .release_valid     (release_valid),
    .release_lane      (release_lane),
    .release_slot      (release_slot),
    .release_class     (release_class),
    .update_in_compare (update_in_compare),
    .release_ok        (release_ok),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_class        (free_class),
    .free_ready        (free_ready),
    .busy              (quarantine_busy)
  );

  // memory ports
  logic [1:0] stack_read_ok;
  logic [1:0] stack_write_ok;
  logic [1:0] stack_read_accept;
  logic [1:0] stack_write_accept;
  logic [1:0] memport_busy;

  logic [1:0]         ar_credit_port;
  logic [1:0]         wr_credit_port;
  logic [1:0]         b_valid_port;
  logic [1:0][5:0]    b_id_port;
  logic [1:0]         b_kind_port;
  logic [1:0][1:0]    b_resp_port;
  logic [1:0]         r_valid_port;
  logic [1:0][5:0]    r_id_port;
  logic [1:0]         r_kind_port;
  logic [1:0][511:0]  r_data_port;
  logic [1:0][1:0]    r_resp_port;
  logic [1:0]         done_valid_port;
  logic [1:0][5:0]    done_id_port;
  logic [1:0]         ar_valid_port;
  logic [1:0][57:0]   ar_addr_port;
  logic [1:0][1:0]    ar_len_port;
  logic [1:0][7:0]    ar_id_port;
  logic [1:0]         wr_valid_port;
  logic [1:0][57:0]   wr_addr_port;
  logic [1:0][7:0]    wr_id_port;
  logic [1:0][511:0]  wr_data_port;
  logic [1:0][63:0]   wr_strb_port;

  assign ar_credit_port = {mem1_ar_credit, mem0_ar_credit};
  assign wr_credit_port = {mem1_wr_credit, mem0_wr_credit};
  assign b_valid_port = {mem1_b_valid, mem0_b_valid};
  assign b_id_port = {mem1_b_id, mem0_b_id};
  assign b_kind_port = {mem1_b_kind, mem0_b_kind};
  assign b_resp_port = {mem1_b_resp, mem0_b_resp};
  assign r_valid_port = {mem1_r_valid, mem0_r_valid};
  assign r_id_port = {mem1_r_id, mem0_r_id};
  assign r_kind_port = {mem1_r_kind, mem0_r_kind};
  assign r_data_port = {mem1_r_data, mem0_r_data};
  assign r_resp_port = {mem1_r_resp, mem0_r_resp};
  assign done_valid_port = {mem1_done_valid, mem0_done_valid};
  assign done_id_port = {mem1_done_id, mem0_done_id};

  for (genvar k = 0; k < 2; k++) begin : g_memport
    ccc_alloc_memport u_memport (
      .clk                (clk),
      .rst_n              (local_rst_n),
      .fill_in_compare    (fill_in_compare[k]),
      .fill_ok            (fill_ok[k]),
      .fill_valid         (fill_valid[k]),
      .fill_addr          (fill_addr[k]),
      .fill_len           (fill_len[k]),
      .fill_id            (fill_id[k]),
      .table_read_valid   (table_read_valid[k]),
      .table_read_addr    (table_read_addr[k]),
      .table_read_tag     (table_read_tag[k]),
      .table_read_accept  (table_read_accept[k]),
      .stack_read_valid   (stack_rd_valid && stack_rd_port == 1'(k) && stack_read_ok[k]),
      .stack_read_addr    (stack_rd_addr),
      .stack_read_tag     (stack_rd_tag),
      .stack_read_accept  (stack_read_accept[k]),
      .table_write_valid  (table_write_valid[k]),
      .table_write_addr   (table_write_addr[k]),
      .table_write_tag    (table_write_tag[k]),
      .table_write_data   (table_write_data[k]),
      .table_write_strb   (table_write_strb[k]),
      .table_write_accept (table_write_accept[k]),
      .stack_write_valid  (stack_wr_valid && stack_wr_port == 1'(k) && stack_write_ok[k]),
      .stack_write_addr   (stack_wr_addr),
      .stack_write_tag    (stack_wr_tag),
      .stack_write_data   (stack_wr_data),
      .stack_write_strb   (stack_wr_strb),
      .stack_write_accept (stack_write_accept[k]),
      .ar_valid           (ar_valid_port[k]),
      .ar_addr            (ar_addr_port[k]),
      .ar_len             (ar_len_port[k]),
      .ar_id              (ar_id_port[k]),
      .ar_credit          (ar_credit_port[k]),
      .wr_valid           (wr_valid_port[k]),
      .wr_addr            (wr_addr_port[k]),
      .wr_id              (wr_id_port[k]),
      .wr_data            (wr_data_port[k]),
      .wr_strb            (wr_strb_port[k]),
      .wr_credit          (wr_credit_port[k]),
      .b_valid            (b_valid_port[k]),
      .b_id               (b_id_port[k]),
      .b_kind             (b_kind_port[k]),
      .b_resp             (b_resp_port[k]),
      .r_valid            (r_valid_port[k]),
      .r_id               (r_id_port[k]),
      .r_kind             (r_kind_port[k]),
      .r_data             (r_data_port[k]),
      .r_resp             (r_resp_port[k]),
      .done_valid         (done_valid_port[k]),
      .done_id            (done_id_port[k]),
      .table_b_valid      (table_b_valid[k]),
      .stack_b_valid      (stack_b_valid[k]),
      .port_b_id          (port_b_id[k]),
      .port_b_resp        (port_b_resp[k]),
      .table_r_valid      (table_r_valid[k]),
      .stack_r_valid      (stack_r_valid[k]),
      .port_r_id          (port_r_id[k]),
      .port_r_data        (port_r_data[k]),
      .port_r_resp        (port_r_resp[k]),
      .port_done_valid    (port_done_valid[k]),
      .port_done_id       (port_done_id[k]),
      .busy               (memport_busy[k])
    );
  end

  assign port_ar_valid = ar_valid_port;
  assign port_ar_id = ar_id_port;
  assign port_ar_addr = ar_addr_port;

  assign {mem1_ar_valid, mem0_ar_valid} = ar_valid_port;
  assign {mem1_ar_addr, mem0_ar_addr} = ar_addr_port;
  assign {mem1_ar_len, mem0_ar_len} = ar_len_port;
  assign {mem1_ar_id, mem0_ar_id} = ar_id_port;
  assign {mem1_wr_valid, mem0_wr_valid} = wr_valid_port;
  assign {mem1_wr_addr, mem0_wr_addr} = wr_addr_port;
  assign {mem1_wr_id, mem0_wr_id} = wr_id_port;
  assign {mem1_wr_data, mem0_wr_data} = wr_data_port;
  assign {mem1_wr_strb, mem0_wr_strb} = wr_strb_port;

  assign stack_rd_ready = stack_read_accept != 2'b00;
  assign stack_wr_ready = stack_write_accept != 2'b00;

  // stack responses
  logic stack_return_busy;

  ccc_alloc_stack_return u_stack_return (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .r_valid       (stack_r_valid),
    .r_tag         (port_r_id),
    .r_data        (port_r_data),
    .r_resp        (port_r_resp),
    .b_valid       (stack_b_valid),
    .b_tag         (port_b_id),
    .b_resp        (port_b_resp),
    .read_issued   (stack_read_accept),
    .write_issued  (stack_write_accept),
    .read_ok       (stack_read_ok),
    .write_ok      (stack_write_ok),
    .rd_resp_valid (stack_rd_resp_valid),
    .rd_resp_tag   (stack_rd_resp_tag),
    .rd_resp_data  (stack_rd_resp_data),
    .rd_resp_resp  (stack_rd_resp_resp),
    .wr_resp_valid (stack_wr_resp_valid),
    .wr_resp_tag   (stack_wr_resp_tag),
    .wr_resp_resp  (stack_wr_resp_resp),
    .busy          (stack_return_busy)
  );

  // idle and drained
  assign own_idle = lookup_busy == 4'b0000 && update_busy == 4'b0000 && !ptrcache_busy && !table_busy && !quarantine_busy && memport_busy == 2'b00 && !stack_return_busy;
  assign own_drained = walked && own_idle && !table_lost;

endmodule
