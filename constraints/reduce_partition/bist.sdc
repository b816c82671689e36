set clk_period 1000
set shift_mode 0
source constraints/reduce_partition/clocks.sdc

# memory self-test
# scan is idle while the controller runs
set_case_analysis 0 [get_ports scan_en]
# the collars give the macros to the self-test bus while the registered BIST select holds 1 (QN at 0)
set_case_analysis 0 [get_pins {u_reorder_buffer.bist_select_q*/QN}]

source constraints/reduce_partition/drivers.sdc
source constraints/reduce_partition/ports.sdc
