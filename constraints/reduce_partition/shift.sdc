set clk_period 10000
set shift_mode 1
source constraints/reduce_partition/clocks.sdc

# scan shift, with scan_en free and timed

source constraints/reduce_partition/drivers.sdc
source constraints/reduce_partition/ports.sdc
