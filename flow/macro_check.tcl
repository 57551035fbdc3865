# Macro legality: inside the L-shaped core, clear of each other, pins on the M4 tracks

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [list [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]]
set notch_corner [list [expr {round($core_notch_x * $dbu)}] [expr {round($core_notch_y * $dbu)}]]

set m4 [[ord::get_db_tech] findLayer M4]
set track_grid [$block findTrackGrid $m4]
set track_origin [lindex [$track_grid getGridPatternY 0] 0]
set track_pitch [lindex [$track_grid getGridPatternY 0] 2]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 741 "macro $name is not fixed in place"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [lindex $core 0] || [$box yMin] < [lindex $core 1] ||
      [$box xMax] > [lindex $core 2] || [$box yMax] > [lindex $core 3]} {
    utl::error FLW 742 "macro $name leaves the core"
  }
  if {[$box xMax] > [lindex $notch_corner 0] && [$box yMax] > [lindex $notch_corner 1]} {
    utl::error FLW 743 "macro $name reaches into the notch"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 744 "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach geometry [$iterm getGeometries] {
      set pin_box [lindex $geometry 1]
      set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($middle - $track_origin) % $track_pitch != 0} {
        utl::error FLW 745 "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      }
    }
  }
}
utl::info FLW 746 "[llength $macros] macros legal"
