module ccc_template_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  ccc_sram_64x256 u_low (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[255:0]),
    .rdata (rdata[255:0])
  );

  ccc_sram_64x256 u_high (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[511:256]),
    .rdata (rdata[511:256])
  );

endmodule
