# clock pin, driven by the top's clock tree
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 4.0

# scan pins: half the period, inside the top's 40% budget
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# in scan shift every port is held to the scan pins' budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# response data, straight from the slice's pins: 550 ps outside and 50 ps across the north strip
[[timing.port]]
name = ["rsp0_data*", "rsp1_data*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# commands from the top's registers
[[timing.port]]
name = ["reset", "rob_write*", "read_*", "bist_select", "bist_write", "bist_read", "bist_address*", "bist_invert", "bist_checker", "bist_clear"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# results and fail flags to the top's registers
[[timing.port]]
name = ["result_valid", "result_data*", "bist_fail*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/reduce_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduce_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/reduce_partition/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/reduce_partition/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between two branches of the clock tree"
