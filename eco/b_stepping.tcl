# B-stepping: timing ECO on the routed A database
utl::set_metrics_stage "eco_b__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] tile_edges.tcl]
# B_START names the start database and its constraints in the results folder: A's final database
# (6_0_b_start), or the routed B database of the round before (eco/b_rounds.sh).
load_design $::env(B_START).odb $::env(B_START).sdc
set_dont_use $::env(DONT_USE_CELLS)

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(B_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(B_SPEF)
}

set block [ord::get_db_block]
set db [ord::get_db]

# Frozen clock network
# Clock nets and the buffers between them are kept from repair, and from the router as far as it
# heeds the mark. Clock gates and flops stay free, because repair may buffer their inputs, and
# none can be resized: every ICG and scan flop is on the flow's dont-use list.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] $net }
}
if {![dict size $clock_nets]} {
  utl::error FLW 920 "ECO B: the database has no clock net"
}
set clock_drivers {}
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set tree 1
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm isInputSignal] && ($other eq "NULL" || [$other getSigType] ne "CLOCK")} { set tree 0 }
  }
  if {$tree} { dict set clock_drivers [$inst getName] $inst }
}
foreach object [concat [dict values $clock_nets] [dict values $clock_drivers]] {
  $object setDoNotTouch 1
}
utl::info FLW 921 "ECO B: [dict size $clock_nets] clock nets and [dict size $clock_drivers] clock buffers frozen"

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start of the incremental route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Threshold swaps against the transition limit
# An SLVT twin has the RVT cell's footprint and pins, so the swap moves nothing and keeps its
# wires. Drivers of nets over the limit are swapped first, and repair_design takes what remains.
proc ::eco_b_slow_drivers {} {
  set report [file join $::env(REPORTS_DIR) 6_eco_b_slew.rpt]
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set drivers {}
  foreach line $lines {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        dict set drivers [get_full_name [get_cells -of_objects $other]] 1
      }
    }
  }
  return [dict keys $drivers]
}
# Flops and clock gates are tree sinks, which the ECO keeps as they are (the flow's dont-use list).
proc ::eco_b_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set swapped 0
for {set round 0} {$round < 2} {incr round} {
  set count 0
  foreach name [::eco_b_slow_drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![string match *_ASAP7_75t_R $master]} continue
    set twin [$db findMaster [regsub {_R$} $master _SL]]
    if {$twin eq "NULL" || [::eco_b_dont_use [$twin getName]]} continue
    $inst swapMaster $twin
    incr count
  }
  incr swapped $count
  if {!$count} break
}
utl::info FLW 929 "ECO B: $swapped drivers of nets over the transition limit swapped to SLVT"

# Transition, then setup, then hold at both corners
# The flow's slew margin, since the reroute lengthens some wires after this repair
repair_design -slew_margin $::env(B_SLEW_MARGIN) -cap_margin $::env(B_SLEW_MARGIN)
# No gate cloning and no buffer removal: the ECO audit allows added buffers, resizing and threshold
# swaps only, and eco-b-13's setup repair cloned one OA21x2 (clone31318, five audit faults).
repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -setup_margin 0 -hold_margin $::env(B_HOLD_MARGIN)

# Legalization
# Only new cells and cells that changed width may move. Every other cell is locked.
set kept {}
set moving {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set old_master [$db findMaster [lindex [dict get $before $name] 0]]
    if {[$old_master getWidth] == [[$inst getMaster] getWidth]} {
      lappend kept $inst
      continue
    }
  }
  lappend moving $inst
}
# New cells keep one site free on each side. A resized cell gets no padding, so that it stays
# where it is whenever the free sites beside it take its new width.
set new_cells {}
foreach inst $moving {
  if {![dict exists $before [$inst getName]]} { lappend new_cells $inst }
}
foreach inst $kept { $inst setPlacementStatus LOCKED }
foreach inst $new_cells { dpl::set_padding_inst $inst 1 1 }
set result [catch {detailed_placement} message]
foreach inst $kept { $inst setPlacementStatus PLACED }
foreach inst $new_cells { dpl::set_padding_inst $inst 0 0 }
# The keep-out under the clock wires on M2 (eco/clock_keepout.py), if the start database has it,
# served this legalization only.
set keepouts 0
foreach blockage [$block getBlockages] {
  if {[odb::dbBoolProperty_find $blockage cabac_clock_keepout] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr keepouts
  }
}
utl::info FLW 932 "ECO B: $keepouts keep-out blockages under the clock wires on M2 removed after legalization"
if {$result} {
  utl::error FLW 922 "ECO B: detailed placement failed: $message"
}
check_placement -verbose

# What changed
set added 0
set resized 0
set vt_changed 0
set moved 0
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![dict exists $before $name]} {
    incr added
    set changed 1
  } else {
    lassign [dict get $before $name] old_name old_location
    set changed 0
    if {$old_name ne [$master getName]} {
      set old_master [$db findMaster $old_name]
      if {[$old_master getWidth] == [$master getWidth]} {
        incr vt_changed
      } else {
        incr resized
        set changed 1
      }
    }
    if {$old_location ne [$inst getLocation]} {
      incr moved
      set changed 1
    }
  }
  if {!$changed} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
  }
}
set limit [expr {int(0.02 * [dict size $before])}]
utl::info FLW 923 "ECO B: $added cells added, $resized resized, $vt_changed of like footprint swapped, $moved of [dict size $before] moved (at most $limit)"
if {$moved > $limit} {
  utl::error FLW 924 "ECO B: $moved cells moved, over 2% of the instances ($limit)"
}
foreach name [dict keys $dirty] {
  if {[dict exists $clock_nets $name]} {
    utl::error FLW 925 "ECO B: clock net $name has a changed or moved cell on it"
  }
}

# Wires to route again: nets of new and moved cells, and signal nets with a pin just over a router
# tile edge where the router will work
set count [eco_destroy_wires [dict values $dirty]]
utl::info FLW 926 "ECO B: $count nets of new or moved cells to route again"


if {[info exists ::env(B_REROUTE_SIGNALS)] && $::env(B_REROUTE_SIGNALS)} {
  # Fallback, should a pin still stop the router: every signal wire goes, the guides stay, and
  # only the frozen clock wires are loaded from the database.
  set signals {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} { lappend signals $net }
  }
  set count [eco_destroy_wires $signals]
  utl::info FLW 930 "ECO B: every signal wire removed, $count nets routed afresh"
} else {
  # The router rips wires up only in the tiles round its violations, and those lie along the new
  # wires: the search covers the pins' box of each changed net, widened by two router tiles.
  set region [eco_region [dict values $dirty] 14]
  set edge_nets [eco_tile_edge_nets $block 1 $region]
  foreach net $edge_nets { dict set dirty [$net getName] $net }
  set count [eco_destroy_wires $edge_nets]
  utl::info FLW 927 "ECO B: $count signal nets with a pin over a router tile edge near the changes, routed afresh"
}

# The marks are taken off again, so that the database carries none of the ECO's own settings.
foreach object [concat [dict values $clock_nets] [dict values $clock_drivers]] {
  $object setDoNotTouch 0
}

# Global routing of the changed nets; the guides are kept in the database for the routing
# session (eco/b_route.tcl), which may run more than once.
global_route -end_incremental

# The global route removes the wires of every net on a swapped cell too, though the pins stayed
# where they were (eco-b-4). Those nets are routed again, and so are the tile-edge nets near them.
if {!([info exists ::env(B_REROUTE_SIGNALS)] && $::env(B_REROUTE_SIGNALS))} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $dirty [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $net }
  }
  set count [eco_destroy_wires [eco_tile_edge_nets $block 1 [eco_region $unrouted 14]]]
  utl::info FLW 931 "ECO B: [llength $unrouted] nets of swapped cells lost their wires in the global route; $count tile-edge nets near them routed afresh"
}
orfs_write_db $::env(RESULTS_DIR)/6_0_b_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
