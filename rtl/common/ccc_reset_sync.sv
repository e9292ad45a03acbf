module ccc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // no scan flop has an asynchronous clear, so both edges of the reset are synchronized
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    rst_sync_n <= stage1;
  end

endmodule
