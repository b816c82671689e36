set clk_period 1000
set shift_mode 0
source constraints/reduce_partition/clocks.sdc

# functional mode
# scan is idle in operation
set_case_analysis 0 [get_ports scan_en]
# the collars give the macros to the functional ports while the registered BIST select holds 0 (QN at 1)
set_case_analysis 1 [get_pins {u_reorder_buffer.bist_select_q*/QN}]

source constraints/reduce_partition/drivers.sdc
source constraints/reduce_partition/ports.sdc
