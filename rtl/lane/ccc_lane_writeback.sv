module ccc_lane_writeback
  import ccc_pkg::*;
#(
  parameter int LANE_BYTES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    size_valid,
  input  logic [3:0]              size_line,
  input  logic [2:0]              size_class,
  input  logic                    img_ending,
  input  logic [26:0]             image_base,
  input  logic [LINES-1:0][23:0]  line_qp,
  input  logic [LINES-1:0][3:0]   line_type,

  // a missed fill not yet sent to the allocator
  input  logic                    request_open,
  input  logic [23:0]             request_qp,

  output logic                    alc_alloc_valid,
  output logic [2:0]              alc_alloc_class,
  input  logic                    alc_alloc_credit,
  input  logic                    alc_grant_valid,
  input  logic [31:0]             alc_grant_slot,

  output logic                    mem_aw_valid,
  output logic [57:0]             mem_aw_addr,
  output logic [1:0]              mem_aw_len,
  input  logic                    mem_aw_credit,
  output logic                    mem_w_valid,
  output logic [511:0]            mem_w_data,
  output logic [63:0]             mem_w_strb,
  output logic                    mem_w_last,
  input  logic                    mem_w_credit,
  input  logic                    mem_b_valid,
  input  logic [1:0]              mem_b_resp,

  output logic                    alc_update_valid,
  output logic [23:0]             alc_update_qp,
  output logic [31:0]             alc_update_slot,
  output logic [2:0]              alc_update_class,
  output logic [3:0]              alc_update_type,
  output logic                    alc_update_error,
  input  logic                    alc_update_credit,
  input  logic                    alc_ack_valid,

  output logic                    read_valid,
  output logic [5:0]              read_addr,
  input  logic                    read_grant,
  input  logic [511:0]            read_data,

  output logic                    ack_valid,
  output logic [3:0]              ack_line,
  output logic                    busy
);

  // lane inputs
  logic        alloc_credit_q;
  logic        grant_valid_q;
  logic [31:0] grant_slot_q;
  logic        aw_credit_q;
  logic        w_credit_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        update_credit_q;
  logic        ack_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_credit_q <= 1'b0;
      grant_valid_q <= 1'b0;
      aw_credit_q <= 1'b0;
      w_credit_q <= 1'b0;
      b_valid_q <= 1'b0;
      update_credit_q <= 1'b0;
      ack_valid_q <= 1'b0;
    end else begin
      alloc_credit_q <= alc_alloc_credit;
      grant_valid_q <= alc_grant_valid;
      aw_credit_q <= mem_aw_credit;
      w_credit_q <= mem_w_credit;
      b_valid_q <= mem_b_valid;
      update_credit_q <= alc_update_credit;
      ack_valid_q <= alc_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_slot_q <= alc_grant_slot;
    b_resp_q <= mem_b_resp;
  end

  // images in spill order, one pointer for each step
  logic [LINES-1:0][3:0]  ring_line;
  logic [LINES-1:0][2:0]  ring_class;
  logic [LINES-1:0][31:0] ring_slot;
  logic [LINES-1:0]       ring_error;

  logic [4:0] tail;
  logic [4:0] done_ptr;
  logic [4:0] alloc_ptr;
  logic [4:0] grant_ptr;
  logic [4:0] aw_ptr;
  logic [4:0] w_ptr;
  logic [4:0] b_ptr;
  logic [4:0] update_ptr;
  logic [4:0] ack_ptr;
  logic [1:0] w_word;

  logic alloc_available;
  logic aw_available;
  logic w_available;
  logic update_available;
  logic alloc_send;
  logic aw_send;
  logic w_last_word;
  logic update_send;

  always_ff @(posedge clk) begin
    if (size_valid) begin
      ring_line[tail[3:0]] <= size_line;
      ring_class[tail[3:0]] <= size_class;
    end
    if (grant_valid_q) begin
      ring_slot[grant_ptr[3:0]] <= grant_slot_q;
    end
    if (b_valid_q) begin
      ring_error[b_ptr[3:0]] <= b_resp_q != RESP_OKAY;
    end
  end

  // credits, 4 for addresses at 64 as for lookups
  localparam int ALLOC_CREDITS = (LANE_BYTES / 16 > CREDITS_ALLOC) ? LANE_BYTES / 16 : CREDITS_ALLOC;

  ccc_credit #(.CREDITS(ALLOC_CREDITS)) u_alloc_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (alloc_credit_q),
    .take      (alloc_send),
    .available (alloc_available)
  );

  ccc_credit #(.CREDITS(CREDITS_AW)) u_aw_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (aw_credit_q),
    .take      (aw_send),
    .available (aw_available)
  );

  ccc_credit #(.CREDITS(CREDITS_W)) u_w_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (w_credit_q),
    .take      (read_grant),
    .available (w_available)
  );

  ccc_credit #(.CREDITS(CREDITS_UPDATE)) u_update_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .credit    (update_credit_q),
    .take      (update_send),
    .available (update_available)
  );

  // address request, in the cycle the class is known when no older image waits
  logic alloc_waiting;

  assign alloc_waiting = alloc_ptr != tail;
  assign alloc_send = (alloc_waiting || size_valid) && alloc_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alc_alloc_valid <= 1'b0;
    end else begin
      alc_alloc_valid <= alloc_send;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_send) begin
      alc_alloc_class <= alloc_waiting ? ring_class[alloc_ptr[3:0]] : size_class;
    end
  end

  // write address, with the grant check registered from the pointers' next values. at 64 an
  // address granted to the oldest waiting image also leaves in the cycle its grant is registered
  localparam bit WIDE_LANE = LANE_BYTES >= 64;

  logic aw_granted;
  logic aw_fresh;

  assign aw_fresh = WIDE_LANE && grant_valid_q && grant_ptr == aw_ptr;
  assign aw_send = (aw_granted || aw_fresh) && aw_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_granted <= 1'b0;
    end else begin
      aw_granted <= aw_ptr + 5'(aw_send) != grant_ptr + 5'(grant_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_aw_valid <= 1'b0;
    end else begin
      mem_aw_valid <= aw_send;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_send) begin
      mem_aw_addr <= {image_base, aw_fresh ? grant_slot_q[31:1] : ring_slot[aw_ptr[3:0]][31:1]};
      mem_aw_len <= ring_class[aw_ptr[3:0]][2:1];
    end
  end

  // write data, read from the line one beat at a time, from the cycle after the image's last word
  // is written and the AW is sent. the burst being read is held in its own registers, and w_ptr
  // already points at the one after it
  logic       burst_valid;
  logic [3:0] burst_line;
  logic [1:0] burst_last;
  logic       burst_half;
  logic       burst_load;
  logic       burst_end;
  logic       w_read_valid;
  logic       w_read_last;
  logic       w_read_half;

  assign w_last_word = w_word == burst_last;
  assign burst_end = read_grant && w_last_word;
  assign burst_load = (!burst_valid || burst_end) && (w_ptr != aw_ptr || aw_send) && (w_ptr != done_ptr || img_ending);
  assign read_valid = burst_valid && w_available;
  assign read_addr = {burst_line, w_word};

  always_ff @(posedge clk) begin
    if (burst_load) begin
      burst_line <= ring_line[w_ptr[3:0]];
      burst_last <= ring_class[w_ptr[3:0]][2:1];
      burst_half <= !ring_class[w_ptr[3:0]][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      w_read_valid <= 1'b0;
      mem_w_valid <= 1'b0;
    end else begin
      burst_valid <= burst_load || (burst_valid && !burst_end);
      w_read_valid <= read_grant;
      mem_w_valid <= w_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      w_read_last <= w_last_word;
      w_read_half <= w_last_word && burst_half;
    end
  end

  // an odd slot count leaves the upper half of the last beat unwritten
  always_ff @(posedge clk) begin
    mem_w_data <= read_data;
    mem_w_strb <= {{32{!w_read_half}}, 32'hffff_ffff};
    mem_w_last <= w_read_last;
  end

  // pointer update, held while a fill of the same queue pair waits to send its lookup
  logic [4:0]  update_ptr_next;
  logic [4:0]  tail_q;
  logic [3:0]  update_line;
  logic [23:0] update_qp;
  logic [3:0]  update_type;
  logic        update_qp_ready;
  logic        update_blocked;
  logic        update_checked;

  assign update_ptr_next = update_ptr + 5'(update_send);

  if (WIDE_LANE) begin : g_ring_update
    // at 64 an update is due every 4 cycles. the ring keeps each entry's queue pair and type,
    // so that updates can leave back to back and in the cycle their write response is
    // registered, taking the error bit from that response
    logic [LINES-1:0][23:0] ring_qp;
    logic [LINES-1:0][3:0]  ring_type;
    logic                   update_b_seen;
    logic                   update_error;

    always_ff @(posedge clk) begin
      if (size_valid) begin
        ring_qp[tail[3:0]] <= line_qp[size_line];
        ring_type[tail[3:0]] <= line_type[size_line];
      end
    end

    assign update_blocked = request_open && request_qp == ring_qp[update_ptr_next[3:0]];
    assign update_b_seen = update_ptr != b_ptr || b_valid_q;
    assign update_send = update_checked && update_b_seen && update_available;
    assign update_error = (b_valid_q && b_ptr == update_ptr) ? b_resp_q != RESP_OKAY : ring_error[update_ptr[3:0]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_checked <= 1'b0;
        alc_update_valid <= 1'b0;
      end else begin
        update_checked <= update_ptr_next != tail && !update_blocked;
        alc_update_valid <= update_send;
      end
    end

    always_ff @(posedge clk) begin
      if (update_send) begin
        alc_update_qp <= ring_qp[update_ptr[3:0]];
        alc_update_slot <= ring_slot[update_ptr[3:0]];
        alc_update_class <= ring_class[update_ptr[3:0]];
        alc_update_type <= ring_type[update_ptr[3:0]];
        alc_update_error <= update_error;
      end
    end
  end else begin : g_line_update
    // the entry's line and then its queue pair are registered in turn, and an entry counts as
    // pushed a cycle late, so that both registers hold the entry at update_ptr when it is checked
    always_ff @(posedge clk) begin
      update_line <= ring_line[update_ptr_next[3:0]];
      update_qp <= line_qp[update_line];
      update_type <= line_type[update_line];
    end

    assign update_blocked = request_open && request_qp == update_qp;
    assign update_send = update_checked && update_available;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_q <= '0;
        update_qp_ready <= 1'b0;
        update_checked <= 1'b0;
        alc_update_valid <= 1'b0;
      end else begin
        tail_q <= tail;
        update_qp_ready <= update_ptr != tail_q && !update_send;
        update_checked <= update_qp_ready && !update_blocked && !update_send && (update_ptr != b_ptr || b_valid_q);
        alc_update_valid <= update_send;
      end
    end

    always_ff @(posedge clk) begin
      if (update_send) begin
        alc_update_qp <= update_qp;
        alc_update_slot <= ring_slot[update_ptr[3:0]];
        alc_update_class <= ring_class[update_ptr[3:0]];
        alc_update_type <= update_type;
        alc_update_error <= ring_error[update_ptr[3:0]];
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      done_ptr <= '0;
      alloc_ptr <= '0;
      grant_ptr <= '0;
      aw_ptr <= '0;
      w_ptr <= '0;
      w_word <= '0;
      b_ptr <= '0;
      update_ptr <= '0;
      ack_ptr <= '0;
    end else begin
      if (size_valid) begin
        tail <= tail + 1'b1;
      end
      if (img_ending) begin
        done_ptr <= done_ptr + 1'b1;
      end
      if (alloc_send) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (grant_valid_q) begin
        grant_ptr <= grant_ptr + 1'b1;
      end
      if (aw_send) begin
        aw_ptr <= aw_ptr + 1'b1;
      end
      if (burst_load) begin
        w_ptr <= w_ptr + 1'b1;
      end
      if (read_grant) begin
        w_word <= w_last_word ? 2'd0 : w_word + 1'b1;
      end
      if (b_valid_q) begin
        b_ptr <= b_ptr + 1'b1;
      end
      if (update_send) begin
        update_ptr <= update_ptr + 1'b1;
      end
      if (ack_valid_q) begin
        ack_ptr <= ack_ptr + 1'b1;
      end
    end
  end

  assign ack_valid = ack_valid_q;
  assign ack_line = ring_line[ack_ptr[3:0]];
  assign busy = tail != ack_ptr;

endmodule
