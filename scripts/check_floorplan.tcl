# Holds a placed cabac_top database and the flow settings to the floorplan and scan targets
# Usage: PLACED_ODB=build/cabac_top/.../3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow outline.tcl]

set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL $message"
}
proc note {message} {
  puts "     $message"
}

if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
  puts "FAIL no placed database (set PLACED_ODB)"
  exit 1
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

# Outline
set die [$block getDieArea]
if {abs([um [$die xMax]] - $die_width) > 0.001 || abs([um [$die yMax]] - $die_height) > 0.001} {
  fail "die is [um [$die xMax]] x [um [$die yMax]] um, the outline script gives $die_width x $die_height"
}
set notch_lx [expr {round($notch_x * $dbu)}]
set notch_ly [expr {round($notch_y * $dbu)}]
set core_notch_lx [expr {round($core_notch_x * $dbu)}]
set core_notch_ly [expr {round($core_notch_y * $dbu)}]
set l_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - ($core_ux - $core_notch_x) * ($core_uy - $core_notch_y)}]
note "die $die_width x $die_height um, notch $notch_width x $notch_height um, L-shaped core $l_area um2"

proc in_notch {box lx ly} {
  return [expr {[$box xMax] > $lx && [$box yMax] > $ly}]
}

# Rows
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  if {[in_notch $box $core_notch_lx $core_notch_ly] && [$box yMin] >= $core_notch_ly} {
    fail "row [$row getName] lies in the notch"
  }
  if {[um [$box dx]] < 14.0} {
    fail "row [$row getName] is [um [$box dx]] um long, under 14 um"
  }
}

# Utilization and density
# Global placement is not legal, and cells may still overlap the notch's hard blockage there
# (PLACEMENT_LEGAL=0, as in CI). They are counted, and the blockage itself is checked below. The
# detailed placement of the full flow is held to the notch by flow/place_check.tcl and check-notch.
set legal [expr {![info exists ::env(PLACEMENT_LEGAL)] || $::env(PLACEMENT_LEGAL)}]
set unlegalized_in_notch 0
set cell_area 0
set macro_area 0
set cells {}
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[in_notch $box $notch_lx $notch_ly]} {
    if {$legal} {
      fail "[$inst getName] lies in the notch"
    } else {
      incr unlegalized_in_notch
    }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr instances
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
note [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
note [format "SLVT %.1f%% of %d cells (counted by master name, not held here)" [expr {$instances ? 100.0 * $slvt / $instances : 0}] $instances]

# No bin of 10.8 um placed above 70%, the room left for the B-stepping's repair
set bin [expr {round(10.8 * $dbu)}]
array set used {}
array set free {}
foreach box $cells {
  lassign $box x_low y_low x_high y_high
  set key [expr {($x_low + $x_high) / 2 / $bin}],[expr {($y_low + $y_high) / 2 / $bin}]
  set area [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
  set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
    set overlap [expr {min([$box xMax], ($column + 1) * $bin) - max([$box xMin], $column * $bin)}]
    set key $column,[expr {int(([$box yMin] + [$box yMax]) / 2 / $bin)}]
    set free($key) [expr {[info exists free($key)] ? $free($key) + double($overlap) * [$box dy] : double($overlap) * [$box dy]}]
  }
}
set densest 0
foreach key [array names used] {
  if {![info exists free($key)] || $free($key) < 0.25 * $bin * $bin} continue
  set density [expr {100.0 * $used($key) / $free($key)}]
  if {$density > $densest} {
    set densest $density
    set densest_key $key
  }
}
note [format "densest 10.8 um bin %.0f%% of its rows" $densest]
if {$densest > 70.0} {
  lassign [split $densest_key ,] column row
  fail [format "bin at (%.1f, %.1f) um is placed at %.0f%%, over 70%%" [um [expr {$column * $bin}]] [um [expr {$row * $bin}]] $densest]
}

# Keep-outs
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_lx && [$box yMin] <= $notch_ly && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend notch_layers [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $notch_layers} {
    fail "the notch is open on [$layer getName]"
  }
}
set hard_notch 0
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend soft $box
  } elseif {[$box xMin] <= $notch_lx && [$box yMin] <= $notch_ly} {
    set hard_notch 1
  }
}
if {!$hard_notch} {
  fail "the notch has no placement blockage"
}
if {!$legal} {
  note "$unlegalized_in_notch cells of the unlegalized global placement overlap the notch, under its hard blockage"
}
proc covered {x_low y_low x_high y_high boxes} {
  foreach box $boxes {
    if {[$box xMin] <= $x_low && [$box yMin] <= $y_low && [$box xMax] >= $x_high && [$box yMax] >= $y_high} {
      return 1
    }
  }
  return 0
}

# Macros: flush with the core boundary, pins facing open core, keep-outs at the pin edge
set core_lx_dbu [expr {round($core_lx * $dbu)}]
set core_ly_dbu [expr {round($core_ly * $dbu)}]
set core_ux_dbu [expr {round($core_ux * $dbu)}]
set core_uy_dbu [expr {round($core_uy * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
note "[llength $macros] macros"
set reach [expr {round(14.0 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box yMin] == $core_ly_dbu} {
    set edge south
  } elseif {[$box yMax] == $core_uy_dbu} {
    set edge north
  } elseif {[$box yMax] == $core_notch_ly && [$box xMin] >= $core_notch_lx} {
    set edge notch
  } else {
    fail "$name stands on no core edge"
    continue
  }
  if {($edge eq "south" && $orient ni {R0 MY}) || ($edge ne "south" && $orient ni {MX R180})} {
    fail "$name has orientation $orient on the $edge edge"
  }
  if {$orient in {R0 MX}} {
    set face_low [expr {[$box xMin] - $reach}]
    set face_high [$box xMin]
  } else {
    set face_low [$box xMax]
    set face_high [expr {[$box xMax] + $reach}]
  }
  if {$face_low < $core_lx_dbu || $face_high > $core_ux_dbu ||
      ($face_high > $core_notch_lx && [$box yMax] > $core_notch_ly)} {
    fail "$name faces its pins to the core boundary"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $face_high && [$other_box xMax] > $face_low &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "$name faces its pins to [$other getName]"
    }
  }
  set strip [expr {round(4.32 * $dbu)}]
  if {$orient in {R0 MX}} {
    set strip_covered [covered [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax] $soft]
  } else {
    set strip_covered [covered [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax] $soft]
  }
  if {!$strip_covered} {
    fail "$name has no soft keep-out at its pin edge"
  }
}

# Channels between macros, up to two channel widths (32.6 um), are under soft blockages
foreach left $macros {
  set left_box [$left getBBox]
  set nearest {}
  foreach right $macros {
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    set low [expr {max([$left_box yMin], [$right_box yMin])}]
    set high [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$right ne $left && $gap >= 0 && $high > $low && ($nearest eq {} || $gap < [lindex $nearest 0])} {
      set nearest [list $gap $low [$right_box xMin] $high [$right getName]]
    }
  }
  if {$nearest eq {} || [lindex $nearest 0] == 0} continue
  lassign $nearest gap low right_x high right_name
  if {[um $gap] < 14.0} {
    fail "[$left getName] and $right_name are [um $gap] um apart, neither abutting nor a channel"
  } elseif {[um $gap] <= 32.6 && ![covered [$left_box xMax] $low $right_x $high $soft]} {
    fail "channel between [$left getName] and $right_name has no soft blockage"
  }
}

# Pins by group and edge
set groups {
  {syn0_* west} {syn1_* west} {nal0_* east} {nal1_* east}
  {axil_* north} {irq north} {clk_ctrl north} {rst_ctrl_n north}
  {clk_core south} {rst_core_n south} {scan_en south} {test_mode south} {scan_in* south} {scan_out* south}
}
array set extent {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set side ""
  foreach group $groups {
    lassign $group pattern wanted
    if {[string match $pattern $name]} {
      set side $wanted
      set group_name $pattern
      break
    }
  }
  if {$side eq ""} {
    fail "port $name belongs to no pin group"
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  switch $side {
    west { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}] }
    east { set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $notch_ly && $layer eq "M4"}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $notch_lx && $layer eq "M5"}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}] }
  }
  if {!$ok} {
    fail "port $name is not on the $side edge in its place ([um [$box xMin]], [um [$box yMin]] on $layer)"
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[info exists extent($group_name)]} {
    lassign $extent($group_name) low high
    set extent($group_name) [list [expr {min($low, $middle)}] [expr {max($high, $middle)}]]
  } else {
    set extent($group_name) [list $middle $middle]
  }
}
foreach {lower upper} {syn0_* syn1_* nal0_* nal1_*} {
  if {[info exists extent($lower)] && [info exists extent($upper)] &&
      [lindex $extent($lower) 1] >= [lindex $extent($upper) 0]} {
    fail "$lower pins are not all below the $upper pins"
  }
}

# Routing layers in the flow settings
set config [open [file join $root flow config.mk]]
set settings [read $config]
close $config
foreach {variable wanted} {MIN_ROUTING_LAYER {M1 M2} MAX_ROUTING_LAYER {M7}} {
  if {![regexp -line "^export $variable = (\\S+)\$" $settings -> value] || $value ni $wanted} {
    fail "flow setting $variable is not one of $wanted"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        fail "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
}

# Scan chains
# Each chain runs from scan_in[k] through SI and QN to scan_out[k]. Before stitching no scan_in port
# reaches a scan input, and then only the swap is checked.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    fail "[$inst getName] ($master) is no scan flop"
  }
}
foreach flop $scan_flops {
  set enable [[$flop findITerm SE] getNet]
  if {$enable eq "NULL"} {
    fail "[$flop getName] has no scan enable"
  }
}
note "[llength $scan_flops] scan flops"

proc clock_root {iterm} {
  # Walks the clock net back through buffers, inverters and clock gates to a port.
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs and scan_out ports reachable from a net through buffers and inverters
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    set current [lindex $nets $index]
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found $port
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set stitched 0
for {set k 0} {[$block findBTerm scan_in\[$k\]] ne "NULL"} {incr k} {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  if {$net ne "NULL" && [llength [scan_successors $net]] > 0} {
    incr stitched
  }
}
if {$stitched == 0} {
  note "scan chains not stitched yet: chain length and clock checks wait for stitching"
} else {
  set on_chain 0
  for {set k 0} {[$block findBTerm scan_in\[$k\]] ne "NULL"} {incr k} {
    set found [scan_successors [[$block findBTerm scan_in\[$k\]] getNet]]
    set length 0
    set clocks {}
    set ending ""
    while {[llength $found] == 1 && $length <= [llength $scan_flops]} {
      set next [lindex $found 0]
      if {[string match scan_out* [$next getName]]} {
        set ending [$next getName]
        break
      }
      incr length
      dict set clocks [clock_root [$next findITerm CLK]] 1
      set found [scan_successors [[$next findITerm QN] getNet]]
    }
    incr on_chain $length
    if {$ending ne "scan_out\[$k\]"} {
      fail "chain $k does not end on scan_out\[$k\] alone"
    }
    if {$length > 600} {
      fail "chain $k has $length flops, over 600"
    }
    if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ni {clk_core clk_ctrl}} {
      fail "chain $k mixes or loses its clock: [dict keys $clocks]"
    }
    note "chain $k: $length flops on [dict keys $clocks]"
  }
  if {$on_chain != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - $on_chain}] scan flops are on no chain"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures])"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
