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

  // held lookups, oldest in entry 0
  // The port register is a candidate in the cycle after it is loaded, so a
  // lookup that finds the queue empty reaches the bank read without a queue
  // stage.
  logic [1:0]  held_valid;
  logic [23:0] held_qp [2];
  logic [3:0]  held_type [2];
  logic [3:0]  held_line [2];

  always_comb begin
    if (held_valid[0]) begin
      head_valid = 1'b1;
      head_qp = held_qp[0];
      head_type = held_type[0];
      head_line = held_line[0];
    end else begin
      head_valid = port_valid;
      head_qp = port_qp;
      head_type = port_type;
      head_line = port_line;
    end
  end

  logic pop;
  logic push;
  logic shift_in_place;

  assign pop = held_valid[0] && head_grant;
  assign push = port_valid && !(!held_valid[0] && head_grant);
  assign shift_in_place = pop && held_valid[1];

  // push goes to the first entry left empty after the pop
  logic push_to_first;

  assign push_to_first = push && (!held_valid[0] || (pop && !held_valid[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 2'b00;
    end else begin
      held_valid[0] <= (held_valid[0] && !pop) || shift_in_place || push_to_first;
      held_valid[1] <= (held_valid[1] && !pop) || (push && !push_to_first);
    end
  end

  always_ff @(posedge clk) begin
    if (shift_in_place) begin
      held_qp[0] <= held_qp[1];
      held_type[0] <= held_type[1];
      held_line[0] <= held_line[1];
    end else if (push_to_first) begin
      held_qp[0] <= port_qp;
      held_type[0] <= port_type;
      held_line[0] <= port_line;
    end
    if (push && !push_to_first) begin
      held_qp[1] <= port_qp;
      held_type[1] <= port_type;
      held_line[1] <= port_line;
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

  assign busy = port_valid || held_valid[0];

endmodule
