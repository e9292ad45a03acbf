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

  // head and spare registers
  // the port loads the head register directly whenever the head is free or
  // leaves in this cycle, so the arbiter always starts from a flop and a
  // lookup that finds no queue reaches the bank in the next cycle. the late
  // grant only steers the muxes in front of the two registers.
  // the spare takes the port's fields whenever it holds nothing that must
  // stay, whether or not a lookup arrives, so that the port's valid, which
  // comes late in the cycle, steers no register's enable.
  logic        spare_valid;
  logic [23:0] spare_qp;
  logic [3:0]  spare_type;
  logic [3:0]  spare_line;
  logic        head_open;

  assign head_open = !head_valid || head_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= spare_valid || lookup_valid;
      spare_valid <= spare_valid && lookup_valid;
    end else begin
      spare_valid <= spare_valid || lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open && spare_valid) begin
      head_qp <= spare_qp;
      head_type <= spare_type;
      head_line <= spare_line;
    end else if (head_open) begin
      head_qp <= lookup_qp;
      head_type <= lookup_type;
      head_line <= lookup_line;
    end
    if (!spare_valid || head_open) begin
      spare_qp <= lookup_qp;
      spare_type <= lookup_type;
      spare_line <= lookup_line;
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

  assign busy = head_valid || spare_valid;

endmodule
