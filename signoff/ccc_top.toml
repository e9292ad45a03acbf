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

[[allow]]
what = "constant_output"
names = ["m0_awaddr[0]", "m0_awaddr[1]", "m0_awaddr[2]", "m0_awaddr[3]", "m0_awaddr[4]", "m0_awaddr[5]",
         "m0_araddr[0]", "m0_araddr[1]", "m0_araddr[2]", "m0_araddr[3]", "m0_araddr[4]", "m0_araddr[5]",
         "m1_awaddr[0]", "m1_awaddr[1]", "m1_awaddr[2]", "m1_awaddr[3]", "m1_awaddr[4]", "m1_awaddr[5]",
         "m1_araddr[0]", "m1_araddr[1]", "m1_araddr[2]", "m1_araddr[3]", "m1_araddr[4]", "m1_araddr[5]",
         "m0_awlen[2]", "m0_awlen[3]", "m0_awlen[4]", "m0_awlen[5]", "m0_awlen[6]", "m0_awlen[7]",
         "m0_arlen[2]", "m0_arlen[3]", "m0_arlen[4]", "m0_arlen[5]", "m0_arlen[6]", "m0_arlen[7]",
         "m1_awlen[2]", "m1_awlen[3]", "m1_awlen[4]", "m1_awlen[5]", "m1_awlen[6]", "m1_awlen[7]",
         "m1_arlen[2]", "m1_arlen[3]", "m1_arlen[4]", "m1_arlen[5]", "m1_arlen[6]", "m1_arlen[7]"]
reason = "every burst starts on a 64-byte line and carries at most four beats, so the low six address bits and the length's bits 7:2 are zero (specification, Memory ports)"

[[allow]]
what = "unread_input"
names = ["lite_awaddr[0]", "lite_awaddr[1]", "lite_araddr[0]", "lite_araddr[1]",
         "lite_wstrb[0]", "lite_wstrb[1]", "lite_wstrb[2]", "lite_wstrb[3]"]
reason = "the registers are written as whole words: lite_wstrb is not used and address bits 1:0 are ignored (specification, Register path)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_alloc.scan_in", "u_lane*.scan_in"]
reason = "the partitions' scan inputs: in the functional mode scan_en is low, so no register loads from them, and setup on them is timed in the shift mode alone; the command does not trace scan paths into a partition's view"

# The top is fed at bump positions on M9, not over whole straps
# (specification, Power).
[power]
# each partition's power from its own whole sign-off run, so that its current
# passes the top's grid: the lane's at commit 8e0807c, the allocator's at 8da0a6c
macro_mw.ccc_lane = 111.16
macro_mw.ccc_alloc = 183.6
# bumps: written by flow/bumps.py, not by hand
sources.VDD = [["M9", 7.680, 20.340], ["M9", 7.680, 61.020], ["M9", 7.680, 101.700], ["M9", 7.680, 142.380], ["M9", 7.680, 183.060], ["M9", 7.680, 223.740], ["M9", 50.880, 20.340], ["M9", 50.880, 61.020], ["M9", 50.880, 101.700], ["M9", 50.880, 142.380], ["M9", 50.880, 183.060], ["M9", 50.880, 223.740], ["M9", 94.080, 20.340], ["M9", 94.080, 61.020], ["M9", 94.080, 101.700], ["M9", 94.080, 142.380], ["M9", 94.080, 183.060], ["M9", 94.080, 223.740], ["M9", 137.280, 20.340], ["M9", 137.280, 61.020], ["M9", 137.280, 101.700], ["M9", 137.280, 142.380], ["M9", 137.280, 183.060], ["M9", 137.280, 223.740], ["M9", 180.480, 20.340], ["M9", 180.480, 61.020], ["M9", 180.480, 101.700], ["M9", 180.480, 142.380], ["M9", 180.480, 183.060], ["M9", 180.480, 223.740], ["M9", 223.680, 20.340], ["M9", 223.680, 61.020], ["M9", 223.680, 101.700], ["M9", 223.680, 142.380], ["M9", 223.680, 183.060], ["M9", 223.680, 223.740], ["M9", 266.880, 20.340], ["M9", 266.880, 61.020], ["M9", 266.880, 101.700], ["M9", 266.880, 142.380], ["M9", 266.880, 183.060], ["M9", 266.880, 223.740], ["M9", 310.080, 20.340], ["M9", 310.080, 61.020], ["M9", 310.080, 101.700], ["M9", 310.080, 142.380], ["M9", 310.080, 183.060], ["M9", 310.080, 223.740], ["M9", 353.280, 20.340], ["M9", 353.280, 61.020], ["M9", 353.280, 101.700], ["M9", 353.280, 142.380], ["M9", 353.280, 183.060], ["M9", 353.280, 223.740], ["M9", 396.480, 20.340], ["M9", 396.480, 61.020], ["M9", 396.480, 101.700], ["M9", 396.480, 142.380], ["M9", 396.480, 183.060], ["M9", 396.480, 223.740], ["M9", 439.680, 20.340], ["M9", 439.680, 61.020], ["M9", 439.680, 101.700], ["M9", 439.680, 142.380], ["M9", 439.680, 183.060], ["M9", 439.680, 223.740], ["M9", 482.880, 20.340], ["M9", 482.880, 61.020], ["M9", 482.880, 101.700], ["M9", 482.880, 142.380], ["M9", 482.880, 183.060], ["M9", 482.880, 223.740], ["M9", 526.080, 20.340], ["M9", 526.080, 61.020], ["M9", 526.080, 101.700], ["M9", 526.080, 142.380], ["M9", 526.080, 183.060], ["M9", 526.080, 223.740], ["M9", 569.280, 20.340], ["M9", 569.280, 61.020], ["M9", 569.280, 101.700], ["M9", 569.280, 142.380], ["M9", 569.280, 183.060], ["M9", 569.280, 223.740], ["M9", 612.480, 20.340], ["M9", 612.480, 61.020], ["M9", 612.480, 101.700], ["M9", 612.480, 142.380], ["M9", 612.480, 183.060], ["M9", 612.480, 223.740], ["M9", 655.680, 20.340], ["M9", 655.680, 61.020], ["M9", 655.680, 101.700], ["M9", 655.680, 142.380], ["M9", 655.680, 183.060], ["M9", 655.680, 223.740], ["M9", 698.880, 20.340], ["M9", 698.880, 61.020], ["M9", 698.880, 101.700], ["M9", 698.880, 142.380], ["M9", 698.880, 183.060], ["M9", 698.880, 223.740], ["M9", 742.080, 20.340], ["M9", 742.080, 61.020], ["M9", 742.080, 101.700], ["M9", 742.080, 142.380], ["M9", 742.080, 183.060], ["M9", 742.080, 223.740], ["M9", 785.280, 20.340], ["M9", 785.280, 61.020], ["M9", 785.280, 101.700], ["M9", 785.280, 142.380], ["M9", 785.280, 183.060], ["M9", 785.280, 223.740], ["M9", 828.480, 20.340], ["M9", 828.480, 61.020], ["M9", 828.480, 101.700], ["M9", 828.480, 142.380], ["M9", 828.480, 183.060], ["M9", 828.480, 223.740], ["M9", 871.680, 20.340], ["M9", 871.680, 61.020], ["M9", 871.680, 101.700], ["M9", 871.680, 142.380], ["M9", 871.680, 183.060], ["M9", 871.680, 223.740]]
sources.VSS = [["M9", 26.680, 20.340], ["M9", 26.680, 61.020], ["M9", 26.680, 101.700], ["M9", 26.680, 142.380], ["M9", 26.680, 183.060], ["M9", 26.680, 223.740], ["M9", 69.880, 20.340], ["M9", 69.880, 61.020], ["M9", 69.880, 101.700], ["M9", 69.880, 142.380], ["M9", 69.880, 183.060], ["M9", 69.880, 223.740], ["M9", 113.080, 20.340], ["M9", 113.080, 61.020], ["M9", 113.080, 101.700], ["M9", 113.080, 142.380], ["M9", 113.080, 183.060], ["M9", 113.080, 223.740], ["M9", 156.280, 20.340], ["M9", 156.280, 61.020], ["M9", 156.280, 101.700], ["M9", 156.280, 142.380], ["M9", 156.280, 183.060], ["M9", 156.280, 223.740], ["M9", 199.480, 20.340], ["M9", 199.480, 61.020], ["M9", 199.480, 101.700], ["M9", 199.480, 142.380], ["M9", 199.480, 183.060], ["M9", 199.480, 223.740], ["M9", 242.680, 20.340], ["M9", 242.680, 61.020], ["M9", 242.680, 101.700], ["M9", 242.680, 142.380], ["M9", 242.680, 183.060], ["M9", 242.680, 223.740], ["M9", 285.880, 20.340], ["M9", 285.880, 61.020], ["M9", 285.880, 101.700], ["M9", 285.880, 142.380], ["M9", 285.880, 183.060], ["M9", 285.880, 223.740], ["M9", 329.080, 20.340], ["M9", 329.080, 61.020], ["M9", 329.080, 101.700], ["M9", 329.080, 142.380], ["M9", 329.080, 183.060], ["M9", 329.080, 223.740], ["M9", 372.280, 20.340], ["M9", 372.280, 61.020], ["M9", 372.280, 101.700], ["M9", 372.280, 142.380], ["M9", 372.280, 183.060], ["M9", 372.280, 223.740], ["M9", 415.480, 20.340], ["M9", 415.480, 61.020], ["M9", 415.480, 101.700], ["M9", 415.480, 142.380], ["M9", 415.480, 183.060], ["M9", 415.480, 223.740], ["M9", 458.680, 20.340], ["M9", 458.680, 61.020], ["M9", 458.680, 101.700], ["M9", 458.680, 142.380], ["M9", 458.680, 183.060], ["M9", 458.680, 223.740], ["M9", 501.880, 20.340], ["M9", 501.880, 61.020], ["M9", 501.880, 101.700], ["M9", 501.880, 142.380], ["M9", 501.880, 183.060], ["M9", 501.880, 223.740], ["M9", 545.080, 20.340], ["M9", 545.080, 61.020], ["M9", 545.080, 101.700], ["M9", 545.080, 142.380], ["M9", 545.080, 183.060], ["M9", 545.080, 223.740], ["M9", 588.280, 20.340], ["M9", 588.280, 61.020], ["M9", 588.280, 101.700], ["M9", 588.280, 142.380], ["M9", 588.280, 183.060], ["M9", 588.280, 223.740], ["M9", 631.480, 20.340], ["M9", 631.480, 61.020], ["M9", 631.480, 101.700], ["M9", 631.480, 142.380], ["M9", 631.480, 183.060], ["M9", 631.480, 223.740], ["M9", 674.680, 20.340], ["M9", 674.680, 61.020], ["M9", 674.680, 101.700], ["M9", 674.680, 142.380], ["M9", 674.680, 183.060], ["M9", 674.680, 223.740], ["M9", 717.880, 20.340], ["M9", 717.880, 61.020], ["M9", 717.880, 101.700], ["M9", 717.880, 142.380], ["M9", 717.880, 183.060], ["M9", 717.880, 223.740], ["M9", 761.080, 20.340], ["M9", 761.080, 61.020], ["M9", 761.080, 101.700], ["M9", 761.080, 142.380], ["M9", 761.080, 183.060], ["M9", 761.080, 223.740], ["M9", 804.280, 20.340], ["M9", 804.280, 61.020], ["M9", 804.280, 101.700], ["M9", 804.280, 142.380], ["M9", 804.280, 183.060], ["M9", 804.280, 223.740], ["M9", 847.480, 20.340], ["M9", 847.480, 61.020], ["M9", 847.480, 101.700], ["M9", 847.480, 142.380], ["M9", 847.480, 183.060], ["M9", 847.480, 223.740], ["M9", 890.680, 20.340], ["M9", 890.680, 61.020], ["M9", 890.680, 101.700], ["M9", 890.680, 142.380], ["M9", 890.680, 183.060], ["M9", 890.680, 223.740]]
# end of bumps
