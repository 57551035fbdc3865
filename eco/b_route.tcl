# B-stepping: detailed routing of the ECO's changed nets, and fill
#
# It starts from the repair session's database (eco/b_stepping.tcl), whose guides are kept in it,
# with every clock net held as a special net (eco/clock_hold.py), which the router does not route:
# B_ROUTE_IN is 6_0_b_held.odb. It writes B_ROUTE_OUT, 6_1_held_fill.odb, whose clock nets
# eco/b_rounds.sh then releases.
# A pin that the router cannot reach on a wire that the database brought in stops it with
# DRT-1231, and a second detailed_route in one session does not read the design again. So
# eco/b_rounds.sh runs this session again, with the wires of the nets of every pin that stopped an
# earlier attempt of the same round removed too (B_RETRY_PINS, one pin a line, taken from the
# router's DRT-1231 lines).
utl::set_metrics_stage "eco_b_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] tile_edges.tcl]
load_design $::env(B_ROUTE_IN) 6_1_fill.sdc

set block [ord::get_db_block]

set retry {}
if {[file exists $::env(B_RETRY_PINS)]} {
  set stream [open $::env(B_RETRY_PINS)]
  foreach pin [split [read $stream] "\n"] {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 940 "ECO B route: pin $pin of an earlier attempt is not in the database"
    }
    lappend retry [$iterm getNet]
  }
  close $stream
}
set count [eco_destroy_wires $retry]
utl::info FLW 941 "ECO B route: [llength $retry] pins stopped earlier attempts; $count of their nets routed afresh"

# Pins that would stop the router: the router's own pin access on this database, then every net
# with a pin across a tile edge whose access points all lie on one side (eco/tile_edges.tcl) is
# routed afresh. The stored points are removed again before the route, which computes them anew.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
set edge_nets [eco_access_edge_nets $block]
eco_clear_access_points $block
set count [eco_destroy_wires $edge_nets]
utl::info FLW 944 "ECO B route: $count nets with a pin across a tile edge, its access points on one side, routed afresh"

set additional_args ""
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_b_drc.rpt -verbose 1 {*}$additional_args

# A route left with violations is no result.
set stream [open $::env(REPORTS_DIR)/6_eco_b_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$left} {
  # The database is kept for reading the violations, under a name that no later step takes.
  orfs_write_db $::env(RESULTS_DIR)/6_0_b_route_violations.odb
  utl::error FLW 943 "ECO B route: $left violations left after detailed routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
# No check_placement here: with the clock nets special, it takes every flop under its clock's held
# wires for a cell under a blocked layer (DPL-0010, 11,852 cells in eco-b-13's first route, which
# had routed clean). eco/b_rounds.sh checks the placement after the release.

orfs_write_db $::env(RESULTS_DIR)/$::env(B_ROUTE_OUT)
