include = "signoff/reduce_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/reduce_slice/synth/reduce_slice.v"
def = "build/reduce_slice/final/reduce_slice.def"
gds = "build/reduce_slice/final/reduce_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/reduce_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduce_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/reduce_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/reduce_slice/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeram_32x46.sv"]

[[macro]]
name = "reduce_partition"
lef = "build/reduce_partition/views/reduce_partition.lef"
gds = "build/reduce_partition/final/reduce_partition.gds"
lib = { slow = "build/reduce_partition/views/reduce_partition_SS.lib", typical = "build/reduce_partition/views/reduce_partition_TT.lib", fast = "build/reduce_partition/views/reduce_partition_FF.lib" }
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeregfile_128x64.sv", "rtl/reduce_partition.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
# Bumps of the two rails alternate on a 50 um grid centred on the die, as the drop estimate
# placed them. Each 16 um pad feeds the M9 straps of its rail that run under it, at four
# points 4 um apart along each strap. The points are written by scripts/bump_sources.py
# from the top's final DEF.
sources.VDD = [
    ["M9", 11.580, 14.067], ["M9", 11.580, 18.067], ["M9", 11.580, 22.067], ["M9", 11.580, 26.067],
    ["M9", 17.580, 14.067], ["M9", 17.580, 18.067], ["M9", 17.580, 22.067], ["M9", 17.580, 26.067],
    ["M9", 113.580, 14.067], ["M9", 113.580, 18.067], ["M9", 113.580, 22.067], ["M9", 113.580, 26.067],
    ["M9", 119.580, 14.067], ["M9", 119.580, 18.067], ["M9", 119.580, 22.067], ["M9", 119.580, 26.067],
    ["M9", 209.580, 14.067], ["M9", 209.580, 18.067], ["M9", 209.580, 22.067], ["M9", 209.580, 26.067],
    ["M9", 215.580, 14.067], ["M9", 215.580, 18.067], ["M9", 215.580, 22.067], ["M9", 215.580, 26.067],
    ["M9", 221.580, 14.067], ["M9", 221.580, 18.067], ["M9", 221.580, 22.067], ["M9", 221.580, 26.067],
    ["M9", 311.580, 14.067], ["M9", 311.580, 18.067], ["M9", 311.580, 22.067], ["M9", 311.580, 26.067],
    ["M9", 317.580, 14.067], ["M9", 317.580, 18.067], ["M9", 317.580, 22.067], ["M9", 317.580, 26.067],
    ["M9", 59.580, 64.067], ["M9", 59.580, 68.067], ["M9", 59.580, 72.067], ["M9", 59.580, 76.067],
    ["M9", 65.580, 64.067], ["M9", 65.580, 68.067], ["M9", 65.580, 72.067], ["M9", 65.580, 76.067],
    ["M9", 71.580, 64.067], ["M9", 71.580, 68.067], ["M9", 71.580, 72.067], ["M9", 71.580, 76.067],
    ["M9", 161.580, 64.067], ["M9", 161.580, 68.067], ["M9", 161.580, 72.067], ["M9", 161.580, 76.067],
    ["M9", 167.580, 64.067], ["M9", 167.580, 68.067], ["M9", 167.580, 72.067], ["M9", 167.580, 76.067],
    ["M9", 263.580, 64.067], ["M9", 263.580, 68.067], ["M9", 263.580, 72.067], ["M9", 263.580, 76.067],
    ["M9", 269.580, 64.067], ["M9", 269.580, 68.067], ["M9", 269.580, 72.067], ["M9", 269.580, 76.067],
    ["M9", 359.580, 64.067], ["M9", 359.580, 68.067], ["M9", 359.580, 72.067], ["M9", 359.580, 76.067],
    ["M9", 365.580, 64.067], ["M9", 365.580, 68.067], ["M9", 365.580, 72.067], ["M9", 365.580, 76.067],
    ["M9", 371.580, 64.067], ["M9", 371.580, 68.067], ["M9", 371.580, 72.067], ["M9", 371.580, 76.067],
    ["M9", 11.580, 114.067], ["M9", 11.580, 118.067], ["M9", 11.580, 122.067], ["M9", 11.580, 126.067],
    ["M9", 17.580, 114.067], ["M9", 17.580, 118.067], ["M9", 17.580, 122.067], ["M9", 17.580, 126.067],
    ["M9", 113.580, 114.067], ["M9", 113.580, 118.067], ["M9", 113.580, 122.067], ["M9", 113.580, 126.067],
    ["M9", 119.580, 114.067], ["M9", 119.580, 118.067], ["M9", 119.580, 122.067], ["M9", 119.580, 126.067],
    ["M9", 209.580, 114.067], ["M9", 209.580, 118.067], ["M9", 209.580, 122.067], ["M9", 209.580, 126.067],
    ["M9", 215.580, 114.067], ["M9", 215.580, 118.067], ["M9", 215.580, 122.067], ["M9", 215.580, 126.067],
    ["M9", 221.580, 114.067], ["M9", 221.580, 118.067], ["M9", 221.580, 122.067], ["M9", 221.580, 126.067],
    ["M9", 311.580, 114.067], ["M9", 311.580, 118.067], ["M9", 311.580, 122.067], ["M9", 311.580, 126.067],
    ["M9", 317.580, 114.067], ["M9", 317.580, 118.067], ["M9", 317.580, 122.067], ["M9", 317.580, 126.067],
    ["M9", 59.580, 164.067], ["M9", 59.580, 168.067], ["M9", 59.580, 172.067], ["M9", 59.580, 176.067],
    ["M9", 65.580, 164.067], ["M9", 65.580, 168.067], ["M9", 65.580, 172.067], ["M9", 65.580, 176.067],
    ["M9", 71.580, 164.067], ["M9", 71.580, 168.067], ["M9", 71.580, 172.067], ["M9", 71.580, 176.067],
    ["M9", 161.580, 164.067], ["M9", 161.580, 168.067], ["M9", 161.580, 172.067], ["M9", 161.580, 176.067],
    ["M9", 167.580, 164.067], ["M9", 167.580, 168.067], ["M9", 167.580, 172.067], ["M9", 167.580, 176.067],
    ["M9", 263.580, 164.067], ["M9", 263.580, 168.067], ["M9", 263.580, 172.067], ["M9", 263.580, 176.067],
    ["M9", 269.580, 164.067], ["M9", 269.580, 168.067], ["M9", 269.580, 172.067], ["M9", 269.580, 176.067],
    ["M9", 359.580, 164.067], ["M9", 359.580, 168.067], ["M9", 359.580, 172.067], ["M9", 359.580, 176.067],
    ["M9", 365.580, 164.067], ["M9", 365.580, 168.067], ["M9", 365.580, 172.067], ["M9", 365.580, 176.067],
    ["M9", 371.580, 164.067], ["M9", 371.580, 168.067], ["M9", 371.580, 172.067], ["M9", 371.580, 176.067],
]
sources.VSS = [
    ["M9", 62.580, 14.067], ["M9", 62.580, 18.067], ["M9", 62.580, 22.067], ["M9", 62.580, 26.067],
    ["M9", 68.580, 14.067], ["M9", 68.580, 18.067], ["M9", 68.580, 22.067], ["M9", 68.580, 26.067],
    ["M9", 158.580, 14.067], ["M9", 158.580, 18.067], ["M9", 158.580, 22.067], ["M9", 158.580, 26.067],
    ["M9", 164.580, 14.067], ["M9", 164.580, 18.067], ["M9", 164.580, 22.067], ["M9", 164.580, 26.067],
    ["M9", 170.580, 14.067], ["M9", 170.580, 18.067], ["M9", 170.580, 22.067], ["M9", 170.580, 26.067],
    ["M9", 260.580, 14.067], ["M9", 260.580, 18.067], ["M9", 260.580, 22.067], ["M9", 260.580, 26.067],
    ["M9", 266.580, 14.067], ["M9", 266.580, 18.067], ["M9", 266.580, 22.067], ["M9", 266.580, 26.067],
    ["M9", 362.580, 14.067], ["M9", 362.580, 18.067], ["M9", 362.580, 22.067], ["M9", 362.580, 26.067],
    ["M9", 368.580, 14.067], ["M9", 368.580, 18.067], ["M9", 368.580, 22.067], ["M9", 368.580, 26.067],
    ["M9", 8.580, 64.067], ["M9", 8.580, 68.067], ["M9", 8.580, 72.067], ["M9", 8.580, 76.067],
    ["M9", 14.580, 64.067], ["M9", 14.580, 68.067], ["M9", 14.580, 72.067], ["M9", 14.580, 76.067],
    ["M9", 20.580, 64.067], ["M9", 20.580, 68.067], ["M9", 20.580, 72.067], ["M9", 20.580, 76.067],
    ["M9", 110.580, 64.067], ["M9", 110.580, 68.067], ["M9", 110.580, 72.067], ["M9", 110.580, 76.067],
    ["M9", 116.580, 64.067], ["M9", 116.580, 68.067], ["M9", 116.580, 72.067], ["M9", 116.580, 76.067],
    ["M9", 212.580, 64.067], ["M9", 212.580, 68.067], ["M9", 212.580, 72.067], ["M9", 212.580, 76.067],
    ["M9", 218.580, 64.067], ["M9", 218.580, 68.067], ["M9", 218.580, 72.067], ["M9", 218.580, 76.067],
    ["M9", 308.580, 64.067], ["M9", 308.580, 68.067], ["M9", 308.580, 72.067], ["M9", 308.580, 76.067],
    ["M9", 314.580, 64.067], ["M9", 314.580, 68.067], ["M9", 314.580, 72.067], ["M9", 314.580, 76.067],
    ["M9", 320.580, 64.067], ["M9", 320.580, 68.067], ["M9", 320.580, 72.067], ["M9", 320.580, 76.067],
    ["M9", 62.580, 114.067], ["M9", 62.580, 118.067], ["M9", 62.580, 122.067], ["M9", 62.580, 126.067],
    ["M9", 68.580, 114.067], ["M9", 68.580, 118.067], ["M9", 68.580, 122.067], ["M9", 68.580, 126.067],
    ["M9", 158.580, 114.067], ["M9", 158.580, 118.067], ["M9", 158.580, 122.067], ["M9", 158.580, 126.067],
    ["M9", 164.580, 114.067], ["M9", 164.580, 118.067], ["M9", 164.580, 122.067], ["M9", 164.580, 126.067],
    ["M9", 170.580, 114.067], ["M9", 170.580, 118.067], ["M9", 170.580, 122.067], ["M9", 170.580, 126.067],
    ["M9", 260.580, 114.067], ["M9", 260.580, 118.067], ["M9", 260.580, 122.067], ["M9", 260.580, 126.067],
    ["M9", 266.580, 114.067], ["M9", 266.580, 118.067], ["M9", 266.580, 122.067], ["M9", 266.580, 126.067],
    ["M9", 362.580, 114.067], ["M9", 362.580, 118.067], ["M9", 362.580, 122.067], ["M9", 362.580, 126.067],
    ["M9", 368.580, 114.067], ["M9", 368.580, 118.067], ["M9", 368.580, 122.067], ["M9", 368.580, 126.067],
    ["M9", 8.580, 164.067], ["M9", 8.580, 168.067], ["M9", 8.580, 172.067], ["M9", 8.580, 176.067],
    ["M9", 14.580, 164.067], ["M9", 14.580, 168.067], ["M9", 14.580, 172.067], ["M9", 14.580, 176.067],
    ["M9", 20.580, 164.067], ["M9", 20.580, 168.067], ["M9", 20.580, 172.067], ["M9", 20.580, 176.067],
    ["M9", 110.580, 164.067], ["M9", 110.580, 168.067], ["M9", 110.580, 172.067], ["M9", 110.580, 176.067],
    ["M9", 116.580, 164.067], ["M9", 116.580, 168.067], ["M9", 116.580, 172.067], ["M9", 116.580, 176.067],
    ["M9", 212.580, 164.067], ["M9", 212.580, 168.067], ["M9", 212.580, 172.067], ["M9", 212.580, 176.067],
    ["M9", 218.580, 164.067], ["M9", 218.580, 168.067], ["M9", 218.580, 172.067], ["M9", 218.580, 176.067],
    ["M9", 308.580, 164.067], ["M9", 308.580, 168.067], ["M9", 308.580, 172.067], ["M9", 308.580, 176.067],
    ["M9", 314.580, 164.067], ["M9", 314.580, 168.067], ["M9", 314.580, 172.067], ["M9", 314.580, 176.067],
    ["M9", 320.580, 164.067], ["M9", 320.580, 168.067], ["M9", 320.580, 172.067], ["M9", 320.580, 176.067],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between two branches of the clock tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done", "u_tap.bist_start_toggle"]
reason = "self-test done into tck and the start toggle into clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset: it sets the three stages of the reset synchronizer at once, whose last stage is every register's synchronous reset, so assertion reaches the registers without a clock and release comes through three stages; registers taken mid-assertion are reset again in the next cycle"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode at 1 the reset synchronizer is bypassed and the tester drives rst_n as a pin timed to clk"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_bist.u_start_detect.u_trst_sync.stage1"]
reason = "a TAP reset aborts self-test through its own two-stage synchronizer in the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_bist.result"]
to = ["u_tap.data_shift"]
gated_by = ["u_tap.u_done_sync"]
reason = "the fail flags are held once done is set, and BIST_STATUS captures them only when the synchronized done is 1"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_start_toggle", "u_tap.instruction", "u_tap.tdo", "u_tap.u_state_machine.state"]
reason = "IEEE 1149.1 TAP reset, asynchronous to tck; the test program releases it with tms high, so the state machine stays in Test-Logic-Reset"
