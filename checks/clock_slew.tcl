# Clock-slew check: slew at every pin of both clock trees, each corner and mode

set root [file normalize [file join [file dirname [info script]] ..]]
set name clock_slew
set limit "80 ps"
set limit_ps 80.0
set modes {func shift}
set corners {slow fast}
set clocks {clk_core clk_ctrl}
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

  # Main session: one session a mode, each with both corners
  # A mode needs a fresh session, since the port budgets of one SDC cannot be replaced by another's.
  if {![info exists ::env(CHECK_MODE)]} {
    set results {}
    set missing 0
    foreach mode $modes {
      set ::env(CHECK_MODE) $mode
      set log [file join $out_dir clock_slew_$mode.log]
      file delete -force [file join $out_dir clock_slew_$mode.txt]
      if {[catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [info script] >& $log}]} {
        puts "clock_slew: the $mode session failed, ending with"
        catch {puts [exec tail -3 $log]}
      }
      set result_file [file join $out_dir clock_slew_$mode.txt]
      if {![file exists $result_file]} {
        finish FAIL "no result from the $mode session (see $log)"
      }
      set channel [open $result_file]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      foreach line $lines {
        if {[regexp {^worst (\S+) (\S+) ([0-9.]+) (\d+) (\d+) (\S+)$} $line -> clock corner worst over pins pin]} {
          dict set results $mode $clock $corner [list $worst $over $pins $pin]
        } elseif {[regexp {^missing (\d+)$} $line -> count]} {
          dict set results $mode missing $count
          set missing [expr {max($missing, $count)}]
        } else {
          finish FAIL "unparsed line in $result_file: $line"
        }
      }
    }
    unset ::env(CHECK_MODE)

    set report [open [file join $out_dir clock_slew.rpt] w]
    puts $report "Clock-slew check of $odb_file"
    puts $report "Parasitics: [expr {$spef_file eq "estimate" ? "estimated from placement (setRC.tcl), not extracted" : $spef_file}]"
    puts $report "Each mode in its own session with the slow and fast corners. Late slew, the larger of rise and fall."
    puts $report ""
    puts $report [format "%-6s %-9s %-5s %8s %6s %7s  %s" mode clock corner "worst ps" over pins "worst pin"]
    set worst_all 0.0
    set over_all 0
    foreach mode $modes {
      foreach clock $clocks {
        foreach corner $corners {
          if {![dict exists $results $mode $clock $corner]} {
            close $report
            finish FAIL "no figure for $clock at $corner in $mode"
          }
          lassign [dict get $results $mode $clock $corner] worst over pins pin
          puts $report [format "%-6s %-9s %-5s %8.1f %6d %7d  %s" $mode $clock $corner $worst $over $pins $pin]
          set worst_all [expr {max($worst_all, $worst)}]
          incr over_all $over
        }
      }
    }
    puts $report ""
    foreach mode $modes {
      if {![dict exists $results $mode missing]} {
        close $report
        finish FAIL "no count of unreached clock pins in $mode"
      }
      puts $report "$mode: [dict get $results $mode missing] register or SRAM clock pins on neither tree"
    }
    puts $report "The worst pins of each clock and corner, and every pin over the limit, are listed in"
    puts $report "clock_slew_func.rpt and clock_slew_shift.rpt."
    close $report
    puts [format "clock_slew: worst %.1f ps, %d pin slews over %s, %d clock pins on neither tree" $worst_all $over_all $limit $missing]
    if {$missing} {
      finish FAIL "$missing clock pins on neither tree"
    }
    finish [expr {$over_all ? "FAIL" : "PASS"}] [format "%.1f ps" $worst_all]
  }

  # Mode session
  set mode $::env(CHECK_MODE)
  set result_file [file join $out_dir clock_slew_$mode.txt]
  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  read_db $odb_file
  set block [ord::get_db_block]

  # Libraries of the flow's corners (flow/config.mk), RVT and SLVT, and the macros' views
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  define_corners {*}$corners
  foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT SLVT} {
      foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${process}_nldm_${version}.lib*]]
        if {[llength $files] != 1} {
          error "no single library for $group $vt $process"
        }
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    foreach macro [dict keys $macros] {
      read_liberty -corner $corner [file join $lib_dir $macro.lib]
    }
  }

  set ::clock_tree_built 1
  cd $root
  read_sdc [file join constraints $mode.sdc]
  if {$spef_file eq "estimate"} {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    estimate_parasitics -placement
  } else {
    # Read once for each corner: read once, the same SPEF left route-1's hold at FF 1.2 ps off.
    foreach corner $corners {
      read_spef -corner $corner $spef_file
    }
  }
  set to_ps [expr {[sta::unit_scale time] / 1e-12}]
  proc pin_slew {pin corner} {
    upvar #0 to_ps to_ps
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach transition {rise fall} {
      set value [$vertex slew_scenes_string $transition [list [sta::find_scene $corner]] max 0 4]
      if {![string is double -strict $value]} {
        error "slew '$value' at [get_full_name $pin] is no number"
      }
      set slew [expr {max($slew, $value * $to_ps)}]
    }
    return $slew
  }

  # Pins of the clock network and their slews
  foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
      error "$mode has no clock $clock"
    }
    foreach corner $corners {
      set slews($clock,$corner) {}
    }
  }
  set reached {}
  set kinds {}
  foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict set reached $iterm 1
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set kind SRAM
    } elseif {[string match ICG* [$master getName]]} {
      set kind gate
    } elseif {[$master isSequential]} {
      set kind register
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set kind buffer
    } else {
      set kind other
    }
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $pin_clocks]} {
      dict incr kinds "none $kind"
    }
    foreach clock $pin_clocks {
      if {$clock ni $clocks} {
        error "[get_full_name $pin] carries the unknown clock $clock"
      }
      dict incr kinds "$clock $kind"
      foreach corner $corners {
        lappend slews($clock,$corner) [list [pin_slew $pin $corner] [get_full_name $pin] $kind]
      }
    }
  }
  foreach port $clocks {
    set pin [sta::get_port_pin_error pin [get_ports $port]]
    foreach corner $corners {
      lappend slews($port,$corner) [list [pin_slew $pin $corner] $port port]
    }
    dict incr kinds "$port port"
  }

  # Clock pins that neither tree reaches
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set wanted {clk wclk rclk}
    } elseif {[$master isSequential]} {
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

  # Results for the main session, and the pins over the limit
  set results [open $result_file.part w]
  set detail [open [file join $out_dir clock_slew_$mode.rpt] w]
  puts $detail "Clock slew in $mode mode, late slew at each corner, the larger of rise and fall (limit $limit)"
  puts $detail ""
  puts $detail "Pins by clock and kind: [join [lmap {key count} $kinds {string cat "$key $count"}] {, }]"
  if {[llength [lsearch -all -glob [dict keys $kinds] "none *"]]} {
    puts $detail "Pins counted under none are in the clock network but carry no clock in this mode, and are not measured."
  }
  foreach clock $clocks {
    foreach corner $corners {
      set sorted [lsort -real -decreasing -index 0 $slews($clock,$corner)]
      set over 0
      foreach entry $sorted {
        if {[lindex $entry 0] > $limit_ps} {
          incr over
        }
      }
      lassign [lindex $sorted 0] worst pin
      puts $results [format "worst %s %s %.1f %d %d %s" $clock $corner $worst $over [llength $sorted] $pin]
      puts $detail ""
      puts $detail [format "%s at %s: worst %.1f ps, %d of %d pins over the limit" $clock $corner $worst $over [llength $sorted]]
      foreach entry [lrange $sorted 0 [expr {max(9, $over - 1)}]] {
        lassign $entry slew pin kind
        puts $detail [format "  %7.1f  %-8s %s" $slew $kind $pin]
      }
    }
  }
  puts $results "missing [llength $missing]"
  if {[llength $missing]} {
    puts $detail ""
    puts $detail "Clock pins on neither tree:"
    foreach pin $missing {
      puts $detail "  $pin"
    }
  }
  close $detail
  close $results
  file rename -force $result_file.part $result_file
  exit 0
} on error {message} {
  finish FAIL "error: [lindex [split $message \n] 0]"
}
