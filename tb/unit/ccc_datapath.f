rtl/common/ccc_icg.sv
rtl/common/ccc_sram_64x256.sv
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
tb/unit/ccc_datapath_ref.sv
