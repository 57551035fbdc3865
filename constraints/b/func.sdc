# cabac_top functional mode, B-stepping

source constraints/func.sdc

# Margins of the B-stepping (Specification, B-stepping)
# Hold uncertainty rises from 5 to 10 ps at every corner for the B-stepping's margin. The 20 ps that
# the chip may skew our two clock pins stay on top of it between the clocks, so 25 ps becomes 30 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctrl] -hold 30
set_clock_uncertainty -from [get_clocks clk_ctrl] -to [get_clocks clk_core] -hold 30

# The signal transition limit falls from 160 to 110 ps in the B-stepping. Clock pins keep 80 ps.
set_max_transition 110 [current_design]
