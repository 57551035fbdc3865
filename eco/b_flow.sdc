# Flow constraints of the B-stepping's ECO: the functional mode with the test ports released

source constraints/b/func.sdc

# As in the A flow, scan_en and test_mode are free here, so that repair sees the scan links and the
# test_mode net. Neither changes at speed: test_mode is static, and scan_en changes only under the
# tester's clock, where the shift mode times it at 10 ns. So their at-speed setup is not repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]
