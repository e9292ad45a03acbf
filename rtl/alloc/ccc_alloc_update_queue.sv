module ccc_alloc_update_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        update_valid,
  input  logic [23:0] update_qp,
  input  logic [31:0] update_slot,
  input  logic [2:0]  update_class,
  input  logic [3:0]  update_type,
  input  logic        update_error,
  output logic        update_credit,
  output logic        ack_valid,

  output logic        issue_valid,
  output logic [23:0] issue_qp,
  output logic [31:0] issue_slot,
  output logic [2:0]  issue_class,
  output logic [3:0]  issue_type,
  output logic        issue_error,
  output logic [1:0]  issue_seq,
  input  logic        issue_grant,

  input  logic        done_valid,
  input  logic [1:0]  done_seq,

  output logic        busy
);

  // port register
  logic        port_valid;
  logic [23:0] port_qp;
  logic [31:0] port_slot;
  logic [2:0]  port_class;
  logic [3:0]  port_type;
  logic        port_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_qp <= update_qp;
    port_slot <= update_slot;
    port_class <= update_class;
    port_type <= update_type;
    port_error <= update_error;
  end

  // entries in arrival order
  // updates issue in order but may complete out of order when one misses,
  // so each entry is held until it and every older entry are done, and the
  // acknowledgement and the credit leave together.
  logic [3:0]  entry_valid;
  logic [3:0]  entry_issued;
  logic [3:0]  entry_done;
  logic [23:0] entry_qp [4];
  logic [31:0] entry_slot [4];
  logic [2:0]  entry_class [4];
  logic [3:0]  entry_type [4];
  logic        entry_error [4];

  logic [1:0] head;
  logic [1:0] issue;
  logic [1:0] tail;

  assign issue_valid = entry_valid[issue] && !entry_issued[issue];
  assign issue_qp = entry_qp[issue];
  assign issue_slot = entry_slot[issue];
  assign issue_class = entry_class[issue];
  assign issue_type = entry_type[issue];
  assign issue_error = entry_error[issue];
  assign issue_seq = issue;

  logic retire;

  assign retire = entry_valid[head] && entry_done[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'b0000;
      entry_issued <= 4'b0000;
      entry_done <= 4'b0000;
      head <= 2'd0;
      issue <= 2'd0;
      tail <= 2'd0;
    end else begin
      if (port_valid) begin
        entry_valid[tail] <= 1'b1;
        entry_issued[tail] <= 1'b0;
        entry_done[tail] <= 1'b0;
        tail <= tail + 2'd1;
      end
      if (issue_grant && issue_valid) begin
        entry_issued[issue] <= 1'b1;
        issue <= issue + 2'd1;
      end
      if (done_valid) begin
        entry_done[done_seq] <= 1'b1;
      end
      if (retire) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry_qp[tail] <= port_qp;
      entry_slot[tail] <= port_slot;
      entry_class[tail] <= port_class;
      entry_type[tail] <= port_type;
      entry_error[tail] <= port_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= retire;
    end
  end

  assign update_credit = ack_valid;

  assign busy = port_valid || entry_valid != 4'b0000;

endmodule
