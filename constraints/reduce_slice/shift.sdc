set clk_period 10000
set shift_mode 1
source constraints/reduce_slice/clocks.sdc

# scan shift, with scan_en free and timed
# test_mode bypasses the reset synchronizer during scan
set_case_analysis 1 [get_ports test_mode]

source constraints/reduce_slice/drivers.sdc
source constraints/reduce_slice/ports.sdc
