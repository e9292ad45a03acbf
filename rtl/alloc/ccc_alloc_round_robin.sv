module ccc_alloc_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // bits at and above the next requester in turn
  logic [N-1:0] priority_mask;
  logic [N-1:0] upper;

  assign upper = request & priority_mask;

  always_comb begin
    if (upper != '0) begin
      grant = upper & (~upper + N'(1));
    end else begin
      grant = request & (~request + N'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && grant != '0) begin
      priority_mask <= ~((grant << 1) - N'(1));
    end
  end

endmodule
