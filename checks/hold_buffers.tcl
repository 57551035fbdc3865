# Hold-buffer check: area of the buffers that hold repair inserted, by what they feed

set root [file normalize [file join [file dirname [info script]] ..]]
set name hold_buffers
set limit 8.0%
proc finish {verdict figure} {
  upvar #0 name name limit limit
  puts "CHECK $name $verdict $figure (limit $limit)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

try {
  set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/cabac_top/results/asap7/cabac_top/eco/6_final.odb"}]
  set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
  if {![file exists $odb_file]} {
    finish FAIL "no database at $odb_file"
  }
  file mkdir $out_dir
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Hold buffers and the standard-cell area
  # OpenROAD's repair_timing -hold names every buffer it inserts hold<n>. The flow's other
  # buffers are named clkbuf*, clkload*, delaybuf*, cabac_*, place*, wire*, rebuffer*, split*,
  # load_slew*, input* and output*. Tap, fill and decap cells are no standard-cell area here.
  proc passes {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
  }
  set holds {}
  set cell_area 0.0
  set other_delay_cells 0
  set hold_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      if {![regexp {^(BUF|HB)} $cell]} {
        finish FAIL "[$inst getName] is named as a hold buffer but is a $cell"
      }
      lappend holds [list $inst $area]
      dict incr hold_masters $cell
    } elseif {[string match HB* $cell]} {
      incr other_delay_cells
    }
  }
  if {$cell_area == 0} {
    finish FAIL "no standard cells in $odb_file"
  }

  # What a hold buffer feeds
  # The chain is followed through buffers and inverters (the hold chain itself, and repair or
  # scan-enable buffers behind it) to the first other pins. Each buffer is counted once, under the
  # class and the unit that most of those pins share.
  proc majority {counts} {
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $counts]] 0]
  }
  proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
      return ""
    }
    return [join [lrange [lrange $parts 0 end-1] 0 1] .]
  }
  proc pin_class {inst pin} {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] && $pin in {clk wclk rclk} || [[$master findMTerm $pin] getSigType] eq "CLOCK"} {
      return "clock pin"
    } elseif {[$master isBlock]} {
      return "SRAM macro input"
    } elseif {[string match ICG* $cell]} {
      return "clock-gate enable"
    } elseif {[string match SDF* $cell] && $pin eq "SI"} {
      return "scan input (SI)"
    } elseif {[string match SDF* $cell] && $pin eq "SE"} {
      return "scan enable (SE)"
    }
    return "register D or other data pin"
  }
  proc reset_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [string match rst_* [$bterm getName]]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return 0
      }
      set inst [$driver getInst]
      if {[string match u_*_reset.* [$inst getName]]} {
        return 1
      }
      if {![passes $inst]} {
        return 0
      }
      set net [[$inst findITerm A] getNet]
    }
    return 0
  }
  # Units for a flattened gate: the named instances within a few levels after it.
  proc unit_after {inst} {
    set seen [dict create $inst 1]
    set frontier [list $inst]
    for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
      set found {}
      set next {}
      foreach gate $frontier {
        foreach iterm [$gate getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {[dict exists $seen $other] || ![$load isInputSignal]} continue
            dict set seen $other 1
            set unit [unit_of [$other getName]]
            if {$unit ne ""} {
              dict incr found $unit
            } elseif {[dict size $seen] < 2000} {
              lappend next $other
            }
          }
        }
      }
      if {[dict size $found]} {
        return [majority $found]
      }
      set frontier $next
    }
    return "(flattened logic)"
  }

  set by_class {}
  set by_class_count {}
  set by_unit {}
  set by_unit_count {}
  set hold_area 0.0
  set lines {}
  foreach entry $holds {
    lassign $entry inst area
    set hold_area [expr {$hold_area + $area}]
    set classes {}
    set units {}
    set nets [list [[$inst findITerm Y] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        dict incr classes "output port"
        dict incr units "(ports)"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[passes $load]} {
          lappend nets [[$load findITerm Y] getNet]
          continue
        }
        dict incr classes [pin_class $load [[$iterm getMTerm] getName]]
        set unit [unit_of [$load getName]]
        if {$unit eq ""} {
          set unit [unit_after $load]
        }
        dict incr units $unit
      }
    }
    if {![dict size $classes]} {
      finish FAIL "[$inst getName] feeds no pin"
    }
    set class [majority $classes]
    if {[reset_source [[$inst findITerm A] getNet]] || [string match u_*_reset* [majority $units]]} {
      set class reset
    }
    set unit [majority $units]
    dict incr by_class_count $class
    dict set by_class $class [expr {([dict exists $by_class $class] ? [dict get $by_class $class] : 0.0) + $area}]
    dict incr by_unit_count $unit
    dict set by_unit $unit [expr {([dict exists $by_unit $unit] ? [dict get $by_unit $unit] : 0.0) + $area}]
    lappend lines [format "%-12s %-22s %-30s %s" [$inst getName] [[$inst getMaster] getName] $class $unit]
  }
  set share [expr {100.0 * $hold_area / $cell_area}]

  # Report
  set report [open [file join $out_dir hold_buffers.rpt] w]
  puts $report "Hold-buffer check of $odb_file"
  puts $report [format "%d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %s)" [llength $holds] $hold_area $share $cell_area $limit]
  puts $report "Masters: $hold_masters"
  if {$other_delay_cells} {
    puts $report "$other_delay_cells delay cells (HB*) outside the hold buffers are not counted."
  }
  foreach {title counts areas} [list "By what the chain feeds" $by_class_count $by_class "By unit of the pins fed" $by_unit_count $by_unit] {
    puts $report ""
    puts $report $title
    puts $report [format "  %-40s %7s %10s %7s" "" buffers "area um2" share]
    foreach {key area} [lsort -stride 2 -index 1 -real -decreasing $areas] {
      puts $report [format "  %-40s %7d %10.1f %6.2f%%" $key [dict get $counts $key] $area [expr {100.0 * $area / $cell_area}]]
    }
  }
  puts $report ""
  puts $report "Buffers"
  foreach line $lines {
    puts $report "  $line"
  }
  close $report

  puts [format "hold_buffers: %d buffers, %.1f um2 of %.1f um2 of standard cells" [llength $holds] $hold_area $cell_area]
  finish [expr {$share <= 8.0 ? "PASS" : "FAIL"}] [format %.2f%% $share]
} on error {message} {
  finish FAIL "error: [lindex [split $message \n] 0]"
}
