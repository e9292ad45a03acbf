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

# port budgets of the partition, derived in the specification (Timing budgets):
# the north ports carry 340 ps outside, every other port 625 ps
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mem_*", "alc_*", "cfg_*", "drain", "idle", "lane_id*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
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
