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
