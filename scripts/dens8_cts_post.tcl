# Density trial dens-8 (run record Closure of the A-stepping, Density, eighth attempt): a POST_CTS_TCL
# for a copy of the build folder, run by scripts/dens8_run.sh, never by make. Kept as the record of that
# trial: the flow's own step is flow/spread.tcl, and the gated sub-trees' buffers are swapped in
# flow/cts_post.tcl (release 1.2). After the tree, every
# buffer of a gated clock's sub-tree (a clkbuf* whose output net is a gated clock's) takes the master
# DENS8_GATED_BUFFER, sized for a sub-tree's load (six to fourteen flops a leaf, eight leaves a root)
# instead of the BUFx12 that the tree builder uses for both trees; then the flow's own post-tree
# script runs as make runs it. With DENS8_SPREAD_PCT set, every movable cell off the clock network in a
# 10 um bin (die grid, as check-utilization's) over that share of its row area is then padded by
# DENS8_SPREAD_SITES sites a side and the placement legalized again, and the worst slacks are reported.
# With DENS8_SPREAD_FRACTION set instead of DENS8_SPREAD_SITES, each such cell is padded a side by that
# fraction of its own width (at least one site), so that flops grow as much as small cells do.
set master_name $::env(DENS8_GATED_BUFFER)
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} { utl::error FLW 960 "dens8: no master $master_name" }
set swapped 0
set area_before 0.0
set area_after 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set out ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
  if {$out eq "" || $out eq "NULL" || ![string match *gated_clk* [$out getName]]} continue
  set old [$inst getMaster]
  set area_before [expr {$area_before + [$old getWidth] * [$old getHeight] / double($dbu * $dbu)}]
  if {![$inst swapMaster $master]} { utl::error FLW 961 "dens8: [$inst getName] cannot take $master_name" }
  set area_after [expr {$area_after + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr swapped
}
if {$swapped == 0} { utl::error FLW 962 "dens8: no gated sub-tree buffer found" }
utl::info FLW 963 [format "dens8: %d gated sub-tree buffers to %s, %.1f um2 to %.1f um2" $swapped $master_name $area_before $area_after]
source $::env(CABAC_FLOW_DIR)/cts_post.tcl

if {[info exists ::env(DENS8_SPREAD_PCT)] && $::env(DENS8_SPREAD_PCT) ne ""} {
  set block [ord::get_db_block]
  set limit [expr {$::env(DENS8_SPREAD_PCT) / 100.0}]
  set fraction [expr {[info exists ::env(DENS8_SPREAD_FRACTION)] && $::env(DENS8_SPREAD_FRACTION) ne "" ? $::env(DENS8_SPREAD_FRACTION) : ""}]
  set sites [expr {$fraction eq "" ? $::env(DENS8_SPREAD_SITES) : 0}]
  set pad_text [expr {$fraction eq "" ? "$sites sites" : "$fraction of its width"}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set bin [expr {round(10.0 * $dbu)}]
  # Row area and cell area per bin
  proc ::dens8_add {arrayname x0 y0 x1 y1 bin} {
    upvar #0 $arrayname acc
    for {set r [expr {$y0 / $bin}]} {$r * $bin < $y1} {incr r} {
      set dy [expr {min($y1, ($r + 1) * $bin) - max($y0, $r * $bin)}]
      if {$dy <= 0} continue
      for {set c [expr {$x0 / $bin}]} {$c * $bin < $x1} {incr c} {
        set dx [expr {min($x1, ($c + 1) * $bin) - max($x0, $c * $bin)}]
        if {$dx <= 0} continue
        if {![info exists acc($c,$r)]} { set acc($c,$r) 0.0 }
        set acc($c,$r) [expr {$acc($c,$r) + double($dx) * $dy}]
      }
    }
  }
  array unset ::dens8_rows; array unset ::dens8_cells
  foreach row [$block getRows] {
    set b [$row getBBox]
    ::dens8_add ::dens8_rows [$b xMin] [$b yMin] [$b xMax] [$b yMax] $bin
  }
  proc ::dens8_clock_cell {inst} {
    set name [$inst getName]; set master [[$inst getMaster] getName]
    return [expr {[string match clkbuf* $name] || [string match clkload* $name] || [string match cabac_* $name] || [string match ICG* $master]}]
  }
  proc ::dens8_counted {inst} {
    set m [$inst getMaster]
    if {[$m isBlock]} { return 0 }
    set name [$m getName]
    return [expr {!([$m getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name])}]
  }
  foreach inst [$block getInsts] {
    if {![::dens8_counted $inst]} continue
    set b [$inst getBBox]
    ::dens8_add ::dens8_cells [$b xMin] [$b yMin] [$b xMax] [$b yMax] $bin
  }
  set dense {}
  foreach key [array names ::dens8_cells] {
    if {![info exists ::dens8_rows($key)] || $::dens8_rows($key) < 0.25 * $bin * $bin} continue
    if {$::dens8_cells($key) / $::dens8_rows($key) > $limit} { lappend dense $key }
  }
  set padded {}
  foreach inst [$block getInsts] {
    if {![::dens8_counted $inst] || [$inst isFixed] || [::dens8_clock_cell $inst]} continue
    set b [$inst getBBox]
    set key "[expr {(([$b xMin] + [$b xMax]) / 2) / $bin}],[expr {(([$b yMin] + [$b yMax]) / 2) / $bin}]"
    if {$key in $dense} { lappend padded $inst }
  }
  utl::info FLW 964 "dens8: [llength $dense] bins over $::env(DENS8_SPREAD_PCT)% of their row area, [llength $padded] cells in them padded by $pad_text a side"
  if {[llength $padded]} {
    foreach inst $padded {
      set pad [expr {$fraction eq "" ? $sites : max(1, int(round($fraction * [[$inst getMaster] getWidth] / double($site_width))))}]
      dpl::set_padding_inst $inst $pad $pad
    }
    detailed_placement
    foreach inst $padded { dpl::set_padding_inst $inst 0 0 }
    estimate_parasitics -placement
  }
  utl::info FLW 965 [format "dens8: after spreading, worst setup %.1f ps, worst hold %.1f ps over both corners" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
