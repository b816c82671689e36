set response_inputs [get_ports {rsp0_data* rsp1_data*}]
set command_inputs [get_ports {reset rob_write* read_* bist_select bist_write bist_read bist_address* bist_invert bist_checker bist_clear}]
set result_outputs [get_ports {result_valid result_data* bist_fail*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# loads
set_load 4 [get_ports clk]
set_load 4 $result_outputs
set_load 4 $scan_outputs

# budgets, derived in the README beside this file; in shift every port is held to the
# test pins' 40% of the period and a tenth more for the wire across the top
if {$shift_mode} {
    set response_input_delay [expr {0.5 * $clk_period}]
    set command_input_delay [expr {0.5 * $clk_period}]
    set result_output_delay [expr {0.5 * $clk_period}]
} else {
    set response_input_delay 600
    set command_input_delay 550
    set result_output_delay 500
}
set scan_delay [expr {0.5 * $clk_period}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# response data, straight from the slice's pins
set_input_delay {*}$core -max $response_input_delay $response_inputs
set_input_delay {*}$core -min 0 $response_inputs

# commands from the top's registers
set_input_delay {*}$core -max $command_input_delay $command_inputs
set_input_delay {*}$core -min 0 $command_inputs

# results and fail flags to the top's registers
set_output_delay {*}$core -max $result_output_delay $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# scan, from and to the slice's test pins
set_input_delay {*}$core -max $scan_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_delay $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
