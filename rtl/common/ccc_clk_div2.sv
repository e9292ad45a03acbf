module ccc_clk_div2 (
  input  logic clk,
  input  logic run,
  input  logic scan_mode,
  output logic clk_div
);

  logic toggle;

  always_ff @(posedge clk) begin
    if (!run) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // a clock gate passes every other clk pulse, so lite_clk is derived from clk itself and its
  // registers see the clk registers as the cells do. kit cell for a fixed pin (u_gate/GCLK);
  // scan_mode on SE passes every pulse.
  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (toggle),
    .SE   (scan_mode),
    .GCLK (clk_div)
  );

endmodule
