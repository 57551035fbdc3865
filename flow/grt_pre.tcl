# Before global route (PRE_GLOBAL_ROUTE_TCL): slew repair on the placement's estimate and a spreading
# pass (flow/spread.tcl)
#
# The spreading stretches nets: global route's repair found 303 slew misses and put 719 buffers on
# 285 nets in the A-stepping's second try of release 1.2, and raised the densest bin from 65.0% to
# 68.4%. repair_design on that try's tree database, read afresh, finds 179 misses with placement
# estimates (501 buffers). In the tree stage's own session it crashed (signal 11 in
# dbNetwork::findFlatDbNet, after the session's own net edits: third try), so it runs here, in the
# global route stage's fresh session, and the pass after it spreads its buffers with the clock cells
# and the flops held, before the global route.
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "grt" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  ::cabac_spread repair "before global route"
}
