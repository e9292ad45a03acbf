// mem_w_last is a datapath register without reset, known only with mem_w_valid
bind ccc_lane ccc_xcheck_monitor #(
  .WIDTH (12),
  .NAMES ({"spill_ready fillreq_ready fill_valid mem_aw_valid mem_w_valid mem_w_last ",
           "alc_alloc_valid alc_lookup_valid alc_update_valid cfg_rvalid cfg_busy idle"})
) u_xcheck (
  .clk      (clk),
  .released (rst_n),
  .signals  ({spill_ready, fillreq_ready, fill_valid, mem_aw_valid, mem_w_valid, mem_w_valid ? mem_w_last : 1'b0,
              alc_alloc_valid, alc_lookup_valid, alc_update_valid, cfg_rvalid, cfg_busy, idle})
);
