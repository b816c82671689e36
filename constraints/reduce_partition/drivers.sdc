# every input is driven by a buffer of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
