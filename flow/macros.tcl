# cabac_top macro placement, west to east along the data flow

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
# Macros by hierarchy path, whichever separator synthesis used
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {/ .} [$inst getName]] $inst
  }
}

# Spacing rules
# The tap rule needs every row segment beside a macro to be at least 14 um long after the 1.08 um
# row halo, so neighbouring macros either abut or leave a channel of 16.3 um or more, and a macro
# stands 15.2 um or more from a side edge (both allow for rounding to sites). A standing macro's
# lower edge and a hanging macro's upper edge are on the core boundary.
set channel 16.308
set edge_zone 15.228
set side_zone 19.98

# Standing macros keep R0 (pins west) or MY (pins east); hanging ones are flipped about x as well,
# MX (pins west) or R180 (pins east), which keeps their M4 pins on track at the upper core edges.
proc place_sram {path x edge pins} {
  upvar 1 macros macros core_ly core_ly core_uy core_uy core_notch_y core_notch_y
  if {![dict exists $macros $path]} {
    utl::error FLW 701 "macro $path is missing from the netlist"
  }
  set inst [dict get $macros $path]
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / 1000.0}]
  switch $edge {
    south { set y $core_ly; set orient [expr {$pins eq "west" ? "R0" : "MY"}] }
    north { set y [expr {$core_uy - $height}]; set orient [expr {$pins eq "west" ? "MX" : "R180"}] }
    notch { set y [expr {$core_notch_y - $height}]; set orient [expr {$pins eq "west" ? "MX" : "R180"}] }
  }
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient
  $inst setPlacementStatus FIRM
  return [expr {$x + [$master getWidth] / 1000.0}]
}

# Engine 0 along the south edge
# The history stands a side zone in from the syntax pins so that syn_in sits between them. The
# top-row pair faces the binarizer across a channel, and the open-slice buffer faces its packer,
# which runs east to the NAL pins.
set x [expr {$core_lx + $side_zone}]
set x [place_sram u_engine0.u_syn_in.u_history.u_macro $x south west]
set x [place_sram u_engine0.u_binarizer.u_neighbour.u_top_row0.u_macro $x south east]
set x [place_sram u_engine0.u_binarizer.u_neighbour.u_top_row1.u_macro [expr {$x + $channel}] south west]
set x [place_sram u_engine0.u_ctx_store.u_bank0.u_macro [expr {$x + $channel}] south west]
set x [place_sram u_engine0.u_ctx_store.u_bank1.u_macro $x south east]
place_sram u_engine0.u_packer.u_open_slice.u_macro $core_notch_x south east

# Engine 1 front end along the north edge, mirroring engine 0
set x [expr {$core_lx + $side_zone}]
set x [place_sram u_engine1.u_syn_in.u_history.u_macro $x north west]
set x [place_sram u_engine1.u_binarizer.u_neighbour.u_top_row0.u_macro $x north east]
place_sram u_engine1.u_binarizer.u_neighbour.u_top_row1.u_macro [expr {$x + $channel}] north west

# Shared init table
# It is taller than the upper-left region, so it hangs from the north edge one channel west of the
# notch. Engine 1's path from its front end down into the lower leg stays open west of it, and its
# pins face the init lanes and the register file.
set table_x [expr {$core_notch_x - $channel - 16.72}]
place_sram u_ctx_init.u_table.u_macro $table_x north west

# Engine 1 coder and packer under the notch
# The banks hang from the notch's south edge beside the table's foot with the coder around them,
# and the open-slice buffer faces the packer's channel to its west.
set x [place_sram u_engine1.u_ctx_store.u_bank0.u_macro $core_notch_x notch west]
set x [place_sram u_engine1.u_ctx_store.u_bank1.u_macro $x notch east]
set open_slice_x [expr {min($x + $channel, $core_ux - $edge_zone - 16.72)}]
place_sram u_engine1.u_packer.u_open_slice.u_macro $open_slice_x notch west

# Every macro has a place
foreach path [dict keys $macros] {
  set inst [dict get $macros $path]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 702 "macro $path ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# Keep-outs
# Channels between facing macros get soft blockages, so global placement leaves them to routing and
# to repair. Each macro's pin edge gets a soft strip too, which keeps room for the hold buffers that
# the 50 ps hold time calls for on every input. A partial blockage would not serve there, because
# the detailed placer takes it as a hard one and then rejects the row-end taps inside it.
set dbu [$block getDbUnitsPerMicron]
set boxes {}
dict for {path inst} $macros {
  lappend boxes [list $path [$inst getBBox] [$inst getOrient]]
}

foreach left $boxes {
  lassign $left left_path left_box
  set nearest {}
  foreach right $boxes {
    lassign $right right_path right_box
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    set low [expr {max([$left_box yMin], [$right_box yMin])}]
    set high [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$right_path ne $left_path && $gap >= 0 && $high > $low && ($nearest eq {} || $gap < [lindex $nearest 0])} {
      set nearest [list $gap $low [$right_box xMin] $high]
    }
  }
  if {$nearest ne {} && [lindex $nearest 0] > 0 && [lindex $nearest 0] <= 2 * $channel * $dbu} {
    lassign $nearest gap low right_x high
    set blockage [odb::dbBlockage_create $block [$left_box xMax] $low $right_x $high]
    $blockage setSoft
  }
}

set strip [expr {round(4.32 * $dbu)}]
foreach macro $boxes {
  lassign $macro path box orient
  if {$orient in {R0 MX}} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  }
  $blockage setSoft
}
