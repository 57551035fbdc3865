# B-stepping: the signal nets beside held clock wires routed again, away from the rule's places
#
# The held route does not see the corner spacing between a signal net and a clock net's special
# wiring, and sees it against the obstruction copies that the hold now makes of it; what is left
# is listed by eco/b_drc.tcl. This session takes the held, routed database again (B_ROUTE_IN), and for
# each violation that eco/b_drc.tcl listed (B_DRC_LIST) puts a routing blockage on the violation's
# place and layer and removes the signal net's wire; the router routes those nets again and keeps
# its spacing to the blockages, which are then removed.
#
# A violation's box lies between the two corners, 18 nm across the tracks. Above M2 its blockage
# reaches one track further on both sides across the tracks: in eco-b-14's first pass, a blockage
# on the box alone moved 21 of the 326 violations one track over, to the clock wire's other side.
# On M2, where the cells' pins are reached, the blockage is the box alone: widened by two tracks,
# three M2 blockages lay over a pin's access and the repair ended with 3 shorts (eco-b-14, second
# pass, third attempt).
#
# Nets with a pin across a router tile edge whose access points lie on one side (eco/tile_edges.tcl)
# are routed afresh where such a pin lies within B_DRC_MARGIN GCells of a violation. The first pass
# of eco-b-14 took every such net within one router tile of the repaired nets' pins (27,800 nets),
# and their new wires made 160 new violations beside clock wires. Fill stays where it is. It writes
# B_ROUTE_OUT, which eco/b_rounds.sh releases and checks again.
utl::set_metrics_stage "eco_b_drc_repair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] tile_edges.tcl]
load_design $::env(B_ROUTE_IN) 6_1_fill.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set retry {}
if {[file exists $::env(B_RETRY_PINS)]} {
  set stream [open $::env(B_RETRY_PINS)]
  foreach pin [split [read $stream] "\n"] {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 950 "ECO B repair: pin $pin of an earlier attempt is not in the database"
    }
    lappend retry [$iterm getNet]
  }
  close $stream
}

set stream [open $::env(B_DRC_LIST)]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set nets {}
set blockages {}
set places {}
foreach line $lines {
  lassign [split $line "\t"] type layer_name place signal clock
  set layer [$tech findLayer $layer_name]
  set net [$block findNet $signal]
  set clock_net [$block findNet $clock]
  if {$layer eq "NULL" || $net eq "NULL" || $clock_net eq "NULL" || [llength $place] != 4} {
    utl::error FLW 951 "ECO B repair: line not read: $line"
  }
  if {![$clock_net isSpecial] || [$net isSpecial]} {
    utl::error FLW 952 "ECO B repair: $clock is not held or $signal is special: the input is not the held database"
  }
  lassign $place x0 y0 x1 y1
  # A marker of a corner can be a line; the blockage gets one database unit at least each way.
  if {$x1 <= $x0} { incr x1 }
  if {$y1 <= $y0} { incr y1 }
  if {$layer_name eq "M2"} {
  } elseif {$x1 - $x0 >= $y1 - $y0} {
    set pitch [$layer getPitchX]
    set x0 [expr {$x0 - $pitch}]
    set x1 [expr {$x1 + $pitch}]
  } else {
    set pitch [$layer getPitchY]
    set y0 [expr {$y0 - $pitch}]
    set y1 [expr {$y1 + $pitch}]
  }
  lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  lappend places [list $x0 $y0 $x1 $y1]
  dict set nets $signal $net
}
set nets [dict values $nets]
foreach net $retry { if {$net ni $nets} { lappend nets $net } }
set count [eco_destroy_wires $nets]
utl::info FLW 953 "ECO B repair: [llength $lines] violations, [llength $blockages] blockages, $count signal nets routed again"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
eco_clear_access_points $block
pin_access
set grid [$block getGCellGrid]
set margin $::env(B_DRC_MARGIN)
set region {}
foreach place $places {
  lassign $place x0 y0 x1 y1
  lassign [split [eco_gcell_key $grid $x0 $y0] ,] c0 r0
  lassign [split [eco_gcell_key $grid $x1 $y1] ,] c1 r1
  for {set c [expr {$c0 - $margin}]} {$c <= $c1 + $margin} {incr c} {
    for {set r [expr {$r0 - $margin}]} {$r <= $r1 + $margin} {incr r} {
      dict set region "$c,$r" 1
    }
  }
}
set edge_nets {}
foreach net [eco_access_edge_nets $block] {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set key [eco_gcell_key $grid [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $region $key]} {
      lappend edge_nets $net
      break
    }
  }
}
eco_clear_access_points $block
set count [eco_destroy_wires $edge_nets]
utl::info FLW 954 "ECO B repair: $count nets with a pin across a tile edge (its access points on one side) near the violations, routed afresh"

set additional_args ""
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_b_repair_drc.rpt -verbose 1 {*}$additional_args

set stream [open $::env(REPORTS_DIR)/6_eco_b_repair_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$left} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_b_repair_violations.odb
  utl::error FLW 955 "ECO B repair: $left violations left after detailed routing"
}

foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
set left [llength [$block getObstructions]]
utl::info FLW 956 "ECO B repair: blockages removed, $left obstructions left in the block"
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(B_ROUTE_OUT)
