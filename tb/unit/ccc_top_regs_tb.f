--timescale 1ns/1ps
--assert
-Wno-SPECIFYIGN
rtl/common/ccc_pkg.sv
rtl/common/ccc_reset_sync.sv
rtl/common/ccc_clk_div2.sv
rtl/top/ccc_top_reset.sv
rtl/top/ccc_top_lite.sv
rtl/top/ccc_top_regs.sv
rtl/top/ccc_top_cfgbus.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/ccc_top_regs_tb.sv
