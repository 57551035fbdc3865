# Row checks after tap insertion: none in the notch, none too short for its taps

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_lx [expr {round($core_notch_x * $dbu)}]
set notch_ly [expr {round($core_notch_y * $dbu)}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_lx && [$box yMin] >= $notch_ly} {
    utl::error FLW 761 "row [$row getName] lies in the notch"
  }
  if {[$box dx] < 14 * $dbu} {
    utl::error FLW 762 "row [$row getName] is [expr {[$box dx] / double($dbu)}] um long, too short for a tap"
  }
}
