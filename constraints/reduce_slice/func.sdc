set clk_period 1000
set shift_mode 0
source constraints/reduce_slice/clocks.sdc

# functional mode
# test_mode and scan_en are held at 0 in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the collars give the macros to the functional ports while the BIST select register holds 0 (QN at 1)
set_case_analysis 1 [get_pins {bus_select*/QN}]

source constraints/reduce_slice/resets.sdc
source constraints/reduce_slice/drivers.sdc
source constraints/reduce_slice/ports.sdc
