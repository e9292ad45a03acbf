module ccc_top_memport
  import ccc_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // lanes 2*PORT and 2*PORT+1
  input  logic [1:0]          lane_aw_valid,
  input  logic [1:0][57:0]    lane_aw_addr,
  input  logic [1:0][1:0]     lane_aw_len,
  output logic [1:0]          lane_aw_credit,
  input  logic [1:0]          lane_w_valid,
  input  logic [1:0][511:0]   lane_w_data,
  input  logic [1:0][63:0]    lane_w_strb,
  input  logic [1:0]          lane_w_last,
  output logic [1:0]          lane_w_credit,
  output logic [1:0]          lane_b_valid,
  output logic [1:0]          lane_r_valid,

  // allocator
  input  logic                ar_valid,
  input  logic [57:0]         ar_addr,
  input  logic [1:0]          ar_len,
  input  logic [7:0]          ar_id,
  output logic                ar_credit,
  input  logic                wr_valid,
  input  logic [57:0]         wr_addr,
  input  logic [7:0]          wr_id,
  input  logic [511:0]        wr_data,
  input  logic [63:0]         wr_strb,
  output logic                wr_credit,
  output logic                alloc_b_valid,
  output logic                alloc_r_valid,
  output logic                done_valid,

  // response fields shared by the lanes and the allocator
  output logic [5:0]          b_id,
  output logic                b_kind,
  output logic [1:0]          b_resp,
  output logic [5:0]          r_id,
  output logic                r_kind,
  output logic [511:0]        r_data,
  output logic [1:0]          r_resp,
  output logic                r_last,

  output logic                idle,

  // AXI4 master
  output logic                m_awvalid,
  input  logic                m_awready,
  output logic [7:0]          m_awid,
  output logic [63:0]         m_awaddr,
  output logic [7:0]          m_awlen,
  output logic                m_wvalid,
  input  logic                m_wready,
  output logic [511:0]        m_wdata,
  output logic [63:0]         m_wstrb,
  output logic                m_wlast,
  input  logic                m_bvalid,
  output logic                m_bready,
  input  logic [7:0]          m_bid,
  input  logic [1:0]          m_bresp,
  output logic                m_arvalid,
  input  logic                m_arready,
  output logic [7:0]          m_arid,
  output logic [63:0]         m_araddr,
  output logic [7:0]          m_arlen,
  input  logic                m_rvalid,
  output logic                m_rready,
  input  logic [7:0]          m_rid,
  input  logic [511:0]        m_rdata,
  input  logic [1:0]          m_rresp,
  input  logic                m_rlast
);

  localparam int ORDER_DEPTH = 4;
  localparam int SOURCE_ALLOC = 2;

  // source queues, written straight from the partition ports
  logic [1:0]          lane_aw_pending;
  logic [1:0][59:0]    lane_aw_head;
  logic [1:0]          lane_aw_pop;
  logic [1:0]          lane_w_pending;
  logic [1:0][576:0]   lane_w_head;
  logic [1:0]          lane_w_pop;
  logic                alloc_aw_pending;
  logic [65:0]         alloc_aw_head;
  logic                alloc_aw_pop;
  logic                alloc_w_pending;
  logic [575:0]        alloc_w_head;
  logic                alloc_w_pop;

  for (genvar i = 0; i < 2; i++) begin : g_lane
    ccc_top_queue #(
      .WIDTH (60),
      .DEPTH (CREDITS_AW)
    ) u_aw_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .store      (lane_aw_valid[i]),
      .push       (lane_aw_valid[i]),
      .store_data ({lane_aw_len[i], lane_aw_addr[i]}),
      .pop        (lane_aw_pop[i]),
      .not_empty  (lane_aw_pending[i]),
      .head       (lane_aw_head[i])
    );

    ccc_top_queue #(
      .WIDTH (577),
      .DEPTH (CREDITS_W)
    ) u_w_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .store      (lane_w_valid[i]),
      .push       (lane_w_valid[i]),
      .store_data ({lane_w_last[i], lane_w_strb[i], lane_w_data[i]}),
      .pop        (lane_w_pop[i]),
      .not_empty  (lane_w_pending[i]),
      .head       (lane_w_head[i])
    );
  end

  // allocator writes, split so that the address can leave before the data
  // the credit returns with the data, which always leaves last
  ccc_top_queue #(
    .WIDTH (66),
    .DEPTH (CREDITS_WR)
  ) u_alloc_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .store      (wr_valid),
    .push       (wr_valid),
    .store_data ({wr_id, wr_addr}),
    .pop        (alloc_aw_pop),
    .not_empty  (alloc_aw_pending),
    .head       (alloc_aw_head)
  );

  ccc_top_queue #(
    .WIDTH (576),
    .DEPTH (CREDITS_WR)
  ) u_alloc_w_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .store      (wr_valid),
    .push       (wr_valid),
    .store_data ({wr_strb, wr_data}),
    .pop        (alloc_w_pop),
    .not_empty  (alloc_w_pending),
    .head       (alloc_w_head)
  );

  // write order, one entry for each granted burst
  logic [ORDER_DEPTH-1:0][1:0] order_source;
  logic [1:0]                  order_write;
  logic [1:0]                  order_read;
  logic [2:0]                  order_count;
  logic                        order_push;
  logic                        order_pop;
  logic [1:0]                  aw_source;
  logic [1:0]                  w_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      case ({order_push, order_pop})
        2'b10: order_count <= order_count + 3'd1;
        2'b01: order_count <= order_count - 3'd1;
        default: order_count <= order_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_source[order_write] <= aw_source;
    end
  end

  assign w_source = order_source[order_read];

  // address arbitration, round robin over lane a, lane b and the allocator
  logic [2:0] aw_pending;
  logic [1:0] aw_previous;
  logic [2:0] aw_grant;
  logic       aw_any;
  logic       aw_advance;
  logic       aw_take;
  logic       aw_out_valid;
  logic [7:0] aw_candidate_id;
  logic [57:0] aw_candidate_line;
  logic [1:0] aw_candidate_len;
  logic [7:0] aw_out_id;
  logic [57:0] aw_out_line;
  logic [1:0] aw_out_len;

  assign aw_pending = {alloc_aw_pending, lane_aw_pending};

  always_comb begin
    case (aw_previous)
      2'd0: begin
        if (aw_pending[1]) aw_grant = 3'b010;
        else if (aw_pending[2]) aw_grant = 3'b100;
        else aw_grant = {2'b00, aw_pending[0]};
      end
      2'd1: begin
        if (aw_pending[2]) aw_grant = 3'b100;
        else if (aw_pending[0]) aw_grant = 3'b001;
        else aw_grant = {1'b0, aw_pending[1], 1'b0};
      end
      default: begin
        if (aw_pending[0]) aw_grant = 3'b001;
        else if (aw_pending[1]) aw_grant = 3'b010;
        else aw_grant = {aw_pending[2], 2'b00};
      end
    endcase
  end

  always_comb begin
    aw_source = 2'd0;
    if (aw_grant[1]) aw_source = 2'd1;
    if (aw_grant[2]) aw_source = 2'd2;
  end

  always_comb begin
    aw_candidate_id = {ID_SPILL, PORT, 1'b0, 4'b0000};
    aw_candidate_line = lane_aw_head[0][57:0];
    aw_candidate_len = lane_aw_head[0][59:58];
    if (aw_grant[1]) begin
      aw_candidate_id = {ID_SPILL, PORT, 1'b1, 4'b0000};
      aw_candidate_line = lane_aw_head[1][57:0];
      aw_candidate_len = lane_aw_head[1][59:58];
    end
    if (aw_grant[2]) begin
      aw_candidate_id = alloc_aw_head[65:58];
      aw_candidate_line = alloc_aw_head[57:0];
      aw_candidate_len = 2'd0;
    end
  end

  // a burst is granted only when its write-order entry and the skid register have room, so the
  // grant, the pops and the credits depend on registers alone. awready only moves the output
  // stage. data may then lead its address on the port by one burst, which AXI4 allows.
  logic        aw_skid_valid;
  logic [67:0] aw_skid;

  assign aw_any = |aw_pending && order_count != 3'(ORDER_DEPTH) && !aw_skid_valid;
  assign aw_take = aw_any;
  assign lane_aw_pop = aw_grant[1:0] & {2{aw_take}};
  assign alloc_aw_pop = aw_grant[2] && aw_take;
  assign order_push = aw_take;
  assign aw_advance = !aw_out_valid || m_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_out_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
      aw_previous <= 2'd2;
    end else begin
      if (aw_advance) begin
        aw_out_valid <= aw_skid_valid || aw_take;
        aw_skid_valid <= 1'b0;
      end else if (aw_take) begin
        aw_skid_valid <= 1'b1;
      end
      if (aw_take) begin
        aw_previous <= aw_source;
      end
    end
  end

  logic aw_skid_clk;
  logic aw_out_clk;

  ccc_icg u_aw_skid_icg (
    .clk     (clk),
    .en      (aw_take),
    .test_en (scan_en),
    .gclk    (aw_skid_clk)
  );

  always_ff @(posedge aw_skid_clk) begin
    aw_skid <= {aw_candidate_id, aw_candidate_len, aw_candidate_line};
  end

  ccc_icg u_aw_out_icg (
    .clk     (clk),
    .en      (aw_advance && (aw_skid_valid || aw_take)),
    .test_en (scan_en),
    .gclk    (aw_out_clk)
  );

  always_ff @(posedge aw_out_clk) begin
    {aw_out_id, aw_out_len, aw_out_line} <= aw_skid_valid ? aw_skid
                                           : {aw_candidate_id, aw_candidate_len, aw_candidate_line};
  end

  assign m_awvalid = aw_out_valid;
  assign m_awid = aw_out_id;
  assign m_awaddr = {aw_out_line, 6'b0};
  assign m_awlen = {6'b0, aw_out_len};

  // write data, whole bursts in address order
  logic         w_ready_source;
  logic         w_any;
  logic         w_advance;
  logic         w_take;
  logic         w_out_valid;
  logic [576:0] w_candidate;
  logic [576:0] w_out;

  always_comb begin
    case (w_source)
      2'd0: w_candidate = lane_w_head[0];
      2'd1: w_candidate = lane_w_head[1];
      default: w_candidate = {1'b1, alloc_w_head};
    endcase
  end

  always_comb begin
    case (w_source)
      2'd0: w_ready_source = lane_w_pending[0];
      2'd1: w_ready_source = lane_w_pending[1];
      default: w_ready_source = alloc_w_pending;
    endcase
  end

  assign w_any = order_count != 3'd0 && w_ready_source;
  assign w_advance = !w_out_valid || m_wready;
  assign w_take = w_advance && w_any;
  assign lane_w_pop[0] = w_any && w_source == 2'd0 && w_advance;
  assign lane_w_pop[1] = w_any && w_source == 2'd1 && w_advance;
  assign alloc_w_pop = w_any && w_source == 2'(SOURCE_ALLOC) && w_advance;
  assign order_pop = w_any && w_candidate[576] && w_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_out_valid <= 1'b0;
    end else if (w_advance) begin
      w_out_valid <= w_any;
    end
  end

  logic w_out_clk;

  ccc_icg u_w_out_icg (
    .clk     (clk),
    .en      (w_take),
    .test_en (scan_en),
    .gclk    (w_out_clk)
  );

  always_ff @(posedge w_out_clk) begin
    w_out <= w_candidate;
  end

  assign m_wvalid = w_out_valid;
  assign m_wlast = w_out[576];
  assign m_wstrb = w_out[575:512];
  assign m_wdata = w_out[511:0];

  // read address from the allocator
  // an address goes straight into the output register whenever that register is free, so that
  // a fill costs one cycle here. the queue fills only behind a stalled arready.
  localparam int AR_QUEUE_DEPTH = CREDITS_AR - 1;

  logic        ar_advance;
  logic        ar_queue_pending;
  logic [67:0] ar_queue_head;
  logic        ar_direct;
  logic        ar_load;
  logic        ar_out_valid;
  logic [67:0] ar_out;

  assign ar_advance = !ar_out_valid || m_arready;
  assign ar_direct = ar_advance && !ar_queue_pending;
  assign ar_load = ar_advance && (ar_queue_pending || ar_valid);

  ccc_top_queue #(
    .WIDTH (68),
    .DEPTH (AR_QUEUE_DEPTH)
  ) u_ar_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .store      (ar_valid),
    .push       (ar_valid && !ar_direct),
    .store_data ({ar_id, ar_len, ar_addr}),
    .pop        (ar_advance && ar_queue_pending),
    .not_empty  (ar_queue_pending),
    .head       (ar_queue_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_out_valid <= 1'b0;
    end else if (ar_advance) begin
      ar_out_valid <= ar_queue_pending || ar_valid;
    end
  end

  logic ar_out_clk;

  ccc_icg u_ar_out_icg (
    .clk     (clk),
    .en      (ar_load),
    .test_en (scan_en),
    .gclk    (ar_out_clk)
  );

  always_ff @(posedge ar_out_clk) begin
    ar_out <= ar_queue_pending ? ar_queue_head : {ar_id, ar_len, ar_addr};
  end

  assign m_arvalid = ar_out_valid;
  assign m_arid = ar_out[67:60];
  assign m_arlen = {6'b0, ar_out[59:58]};
  assign m_araddr = {ar_out[57:0], 6'b0};

  // credits back to the senders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_aw_credit <= '0;
      lane_w_credit <= '0;
      wr_credit <= 1'b0;
      ar_credit <= 1'b0;
    end else begin
      lane_aw_credit <= lane_aw_pop;
      lane_w_credit <= lane_w_pop;
      wr_credit <= alloc_w_pop;
      ar_credit <= ar_out_valid && m_arready;
    end
  end

  // response inputs
  logic         accept;
  logic         b_in_valid;
  logic [7:0]   b_in_id;
  logic [1:0]   b_in_resp;
  logic         r_in_valid;
  logic [7:0]   r_in_id;
  logic [511:0] r_in_data;
  logic [1:0]   r_in_resp;
  logic         r_in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      b_in_valid <= 1'b0;
      r_in_valid <= 1'b0;
    end else begin
      accept <= 1'b1;
      b_in_valid <= m_bvalid && accept;
      r_in_valid <= m_rvalid && accept;
    end
  end

  always_ff @(posedge clk) begin
    b_in_id <= m_bid;
    b_in_resp <= m_bresp;
    r_in_id <= m_rid;
    r_in_data <= m_rdata;
    r_in_resp <= m_rresp;
    r_in_last <= m_rlast;
  end

  assign m_bready = accept;
  assign m_rready = accept;

  // response routing by ID
  // a lane ID of the other port is dropped
  logic b_in_lane;
  logic r_in_lane;

  assign b_in_lane = b_in_id[7:6] == ID_SPILL && b_in_id[5] == PORT;
  assign r_in_lane = r_in_id[7:6] == ID_FILL && r_in_id[5] == PORT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_b_valid <= '0;
      lane_r_valid <= '0;
      alloc_b_valid <= 1'b0;
      alloc_r_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      lane_b_valid[0] <= b_in_valid && b_in_lane && !b_in_id[4];
      lane_b_valid[1] <= b_in_valid && b_in_lane && b_in_id[4];
      lane_r_valid[0] <= r_in_valid && r_in_lane && !r_in_id[4];
      lane_r_valid[1] <= r_in_valid && r_in_lane && r_in_id[4];
      alloc_b_valid <= b_in_valid && b_in_id[7];
      alloc_r_valid <= r_in_valid && r_in_id[7];
      done_valid <= r_in_valid && r_in_lane && r_in_last;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= b_in_id[5:0];
    b_kind <= b_in_id[6];
    b_resp <= b_in_resp;
    r_id <= r_in_id[5:0];
    r_kind <= r_in_id[6];
    r_data <= r_in_data;
    r_resp <= r_in_resp;
    r_last <= r_in_last;
  end

  // nothing held in this port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|lane_aw_pending || |lane_w_pending || alloc_aw_pending || alloc_w_pending
                || ar_queue_pending || aw_out_valid || aw_skid_valid || w_out_valid || ar_out_valid
                || order_count != 3'd0 || b_in_valid || r_in_valid);
    end
  end

endmodule
