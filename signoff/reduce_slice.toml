include = ["signoff/reduce_slice.limits.toml", "signoff/reduce_slice.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/reduce_slice/synth/reduce_slice.v"
def = "build/reduce_slice/final/reduce_slice.def"
gds = "build/reduce_slice/final/reduce_slice.gds"

[[macro]]
name = "reduce_partition"
lef = "build/reduce_partition/views/reduce_partition.lef"
gds = "build/reduce_partition/final/reduce_partition.gds"
lib = { slow = "build/reduce_partition/views/reduce_partition_SS.lib", typical = "build/reduce_partition/views/reduce_partition_TT.lib", fast = "build/reduce_partition/views/reduce_partition_FF.lib" }
model = ["sim/macros/macro_fault_pkg.sv", "sim/macros/fakeregfile_128x64.sv", "rtl/reduce_partition.sv"]
