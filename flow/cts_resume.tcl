# Post-tree work again from the tree's snapshot (make cts-resume), when only cts_post.tcl changed
utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_pre_repair_hold_setup.odb 4_1_pre_repair_hold_setup.sdc

# The tree stage sets the platform's dont-use list before the tree builder, and the snapshot does
# not keep it. Without it the hold repair took the dont-use HB4xp67 (t24: 1,099 hold buffers,
# where rel17's tree stage put 2,246 BUFx2 on the same tree).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(POST_CTS_TCL)
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
