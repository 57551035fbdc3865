# Tree-stage clock-slew check: late slew at every register and SRAM clock pin at TT, on the
# placement's wire estimate, against the sign-off's clock-slew limit, to judge a tree before routing
#
# The final check (checks/clock_slew.tcl) reads the routed database's extraction. Before routing,
# the placement estimate (the platform's setRC.tcl) overstates the upper tree, whose nets the
# router puts on the upper layers: on rel14's tree database it put the root buffer's input at
# 171.5 ps at SS, where the routed database had 93.6 ps. At the leaf nets, which stay on the lower
# layers, it is close: on rel14's tree database this check finds 163 register clock pins over 60 ps
# at TT (worst 113.2 ps), and the sign-off run of rel14's routed A-stepping found 149 (worst
# 120.8 ps). So this check takes the register and SRAM clock pins only, in the functional mode at
# the TT libraries, which is how the sign-off judges clock slew.

set root [file normalize [file join [file dirname [info script]] ..]]
set name tree_clock_slew
set limit_ps 60.0
proc finish {verdict figure} {
  upvar #0 name name limit_ps limit_ps
  puts "CHECK $name $verdict $figure (limit [format %.0f $limit_ps] ps)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
proc env_or {variable default} {
  return [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}

try {
  set odb_file [file normalize [env_or CHECK_ODB build/cabac_top/results/asap7/cabac_top/base/4_cts.odb]]
  set out_dir [file normalize [env_or CHECK_OUT build/checks]]
  file mkdir $out_dir
  if {![file exists $odb_file]} {
    finish FAIL "no database at $odb_file"
  }
  if {![info exists ::env(FLOW_HOME)]} {
    finish FAIL "FLOW_HOME is not set"
  }
  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  read_db $odb_file
  set block [ord::get_db_block]

  # TT libraries, RVT and SLVT, and the macros' views (one set of macro views for every corner)
  foreach vt {RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_TT_nldm_${version}.lib*]]
      if {[llength $files] != 1} {
        error "no single TT library for $group $vt"
      }
      read_liberty [lindex $files 0]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  foreach macro [dict keys $macros] {
    read_liberty [file join $lib_dir $macro.lib]
  }

  set ::clock_tree_built 1
  cd $root
  read_sdc [file join constraints func.sdc]
  source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
  estimate_parasitics -placement
  set to_ps [expr {[sta::unit_scale time] / 1e-12}]

  # Register and SRAM clock pins that carry a clock
  set rows {}
  set reached {}
  foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set kind SRAM
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set kind register
    } else {
      continue
    }
    dict set reached $iterm 1
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach transition {rise fall} {
      set value [$vertex slew_scenes_string $transition [sta::scenes] max 0 4]
      if {![string is double -strict $value]} {
        error "slew '$value' at [get_full_name $pin] is no number"
      }
      set slew [expr {max($slew, $value * $to_ps)}]
    }
    lappend rows [list $slew $kind [get_full_name $pin]]
  }

  # Register and SRAM clock pins that no clock reaches
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set wanted {clk wclk rclk}
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set wanted {CLK}
    } else {
      continue
    }
    foreach pin $wanted {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && ![dict exists $reached $iterm]} {
        lappend missing "[$inst getName]/$pin"
      }
    }
  }

  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit_ps} {
      incr over
    }
  }
  if {![llength $rows]} {
    finish FAIL "no register or SRAM clock pin carries a clock"
  }
  set worst [lindex $rows 0 0]
  set report [open [file join $out_dir tree_clock_slew.rpt] w]
  puts $report "Tree-stage clock-slew check of $odb_file"
  puts $report "Parasitics: estimated from placement (setRC.tcl), not extracted. Functional mode, TT libraries."
  puts $report "Late slew, the larger of rise and fall, at register and SRAM clock pins (limit [format %.0f $limit_ps] ps)"
  puts $report ""
  puts $report [format "%d pins, %d over the limit, worst %.1f ps" [llength $rows] $over $worst]
  puts $report ""
  foreach row [lrange $rows 0 [expr {max(19, $over - 1)}]] {
    puts $report [format "  %7.1f  %-8s %s" {*}$row]
  }
  if {[llength $missing]} {
    puts $report ""
    puts $report "Clock pins that no clock reaches:"
    foreach pin $missing {
      puts $report "  $pin"
    }
  }
  close $report
  puts [format "tree_clock_slew: worst %.1f ps, %d of %d pins over %.0f ps, %d clock pins unreached" \
    $worst $over [llength $rows] $limit_ps [llength $missing]]
  if {[llength $missing]} {
    finish FAIL "[llength $missing] clock pins unreached"
  }
  finish [expr {$over ? "FAIL" : "PASS"}] [format "%.1f ps" $worst]
} on error {message} {
  finish FAIL "error: [lindex [split $message \n] 0]"
}
