include = "signoff/ccc_lane.limits.toml"
design = "designs/ccc_lane.json"

[files]
synth = "build/ccc_lane/synth/ccc_lane.v"
def = "build/ccc_lane/final.def"
gds = "build/ccc_lane/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ccc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccc_lane.shift.sdc"]

# port budgets of the partition (specification, Timing budgets): the north
# ports carry 340 ps outside, every other input 575 ps and every other output
# 625 ps. The first entry that matches a port binds it, and a "*" of one mode
# is no catch-all, so the north ports come first.
[[timing.port]]
name = ["spill_*", "fillreq_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
