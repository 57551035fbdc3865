# Density trial dens-6b (run record Closure of the A-stepping, Density, sixth attempt): a POST_GLOBAL_PLACE
# hook, run in a copy of the build folder from 3_2_place_iop.odb with POST_GLOBAL_PLACE_TCL set to this
# file, 4 threads. The incremental global placement at its end did nothing: the placer places only
# unplaced cells in that mode (GPL-0156), so the legalizer took the flops from their arrays.
# Each coefficient buffer's 16 words get a tile each (4 x 4 over the bounding box of the buffer's
# flops), and each word's flops are set in an array at its tile's centre.
set block [ord::get_db_block]
set words {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set out ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
  if {$out eq "" || $out eq "NULL"} continue
  set flops {}
  foreach iterm [$out getITerms] {
    set sink [$iterm getInst]
    if {$sink ne $inst && [[$sink getMaster] isSequential]} { lappend flops $sink }
  }
  if {[llength $flops] < 2} continue
  set name [[lindex $flops 0] getName]
  if {![regexp {^(.*)\.g_word\\?\[(\d+)\\?\]\.} $name -> buffer word]} {
    utl::error FLW 901 "dens-6b: no word in $name"
  }
  dict lappend words $buffer [list $word $flops]
}
set moved 0
dict for {buffer list} $words {
  set xs {}; set ys {}
  foreach entry $list { foreach f [lindex $entry 1] { lassign [$f getLocation] x y; lappend xs $x; lappend ys $y } }
  set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
  puts "DENS6B buffer $buffer words [llength $list] box [expr {$x0/1000.0}] [expr {$y0/1000.0}] [expr {$x1/1000.0}] [expr {$y1/1000.0}]"
  foreach entry $list {
    lassign $entry word flops
    set cx [expr {int($x0 + ($x1 - $x0) * (($word % 4) + 0.5) / 4.0)}]
    set cy [expr {int($y0 + ($y1 - $y0) * (($word / 4) + 0.5) / 4.0)}]
    set k 0
    foreach f [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops] {
      # bits in their old x order, in a 12-wide array of 1 um x 0.54 um steps round the centre
      set dx [expr {(($k % 12) - 5.5) * 1000}]
      set dy [expr {(($k / 12) - 2.5) * 540}]
      $f setLocation [expr {int($cx + $dx)}] [expr {int($cy + $dy)}]
      incr k; incr moved
    }
  }
}
puts "DENS6B moved $moved flops"
log_cmd global_placement -incremental -density [place_density_with_lb_addon] -pad_left 0 -pad_right 0 \
  -routability_driven -timing_driven -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
log_cmd estimate_parasitics -placement
