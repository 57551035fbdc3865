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
#
# A last repair follows the stage's own repairs, in ORFS's own pattern of an incremental global
# route, and adds no spreading:
# - An output port whose transition is over the flow's repair target (the limit less SLEW_MARGIN)
#   gets a new buffer next to it. The slew repair does not mend such a net: in rel14 the net of
#   scan_out[27], whose buffer stood 87 um from the port, with the port's 10 fF load, was 192 ps at
#   the port after it, and after the ECO stage's threshold swaps of that buffer and the one before
#   it, sign-off still found the port over 160 ps.
# - A slew repair, when pins are over the transition limit. In t21 the stage's timing repair, which
#   comes after its slew repair, left one net of the reset distribution (u_regs.core_in_reset) with
#   41 loads from x = 22 to 135 um behind a BUFx6f, with 26 pins at 230 to 440 ps, and 31 pins over
#   the limit in all.
# - A net of a gate or a flop (not a buffer, inverter or clock gate) whose half-perimeter is over
#   40 um and which has a pin over 110 ps gets a buffer after its driver, which then drives that
#   buffer alone. The slew repair leaves such a net when it is under its target of 128 ps on the
#   global route's estimate, and neither a threshold swap nor a resize can mend it once routed:
#   rel14's sign-off found _090220_/A2 at 169.5 ps, on a 75 um net of an AOI21x1 (the largest
#   AOI21 of the library), where the placement's estimate of the same database gave 125.0 ps.
# - A setup repair, without buffer removal, when the buffers above leave setup below zero. In t21
#   the reset net's three new buffers lay on the worst path, from the reset synchronizer to the
#   enable of a coefficient buffer's clock gate, whose clock arrives early, and setup on the global
#   route's estimate went from -1.1 ps without the last repair to -22.5 ps with it (rel15, with the
#   weak drivers' buffers too: -22.4 ps). The stage's own timing repair removed 4 buffers and left
#   the reset net over the limit, so this one is asked to remove none (-skip_buffer_removal); in
#   rel15 it still removed 4, and no pin was over the limit after it (FLW-0966).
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
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "grt" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  estimate_parasitics -global_routing
  set slew_report $::env(REPORTS_DIR)/5_1_grt_post_repair_slew.rpt
  set violators [::cabac_grt_slew_violators $::env(REPORTS_DIR)/5_1_grt_pre_last_repair_slew.rpt]
  set target [expr {160.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
  set inserted [::cabac_port_buffers $target]
  set weak [::cabac_weak_driver_buffers $::cabac_weak_target_ps $::cabac_weak_length_um]
  utl::info FLW 967 "after global route's repairs: $violators pins over the transition limit on the global route's parasitics before the last repair; $inserted output ports over $target ps buffered; $weak nets of a gate or flop over $::cabac_weak_length_um um with a pin over $::cabac_weak_target_ps ps buffered after their drivers"
  if {$violators || $inserted || $weak} {
    if {$violators} {
      repair_design_helper
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_repair.rpt
    estimate_parasitics -global_routing
    set setup_before [sta::worst_slack -max]
    if {$setup_before < 0} {
      repair_timing_helper -setup -skip_buffer_removal
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_setup_repair.rpt
      estimate_parasitics -global_routing
      utl::info FLW 972 [format "after the last repair: setup repair from %.1f to %.1f ps on the global route's parasitics" \
        $setup_before [sta::worst_slack -max]]
    }
    # Detailed routing follows the database's guides: every net with two pins or more needs some.
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {![llength [$net getGuides]]} { incr unrouted }
    }
    if {$unrouted} {
      utl::error FLW 970 "$unrouted nets have no global route guides after the last repair"
    }
    estimate_parasitics -global_routing
    write_guides $::env(RESULTS_DIR)/route.guide
  }
  ::cabac_spread_densest "after global route's repairs" grt
  set violators [::cabac_grt_slew_violators $slew_report]
  utl::info FLW 966 "after global route's repairs: $violators pins over the transition limit on the global route's parasitics ($slew_report)"
}
