# After global route and its repairs (POST_GLOBAL_ROUTE_TCL): the densest bin and the pins over the
# transition limit on the global route's parasitics, to judge before detailed routing
#
# No spreading pass follows global route. Such a pass (with the clock cells and the flops held,
# inside an incremental global route, and a slew repair after it) undid itself in the A-stepping of
# the mended RTL (rel13b): it took the densest bin from 65.0% to 64.7%, and the slew repair that its
# stretched nets then needed found 399 nets over the limit and put 1,048 buffers on 387 of them,
# which left 68.4% placed and 69.6% expected for the B-stepping. The pass before global route
# (flow/grt_pre.tcl) spreads the buffers of the slew repair on the placement's estimate, and the
# stage's own repair after global route adds fewer (176 in release 1.2's first routed A-stepping).
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "grt" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  estimate_parasitics -global_routing
  ::cabac_spread_densest "after global route's repairs" grt
  set slew_report $::env(REPORTS_DIR)/5_1_grt_post_repair_slew.rpt
  report_check_types -max_slew -violators > $slew_report
  set stream [open $slew_report]
  set violators [regexp -all -line {\(VIOLATED\)$} [read $stream]]
  close $stream
  utl::info FLW 966 "after global route's repairs: $violators pins over the transition limit on the global route's parasitics ($slew_report)"
}
