`verilator_config
// the package serves every unit, so most of its constants are unused here
lint_off -rule UNUSEDPARAM -file "*/reduce_pkg.sv"
// scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/reduce_partition.sv" -match "*scan_*"
// the collar and the macro models are checked with their own units
lint_off -file "*/memory_collar_1r1w.sv"
lint_off -file "*/sram_1r1w_*.sv"
lint_off -file "*/sim/macros/*"
