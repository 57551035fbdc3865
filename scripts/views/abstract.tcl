# Abstract LEF of the routed cabac_top

source flow/outline.tcl
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Notch keep-out
# The flow closes the notch with an obstruction on every routing layer to keep our own cells and
# wires out. In the abstract those would close it to the chip as well, so we drop them from this
# session (the database on disk is not written).
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= [lindex $notch 0] && [$box yMin] >= [lindex $notch 1] &&
      [$box xMax] <= [lindex $notch 2] && [$box yMax] <= [lindex $notch 3]} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "abstract: $dropped notch obstructions left out"

# Cover
# The chip routes over the block on M8 and M9 only, because our timing, transition and coupling hold
# only without foreign wires among our own. So every layer from M1 to M7 is obstructed over the whole
# L-shaped core, with the pins' shapes left open. The writer's own obstructions, our merged shapes,
# are written first and then replaced.
set written $::env(VIEWS_OUT).shapes
write_abstract_lef $written
puts [exec python3 scripts/views/abstract_cover.py $written $::env(VIEWS_OUT) \
  $die_width $die_height $notch_x $notch_y]
file delete $written
