# After global route and its repairs (POST_GLOBAL_ROUTE_TCL): the spreading's last pass (flow/spread.tcl)
#
# Global route's repair buffers the nets that the spreading stretched: in the A-stepping's second try
# of release 1.2 it put 719 buffers on 285 nets for slew and 64 hold buffers, and took the densest
# bin from 65.0% at the tree to 68.4% (70.9% with the B-stepping's reserve). This pass spreads those
# bins again with the clock cells and the flops held, inside an incremental global route, repairs
# timing on the global route's parasitics as the stage did, counts the bins and writes the guides
# again, since the stage wrote them before this hook.
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "grt" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  global_route -start_incremental
  ::cabac_spread grt
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_spread.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_spread_repair.rpt
  estimate_parasitics -global_routing
  ::cabac_spread_densest "after global route's spreading and repair" grt
  write_guides $::env(RESULTS_DIR)/route.guide
}
