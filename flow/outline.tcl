# cabac_top outline: a 1.6:1 rectangle less a north-east notch, sized for the starting utilization

set cell_area 10813.0
set macro_area 6594.0
set utilization 0.54
set aspect_ratio 1.6
set notch_width_share 0.30
set notch_height_share 0.40

# Die sizes snap to 0.54 um, a whole number of sites (0.054) and rows (0.27).
proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

# The die grows until the L-shaped core, inside its margins, holds the target utilization.
set target_core_area [expr {($cell_area + $macro_area) / $utilization}]
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set width [expr {sqrt($target_core_area * $aspect_ratio / $l_share)}]
for {set step 0} {$step < 20} {incr step} {
  set height [expr {$width / $aspect_ratio}]
  set core_area_now [expr {($width - 4.32) * ($height - 4.32) - $width * $notch_width_share * $height * $notch_height_share}]
  set width [expr {$width * sqrt($target_core_area / $core_area_now)}]
}
set die_width [snap $width 0.54]
set die_height [snap [expr {$die_width / $aspect_ratio}] 0.54]
set notch_width [snap [expr {$die_width * $notch_width_share}] 0.54]
set notch_height [snap [expr {$die_height * $notch_height_share}] 0.54]
set notch_x [format %.3f [expr {$die_width - $notch_width}]]
set notch_y [format %.3f [expr {$die_height - $notch_height}]]

# Core edges
# SRAM pins sit on the M4 track grid (0.048 um) only if a standing macro's lower edge is a multiple
# of 0.048 and a hanging (flipped) macro's upper edge is 0.024 above one. The lower edges are
# therefore at 2.16 um (8 rows, 45 tracks) and the upper edges at 2.16 k + 1.08 above them.
set core_margin 2.16
proc hanging_edge {limit margin} {
  set steps [expr {int(floor(($limit - $margin - 1.08) / 2.16 + 1e-6))}]
  return [format %.3f [expr {$margin + 2.16 * $steps + 1.08}]]
}
set core_lx [format %.3f $core_margin]
set core_ly [format %.3f $core_margin]
set core_ux [format %.3f [expr {$die_width - $core_margin}]]
set core_uy [hanging_edge [expr {$die_height - $core_margin}] $core_margin]
set core_notch_x [format %.3f [expr {$notch_x - $core_margin}]]
set core_notch_y [hanging_edge [expr {$notch_y - $core_margin}] $core_margin]

# The die is the bounding box; the core is the L, so no row enters the notch.
set die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height]
set core_area [list $core_lx $core_ly $core_ux $core_ly $core_ux $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_uy $core_lx $core_uy]

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  switch [lindex $argv 0] {
    die { puts $die_area }
    core { puts $core_area }
    default { puts stderr "usage: outline.tcl die|core"; exit 1 }
  }
}
