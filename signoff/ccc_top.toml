include = "signoff/ccc_top.limits.toml"
design = "designs/ccc_top.json"

# the top has 7,233 ports, over twice the allocator's 3,210, whose timing
# audit ran past the default time-out of 60 minutes at commit 8da0a6c
patience = 6

[files]
synth = "build/ccc_top/synth/ccc_top.v"
def = "build/ccc_top/final.def"
gds = "build/ccc_top/final.gds"

[[macro]]
name = "ccc_lane"
lef = "build/ccc_lane/abstract/ccc_lane.lef"
gds = "build/ccc_lane/final.gds"
lib = { slow = "build/ccc_lane/abstract/ccc_lane_ss.lib", typical = "build/ccc_lane/abstract/ccc_lane_tt.lib", fast = "build/ccc_lane/abstract/ccc_lane_ff.lib" }

[[macro]]
name = "ccc_alloc"
lef = "build/ccc_alloc/abstract/ccc_alloc.lef"
gds = "build/ccc_alloc/final.gds"
lib = { slow = "build/ccc_alloc/abstract/ccc_alloc_ss.lib", typical = "build/ccc_alloc/abstract/ccc_alloc_tt.lib", fast = "build/ccc_alloc/abstract/ccc_alloc_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ccc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
