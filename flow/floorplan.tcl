# cabac_top floorplan: notch keep-out, scan flops and constraint checks

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Notch
# The die is the bounding box, so the notch is closed to placement and to every routing layer.
# initialize_floorplan made rows only inside the L-shaped core.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
    utl::error FLW 711 "row [$row getName] reaches into the notch"
  }
}

# Scan flops
source [file join [file dirname [info script]] scan_replace.tcl]

# Constraint checks
# A name in the SDC that matches nothing is only a timer warning, so the SDC is read once more with
# every timer warning raised as an error.
rename ::sta::sta_warn ::sta::sta_warn_relaxed
proc ::sta::sta_warn {id msg} {
  utl::error STA $id $msg
}
read_sdc $::env(CABAC_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_relaxed ::sta::sta_warn

if {![check_setup -verbose]} {
  utl::error FLW 712 "check_setup found unconstrained endpoints or other constraint faults"
}
