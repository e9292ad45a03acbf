module ccc_alloc_lookup_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  input  logic [23:0] lookup_qp,
  input  logic [3:0]  lookup_type,
  input  logic [3:0]  lookup_line,
  output logic        lookup_credit,

  output logic        head_valid,
  output logic [23:0] head_qp,
  output logic [3:0]  head_type,
  output logic [3:0]  head_line,
  input  logic        head_grant,

  output logic        busy
);

  // port register
  logic        port_valid;
  logic [23:0] port_qp;
  logic [3:0]  port_type;
  logic [3:0]  port_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_qp <= lookup_qp;
    port_type <= lookup_type;
    port_line <= lookup_line;
  end

  // two held lookups in a ring
  // the port register is the head while the ring is empty, so an unqueued
  // lookup reaches the bank in the next cycle. its fields are copied into
  // the ring whether granted or not, and the late grant moves only pointers.
  logic        held_valid [2];
  logic [23:0] held_qp [2];
  logic [3:0]  held_type [2];
  logic [3:0]  held_line [2];
  logic        first;
  logic        last;
  logic        empty;

  assign empty = !held_valid[first];

  always_comb begin
    if (empty) begin
      head_valid = port_valid;
      head_qp = port_qp;
      head_type = port_type;
      head_line = port_line;
    end else begin
      head_valid = 1'b1;
      head_qp = held_qp[first];
      head_type = held_type[first];
      head_line = held_line[first];
    end
  end

  logic pop;
  logic push;

  assign pop = !empty && head_grant;
  assign push = port_valid && !(empty && head_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else begin
      if (pop) begin
        held_valid[first] <= 1'b0;
        first <= !first;
      end
      if (push) begin
        held_valid[last] <= 1'b1;
        last <= !last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      held_qp[last] <= port_qp;
      held_type[last] <= port_type;
      held_line[last] <= port_line;
    end
  end

  // credit back when a lookup leaves for the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credit <= 1'b0;
    end else begin
      lookup_credit <= head_grant && head_valid;
    end
  end

  assign busy = port_valid || !empty;

endmodule
