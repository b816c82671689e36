include = "signoff/reduce_partition.limits.toml"
design = "designs/reduce_partition.json"

[files]
synth = "build/reduce_partition/synth/reduce_partition.v"
def = "build/reduce_partition/final/reduce_partition.def"
gds = "build/reduce_partition/final/reduce_partition.gds"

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
