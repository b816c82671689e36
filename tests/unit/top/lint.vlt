`verilator_config
// the top's own scan chains are stitched after synthesis, so their inputs are unread in RTL
lint_off -rule UNUSEDSIGNAL -file "*/reduce_slice.sv" -match "*scan_in*"
// trst_n clears the TAP asynchronously and reaches the clk domain only through a synchronizer
lint_off -rule SYNCASYNCNET -file "*/reduce_slice.sv" -match "*trst_n*"
