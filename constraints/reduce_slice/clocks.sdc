# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only, so they carry twice the derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# clock crossings
# tck and clk are asynchronous. Every crossing goes through a two-stage synchronizer or is
# data held stable under a synchronized qualifier, so each path is bounded to one core period
# and its hold check is left to the synchronizer. In scan shift and capture trst_n holds the
# TAP in Test-Logic-Reset, where it samples nothing from clk and its start toggle stays at 0.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
