# Supply checks before placement: every supply pin on its net, each grid whole, nothing in the notch

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_connect

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      utl::error FLW 751 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

set notch_lx [expr {round($notch_x * $dbu)}]
set notch_ly [expr {round($notch_y * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  check_power_grid -net [$net getName] -floorplanning
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_lx && [$box yMax] > $notch_ly} {
        utl::error FLW 752 "[$net getName] has a supply wire in the notch"
      }
    }
  }
}
