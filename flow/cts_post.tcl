# After the tree: budgets from the built tree, then timing repair at both corners

# ORFS has dropped SDC_FILE by now, so the constraints come from our own variable.
set ::clock_tree_built 1
read_sdc $::env(CABAC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
