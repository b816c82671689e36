set clk_period 1000
set shift_mode 0
source constraints/reduce_slice/clocks.sdc

# memory self-test
# the self-test runs in operation, with test_mode and scan_en at 0
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the collars give the macros to the self-test bus while the BIST select register holds 1 (QN at 0)
set_case_analysis 0 [get_pins {bus_select*/QN}]

source constraints/reduce_slice/resets.sdc
source constraints/reduce_slice/drivers.sdc
source constraints/reduce_slice/ports.sdc
