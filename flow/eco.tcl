# A-stepping ECO on the routed database: SRAM clock pins that extraction puts late, clock slew, and
# the last transition and setup misses, by threshold swaps only
#
# An SLVT or LVT twin of an ASAP7 cell has the RVT cell's footprint and pins, so a swap needs no
# new wire. This session only chooses the swaps and writes them out (ECO_SWAPS): the resizer's
# swaps, made while the global router watches the database, remove the wires of every net on the
# swapped cell. flow/eco_apply.py makes the same swaps on the routed database and checks that
# every wire stays.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_start.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Timing as sign-off judges the functional mode, on the routed database's extracted wires
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set db [ord::get_db]

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc ::eco_figures {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [expr {[sta::worst_slack -max -corner $corner]}] [expr {[sta::worst_slack -min -corner $corner]}]
  }
  return $figures
}
lassign [::eco_figures] setup_slow hold_slow setup_fast hold_fast
utl::info FLW 901 [format "ECO: before, setup %.2f ps at slow (TNS %.1f ps), hold %.2f ps at slow and %.2f ps at fast" \
  $setup_slow [sta::total_negative_slack -max -corner slow] $hold_slow $hold_fast]

# Clock slew: our own check's limit is 80 ps at every pin of both trees, at each corner. The gated
# sub-trees' buffers are BUFx4f (flow/config_back.mk, CABAC_GATED_TREE_BUFFER), and the root of a
# sub-tree whose 68 flops spread wide drives its eight second-level buffers over long wires: the
# release build's first routed A-stepping had 156 pins at 80.1 to 87.2 ps at SS, the inputs of the
# second-level buffers of the gated clocks of some coefficient-buffer words and those roots' outputs.
# A clock buffer with a pin of its output net (or its own output) over ECO_CLOCK_SLEW_AIM ps at the
# slow corner gets its SLVT twin (same footprint and pins), which drives harder; the swap is kept
# where that worst slew falls and neither hold at either corner nor setup at the slow corner falls
# below its value before (or below zero). It runs before the SRAM clock step: faster gated roots move
# the register mean earlier (rel12-2: the SRAM clock pins 43.4 to 59.4 ps before the mean when this
# step came after the SRAM step, 36.2 to 52.3 ps after it, three pins outside the window).
# Since the tree stage gives those roots BUFx6f (CABAC_GATED_ROOT_BUFFER), this step is a backstop
# for the few clock nets left near the limit; the SDC's port budgets, counted from the register mean
# when it was read above, are not counted again after its swaps.
proc ::eco_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach transition {rise fall} {
    set value [$vertex slew_scenes_string $transition [list [sta::find_scene slow]] max 0 4]
    if {![string is double -strict $value]} { utl::error FLW 979 "ECO: slew '$value' at [get_full_name $pin] is no number" }
    set slew [expr {max($slew, $value * [sta::unit_scale time] / 1e-12)}]
  }
  return $slew
}
proc ::eco_clock_net_slew {inst} {
  set out [$inst findITerm Y]
  set worst [::eco_pin_slew [get_pins [$inst getName]/Y]]
  foreach iterm [[$out getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [::eco_pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
  }
  return $worst
}
set clock_aim [expr {[info exists ::env(ECO_CLOCK_SLEW_AIM)] ? $::env(ECO_CLOCK_SLEW_AIM) : 77.0}]
set clock_candidates {}
foreach inst [$block getInsts] {
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  if {![regexp {^(BUF.*_ASAP7_75t)_R$} [[$inst getMaster] getName]]} continue
  set worst [::eco_clock_net_slew $inst]
  if {$worst > $clock_aim} { lappend clock_candidates [list $inst $worst] }
}
utl::info FLW 980 "ECO: [llength $clock_candidates] RVT clock buffers with a pin of their net over $clock_aim ps at slow"
set clock_swaps 0
foreach row [lsort -real -decreasing -index 1 $clock_candidates] {
  lassign $row inst worst
  set master [[$inst getMaster] getName]
  regexp {^(BUF.*_ASAP7_75t)_R$} $master -> base
  set cell [get_cells [$inst getName]]
  lassign [::eco_figures] setup_before hold_slow_before - hold_fast_before
  # The neighbours' swaps may have brought it under the aim already
  set worst [::eco_clock_net_slew $inst]
  if {$worst <= $clock_aim} continue
  replace_cell $cell [lindex [get_lib_cells */${base}_SL] 0]
  set after [::eco_clock_net_slew $inst]
  lassign [::eco_figures] setup_after hold_slow_after - hold_fast_after
  if {$after >= $worst || $hold_slow_after < min($hold_slow_before, 0.0) || $hold_fast_after < min($hold_fast_before, 0.0)
      || $setup_after < min($setup_before, 0.0)} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    utl::info FLW 981 [format "ECO: %s %s -> %s_SL taken back: clock slew %.1f -> %.1f ps (setup %.2f, hold %.2f / %.2f ps)" \
      [$inst getName] $master $base $worst $after $setup_after $hold_slow_after $hold_fast_after]
    continue
  }
  utl::info FLW 982 [format "ECO: %s %s -> %s_SL: clock slew %.1f -> %.1f ps at slow (setup %.2f, hold %.2f / %.2f ps)" \
    [$inst getName] $master $base $worst $after $setup_after $hold_slow_after $hold_fast_after]
  incr clock_swaps
}
set left 0
foreach row $clock_candidates {
  if {[::eco_clock_net_slew [lindex $row 0]] > 80.0} { incr left }
}
utl::info FLW 983 "ECO: $clock_swaps clock buffers swapped to SLVT for clock slew; $left clock nets left with a pin over 80 ps at slow"

# SRAM clock pins, measured after the clock-slew swaps: the tap search (flow/cts_post.tcl) aims each of the 17 pins 50 ps before the
# register mean at the slow corner on its own wire estimate, which strayed from extraction by up to
# 9.4 ps on tap-3 (the initializer's pin 40.9 ps before the mean, 0.9 ps inside the window of 40 to
# 60 ps). A pin less than ECO_SRAM_EARLY_MIN ps before the mean on the extracted wires gets the SLVT
# twin of its own clock buffer (cabac_sram_clkbuf_*, same footprint and pins), which makes it about
# 19 to 20 ps earlier (release 1.1's A: 40.9 to 60.5, 42.9 to 62.2 and 41.2 to 60.3 ps), so only a
# pin outside the window by up to about 4 ps comes back into it. The swap is kept where the pin ends
# ECO_SRAM_EARLY_MIN to ECO_SRAM_EARLY_MAX ps before the mean and neither hold at either corner nor
# setup at the slow corner falls below its value before (or below zero). The window's other side has
# no such step: the buffers are RVT already.
proc ::eco_sram_early {} {
  lassign [::clock_arrival::measure clk_core] - - means
  set slow ""
  foreach corner [dict keys $means] {
    if {[string match -nocase *slow* $corner] || [string match -nocase *ss* $corner]} { set slow $corner }
  }
  if {$slow eq ""} { utl::error FLW 971 "ECO: no slow corner among the clk_core means ([dict keys $means])" }
  set early {}
  foreach inst [$::eco_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {clk wclk rclk} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set full [$inst getName]/$pin_name
      set found [::clock_arrival::at_vertex [lindex [[get_pins $full] vertices] 0] rise 1]
      if {![dict exists $found clk_core $slow]} { utl::error FLW 972 "ECO: $full has no clk_core arrival at $slow" }
      dict set early $full [list [expr {([dict get $means $slow] - [dict get $found clk_core $slow]) * 1e12}] \
        [[[$iterm getNet] getFirstOutput] getInst]]
    }
  }
  return $early
}
set ::eco_block $block
set sram_min [expr {[info exists ::env(ECO_SRAM_EARLY_MIN)] ? $::env(ECO_SRAM_EARLY_MIN) : 40.0}]
set sram_max [expr {[info exists ::env(ECO_SRAM_EARLY_MAX)] ? $::env(ECO_SRAM_EARLY_MAX) : 60.0}]
set sram_swaps 0
set sram_early [::eco_sram_early]
if {[dict size $sram_early] != 17} { utl::error FLW 973 "ECO: [dict size $sram_early] SRAM clock pins found, 17 expected" }
dict for {pin row} $sram_early {
  lassign $row early driver
  utl::info FLW 974 [format "ECO: %s %.1f ps before the register mean at slow" $pin $early]
}
dict for {pin row} $sram_early {
  lassign $row early driver
  if {$early >= $sram_min} continue
  set master [[$driver getMaster] getName]
  if {![string match cabac_sram_clkbuf_* [$driver getName]] || ![regexp {^(.*_ASAP7_75t)_R$} $master -> base]} {
    utl::info FLW 975 "ECO: $pin is driven by [$driver getName] ($master), not an RVT SRAM clock buffer: left as it is"
    continue
  }
  set cell [get_cells [$driver getName]]
  lassign [::eco_figures] setup_before hold_slow_before - hold_fast_before
  replace_cell $cell [lindex [get_lib_cells */${base}_SL] 0]
  set after [lindex [dict get [::eco_sram_early] $pin] 0]
  lassign [::eco_figures] setup_after hold_slow_after - hold_fast_after
  if {$after < $sram_min || $after > $sram_max
      || $hold_slow_after < min($hold_slow_before, 0.0) || $hold_fast_after < min($hold_fast_before, 0.0)
      || $setup_after < min($setup_before, 0.0)} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    utl::info FLW 976 [format "ECO: %s %s -> %s_SL taken back: pin %.1f -> %.1f ps before the mean (setup %.2f, hold %.2f / %.2f ps)" \
      [$driver getName] $master $base $early $after $setup_after $hold_slow_after $hold_fast_after]
    continue
  }
  utl::info FLW 977 [format "ECO: %s %s -> %s_SL for %s: %.1f -> %.1f ps before the register mean at slow" \
    [$driver getName] $master $base $pin $early $after]
  incr sram_swaps
}
utl::info FLW 978 "ECO: $sram_swaps SRAM clock buffers swapped to SLVT (pins under $sram_min ps before the mean)"


# Transition first: threshold swaps of the drivers of pins over the limit
# The same swaps, by the same rule of footprint and pins, against the SDC's transition limit on
# the extracted wires: a pin's net driver goes to its SLVT twin (RVT or LVT); where it cannot (a
# flop or clock gate, the flow's dont-use list; a clock-tree buffer; already SLVT), the driver of
# its input with the slowest transition is swapped instead, which shortens the driver's own
# transition (not behind a flop or clock gate, whose output transition does not follow its inputs). A swap that takes the worst hold slack at either corner below zero (or below its
# value before, when that was negative), or the worst setup slack at the slow corner below its
# value before, is taken back. Output ports count by their net's driver.
proc ::eco_slew_violators {} {
  set report [file join $::env(REPORTS_DIR) 6_eco_slew_[incr ::eco_slew_round].rpt]
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set names {}
  foreach line $lines {
    if {![string match "*(VIOLATED)*" $line]} continue
    set name [lindex $line 0]
    if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} {
      utl::error FLW 911 "ECO: transition report line names no pin or port: $line"
    }
    if {[lsearch -exact $names $name] < 0} { lappend names $name }
  }
  return $names
}
proc ::eco_driver_of {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq ""} { return "" }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}
proc ::eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
# The SLVT twin of the driver's cell, or "" where the driver may not be swapped
proc ::eco_slvt_twin {driver} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  # The dont-use list steers synthesis and the resizer by function and drive (a scan flop, SDF*, comes
  # only from the scan script's swap); it does not name thresholds, so a cell on it may take its own
  # twin here, and no cell takes a twin that is on it otherwise.
  set twin [[ord::get_db] findMaster ${base}_SL]
  if {$twin eq "NULL" || ([::eco_dont_use [$twin getName]] && ![::eco_dont_use $master])} { return "" }
  return [$twin getName]
}
proc ::eco_swap_candidate {name} {
  set driver [::eco_driver_of $name]
  if {$driver eq ""} { return "" }
  if {[::eco_slvt_twin $driver] ne ""} { return $driver }
  # A flop's or clock gate's output transition does not follow its inputs' transitions.
  if {[::eco_dont_use [get_property [get_cells -of_objects $driver] ref_name]]} { return "" }
  # One stage up: the input of the driver with the slowest transition
  set worst ""
  set worst_slew -1
  foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
    set slew [get_property $input slew_max]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    if {$slew > $worst_slew} { set worst $input; set worst_slew $slew }
  }
  if {$worst eq ""} { return "" }
  set upstream [::eco_driver_of [get_full_name $worst]]
  if {$upstream ne "" && [::eco_slvt_twin $upstream] ne ""} { return $upstream }
  return ""
}
set ::eco_slew_round 0
set slew_swaps 0
set slew_refused 0
set slew_tried {}
for {set round 0} {$round < 4} {incr round} {
  set violators [::eco_slew_violators]
  utl::info FLW 912 "ECO: transition round $round, [llength $violators] pins over the limit"
  set count 0
  foreach name $violators {
    set driver [::eco_swap_candidate $name]
    if {$driver eq ""} {
      utl::info FLW 913 "ECO: $name: no driver to swap"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[dict exists $slew_tried $cell_name]} continue
    dict set slew_tried $cell_name 1
    lassign [::eco_figures] setup_before hold_slow_before - hold_fast_before
    set old [get_property $cell ref_name]
    set twin [::eco_slvt_twin $driver]
    set slew_before [get_property $driver slew_max]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    lassign [::eco_figures] setup_after hold_slow_after - hold_fast_after
    if {$hold_slow_after < min($hold_slow_before, 0.0) || $hold_fast_after < min($hold_fast_before, 0.0)
        || $setup_after < $setup_before} {
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
      utl::info FLW 914 [format "ECO: %s %s -> %s taken back (setup %.2f, hold %.2f / %.2f ps)" \
        $cell_name $old $twin $setup_after $hold_slow_after $hold_fast_after]
      incr slew_refused
      continue
    }
    utl::info FLW 915 [format "ECO: %s %s -> %s for %s, driver transition %.1f -> %.1f ps" \
      $cell_name $old $twin $name $slew_before [get_property $driver slew_max]]
    incr count
  }
  incr slew_swaps $count
  if {!$count} break
}
set violators [::eco_slew_violators]
utl::info FLW 916 "ECO: $slew_swaps threshold swaps for transition ($slew_refused taken back), [llength $violators] pins still over the limit"

# The resizer's master swaps report to the global router, which has to be started for that.
# Nothing is rerouted: no wire changes, so the incremental route is never ended.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Threshold swaps alone, to a margin over the limit for the rest of the sign-off's reading
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN)

lassign [::eco_figures] new_setup_slow new_hold_slow new_setup_fast new_hold_fast
utl::info FLW 902 [format "ECO: after, setup %.2f ps at slow (TNS %.1f ps), hold %.2f ps at slow and %.2f ps at fast" \
  $new_setup_slow [sta::total_negative_slack -max -corner slow] $new_hold_slow $new_hold_fast]

# The resizer's threshold move can also take another drive strength of the same threshold
# (eco-b-13: INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_SL, another footprint). Such a change is taken
# back here, before the figures are read, and the checks below then judge what is left.
set taken_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set old_master [lindex [dict get $before $name] 0]
  set master [$inst getMaster]
  if {$old_master eq [$master getName]} continue
  set old [$db findMaster $old_master]
  if {[regsub {_(R|L|SL)$} $old_master {}] ne [regsub {_(R|L|SL)$} [$master getName] {}]
      || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      utl::error FLW 919 "ECO: $name changed from $old_master to [$master getName], and the timer does not find it to take it back"
    }
    utl::info FLW 917 "ECO: $name [$master getName] taken back to $old_master, not a threshold twin"
    replace_cell $cell [lindex [get_lib_cells */$old_master] 0]
    incr taken_back
  }
}
if {$taken_back} {
  lassign [::eco_figures] new_setup_slow new_hold_slow new_setup_fast new_hold_fast
  utl::info FLW 918 [format "ECO: %d changes taken back; setup %.2f ps at slow (TNS %.1f ps), hold %.2f ps at slow and %.2f ps at fast" \
    $taken_back $new_setup_slow [sta::total_negative_slack -max -corner slow] $new_hold_slow $new_hold_fast]
}

# What changed: masters of the same footprint, and nothing else
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 903 "ECO: $name was added; this stage only swaps thresholds"
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    utl::error FLW 904 "ECO: $name moved"
  }
  set master [$inst getMaster]
  if {$old_master eq [$master getName]} continue
  set old [$db findMaster $old_master]
  if {[regsub {_(R|L|SL)$} $old_master {}] ne [regsub {_(R|L|SL)$} [$master getName] {}]
      || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 905 "ECO: $name changed from $old_master to [$master getName], not a threshold twin"
  }
  utl::info FLW 906 "ECO: $name $old_master -> [$master getName]"
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 907 "ECO: [expr {[dict size $before] - [llength [$block getInsts]]}] cells were removed"
}
utl::info FLW 908 "ECO: $swapped cells swapped in threshold, none moved or added"

# A faster cell shortens hold paths too: the stage fails rather than trade hold for setup.
if {$new_setup_slow < 0} {
  utl::error FLW 909 [format "ECO: setup still misses at slow (%.2f ps)" $new_setup_slow]
}
foreach corner {slow fast} old [list $hold_slow $hold_fast] new [list $new_hold_slow $new_hold_fast] {
  if {$new < min($old, 0.0)} {
    utl::error FLW 910 [format "ECO: hold at %s fell from %.2f to %.2f ps" $corner $old $new]
  }
}

set stream [open $::env(ECO_SWAPS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before $name] 0] ne $master} { puts $stream "$name $master" }
}
close $stream
