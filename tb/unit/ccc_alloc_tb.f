rtl/common/ccc_pkg.sv
rtl/alloc/ccc_alloc_pkg.sv
-y rtl/alloc
-y rtl/common
-y tb/macros
-y tb/unit
tb/unit/ccc_alloc_tb.sv
