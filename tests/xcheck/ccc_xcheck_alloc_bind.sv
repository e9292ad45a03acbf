bind ccc_alloc ccc_xcheck_monitor #(
  .WIDTH (36),
  .NAMES ({"lane0_alloc_credit lane0_grant_valid lane0_lookup_credit lane0_found_valid lane0_update_credit lane0_ack_valid ",
           "lane1_alloc_credit lane1_grant_valid lane1_lookup_credit lane1_found_valid lane1_update_credit lane1_ack_valid ",
           "lane2_alloc_credit lane2_grant_valid lane2_lookup_credit lane2_found_valid lane2_update_credit lane2_ack_valid ",
           "lane3_alloc_credit lane3_grant_valid lane3_lookup_credit lane3_found_valid lane3_update_credit lane3_ack_valid ",
           "mem0_ar_valid mem0_wr_valid mem1_ar_valid mem1_wr_valid cfg_rvalid cfg_busy idle drained ",
           "err_write err_read err_misaligned err_stack_empty"})
) u_xcheck (
  .clk      (clk),
  .released (rst_n),
  .signals  ({lane0_alloc_credit, lane0_grant_valid, lane0_lookup_credit, lane0_found_valid, lane0_update_credit, lane0_ack_valid,
              lane1_alloc_credit, lane1_grant_valid, lane1_lookup_credit, lane1_found_valid, lane1_update_credit, lane1_ack_valid,
              lane2_alloc_credit, lane2_grant_valid, lane2_lookup_credit, lane2_found_valid, lane2_update_credit, lane2_ack_valid,
              lane3_alloc_credit, lane3_grant_valid, lane3_lookup_credit, lane3_found_valid, lane3_update_credit, lane3_ack_valid,
              mem0_ar_valid, mem0_wr_valid, mem1_ar_valid, mem1_wr_valid, cfg_rvalid, cfg_busy, idle, drained,
              err_write, err_read, err_misaligned, err_stack_empty})
);
