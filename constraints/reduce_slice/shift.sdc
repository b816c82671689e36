set clk_period 10000
set shift_mode 1
source constraints/reduce_slice/clocks.sdc

# scan shift, with scan_en free and timed
# test_mode bypasses the reset synchronizer during scan
set_case_analysis 1 [get_ports test_mode]
# the test program holds rst_n high and trst_n low through shift and capture, so rst_n resets
# nothing in scan and the TAP stays in Test-Logic-Reset
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports trst_n]

source constraints/reduce_slice/drivers.sdc
source constraints/reduce_slice/ports.sdc
