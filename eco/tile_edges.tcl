# Wire removal shared by the ECO scripts

proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Routed nets with a pin that a router tile barely touches
# The detailed router works in tiles of 7 GCells, shifted by 0, 2 and 5 GCells in turn from one
# pass to the next. A pin that reaches less than a via's width (M1 width) over a tile edge, with
# its access points on the far side, belongs to the near tile too. When that tile rips up the net
# of such a pin on a wire that the database brought in, it finds no access point there and stops
# with DRT-1231, though the net itself was not changed (route-1's database, pass 0 and pass 2).
# Nets that the router routes afresh have not stopped so, which is why these lose their wires.
proc eco_tile_edge_nets {block {skip_clocks 0} {region ""}} {
  set sliver [[[ord::get_db_tech] findLayer M1] getWidth]
  set grid [$block getGCellGrid]
  set edges {}
  foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    set cuts {}
    for {set index 1} {$index < [llength $lines]} {incr index} {
      if {$index % 7 in {0 2 5}} { lappend cuts [lindex $lines $index] }
    }
    dict set edges $axis $cuts
  }

  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {$skip_clocks && [$net getSigType] eq "CLOCK"} continue
      set x_low 1e12; set x_high -1e12; set y_low 1e12; set y_high -1e12
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          set x0 [$shape xMin]; set x1 [$shape xMax]
          set y0 [$shape yMin]; set y1 [$shape yMax]
          # Flipped cells mirror their pins within their own box.
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          set x_low [expr {min($x_low, [$box xMin] + $x0)}]
          set x_high [expr {max($x_high, [$box xMin] + $x1)}]
          set y_low [expr {min($y_low, [$box yMin] + $y0)}]
          set y_high [expr {max($y_high, [$box yMin] + $y1)}]
        }
      }
      if {$region ne "" && ![dict exists $region [eco_gcell_key $grid [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]]} continue
      foreach axis {x y} low [list $x_low $y_low] high [list $x_high $y_high] {
        foreach cut [dict get $edges $axis] {
          if {$cut > $low && $cut < $high && min($cut - $low, $high - $cut) < $sliver} {
            dict set found [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $found]
}

# GCell of a point, as "column,row"
proc eco_gcell_key {grid x y} {
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set column [expr {($x - [lindex $xs 0]) / ([lindex $xs 1] - [lindex $xs 0])}]
  set row [expr {($y - [lindex $ys 0]) / ([lindex $ys 1] - [lindex $ys 0])}]
  return "$column,$row"
}

# GCells round a set of nets: each net's box of pins, widened by a margin in GCells
proc eco_region {nets margin} {
  set grid [[ord::get_db_block] getGCellGrid]
  set region {}
  foreach net $nets {
    set x_low 1e12; set x_high -1e12; set y_low 1e12; set y_high -1e12
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
    if {$x_low > $x_high} continue
    lassign [split [eco_gcell_key $grid $x_low $y_low] ,] c0 r0
    lassign [split [eco_gcell_key $grid $x_high $y_high] ,] c1 r1
    for {set c [expr {$c0 - $margin}]} {$c <= $c1 + $margin} {incr c} {
      for {set r [expr {$r0 - $margin}]} {$r <= $r1 + $margin} {incr r} {
        dict set region "$c,$r" 1
      }
    }
  }
  # An empty region would mean no filter at all, so it holds one key outside the grid.
  if {![dict size $region]} { dict set region none 1 }
  return $region
}

# Routed nets with a pin that crosses a router tile edge while every preferred access point of
# the pin lies on one side of it
# The router's worker on the other side then holds part of the pin but none of its access points,
# and if it rips up the net it stops with DRT-1231. The sliver rule above catches the pins that
# reach only a hair over an edge; with the clock nets held, eco-b-12 stopped in pass 2 at pins that
# reach 32 and more dbu over it (the scan enable of a flop whose pin spans 1 um on M2, a flop's D),
# both found by this rule on pin access of the held database. Run after pin_access.
proc eco_access_edge_nets {block} {
  set grid [$block getGCellGrid]
  set edges {}
  foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    set cuts {}
    for {set index 1} {$index < [llength $lines]} {incr index} {
      if {$index % 7 in {0 2 5}} { lappend cuts [lindex $lines $index] }
    }
    dict set edges $axis $cuts
  }
  set found {}
  set pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      utl::error FLW 945 "ECO B: [$inst getName] has orientation $orient, which the access check does not take"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      set points {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] x y
        if {$orient in {MY R180}} { set x [expr {$width - $x}] }
        if {$orient in {MX R180}} { set y [expr {$height - $y}] }
        lappend points [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
      }
      if {![llength $points]} {
        utl::error FLW 946 "ECO B: [$inst getName]/[[$iterm getMTerm] getName] has no preferred access point after pin access"
      }
      set x_low 1e12; set x_high -1e12; set y_low 1e12; set y_high -1e12
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          set x0 [$shape xMin]; set x1 [$shape xMax]
          set y0 [$shape yMin]; set y1 [$shape yMax]
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          set x_low [expr {min($x_low, [$box xMin] + $x0)}]
          set x_high [expr {max($x_high, [$box xMin] + $x1)}]
          set y_low [expr {min($y_low, [$box yMin] + $y0)}]
          set y_high [expr {max($y_high, [$box yMin] + $y1)}]
        }
      }
      set hit 0
      foreach axis {x y} low [list $x_low $y_low] high [list $x_high $y_high] index {0 1} {
        foreach cut [dict get $edges $axis] {
          if {$cut <= $low || $cut >= $high} continue
          set below 0; set above 0
          foreach point $points {
            if {[lindex $point $index] < $cut} { incr below } elseif {[lindex $point $index] > $cut} { incr above }
          }
          if {!$below || !$above} { set hit 1 }
        }
      }
      if {$hit} {
        incr pins
        dict set found [$net getName] $net
      }
    }
  }
  utl::info FLW 947 "ECO B: $pins pins on [dict size $found] routed nets cross a router tile edge with their access points on one side"
  return [dict values $found]
}

# The access points that pin access stored: every instance pin's preferred ones and each cell
# pin's sets. With them left in a database whose clock nets are special, the router crashes as it
# writes its own (eco/clock_hold.py).
proc eco_clear_access_points {block} {
  set top -1
  foreach inst [$block getInsts] { set top [expr {max($top, [$inst getPinAccessIdx])}] }
  foreach iterm [$block getITerms] { $iterm clearPrefAccessPoints }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index <= $top} {incr index} { $mpin clearPinAccess $index }
        }
      }
    }
  }
  foreach iterm [$block getITerms] {
    if {[llength [$iterm getPrefAccessPoints]]} {
      utl::error FLW 948 "ECO B: [[$iterm getInst] getName] kept its access points"
    }
  }
}
