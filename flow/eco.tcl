# ECO on the routed database: clock-tree drive, the test_mode net and the last hold misses
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc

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
set changed {}

# Cells as they stand, so that only new and resized ones move in legalization
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Start of the incremental route
remove_fillers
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
foreach inst [$block getInsts] {
  if {[string match cabac_sram_clkbuf_* [$inst getName]]} {
    lappend changed [::eco_swap [$inst getName] BUFx16f_ASAP7_75t_R]
  }
}
lappend changed [::eco_swap cabac_clk_ctrl_delay_0 BUFx12f_ASAP7_75t_R]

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
    lappend changed [::eco_swap $name [dict get $bigger $master]]
  }
}

# Slew, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN)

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
# A new cell abutting an old one can leave the old one's pin without an access point (DRT-1231),
# so new and resized cells keep one site free on each side.
foreach inst $kept { $inst setPlacementStatus LOCKED }
foreach inst $moving { dpl::set_padding_inst $inst 1 1 }
set result [catch {detailed_placement} message]
foreach inst $kept { $inst setPlacementStatus PLACED }
foreach inst $moving { dpl::set_padding_inst $inst 0 0 }
if {$result} {
  utl::error FLW 904 "ECO: detailed placement failed: $message"
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell, or on a cell beside one, are routed again.
# A pin beside a moved cell can lose its access point while its old wire stays (DRT-1231).
set dbu [$block getDbUnitsPerMicron]
set bucket_width [expr {5 * $dbu}]
set buckets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend buckets [expr {[$box xMin] / $bucket_width}],[$box yMin] $inst
}
set touched {}
set margin [expr {$dbu / 2}]
foreach inst $moving {
  set box [$inst getBBox]
  dict set touched [$inst getName] $inst
  set column [expr {[$box xMin] / $bucket_width}]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  foreach dx {-1 0 1} {
    foreach dy [list -$row_height 0 $row_height] {
      set key [expr {$column + $dx}],[expr {[$box yMin] + $dy}]
      if {![dict exists $buckets $key]} continue
      foreach other [dict get $buckets $key] {
        set other_box [$other getBBox]
        if {[$other_box xMax] + $margin < [$box xMin] || [$other_box xMin] - $margin > [$box xMax]} continue
        dict set touched [$other getName] $other
      }
    }
  }
}
proc ::eco_destroy_wires {instances} {
  set dirty {}
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict size $dirty]
}
set count [::eco_destroy_wires [dict values $touched]]
utl::info FLW 906 "ECO: [llength $moving] cells moved or new, [dict size $touched] with their neighbours, $count nets to route again"

# Rerouting
global_route -end_incremental
set additional_args ""
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# A pin that still has no access point has its net's wire taken out, and the router starts again.
for {set attempt 0} {$attempt < 4} {incr attempt} {
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$additional_args} message]
  if {!$failed} break
  # The error carries only its code, so the pin is read from this stage's log.
  set log_text ""
  catch {
    set log [open $::env(LOG_DIR)/6_0_eco.log]
    set log_text [read $log]
    close $log
  }
  set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} "$message\n$log_text"]
  if {![llength $found]} {
    utl::error FLW 907 "ECO: detailed routing failed: $message"
  }
  lassign [lrange $found end-2 end] -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 908 "ECO: $inst_name from the router's message is not in the database"
  }
  utl::warn FLW 909 "ECO: $inst_name/$pin_name has no access point; its nets are routed again"
  ::eco_destroy_wires [list $inst]
}
if {$failed} {
  utl::error FLW 910 "ECO: detailed routing still failed after $attempt attempts: $message"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
