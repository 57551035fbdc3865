# After global route (POST_GLOBAL_ROUTE_TCL): the stage's repairs on the global route's parasitics,
# and the densest bin and the pins over the transition limit after them, to judge before detailed
# routing
#
# ORFS's own repairs are off (flow/grt_pre.tcl). They run here in ORFS's order, a slew repair and
# then a timing repair, each followed by an incremental route of the nets that it touched. Where an
# incremental route leaves a gcell over capacity (GRT-0116), the whole netlist is routed again, with
# the rounds that remove overflow, since an incremental route moves no net that the repair did not
# touch; that route stops the stage if overflow remains. A full route moves many nets, so it is not
# run where no overflow calls for it, and a slew repair follows it while pins are over the limit.
#
# No spreading pass follows global route: the stretched nets' slew repair puts back more buffers
# than the pass spreads.
#
# A last repair follows the stage's own repairs:
# - An output port whose transition is over the repair target (the limit less SLEW_MARGIN) gets a
#   buffer next to it, since the slew repair does not mend a port's net whose buffer stands far
#   from the port.
# - A slew repair, when pins are over the transition limit after the timing repair.
# - A net of a gate or a flop (not a buffer, inverter or clock gate) whose half-perimeter is over
#   40 um and which has a pin over 110 ps gets a buffer after its driver, which then drives that
#   buffer alone. The slew repair leaves such a net when it is under its target on the global
#   route's estimate, and neither a threshold swap nor a resize mends it once routed.
# - A setup repair without buffer removal, when these buffers leave setup below zero, since buffer
#   removal would take the reset net's buffers out again.
set ::cabac_weak_target_ps 110.0
set ::cabac_weak_length_um 40.0
proc ::cabac_grt_slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set violators [regexp -all -line {\(VIOLATED\)$} [read $stream]]
  close $stream
  return $violators
}
proc ::cabac_port_slew {port} {
  set pin [sta::get_port_pin_error pin $port]
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach transition {rise fall} {
    set value [$vertex slew_scenes_string $transition [sta::scenes] max 0 4]
    if {![string is double -strict $value]} {
      utl::error FLW 968 "slew '$value' at port [get_full_name $port] is no number"
    }
    set slew [expr {max($slew, $value * [sta::unit_scale time] / 1e-12)}]
  }
  return $slew
}
proc ::cabac_port_buffers {target_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inserted 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set slew [::cabac_port_slew $port]
    if {$slew <= $target_ps} continue
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    # The port's point, 2 um inside the core; legalization finds the nearest free sites.
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port -location [list $x $y] -buffer_name cabac_portbuf
    utl::info FLW 969 [format "%s: %.1f ps at the port on the global route's parasitics, buffer put at (%.1f, %.1f) um" $name $slew $x $y]
    incr inserted
  }
  return $inserted
}
proc ::cabac_weak_driver_buffers {target_ps min_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set to_ps [expr {[sta::unit_scale time] / 1e-12}]
  # The worst input pin of each signal net, on the global route's parasitics
  set worst {}
  foreach pin [get_pins *] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} continue
    set slew 0.0
    foreach transition {rise fall} {
      set value [$vertex slew_scenes_string $transition [sta::scenes] max 0 4]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value * $to_ps)}]
      }
    }
    if {$slew <= $target_ps} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $slew} {
      dict set worst $name [list $slew $pin]
    }
  }
  set inserted 0
  dict for {name entry} $worst {
    lassign $entry slew pin
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} continue
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|HB|TIE|ICG)} [$master getName]]} continue
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {$length < $min_um} continue
    set ibox [$inst getBBox]
    set x [expr {([$ibox xMin] + [$ibox xMax]) / 2.0 / $dbu}]
    set y [expr {([$ibox yMin] + [$ibox yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $pin] -location [list $x $y] -buffer_name cabac_drvbuf
    utl::info FLW 971 [format "%s (%s, %.0f um): %.1f ps at %s, buffer put after its driver" \
      [$inst getName] [$master getName] $length $slew [get_full_name $pin]]
    incr inserted
  }
  return $inserted
}
proc ::cabac_grt_reroute_touched {report why} {
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    if {![string match "*GRT-0116*" $message] && ![string match "*congestion*" $message]} {
      error $message
    }
    utl::warn FLW 976 "the incremental route after $why left a gcell over capacity ($report), so the whole netlist is routed again"
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_full.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    incr ::cabac_grt_full_routes
  }
}
set ::cabac_grt_full_routes 0
proc ::cabac_grt_worst {} {
  return [format "setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# The stage's repairs, in ORFS's order
estimate_parasitics -global_routing
utl::info FLW 973 "after the first global route: [::cabac_grt_worst]"
repair_design_helper
::cabac_grt_reroute_touched $::env(REPORTS_DIR)/congestion_post_repair_design.rpt "the slew repair"
estimate_parasitics -global_routing
repair_timing_helper
::cabac_grt_reroute_touched $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt "the timing repair"

# The last repair
estimate_parasitics -global_routing
set violators [::cabac_grt_slew_violators $::env(REPORTS_DIR)/5_1_grt_pre_last_repair_slew.rpt]
set target [expr {160.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
set inserted [::cabac_port_buffers $target]
set weak [::cabac_weak_driver_buffers $::cabac_weak_target_ps $::cabac_weak_length_um]
utl::info FLW 967 "after global route's repairs: $violators pins over the transition limit on the global route's parasitics before the last repair; $inserted output ports over $target ps buffered; $weak nets of a gate or flop over $::cabac_weak_length_um um with a pin over $::cabac_weak_target_ps ps buffered after their drivers"
if {$violators || $inserted || $weak} {
  if {$violators} {
    repair_design_helper
  }
  ::cabac_grt_reroute_touched $::env(REPORTS_DIR)/congestion_post_last_repair.rpt "the last repair"
  estimate_parasitics -global_routing
  set setup_before [sta::worst_slack_cmd max]
  if {$setup_before < 0} {
    repair_timing_helper -setup -skip_buffer_removal
    ::cabac_grt_reroute_touched $::env(REPORTS_DIR)/congestion_post_last_setup_repair.rpt "the last setup repair"
    estimate_parasitics -global_routing
    utl::info FLW 972 [format "after the last repair: setup repair from %.1f to %.1f ps on the global route's parasitics" \
      [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
}

# Pins left over the transition limit, by a route of the whole netlist above all, get a slew repair
# and an incremental route, two rounds at most.
estimate_parasitics -global_routing
for {set round 1} {1} {incr round} {
  set violators [::cabac_grt_slew_violators $::env(REPORTS_DIR)/5_1_grt_round_${round}_slew.rpt]
  utl::info FLW 974 "round $round after the repairs: $violators pins over the transition limit, [::cabac_grt_worst], $::cabac_grt_full_routes routes of the whole netlist"
  if {!$violators || $round == 3} break
  repair_design_helper
  ::cabac_grt_reroute_touched $::env(REPORTS_DIR)/congestion_post_round_${round}.rpt "slew repair round $round"
  estimate_parasitics -global_routing
}
# Detailed routing follows the database's guides: every net with two pins or more needs some.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} { incr unrouted }
}
if {$unrouted} {
  utl::error FLW 970 "$unrouted nets have no global route guides after the repairs"
}
write_guides $::env(RESULTS_DIR)/route.guide
set slew_report $::env(REPORTS_DIR)/5_1_grt_post_repair_slew.rpt
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "grt" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  ::cabac_spread_densest "after global route's repairs" grt
}
set violators [::cabac_grt_slew_violators $slew_report]
utl::info FLW 966 "after global route's repairs: $violators pins over the transition limit on the global route's parasitics ($slew_report)"
