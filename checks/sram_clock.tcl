# SRAM clock-arrival check: every SRAM clock pin 40 to 60 ps before the mean clk_core arrival at
# the registers, at the slow corner, on the extracted database (functional mode)
#
# The SRAM clock pins hang on the register tree early, so that their inputs get the hold that their
# pins need without hold buffers, and their read paths the same time (flow/cts_post.tcl). The slow
# corner alone is loaded, one corner a session, with the SPEF read after the libraries and the
# functional SDC read with the clocks propagated.

set root [file normalize [file join [file dirname [info script]] ..]]
set name sram_clock
set limit "40 to 60 ps before the register mean at SS"
set early_min 40.0
set early_max 60.0
set expected_pins 17
proc finish {verdict figure} {
  upvar #0 name name limit limit
  puts "CHECK $name $verdict $figure (limit $limit)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
proc env_or {variable default} {
  return [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}

try {
  set odb_file [file normalize [env_or CHECK_ODB build/cabac_top/results/asap7/cabac_top/eco/6_final.odb]]
  set spef_file [env_or CHECK_SPEF build/cabac_top/results/asap7/cabac_top/eco/6_final.spef]
  if {$spef_file ne "estimate"} {
    set spef_file [file normalize $spef_file]
  }
  set out_dir [file normalize [env_or CHECK_OUT build/checks]]
  file mkdir $out_dir
  if {![file exists $odb_file]} {
    finish FAIL "no database at $odb_file"
  }
  if {$spef_file ne "estimate" && ![file exists $spef_file]} {
    finish FAIL "no parasitics at $spef_file"
  }

  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  read_db $odb_file
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  foreach vt {RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_${version}.lib*]]
      if {[llength $files] != 1} {
        error "no single library for $group $vt SS"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro [dict keys $macros] {
    read_liberty [file join $lib_dir $macro.lib]
  }
  set ::clock_tree_built 1
  cd $root
  read_sdc constraints/func.sdc
  if {$spef_file eq "estimate"} {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    estimate_parasitics -placement
  } else {
    read_spef $spef_file
  }
  # The arrivals of ::clock_arrival are in seconds
  set to_ps 1e12

  lassign [::clock_arrival::measure clk_core] clock register_pins means
  if {[dict size $means] != 1} {
    finish FAIL "expected one corner with a clk_core mean, found [dict size $means]"
  }
  set mean [lindex [dict values $means] 0]
  set rows {}
  # The pin with the least margin to the window: nearest a bound, or furthest outside it (negative).
  # A first version named the first pin whenever every pin was inside.
  set worst_pin ""
  set worst_margin 0.0
  set outside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk wclk rclk} {
      if {[$inst findITerm $pin_name] eq "NULL"} continue
      set full [$inst getName]/$pin_name
      set vertex [lindex [[get_pins $full] vertices] 0]
      set found [::clock_arrival::at_vertex $vertex rise 1]
      if {![dict exists $found clk_core]} {
        finish FAIL "$full has no clk_core arrival"
      }
      set early [expr {($mean - [lindex [dict values [dict get $found clk_core]] 0]) * $to_ps}]
      set ok [expr {$early >= $early_min && $early <= $early_max}]
      if {!$ok} { incr outside }
      set margin [expr {min($early - $early_min, $early_max - $early)}]
      if {$worst_pin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst_pin $full
        set worst_early $early
      }
      lappend rows [list $full $early $ok]
    }
  }
  if {[llength $rows] != $expected_pins} {
    finish FAIL "expected $expected_pins SRAM clock pins, found [llength $rows]"
  }
  set report [open [file join $out_dir sram_clock.rpt] w]
  puts $report "SRAM clock-arrival check of $odb_file"
  puts $report "Parasitics: [expr {$spef_file eq "estimate" ? "estimated from placement (setRC.tcl), not extracted" : $spef_file}]"
  puts $report "Slow corner alone, functional SDC, clocks propagated. clk_core mean register arrival [format %.1f [expr {$mean * $to_ps}]] ps over [dict size $register_pins] registers."
  puts $report ""
  puts $report [format "%-60s %12s  %s" "SRAM clock pin" "early (ps)" ""]
  foreach row $rows {
    lassign $row full early ok
    puts $report [format "%-60s %12.1f  %s" $full $early [expr {$ok ? "" : "outside"}]]
  }
  close $report
  set earlies [lsort -real [lmap row $rows {lindex $row 1}]]
  set figure [format "%d of %d pins outside; %.1f to %.1f ps before the mean, least margin %s at %.1f ps (%.1f ps %s)" \
    $outside [llength $rows] [lindex $earlies 0] [lindex $earlies end] $worst_pin $worst_early \
    [expr {abs($worst_margin)}] [expr {$worst_margin < 0 ? "outside" : "inside"}]]
  finish [expr {$outside ? "FAIL" : "PASS"}] $figure
} on error {message} {
  finish FAIL "error: $message"
}
