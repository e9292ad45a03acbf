--timescale 1ns/1ps
--assert
-Wno-SPECIFYIGN
rtl/common/ccc_pkg.sv
rtl/common/ccc_icg.sv
rtl/top/ccc_top_queue.sv
rtl/top/ccc_top_memport.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/ccc_top_memport_tb.sv
