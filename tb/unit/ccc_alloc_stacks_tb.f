rtl/common/ccc_pkg.sv
-y rtl/alloc
-y rtl/common
-y tb/macros
tb/unit/ccc_alloc_stacks_tb.sv
