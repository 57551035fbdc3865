# ECO on the routed database: clock-tree drive, the test_mode net and the last hold misses
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. eco tile_edges.tcl]
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Constraints and parasitics
# ORFS's written SDC holds test_mode by case analysis, so repair never buffered its fanout. Here it
# is free, with its at-speed setup out of repair as for scan_en, so that its net meets the slew limit.
set ::clock_tree_built 1
read_sdc $::env(CABAC_SDC)
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]

# Cells as they stand, so that only new and resized ones move in legalization
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start of the incremental route
# The start is the routed database before fill, so no filler has to be removed here.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Clock-tree drive
# The SRAM clock buffers drive one or two 25 fF pins through a short wire, and the first delay
# buffer of clk_ctrl drives the wire to the tree's root: both left slews over 80 ps at SS.
proc ::eco_swap {inst_name master_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "ECO: $inst_name is missing"
  }
  set master [[ord::get_db] findMaster $master_name]
  utl::info FLW 902 "ECO: $inst_name [[$inst getMaster] getName] -> $master_name"
  $inst swapMaster $master
  return $inst
}
set count 0
foreach inst [$block getInsts] {
  if {[string match cabac_sram_clkbuf_* [$inst getName]]} {
    ::eco_swap [$inst getName] BUFx16f_ASAP7_75t_R
    incr count
  }
}
if {!$count} {
  utl::error FLW 913 "ECO: no SRAM clock buffer (cabac_sram_clkbuf_*) in the database"
}
::eco_swap cabac_clk_ctrl_delay_0 BUFx12f_ASAP7_75t_R

# Tree buffers whose loads still see more than 75 ps at SS take the next size up.
proc ::eco_clock_pins_over {limit} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}
set bigger {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
for {set round 0} {$round < 3} {incr round} {
  set drivers [::eco_clock_pins_over 75]
  if {![llength $drivers]} break
  foreach name $drivers {
    set master [[[$block findInst $name] getMaster] getName]
    if {![dict exists $bigger $master]} {
      utl::warn FLW 903 "ECO: $name ($master) drives a clock pin over 75 ps and has no larger size here"
      continue
    }
    ::eco_swap $name [dict get $bigger $master]
  }
}

# Slew, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalization moves only new and resized cells.
set kept {}
set moving {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    lappend kept $inst
  } else {
    lappend moving $inst
  }
}
utl::info FLW 905 "ECO: [llength $moving] new or resized cells, [llength $kept] cells held in place"
# New and resized cells keep one site free on each side, away from the old pins whose wires stay.
foreach inst $kept { $inst setPlacementStatus LOCKED }
foreach inst $moving { dpl::set_padding_inst $inst 1 1 }
set result [catch {detailed_placement} message]
foreach inst $kept { $inst setPlacementStatus PLACED }
foreach inst $moving { dpl::set_padding_inst $inst 0 0 }
if {$result} {
  utl::error FLW 904 "ECO: detailed placement failed: $message"
}
check_placement -verbose
set moved 0
foreach inst [concat $kept $moving] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
utl::info FLW 912 "ECO: $moved of [dict size $before] cells moved"

# Wires of every net on a new, resized or moved cell are routed again, and so are those of the
# nets that a router tile barely touches (eco/tile_edges.tcl).
set dirty {}
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
  }
}
set count [eco_destroy_wires [dict values $dirty]]
utl::info FLW 906 "ECO: $count nets of new, resized or moved cells to route again"
set count [eco_destroy_wires [eco_tile_edge_nets $block]]
utl::info FLW 911 "ECO: $count nets with a pin over a router tile edge, routed afresh"

# Rerouting
global_route -end_incremental
set additional_args ""
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# A second detailed_route in one session reuses the router's first copy of the design, so a retry
# here would meet the same wires. A pin still without access point stops the stage with its name.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$additional_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
