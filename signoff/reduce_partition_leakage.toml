include = ["signoff/reduce_partition.limits.toml", "signoff/reduce_partition.common.toml"]
design = "designs/reduce_partition.json"

[files]
synth = "build/reduce_partition/synth/reduce_partition.v"
def = "build/leakage/reduce_partition/final/reduce_partition.def"
gds = "build/leakage/reduce_partition/final/reduce_partition.gds"

[frozen]
start = "build/reduce_partition/final/reduce_partition.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the leakage recovery only gives cells another flavour of the same footprint on the signed-off layout; ports, pins, pin order and outline stay so that the top's abstract and views still fit, the logic keeps every gate and connection, the clock tree keeps its cells, gates and sinks so that no clock arrival moves, no cell moves, and no wire or via changes on any layer, so that the extracted parasitics of the signed-off layout stand"

# standard-cell leakage 40% below release 1.3's 9.675 uW, on top of the memories' 1031.2 uW
[[goal]]
figure = "leakage_power_mw"
max = 1.0370

# release 1.3's worst setup and hold, to 0.1 ps; the swapped registers' clock pins move the hold
# of the scan inputs' budget by a few hundredths of a ps
[[goal]]
figure = "setup_slack_ns"
min = 0.027

[[goal]]
figure = "hold_slack_ns"
min = 0.0092
