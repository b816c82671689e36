set clk_period 1000
set shift_mode 0
source constraints/reduce_partition/clocks.sdc

# at-speed capture
# launch and capture cycles run with the scan muxes on their functional inputs
set_case_analysis 0 [get_ports scan_en]

source constraints/reduce_partition/drivers.sdc
source constraints/reduce_partition/ports.sdc
