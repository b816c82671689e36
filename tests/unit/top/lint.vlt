`verilator_config
// the top's own scan chains are stitched after synthesis, so their inputs are unread in RTL
lint_off -rule UNUSEDSIGNAL -file "*/reduce_slice.sv" -match "*scan_in*"
// trst_n clears the TAP asynchronously and reaches the clk domain only through a synchronizer
lint_off -rule SYNCASYNCNET -file "*/reduce_slice.sv" -match "*trst_n*"
// the result port's arbiter reads only the credit count after the edge, the read ports only the present one
lint_off -rule PINCONNECTEMPTY -file "*/read_issue.sv" -match "*available_next*"
lint_off -rule PINCONNECTEMPTY -file "*/result_output.sv" -match "*available*"
