# Post-tree work again from the tree's snapshot (make cts-resume), when only cts_post.tcl changed
utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_pre_repair_hold_setup.odb 4_1_pre_repair_hold_setup.sdc
source $::env(POST_CTS_TCL)
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
