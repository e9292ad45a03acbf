module ccc_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic lite_clk,
  input  logic lite_rst_n,
  input  logic lite_busy,
  output logic core_rst_n,
  output logic [4:0] partition_rst_n,
  output logic divider_run,
  output logic core_ready,
  output logic lite_domain_rst_n
);

  localparam int DELAY = 8;
  localparam int RELEASE_TAP = 3;

  logic             core_sync_n;
  logic [DELAY-1:0] delay;

  ccc_reset_sync u_core_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_sync_n)
  );

  // one register for the top and one for each partition, which the layout places beside it
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
    partition_rst_n <= {5{core_sync_n}};
  end

  // the divider keeps running for DELAY cycles after the core reset is asserted, so that the
  // lite domain is reset before its clock stops. on release it starts with the core, and
  // core_ready rises RELEASE_TAP cycles later, so the lite domain sees at least two lite_clk
  // edges in reset. core_ready spans every tap so that a one-cycle rst_n pulse still gives it
  // one low window of several cycles.
  // the delay line has no reset and may start empty at power-up, so the divider also runs
  // while the bridge shows a ready, valid, request or interrupt, until core_ready clears them.
  always_ff @(posedge clk) begin
    delay <= {delay[DELAY-2:0], core_rst_n};
    divider_run <= core_rst_n || |delay || lite_busy;
    core_ready <= core_sync_n && core_rst_n && &delay[RELEASE_TAP:0];
  end

  // lite domain reset, by lite_rst_n or by the core
  ccc_reset_sync u_lite_sync (
    .clk         (lite_clk),
    .rst_async_n (lite_rst_n && core_ready),
    .rst_sync_n  (lite_domain_rst_n)
  );

endmodule
