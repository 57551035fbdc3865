# A-stepping ECO on the routed database: the last setup misses, by threshold swaps only
#
# An SLVT or LVT twin of an ASAP7 cell has the RVT cell's footprint and pins, so a swap needs no
# new wire. This session only chooses the swaps and writes them out (ECO_SWAPS): the resizer's
# swaps, made while the global router watches the database, remove the wires of every net on the
# swapped cell. flow/eco_apply.py makes the same swaps on the routed database and checks that
# every wire stays.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_start.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Timing as sign-off judges the functional mode, on the routed database's extracted wires
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set db [ord::get_db]

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc ::eco_figures {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [expr {[sta::worst_slack -max -corner $corner]}] [expr {[sta::worst_slack -min -corner $corner]}]
  }
  return $figures
}
lassign [::eco_figures] setup_slow hold_slow setup_fast hold_fast
utl::info FLW 901 [format "ECO: before, setup %.2f ps at slow (TNS %.1f ps), hold %.2f ps at slow and %.2f ps at fast" \
  $setup_slow [sta::total_negative_slack -max -corner slow] $hold_slow $hold_fast]

# The resizer's master swaps report to the global router, which has to be started for that.
# Nothing is rerouted: no wire changes, so the incremental route is never ended.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Threshold swaps alone, to a margin over the limit for the rest of the sign-off's reading
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN)

lassign [::eco_figures] new_setup_slow new_hold_slow new_setup_fast new_hold_fast
utl::info FLW 902 [format "ECO: after, setup %.2f ps at slow (TNS %.1f ps), hold %.2f ps at slow and %.2f ps at fast" \
  $new_setup_slow [sta::total_negative_slack -max -corner slow] $new_hold_slow $new_hold_fast]

# What changed: masters of the same footprint, and nothing else
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 903 "ECO: $name was added; this stage only swaps thresholds"
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    utl::error FLW 904 "ECO: $name moved"
  }
  set master [$inst getMaster]
  if {$old_master eq [$master getName]} continue
  set old [$db findMaster $old_master]
  if {[regsub {_(R|L|SL)$} $old_master {}] ne [regsub {_(R|L|SL)$} [$master getName] {}]
      || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 905 "ECO: $name changed from $old_master to [$master getName], not a threshold twin"
  }
  utl::info FLW 906 "ECO: $name $old_master -> [$master getName]"
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 907 "ECO: [expr {[dict size $before] - [llength [$block getInsts]]}] cells were removed"
}
utl::info FLW 908 "ECO: $swapped cells swapped in threshold, none moved or added"

# A faster cell shortens hold paths too: the stage fails rather than trade hold for setup.
if {$new_setup_slow < 0} {
  utl::error FLW 909 [format "ECO: setup still misses at slow (%.2f ps)" $new_setup_slow]
}
foreach corner {slow fast} old [list $hold_slow $hold_fast] new [list $new_hold_slow $new_hold_fast] {
  if {$new < min($old, 0.0)} {
    utl::error FLW 910 [format "ECO: hold at %s fell from %.2f to %.2f ps" $corner $old $new]
  }
}

set stream [open $::env(ECO_SWAPS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before $name] 0] ne $master} { puts $stream "$name $master" }
}
close $stream
