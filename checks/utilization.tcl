# Utilization check: the L-shaped core's cell area and its densest 10 um bin

set root [file normalize [file join [file dirname [info script]] ..]]
set name utilization
set limit 70.0%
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
  set square [expr {double($dbu) * $dbu}]

  set die [$block getDieArea]
  if {[$die xMax] != round($die_width * $dbu) || [$die yMax] != round($die_height * $dbu)} {
    finish FAIL "die [$die xMax] x [$die yMax] dbu differs from the outline script's $die_width x $die_height um"
  }
  set l_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - ($core_ux - $core_notch_x) * ($core_uy - $core_notch_y)}]

  # Bins of 10 um from the die origin
  set bin [expr {round(10.0 * $dbu)}]
  set columns [expr {([$die xMax] + $bin - 1) / $bin}]
  set bin_rows [expr {([$die yMax] + $bin - 1) / $bin}]
  proc spread {grid x_low y_low x_high y_high} {
    upvar #0 $grid cells bin bin columns columns bin_rows bin_rows
    for {set row [expr {max(0, $y_low / $bin)}]} {$row < $bin_rows && $row * $bin < $y_high} {incr row} {
      set dy [expr {min($y_high, ($row + 1) * $bin) - max($y_low, $row * $bin)}]
      if {$dy <= 0} continue
      for {set column [expr {max(0, $x_low / $bin)}]} {$column < $columns && $column * $bin < $x_high} {incr column} {
        set dx [expr {min($x_high, ($column + 1) * $bin) - max($x_low, $column * $bin)}]
        if {$dx <= 0} continue
        set key $column,$row
        set cells($key) [expr {[info exists cells($key)] ? $cells($key) + double($dx) * $dy : double($dx) * $dy}]
      }
    }
  }

  # Free area: the rows, which leave out the notch, the core margin and the macros with their
  # halo, less any hard placement blockage over them
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach first $hard {
    foreach second $hard {
      if {$first eq $second} continue
      lassign $first ax0 ay0 ax1 ay1
      lassign $second bx0 by0 bx1 by1
      if {$ax1 > $bx0 && $bx1 > $ax0 && $ay1 > $by0 && $by1 > $ay0} {
        finish FAIL "hard placement blockages overlap, so the free area is not decided"
      }
    }
  }
  array set free {}
  array set blocked {}
  set row_area 0.0
  set blocked_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    spread free [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    foreach blockage $hard {
      lassign $blockage x0 y0 x1 y1
      set x0 [expr {max($x0, [$box xMin])}]
      set y0 [expr {max($y0, [$box yMin])}]
      set x1 [expr {min($x1, [$box xMax])}]
      set y1 [expr {min($y1, [$box yMax])}]
      if {$x1 > $x0 && $y1 > $y0} {
        spread blocked $x0 $y0 $x1 $y1
        set blocked_area [expr {$blocked_area + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
  set free_area [expr {($row_area - $blocked_area) / $square}]
  if {$free_area <= 0} {
    finish FAIL "no rows in $odb_file"
  }

  # Cells, with taps apart and fill and decap left out
  array set used {}
  foreach kind {logic tap fill macro} {
    set area($kind) 0.0
    set count($kind) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
      set kind tap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $cell] || [string match DECAP* $cell]} {
      set kind fill
    } else {
      set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $square}]
    if {$kind in {logic tap}} {
      if {![$inst isPlaced]} {
        finish FAIL "[$inst getName] is not placed"
      }
      spread used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # Densest bin
  # Bins with less than a quarter of their area free (slivers beside macros and the core edge)
  # are listed but not held to the limit: a single cell would put them over it.
  set densest 0.0
  set densest_key ""
  set sliver_densest 0.0
  set slivers 0
  set over {}
  set minimum_free [expr {0.25 * $bin * $bin}]
  foreach key [array names free] {
    set room [expr {$free($key) - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
    set filled [expr {[info exists used($key)] ? $used($key) : 0.0}]
    if {$room <= 0} continue
    set density [expr {100.0 * $filled / $room}]
    if {$room < $minimum_free} {
      incr slivers
      set sliver_densest [expr {max($sliver_densest, $density)}]
      continue
    }
    if {$density > 70.0} {
      lappend over [list $density $key]
    }
    if {$density > $densest} {
      set densest $density
      set densest_key $key
    }
  }
  foreach key [array names used] {
    if {![info exists free($key)]} {
      finish FAIL "cells lie in bin $key, which has no rows"
    }
  }

  set logic_share [expr {100.0 * $area(logic) / $free_area}]
  set placed_share [expr {100.0 * ($area(logic) + $area(tap)) / $free_area}]
  set start_share [expr {100.0 * ($area(logic) + $area(tap) + $area(macro)) / $l_area}]
  set report [open [file join $out_dir utilization.rpt] w]
  puts $report "Utilization check of $odb_file"
  puts $report ""
  puts $report [format "%-44s %10.1f um2" "L-shaped core" $l_area]
  puts $report [format "%-44s %10.1f um2" "macros ($count(macro))" $area(macro)]
  puts $report [format "%-44s %10.1f um2" "macro halos and row ends" [expr {$l_area - $area(macro) - $row_area / $square}]]
  puts $report [format "%-44s %10.1f um2" "hard placement blockage over rows" [expr {$blocked_area / $square}]]
  puts $report [format "%-44s %10.1f um2" "free area (rows, less blockages)" $free_area]
  puts $report [format "%-44s %10.1f um2" "standard cells ($count(logic), no fill or tap)" $area(logic)]
  puts $report [format "%-44s %10.1f um2" "tap cells ($count(tap))" $area(tap)]
  puts $report [format "%-44s %10.1f um2" "fill and decap cells ($count(fill), left out)" $area(fill)]
  puts $report ""
  puts $report [format "standard cells over the free area:           %5.1f%%" $logic_share]
  puts $report [format "standard and tap cells over the free area:   %5.1f%%" $placed_share]
  puts $report [format "cells, taps and macros over the L-shaped core: %5.1f%%" $start_share]
  puts $report ""
  if {$densest_key ne ""} {
    lassign [split $densest_key ,] column row
    puts $report [format "densest 10 um bin: %.1f%% at (%.0f, %.0f) um (limit %s)" $densest [expr {$column * $bin / double($dbu)}] [expr {$row * $bin / double($dbu)}] $limit]
  }
  puts $report [format "%d bins over the limit. %d sliver bins with under 25%% free, densest %.1f%%, are not held to it." [llength $over] $slivers $sliver_densest]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 49] {
    lassign $entry density key
    lassign [split $key ,] column row
    puts $report [format "  bin at (%.0f, %.0f) um: %.1f%%" [expr {$column * $bin / double($dbu)}] [expr {$row * $bin / double($dbu)}] $density]
  }
  close $report

  puts [format "utilization: standard cells %.1f%% of the free area (%.1f%% with taps), %.1f%% of the L-shaped core with macros" $logic_share $placed_share $start_share]
  puts [format "utilization: densest 10 um bin %.1f%%, %d bins over %s, %d sliver bins left out" $densest [llength $over] $limit $slivers]
  finish [expr {[llength $over] ? "FAIL" : "PASS"}] [format %.1f%% $densest]
} on error {message} {
  finish FAIL "error: [lindex [split $message \n] 0]"
}
