# Density trial dens-6a (run record Closure of the A-stepping, Density, sixth attempt): a PRE_GLOBAL_PLACE
# hook that makes each clock gate's flops one placement cluster of the global placer. Run in a copy of
# the build folder from 3_2_place_iop.odb with PRE_GLOBAL_PLACE_TCL set to this file, 4 threads.
set block [ord::get_db_block]
set clusters 0
set members 0
set skipped 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$out eq "" || $out eq "NULL"} continue
  set flops {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || 1} {
      set sink [$iterm getInst]
      if {$sink eq $inst} continue
      if {![[$sink getMaster] isSequential]} continue
      # A flop on a port's net stays out (a scan chain's head: RSZ-2008 in the first trial)
      set on_port 0
      set si [$sink findITerm SI]
      if {$si ne "NULL" && [$si getNet] ne "NULL" && [llength [[$si getNet] getBTerms]]} { set on_port 1 }
      if {$on_port} { incr skipped; continue }
      lappend flops $sink
    }
  }
  if {[llength $flops] < 2} continue
  if {[info exists ::env(DENS6_WITH_GATE)] && $::env(DENS6_WITH_GATE)} { lappend flops $inst }
  gpl::placement_cluster_cmd $flops
  incr clusters
  incr members [llength $flops]
}
puts "DENS6 clusters $clusters members $members skipped $skipped"
