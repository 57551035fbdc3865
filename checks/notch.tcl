# Notch check: nothing of the layout inside the north-east notch

set root [file normalize [file join [file dirname [info script]] ..]]
set name notch
set limit 0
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
  source [file join $root flow outline.tcl]
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Notch in database units
  set die [$block getDieArea]
  if {[$die xMax] != round($die_width * $dbu) || [$die yMax] != round($die_height * $dbu)} {
    finish FAIL "die [$die xMax] x [$die yMax] dbu differs from the outline script's $die_width x $die_height um"
  }
  set notch_lx [expr {round($notch_x * $dbu)}]
  set notch_ly [expr {round($notch_y * $dbu)}]
  set notch_ux [$die xMax]
  set notch_uy [$die yMax]
  proc inside {x_low y_low x_high y_high} {
    upvar #0 notch_lx lx notch_ly ly notch_ux ux notch_uy uy
    return [expr {$x_high > $lx && $x_low < $ux && $y_high > $ly && $y_low < $uy}]
  }

  array set found {instance {} pin {} supply {} signal {} fill {}}
  array set looked {instance 0 pin 0 supply 0 signal 0 fill 0}
  proc record {kind text} {
    upvar #0 found found
    lappend found($kind) $text
  }
  proc um {value} {
    upvar #0 dbu dbu
    return [format %.3f [expr {$value / double($dbu)}]]
  }
  proc where {x_low y_low x_high y_high} {
    return "([um $x_low], [um $y_low]) to ([um $x_high], [um $y_high])"
  }

  # Instances of every kind
  foreach inst [$block getInsts] {
    incr looked(instance)
    set box [$inst getBBox]
    if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      record instance "[$inst getName] ([[$inst getMaster] getName]) at [where [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
  }

  # Block pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr looked(pin)
        if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          record pin "[$bterm getName] on [[$box getTechLayer] getName] at [where [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
      }
    }
  }

  # Supply and signal wires
  set routed_nets 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr looked(supply)
        if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
          record supply "[$net getName] $layer at [where [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        incr looked(signal)
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
          record signal "[$net getName] $layer at [where [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
        }
      }
    }
  }

  # Metal fill
  foreach fill [$block getFills] {
    incr looked(fill)
    set box [$fill getRect]
    if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      record fill "fill on [[$fill getTechLayer] getName] at [where [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
  }

  # Report
  set report [open [file join $out_dir notch.rpt] w]
  puts $report "Notch check of $odb_file"
  puts $report "Notch [where $notch_lx $notch_ly $notch_ux $notch_uy] um"
  puts $report "$routed_nets nets carry signal wires"
  puts $report ""
  puts $report [format "%-10s %10s %8s" kind examined inside]
  set total 0
  foreach kind {instance pin supply signal fill} {
    puts $report [format "%-10s %10d %8d" $kind $looked($kind) [llength $found($kind)]]
    incr total [llength $found($kind)]
  }
  foreach kind {instance pin supply signal fill} {
    if {![llength $found($kind)]} continue
    puts $report ""
    puts $report "$kind in the notch:"
    foreach line [lrange $found($kind) 0 199] {
      puts $report "  $line"
    }
    if {[llength $found($kind)] > 200} {
      puts $report "  ... and [expr {[llength $found($kind)] - 200}] more"
    }
  }
  close $report
  foreach kind {instance pin supply signal fill} {
    puts "notch: $looked($kind) $kind shapes examined, [llength $found($kind)] inside"
  }
  if {$routed_nets == 0} {
    puts "notch: the database has no signal wires yet"
  }
  finish [expr {$total ? "FAIL" : "PASS"}] "$total objects"
} on error {message} {
  finish FAIL "error: [lindex [split $message \n] 0]"
}
