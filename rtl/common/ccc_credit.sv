module ccc_credit #(
  parameter int CREDITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit,
  input  logic take,
  output logic available
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= COUNT_BITS'(CREDITS);
    end else if (credit != take) begin
      if (credit) begin
        count <= count + 1'b1;
      end else begin
        count <= count - 1'b1;
      end
    end
  end

  assign available = count != '0;

endmodule
