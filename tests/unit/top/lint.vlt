`verilator_config
// the top's own scan chains are stitched after synthesis, so their inputs are unread in RTL
lint_off -rule UNUSEDSIGNAL -file "*/reduce_slice.sv" -match "*scan_in*"
