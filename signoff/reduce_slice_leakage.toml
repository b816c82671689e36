include = ["signoff/reduce_slice.limits.toml", "signoff/reduce_slice.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/reduce_slice/synth/reduce_slice.v"
def = "build/leakage/reduce_slice/final/reduce_slice.def"
gds = "build/leakage/reduce_slice/final/reduce_slice.gds"

[[macro]]
name = "reduce_partition"
lef = "build/leakage/reduce_partition/views/reduce_partition.lef"
gds = "build/leakage/reduce_partition/final/reduce_partition.gds"
lib = { slow = "build/leakage/reduce_partition/views/reduce_partition_SS.lib", typical = "build/leakage/reduce_partition/views/reduce_partition_TT.lib", fast = "build/leakage/reduce_partition/views/reduce_partition_FF.lib" }
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeregfile_128x64.sv", "rtl/reduce_partition.sv"]
report = "build/signoff/reduce_partition_leakage/report.json"

[frozen]
start = "build/reduce_slice/final/reduce_slice.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the leakage recovery only gives cells another flavour of the same footprint on the signed-off layout; ports, pins, pin order and outline stay for the chip's floorplan, the logic keeps every gate and connection, the clock tree keeps its cells, gates and sinks so that no clock arrival moves, no cell moves, and no wire or via changes on any layer, so that the extracted parasitics of the signed-off layout stand"

# standard-cell leakage 40% below release 1.3's 35.716 uW, on top of the memories' 902.3 uW
[[goal]]
figure = "leakage_power_mw"
max = 0.9237

# the floor of the swaps, and release 1.3's worst hold
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.012183
