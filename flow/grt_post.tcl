# After global route and its repairs (POST_GLOBAL_ROUTE_TCL): the spreading's last pass (flow/spread.tcl)
#
# Global route's repair buffers the nets that the spreading stretched: in the A-stepping's second try
# of release 1.2 it put 719 buffers on 285 nets for slew and 64 hold buffers, and took the densest
# bin from 65.0% at the tree to 68.4% (70.9% with the B-stepping's reserve). This pass spreads those
# bins again with the clock cells and the flops held, inside an incremental global route, repairs
# slew and timing on the global route's parasitics as the stage did, counts the bins and the pins
# left over the transition limit, and writes the guides again, since the stage wrote them before
# this hook. The release build's first routed A-stepping (rel12) ran this pass without the slew
# repair: the pass moved 26,776 cells after the stage's own repair_design, and the routed database
# had 387 pins over the 160 ps limit (315 ps at worst), 97 of them over it already on placement
# estimates of the global route database.
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "grt" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  global_route -start_incremental
  ::cabac_spread grt
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_spread.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_spread_repair.rpt
  estimate_parasitics -global_routing
  ::cabac_spread_densest "after global route's spreading and repair" grt
  # What is left over the transition limit on the global route's parasitics, to judge before routing
  set slew_report $::env(REPORTS_DIR)/5_1_grt_post_spread_slew.rpt
  report_check_types -max_slew -violators > $slew_report
  set stream [open $slew_report]
  set violators [regexp -all -line {\(VIOLATED\)$} [read $stream]]
  close $stream
  utl::info FLW 966 "after global route's spreading and repair: $violators pins over the transition limit on the global route's parasitics ($slew_report)"
  write_guides $::env(RESULTS_DIR)/route.guide
}
