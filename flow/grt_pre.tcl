# Before global route (PRE_GLOBAL_ROUTE_TCL): slew repair on the placement's estimate and a spreading
# pass (flow/spread.tcl)
#
# The spreading stretches nets, so a slew repair on the placement's estimate comes first and the
# pass then spreads its buffers too, with the clock cells and the flops held. It runs here, in the
# stage's fresh session, since repair_design crashed in the tree stage's session after that
# session's own net edits (signal 11 in dbNetwork::findFlatDbNet).
#
# The stage's repairs on the global route's parasitics run in flow/grt_post.tcl, so ORFS's own are
# off: ORFS stops the stage when the incremental route after a repair leaves a gcell over capacity,
# and flow/grt_post.tcl routes the whole netlist again there instead.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
# ORFS sets the dont-use list only after its first global route, and the slew repair below keeps the
# buffer list that it finds first, so the list is set here.
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "grt" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  ::cabac_spread repair "before global route"
}
