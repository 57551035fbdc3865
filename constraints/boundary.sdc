# cabac_top boundary and margins shared by every mode (ps, fF)

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# The chip may skew our two clock pins by up to 20 ps (integration notes), and the SDC takes their
# edges as aligned, so paths between the clocks carry those 20 ps on top, both ways.
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -setup 55
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -setup 55
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -hold 25
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -hold 25
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register-file macros have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Transition limits
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]
