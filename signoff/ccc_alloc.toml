include = "signoff/ccc_alloc.limits.toml"
design = "designs/ccc_alloc.json"

# the timing audit visits each of the 3,210 ports twice and ran past the
# default time-out of 60 minutes at commit 8da0a6c
patience = 6

[files]
synth = "build/ccc_alloc/synth/ccc_alloc.v"
def = "build/ccc_alloc/final.def"
gds = "build/ccc_alloc/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ccc_alloc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccc_alloc.shift.sdc"]

# port budgets of the partition, derived in the specification (Timing budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

[[allow]]
what = "unread_input"
names = ["mem0_b_id[3]", "mem0_b_id[4]", "mem0_b_id[5]", "mem1_b_id[3]", "mem1_b_id[4]", "mem1_b_id[5]"]
reason = "the allocator's write IDs carry a victim index or a size class in bits 2:0 and zeros above them, so the write responses' ID bits 5:3 are never read (specification, Memory ports)"
