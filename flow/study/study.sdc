# ==============================================================================
# study.sdc : 1 GHz clock of the product study
# ==============================================================================

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay  0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
