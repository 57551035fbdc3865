# Post-tree work again from the tree's snapshot (make cts-resume), when only cts_post.tcl changed
utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_pre_repair_hold_setup.odb 4_1_pre_repair_hold_setup.sdc

# The snapshot does not keep the dont-use list that the tree stage sets before the tree builder, so
# the post-tree repairs would take cells that the flow forbids.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(POST_CTS_TCL)
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
