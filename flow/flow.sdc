# Flow constraints of cabac_top: the functional mode with the test ports released

source constraints/func.sdc

# The flow repairs hold on the scan links beside the functional paths, so scan_en is free here.
# scan_en changes only under the tester's 100 MHz clock, and sign-off times its paths to the SE pins
# in the shift mode at 10 ns against its 4 ns budget, so its at-speed setup is not repaired.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# test_mode is released for the same reason: held by case analysis, its net to the 64 clock-gate
# test enables was never seen by repair_design and reached 563 ps at SS. It is static in every
# mode, so its at-speed setup is not repaired either.
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode]
