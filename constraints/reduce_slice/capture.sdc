set clk_period 1000
set shift_mode 0
source constraints/reduce_slice/clocks.sdc

# at-speed capture
# test_mode bypasses the reset synchronizer during scan
set_case_analysis 1 [get_ports test_mode]
# the test program holds rst_n high and trst_n low through shift and capture, so rst_n resets
# nothing in scan and the TAP stays in Test-Logic-Reset
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports trst_n]
# launch and capture cycles run with the scan muxes on their functional inputs
set_case_analysis 0 [get_ports scan_en]

source constraints/reduce_slice/drivers.sdc
source constraints/reduce_slice/ports.sdc
