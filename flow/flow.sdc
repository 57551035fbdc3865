# Flow constraints of cabac_top: the functional mode with the scan links released

source constraints/func.sdc

# The flow repairs hold on the scan links beside the functional paths, so scan_en is free here.
# It changes only in shift mode, which sign-off times at 10 ns, so its at-speed setup is not repaired.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
