bind ccc_top ccc_xcheck_monitor #(
  .WIDTH (31),
  .NAMES ({"cc0_spill_ready cc0_fillreq_ready cc0_fill_valid cc1_spill_ready cc1_fillreq_ready cc1_fill_valid ",
           "cc2_spill_ready cc2_fillreq_ready cc2_fill_valid cc3_spill_ready cc3_fillreq_ready cc3_fill_valid ",
           "m0_awvalid m0_wvalid m0_wlast m0_bready m0_arvalid m0_rready ",
           "m1_awvalid m1_wvalid m1_wlast m1_bready m1_arvalid m1_rready ",
           "lite_awready lite_wready lite_bvalid lite_arready lite_rvalid lite_irq lite_clk_out"})
) u_xcheck (
  .clk      (clk),
  .released (rst_n && lite_rst_n),
  .signals  ({cc0_spill_ready, cc0_fillreq_ready, cc0_fill_valid, cc1_spill_ready, cc1_fillreq_ready, cc1_fill_valid,
              cc2_spill_ready, cc2_fillreq_ready, cc2_fill_valid, cc3_spill_ready, cc3_fillreq_ready, cc3_fill_valid,
              m0_awvalid, m0_wvalid, m0_wlast, m0_bready, m0_arvalid, m0_rready,
              m1_awvalid, m1_wvalid, m1_wlast, m1_bready, m1_arvalid, m1_rready,
              lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid, lite_irq, lite_clk_out})
);

bind ccc_top ccc_xcheck_reset_monitor #(
  .WIDTH (27),
  .NAMES ({"cc0_spill_ready cc0_fillreq_ready cc0_fill_valid cc1_spill_ready cc1_fillreq_ready cc1_fill_valid ",
           "cc2_spill_ready cc2_fillreq_ready cc2_fill_valid cc3_spill_ready cc3_fillreq_ready cc3_fill_valid ",
           "m0_awvalid m0_wvalid m0_bready m0_arvalid m0_rready m1_awvalid m1_wvalid m1_bready m1_arvalid m1_rready ",
           "lite_awready lite_wready lite_bvalid lite_arready lite_rvalid"})
) u_xcheck_reset (
  .clk     (clk),
  .rst_n   (rst_n),
  .signals ({cc0_spill_ready, cc0_fillreq_ready, cc0_fill_valid, cc1_spill_ready, cc1_fillreq_ready, cc1_fill_valid,
             cc2_spill_ready, cc2_fillreq_ready, cc2_fill_valid, cc3_spill_ready, cc3_fillreq_ready, cc3_fill_valid,
             m0_awvalid, m0_wvalid, m0_bready, m0_arvalid, m0_rready, m1_awvalid, m1_wvalid, m1_bready, m1_arvalid, m1_rready,
             lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid})
);
