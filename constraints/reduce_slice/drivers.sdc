# clock and reset pins
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk tck rst_n}]

# every other input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk tck rst_n}]]
