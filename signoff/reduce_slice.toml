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
# points 4 um apart along each strap.
sources.VDD = [
    ["M9", 5.580, 11.097], ["M9", 5.580, 15.097], ["M9", 5.580, 19.097], ["M9", 5.580, 23.097],
    ["M9", 11.580, 11.097], ["M9", 11.580, 15.097], ["M9", 11.580, 19.097], ["M9", 11.580, 23.097],
    ["M9", 107.580, 11.097], ["M9", 107.580, 15.097], ["M9", 107.580, 19.097], ["M9", 107.580, 23.097],
    ["M9", 113.580, 11.097], ["M9", 113.580, 15.097], ["M9", 113.580, 19.097], ["M9", 113.580, 23.097],
    ["M9", 203.580, 11.097], ["M9", 203.580, 15.097], ["M9", 203.580, 19.097], ["M9", 203.580, 23.097],
    ["M9", 209.580, 11.097], ["M9", 209.580, 15.097], ["M9", 209.580, 19.097], ["M9", 209.580, 23.097],
    ["M9", 215.580, 11.097], ["M9", 215.580, 15.097], ["M9", 215.580, 19.097], ["M9", 215.580, 23.097],
    ["M9", 305.580, 11.097], ["M9", 305.580, 15.097], ["M9", 305.580, 19.097], ["M9", 305.580, 23.097],
    ["M9", 311.580, 11.097], ["M9", 311.580, 15.097], ["M9", 311.580, 19.097], ["M9", 311.580, 23.097],
    ["M9", 53.580, 61.097], ["M9", 53.580, 65.097], ["M9", 53.580, 69.097], ["M9", 53.580, 73.097],
    ["M9", 59.580, 61.097], ["M9", 59.580, 65.097], ["M9", 59.580, 69.097], ["M9", 59.580, 73.097],
    ["M9", 65.580, 61.097], ["M9", 65.580, 65.097], ["M9", 65.580, 69.097], ["M9", 65.580, 73.097],
    ["M9", 155.580, 61.097], ["M9", 155.580, 65.097], ["M9", 155.580, 69.097], ["M9", 155.580, 73.097],
    ["M9", 161.580, 61.097], ["M9", 161.580, 65.097], ["M9", 161.580, 69.097], ["M9", 161.580, 73.097],
    ["M9", 257.580, 61.097], ["M9", 257.580, 65.097], ["M9", 257.580, 69.097], ["M9", 257.580, 73.097],
    ["M9", 263.580, 61.097], ["M9", 263.580, 65.097], ["M9", 263.580, 69.097], ["M9", 263.580, 73.097],
    ["M9", 353.580, 61.097], ["M9", 353.580, 65.097], ["M9", 353.580, 69.097], ["M9", 353.580, 73.097],
    ["M9", 359.580, 61.097], ["M9", 359.580, 65.097], ["M9", 359.580, 69.097], ["M9", 359.580, 73.097],
    ["M9", 365.580, 61.097], ["M9", 365.580, 65.097], ["M9", 365.580, 69.097], ["M9", 365.580, 73.097],
    ["M9", 5.580, 111.097], ["M9", 5.580, 115.097], ["M9", 5.580, 119.097], ["M9", 5.580, 123.097],
    ["M9", 11.580, 111.097], ["M9", 11.580, 115.097], ["M9", 11.580, 119.097], ["M9", 11.580, 123.097],
    ["M9", 107.580, 111.097], ["M9", 107.580, 115.097], ["M9", 107.580, 119.097], ["M9", 107.580, 123.097],
    ["M9", 113.580, 111.097], ["M9", 113.580, 115.097], ["M9", 113.580, 119.097], ["M9", 113.580, 123.097],
    ["M9", 203.580, 111.097], ["M9", 203.580, 115.097], ["M9", 203.580, 119.097], ["M9", 203.580, 123.097],
    ["M9", 209.580, 111.097], ["M9", 209.580, 115.097], ["M9", 209.580, 119.097], ["M9", 209.580, 123.097],
    ["M9", 215.580, 111.097], ["M9", 215.580, 115.097], ["M9", 215.580, 119.097], ["M9", 215.580, 123.097],
    ["M9", 305.580, 111.097], ["M9", 305.580, 115.097], ["M9", 305.580, 119.097], ["M9", 305.580, 123.097],
    ["M9", 311.580, 111.097], ["M9", 311.580, 115.097], ["M9", 311.580, 119.097], ["M9", 311.580, 123.097],
    ["M9", 53.580, 161.097], ["M9", 53.580, 165.097], ["M9", 53.580, 169.097], ["M9", 53.580, 173.097],
    ["M9", 59.580, 161.097], ["M9", 59.580, 165.097], ["M9", 59.580, 169.097], ["M9", 59.580, 173.097],
    ["M9", 65.580, 161.097], ["M9", 65.580, 165.097], ["M9", 65.580, 169.097], ["M9", 65.580, 173.097],
    ["M9", 155.580, 161.097], ["M9", 155.580, 165.097], ["M9", 155.580, 169.097], ["M9", 155.580, 173.097],
    ["M9", 161.580, 161.097], ["M9", 161.580, 165.097], ["M9", 161.580, 169.097], ["M9", 161.580, 173.097],
    ["M9", 257.580, 161.097], ["M9", 257.580, 165.097], ["M9", 257.580, 169.097], ["M9", 257.580, 173.097],
    ["M9", 263.580, 161.097], ["M9", 263.580, 165.097], ["M9", 263.580, 169.097], ["M9", 263.580, 173.097],
    ["M9", 353.580, 161.097], ["M9", 353.580, 165.097], ["M9", 353.580, 169.097], ["M9", 353.580, 173.097],
    ["M9", 359.580, 161.097], ["M9", 359.580, 165.097], ["M9", 359.580, 169.097], ["M9", 359.580, 173.097],
    ["M9", 365.580, 161.097], ["M9", 365.580, 165.097], ["M9", 365.580, 169.097], ["M9", 365.580, 173.097],
]
sources.VSS = [
    ["M9", 56.580, 11.097], ["M9", 56.580, 15.097], ["M9", 56.580, 19.097], ["M9", 56.580, 23.097],
    ["M9", 62.580, 11.097], ["M9", 62.580, 15.097], ["M9", 62.580, 19.097], ["M9", 62.580, 23.097],
    ["M9", 152.580, 11.097], ["M9", 152.580, 15.097], ["M9", 152.580, 19.097], ["M9", 152.580, 23.097],
    ["M9", 158.580, 11.097], ["M9", 158.580, 15.097], ["M9", 158.580, 19.097], ["M9", 158.580, 23.097],
    ["M9", 164.580, 11.097], ["M9", 164.580, 15.097], ["M9", 164.580, 19.097], ["M9", 164.580, 23.097],
    ["M9", 254.580, 11.097], ["M9", 254.580, 15.097], ["M9", 254.580, 19.097], ["M9", 254.580, 23.097],
    ["M9", 260.580, 11.097], ["M9", 260.580, 15.097], ["M9", 260.580, 19.097], ["M9", 260.580, 23.097],
    ["M9", 356.580, 11.097], ["M9", 356.580, 15.097], ["M9", 356.580, 19.097], ["M9", 356.580, 23.097],
    ["M9", 362.580, 11.097], ["M9", 362.580, 15.097], ["M9", 362.580, 19.097], ["M9", 362.580, 23.097],
    ["M9", 2.580, 61.097], ["M9", 2.580, 65.097], ["M9", 2.580, 69.097], ["M9", 2.580, 73.097],
    ["M9", 8.580, 61.097], ["M9", 8.580, 65.097], ["M9", 8.580, 69.097], ["M9", 8.580, 73.097],
    ["M9", 14.580, 61.097], ["M9", 14.580, 65.097], ["M9", 14.580, 69.097], ["M9", 14.580, 73.097],
    ["M9", 104.580, 61.097], ["M9", 104.580, 65.097], ["M9", 104.580, 69.097], ["M9", 104.580, 73.097],
    ["M9", 110.580, 61.097], ["M9", 110.580, 65.097], ["M9", 110.580, 69.097], ["M9", 110.580, 73.097],
    ["M9", 206.580, 61.097], ["M9", 206.580, 65.097], ["M9", 206.580, 69.097], ["M9", 206.580, 73.097],
    ["M9", 212.580, 61.097], ["M9", 212.580, 65.097], ["M9", 212.580, 69.097], ["M9", 212.580, 73.097],
    ["M9", 302.580, 61.097], ["M9", 302.580, 65.097], ["M9", 302.580, 69.097], ["M9", 302.580, 73.097],
    ["M9", 308.580, 61.097], ["M9", 308.580, 65.097], ["M9", 308.580, 69.097], ["M9", 308.580, 73.097],
    ["M9", 314.580, 61.097], ["M9", 314.580, 65.097], ["M9", 314.580, 69.097], ["M9", 314.580, 73.097],
    ["M9", 56.580, 111.097], ["M9", 56.580, 115.097], ["M9", 56.580, 119.097], ["M9", 56.580, 123.097],
    ["M9", 62.580, 111.097], ["M9", 62.580, 115.097], ["M9", 62.580, 119.097], ["M9", 62.580, 123.097],
    ["M9", 152.580, 111.097], ["M9", 152.580, 115.097], ["M9", 152.580, 119.097], ["M9", 152.580, 123.097],
    ["M9", 158.580, 111.097], ["M9", 158.580, 115.097], ["M9", 158.580, 119.097], ["M9", 158.580, 123.097],
    ["M9", 164.580, 111.097], ["M9", 164.580, 115.097], ["M9", 164.580, 119.097], ["M9", 164.580, 123.097],
    ["M9", 254.580, 111.097], ["M9", 254.580, 115.097], ["M9", 254.580, 119.097], ["M9", 254.580, 123.097],
    ["M9", 260.580, 111.097], ["M9", 260.580, 115.097], ["M9", 260.580, 119.097], ["M9", 260.580, 123.097],
    ["M9", 356.580, 111.097], ["M9", 356.580, 115.097], ["M9", 356.580, 119.097], ["M9", 356.580, 123.097],
    ["M9", 362.580, 111.097], ["M9", 362.580, 115.097], ["M9", 362.580, 119.097], ["M9", 362.580, 123.097],
    ["M9", 2.580, 161.097], ["M9", 2.580, 165.097], ["M9", 2.580, 169.097], ["M9", 2.580, 173.097],
    ["M9", 8.580, 161.097], ["M9", 8.580, 165.097], ["M9", 8.580, 169.097], ["M9", 8.580, 173.097],
    ["M9", 14.580, 161.097], ["M9", 14.580, 165.097], ["M9", 14.580, 169.097], ["M9", 14.580, 173.097],
    ["M9", 104.580, 161.097], ["M9", 104.580, 165.097], ["M9", 104.580, 169.097], ["M9", 104.580, 173.097],
    ["M9", 110.580, 161.097], ["M9", 110.580, 165.097], ["M9", 110.580, 169.097], ["M9", 110.580, 173.097],
    ["M9", 206.580, 161.097], ["M9", 206.580, 165.097], ["M9", 206.580, 169.097], ["M9", 206.580, 173.097],
    ["M9", 212.580, 161.097], ["M9", 212.580, 165.097], ["M9", 212.580, 169.097], ["M9", 212.580, 173.097],
    ["M9", 302.580, 161.097], ["M9", 302.580, 165.097], ["M9", 302.580, 169.097], ["M9", 302.580, 173.097],
    ["M9", 308.580, 161.097], ["M9", 308.580, 165.097], ["M9", 308.580, 169.097], ["M9", 308.580, 173.097],
    ["M9", 314.580, 161.097], ["M9", 314.580, 165.097], ["M9", 314.580, 169.097], ["M9", 314.580, 173.097],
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
