set crossbar_inputs [get_ports {rsp0_valid rsp0_tag* rsp0_member* rsp0_data* rsp1_valid rsp1_tag* rsp1_member* rsp1_data* rrq0_credit rrq1_credit}]
set crossbar_outputs [get_ports {rsp0_credit rsp1_credit rrq0_valid rrq0_tag* rrq0_member* rrq0_destination* rrq0_address* rrq1_valid rrq1_tag* rrq1_member* rrq1_destination* rrq1_address*}]
set port_inputs [get_ports {req_valid req_data* res_credit}]
set port_outputs [get_ports {req_credit res_valid res_data* res_info*}]
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo}]

# loads
set_load 4 [get_ports {rst_n clk tck}]
set_load 10 $crossbar_outputs
set_load 4 $port_outputs
set_load 4 $scan_outputs
set_load 4 $tap_outputs

# budgets; in shift every functional port is held to 40% of the period like a test pin
if {$shift_mode} {
    set crossbar_input_delay [expr {0.4 * $clk_period}]
    set crossbar_output_delay [expr {0.4 * $clk_period}]
    set port_input_delay [expr {0.4 * $clk_period}]
    set port_output_delay [expr {0.4 * $clk_period}]
} else {
    set crossbar_input_delay 550
    set crossbar_output_delay 500
    set port_input_delay 400
    set port_output_delay 450
}
set scan_delay [expr {0.4 * $clk_period}]
set tap_delay [expr {0.4 * $tck_period}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival tck]

# crossbar, far
set_input_delay {*}$core -max $crossbar_input_delay $crossbar_inputs
set_input_delay {*}$core -min 0 $crossbar_inputs
set_output_delay {*}$core -max $crossbar_output_delay $crossbar_outputs
set_output_delay {*}$core -min 0 $crossbar_outputs

# port logic, near
set_input_delay {*}$core -max $port_input_delay $port_inputs
set_input_delay {*}$core -min 0 $port_inputs
set_output_delay {*}$core -max $port_output_delay $port_outputs
set_output_delay {*}$core -min 0 $port_outputs

# scan and test mode
set_input_delay {*}$core -max $scan_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_delay $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# test access port
set_input_delay {*}$test -max $tap_delay $tap_inputs
set_input_delay {*}$test -min 0 $tap_inputs
set_output_delay {*}$test -max $tap_delay $tap_outputs
set_output_delay {*}$test -min 0 $tap_outputs
