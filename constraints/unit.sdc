# Windhover-BHA unit synthesized alone

# clocks
create_clock -name clk_core -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
