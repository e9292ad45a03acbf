-Irtl/common
rtl/common/ccc_pkg.sv
rtl/common/ccc_credit.sv
rtl/common/ccc_icg.sv
rtl/common/ccc_rf_64x64.sv
rtl/common/ccc_sram_64x256.sv
tb/macros/fakeregfile_64x64.sv
tb/macros/fakeram7_64x256.sv
tb/unit/ICGx2_ASAP7_75t_R.sv
rtl/lane/ccc_template_ram.sv
rtl/lane/ccc_zero_count.sv
rtl/lane/ccc_compact.sv
rtl/lane/ccc_expand.sv
rtl/lane/ccc_unpacker.sv
rtl/lane/ccc_packer.sv
rtl/lane/ccc_lane_spill.sv
rtl/lane/ccc_lane_fill.sv
rtl/lane/ccc_lane_buffer.sv
rtl/lane/ccc_lane_config.sv
rtl/lane/ccc_lane_copy.sv
rtl/lane/ccc_lane_fillreq.sv
rtl/lane/ccc_lane_lines.sv
rtl/lane/ccc_lane_rdata.sv
rtl/lane/ccc_lane_writeback.sv
rtl/lane/ccc_lane.sv
tb/unit/ccc_lane_tb.sv
