# After the tree: SRAM clocks hung on the register tree, the two trees' insertion matched,
# budgets from the built tree, then timing repair at both corners

# The gated clocks' sub-trees: the tree builder takes one buffer list for both trees, and its
# BUFx12 drives six to fourteen flops a leaf and eight leaves a root there. Those buffers become
# CABAC_GATED_TREE_BUFFER (empty: kept), half the area in the bands beside the macro rows (run record
# Closure of the A-stepping, Density, eighth attempt).
#
# A sub-tree's root (the buffer on the clock gate's output) drives its eight second-level buffers
# over wires as long as the word's flops spread: as BUFx4f, the release build's routed A-steppings
# (rel12-1, rel12-2) had 49 to 54 such nets over 77 ps at SS, and the ECO stage's SLVT swaps on them
# after routing moved the register mean about 7 ps, after the SRAM taps were aimed and the port
# budgets counted. The roots take CABAC_GATED_ROOT_BUFFER (empty: as the rest) here instead, before
# the SRAM tap search and the matching measure the tree.
proc ::cabac_gated_root {inst} {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} { return 0 }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
if {[info exists ::env(CABAC_GATED_TREE_BUFFER)] && $::env(CABAC_GATED_TREE_BUFFER) ne ""} {
  set gated_master [[ord::get_db] findMaster $::env(CABAC_GATED_TREE_BUFFER)]
  if {$gated_master eq "NULL"} { utl::error FLW 770 "no master $::env(CABAC_GATED_TREE_BUFFER) for the gated sub-trees" }
  set root_master $gated_master
  if {[info exists ::env(CABAC_GATED_ROOT_BUFFER)] && $::env(CABAC_GATED_ROOT_BUFFER) ne ""} {
    set root_master [[ord::get_db] findMaster $::env(CABAC_GATED_ROOT_BUFFER)]
    if {$root_master eq "NULL"} { utl::error FLW 771 "no master $::env(CABAC_GATED_ROOT_BUFFER) for the gated sub-trees' roots" }
  }
  set swapped 0
  set roots 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || ![string match *gated_clk* [[$out getNet] getName]]} continue
    set master $gated_master
    if {[::cabac_gated_root $inst]} {
      set master $root_master
      incr roots
    }
    if {![$inst swapMaster $master]} { utl::error FLW 772 "[$inst getName] cannot take [$master getName]" }
    incr swapped
  }
  if {!$swapped || !$roots} { utl::error FLW 773 "no gated sub-tree buffer ($swapped) or root ($roots) found" }
  utl::info FLW 774 "$swapped gated sub-tree buffers are now $::env(CABAC_GATED_TREE_BUFFER), but $roots roots on a clock gate's output [$root_master getName]"
}

# --- Clock buffers where their loads are -----------------------------------------------------
# The tree builder puts its buffers at the branch points of an H-tree drawn over the sinks' box,
# and ORFS legalizes them. Where that box spans an SRAM, the points fall inside the macro or in
# the full band beside it, and the legalizer takes the buffer to the nearest free sites: in rel14
# the gated sub-trees of engine 0's second coefficient buffer had their leaf buffers at x = 55 to
# 57 um with their flops at x = 7 to 12 um (up to 77 um from the farthest one), and after routing
# 35 clock nets read 77 to 156 ps at SS, of the clock-slew check's 80 ps (run record Replay
# filter, cabac_zero_word, scan_en and the abstract's cover, rel14). So each clock buffer of the
# tree builder's, apart from a gated sub-tree's root on its clock gate's output, goes to the median
# of its loads' pins when that lies more than CABAC_CLOCK_CENTER_UM (empty: off) from its centre,
# leaves first, so that a parent follows its children; then the design is legalized again.
proc ::cabac_center_clock_buffers {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst isFixed]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[::cabac_gated_root $inst]} continue
    dict set buffers [$inst getName] $inst
  }
  # Height above the leaves: 0 for a buffer that drives no other buffer of the list
  set height [dict create]
  proc ::cabac_center_height {name} {
    upvar 1 buffers buffers height height
    if {[dict exists $height $name]} { return [dict get $height $name] }
    set h 0
    foreach iterm [[[[dict get $buffers $name] findITerm Y] getNet] getITerms] {
      set child [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $buffers $child] && $child ne $name} {
        set h [expr {max($h, 1 + [::cabac_center_height $child])}]
      }
    }
    dict set height $name $h
    return $h
  }
  set order {}
  foreach name [dict keys $buffers] { lappend order [list [::cabac_center_height $name] $name] }
  set moved 0
  set worst 0.0
  foreach entry [lsort -integer -index 0 $order] {
    set inst [dict get $buffers [lindex $entry 1]]
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $buffers [$load getName]]} {
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$load getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set half [expr {[llength $xs] / 2}]
    set low [expr {[llength $xs] % 2 ? $half : $half - 1}]
    set mx [expr {([lindex $xs $low] + [lindex $xs $half]) / 2}]
    set my [expr {([lindex $ys $low] + [lindex $ys $half]) / 2}]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {double(abs($mx - $cx) + abs($my - $cy)) / $dbu}]
    if {$distance <= $limit_um} continue
    $inst setLocation [expr {$mx - [$box getDX] / 2}] [expr {$my - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
    set worst [expr {max($worst, $distance)}]
  }
  utl::info FLW 990 "$moved of [dict size $buffers] clock buffers moved to their loads' median (over $limit_um um away, the farthest [format %.1f $worst] um)"
  if {$moved} {
    detailed_placement
    check_placement -verbose
  }
}
if {[info exists ::env(CABAC_CLOCK_CENTER_UM)] && $::env(CABAC_CLOCK_CENTER_UM) ne ""} {
  ::cabac_center_clock_buffers $::env(CABAC_CLOCK_CENTER_UM)
}

# ORFS has dropped SDC_FILE by now, so the constraints come from our own variable. With
# ::clock_tree_built set, the SDC propagates the clocks and counts the port budgets from the
# registers' mean arrival (at_mean_arrival).
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(CABAC_SDC)
estimate_parasitics -placement

# Spreading after the tree builder, before the SRAM tap search and the matching (flow/spread.tcl)
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "tree" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  ::cabac_spread tree
}

source $::env(CABAC_FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

set ::cabac_block [ord::get_db_block]
set ::cabac_dbu [$::cabac_block getDbUnitsPerMicron]

# Arrival of the rising clock edge at an STA pin, {corner seconds}, midway between early and late.
proc ::cabac_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found $clock]} { return {} }
  return [dict get $found $clock]
}

proc ::cabac_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 790 "$clock has no propagated arrival at its registers"
  }
  return $means
}

proc ::cabac_ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }

# True when the net's driver traces back to the port through buffers alone (no clock gate).
proc ::cabac_plain_tree_net {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# --- SRAM clock pins on the register tree ---------------------------------------------------
# Each SRAM clock pin gets a BUFx12f beside it, fed from a clk_core tree net chosen so that the
# pin sees the clock about 50 ps before the registers' mean at the slow corner. The early clock
# gives the SRAM inputs the hold that their pins need (about 50 ps) without hold buffers, and the
# read paths the same 50 ps. A pin loads 25 fF, so the register-file pairs get a buffer per pin:
# one BUFx8 for both left 109 ps of slew at SS.
# The search aims CABAC_SRAM_AIM_PS (empty: 50) before the mean by its own estimate. In the release
# build's first routed A-stepping (rel12-1), extraction put each of the 17 pins -0.8 to +10.5 ps
# earlier against the mean than the tree stage's estimate had (+4.5 ps on average), so that an aim
# of 50 ps leaves the early end of the window (60 ps) little room, while the ECO stage can mend a
# pin that comes out late (under 40 ps) and none that comes out early.
set ::cabac_sram_early [expr {([info exists ::env(CABAC_SRAM_AIM_PS)] && $::env(CABAC_SRAM_AIM_PS) ne "" ? $::env(CABAC_SRAM_AIM_PS) : 50) * 1e-12}]
# The search's own clock wire estimate (CABAC_TAP_CLOCK_RC, resistance and capacitance per um in
# the platform's units; empty keeps the M5 estimate of the rest of this script). On route-2 the M5
# estimate put the tree's mean register arrival at SS 30 ps later than extraction did (405 against
# 375 ps) and missed the routed SRAM offsets by up to 12 ps, most on the long tap wire of engine 0's
# first context bank; 0.0097 and 0.15 give the routed mean and miss them by 7.8 ps at most
# (run record Closure of the A-stepping, SRAM clock arrival).
set ::cabac_tap_rc [expr {[info exists ::env(CABAC_TAP_CLOCK_RC)] ? $::env(CABAC_TAP_CLOCK_RC) : ""}]
set ::cabac_tap_tolerance [expr {([info exists ::env(CABAC_TAP_TOLERANCE_PS)] && $::env(CABAC_TAP_TOLERANCE_PS) ne "" ? $::env(CABAC_TAP_TOLERANCE_PS) : 4) * 1e-12}]
proc ::cabac_tap_estimate {} {
  if {[llength $::cabac_tap_rc] == 2} {
    set_wire_rc -clock -resistance [lindex $::cabac_tap_rc 0] -capacitance [lindex $::cabac_tap_rc 1]
  } elseif {[llength $::cabac_tap_rc]} {
    utl::error FLW 789 "CABAC_TAP_CLOCK_RC is a resistance and a capacitance per um, not '$::cabac_tap_rc'"
  }
  estimate_parasitics -placement
}
::cabac_tap_estimate
utl::info FLW 788 "SRAM tap search: clock wires [expr {[llength $::cabac_tap_rc] ? "at $::cabac_tap_rc per um" : "on M5"}], done within [::cabac_ps $::cabac_tap_tolerance] ps"
set core_means [::cabac_mean clk_core]
set slow [lindex [dict keys $core_means] 0]
foreach corner [dict keys $core_means] {
  if {[string match -nocase *slow* $corner] || [string match -nocase *ss* $corner]} { set slow $corner }
}
set desired [expr {[dict get $core_means $slow] - $::cabac_sram_early}]
proc ::cabac_sram_target {slow} {
  return [expr {[dict get [::cabac_mean clk_core] $slow] - $::cabac_sram_early}]
}
utl::info FLW 791 "clk_core mean register arrival [::cabac_ps [dict get $core_means $slow]] ps at $slow; SRAM clock target [::cabac_ps $desired] ps"

# Candidate taps: nets of clk_core's own tree, no clock gate on the way, with their arrival
set candidates {}
foreach inst [$::cabac_block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set out [$inst findITerm Y]
  if {$out eq "NULL"} continue
  set net [$out getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {![::cabac_plain_tree_net $net clk_core]} continue
  set arrival [::cabac_arrival [$inst getName]/Y clk_core]
  if {$arrival eq "" || ![dict exists $arrival $slow]} continue
  lassign [$inst getLocation] x y
  lappend candidates [list $net [dict get $arrival $slow] $x $y]
}
utl::info FLW 792 "[llength $candidates] clk_core tree nets without a clock gate are candidates for the SRAM taps"
if {![llength $candidates]} {
  utl::error FLW 793 "no clk_core tree net found for the SRAM clock pins"
}

# Candidates within reach of a buffer, best predicted first. The prediction adds the measured
# (or first guessed) delay from tap to pin, and 0.2 ps per um of wire to the buffer.
set ::cabac_tap_reach 90.0
proc ::cabac_rank_taps {candidates offset bx by tried} {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {[$net getName] in $tried} continue
    set dist [expr {(abs($x - $bx) + abs($y - $by)) / double($::cabac_dbu)}]
    if {$dist > $::cabac_tap_reach} continue
    set predicted [expr {$arrival + $offset + 0.2e-12 * $dist}]
    lappend ranked [list $net $arrival $dist $predicted]
  }
  return $ranked
}

# A session that starts from the tree's snapshot finds the macro clock pins still unconnected.
if {![info exists ::cabac_sram_clocks]} {
  set ::cabac_sram_clocks {}
  foreach inst [$::cabac_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {clk wclk rclk} && [$iterm getNet] eq "NULL"} {
        lappend ::cabac_sram_clocks [list [$inst getName] $pin ""]
      }
    }
  }
}
set ::cabac_sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set taps {}
set index 0
foreach entry $::cabac_sram_clocks {
  lassign $entry inst_name pin_name
  set inst [$::cabac_block findInst $inst_name]
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Buffer just outside the macro edge nearest to the pin
  set box [$inst getBBox]
  set gap [expr {2 * $::cabac_dbu}]
  set edges [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py] \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] -> bx by
  set buffer [odb::dbInst_create $::cabac_block $::cabac_sram_buffer cabac_sram_clkbuf_$index]
  set sram_net [odb::dbNet_create $::cabac_block cabac_sram_clk_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm $pin_name] connect $sram_net
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  # pin, buffer, its place, delay from tap to pin, nets tried, best {net error}, last {net tap dist}
  lappend taps [dict create pin $inst_name/$pin_name buffer $buffer x $bx y $by offset 40e-12 \
    tried {} best {} last {} done 0]
  incr index
}

# Rounds: each pin not yet within 4 ps tries its best predicted untried net; one parasitic
# estimate a round serves all of them, and each keeps the closest measured arrival.
for {set round 0} {$round < 8} {incr round} {
  set pending 0
  set next {}
  foreach tap $taps {
    if {[dict get $tap done]} {
      lappend next $tap
      continue
    }
    set ranked [::cabac_rank_taps $candidates [dict get $tap offset] [dict get $tap x] [dict get $tap y] [dict get $tap tried]]
    if {![llength $ranked]} {
      dict set tap done 1
      lappend next $tap
      continue
    }
    set pick {}
    set pick_error 1
    foreach row $ranked {
      set error [expr {abs([lindex $row 3] - $desired)}]
      if {$error < $pick_error} {
        set pick_error $error
        set pick $row
      }
    }
    lassign $pick net tap_arrival dist
    dict lappend tap tried [$net getName]
    dict set tap last [list $net $tap_arrival $dist]
    set input [[dict get $tap buffer] findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    incr pending
    lappend next $tap
  }
  set taps $next
  if {!$pending} break
  ::cabac_tap_estimate
  # Each SRAM clock buffer loads the tree net it taps, and taps high in the tree slow every register
  # below them, so the register mean, and with it the target, is measured again each round.
  set desired [::cabac_sram_target $slow]

  set next {}
  foreach tap $taps {
    if {![dict get $tap done]} {
      lassign [dict get $tap last] net tap_arrival dist
      set arrival [dict get [::cabac_arrival [dict get $tap pin] clk_core] $slow]
      set error [expr {$arrival - $desired}]
      utl::info FLW 794 "[dict get $tap pin] on [$net getName]: tap [::cabac_ps $tap_arrival] ps, pin [::cabac_ps $arrival] ps"
      set best [dict get $tap best]
      if {![llength $best] || abs($error) < abs([lindex $best 1])} {
        dict set tap best [list $net $error]
      }
      if {abs($error) < $::cabac_tap_tolerance} { dict set tap done 1 }
      dict set tap offset [expr {$arrival - $tap_arrival - 0.2e-12 * $dist}]
    }
    lappend next $tap
  }
  set taps $next
}
foreach tap $taps {
  set best [dict get $tap best]
  if {![llength $best]} {
    utl::error FLW 796 "no clk_core tree net within $::cabac_tap_reach um of [dict get $tap pin]"
  }
  set input [[dict get $tap buffer] findITerm A]
  $input disconnect
  $input connect [lindex $best 0]
}
# Each pin's best tap was measured while the other pins' buffers hung elsewhere; with all of them on
# their best taps, some pins end up farther from the aim (the A-stepping of release 1.2, first try:
# 18.0 ps late). In looks with all taps in place, a pin more than CABAC_TAP_LOOK_TOLERANCE_PS off
# tries again its eight best-predicted taps, then each master of CABAC_SRAM_TRIM_MASTERS for its
# buffer. A pin's new tap or master changes the load, and so the arrival, of the tree net that it
# leaves or joins, and the register mean with it: trial spread-13 (taps on the tree's third level)
# ended with the pins 48.1 to 61.4 ps before the mean, and the release build's tree at 14b73e8, whose
# looks kept whatever brought the pin that moved nearest to the target, moved engine 0's four
# context-bank clock pins among the delay nets of the tree's root in each of five looks (12.5 to 23.4
# ps off when their turn came). So every trial here measures all 17 pins against the target measured
# anew, and a change is kept only if it makes the list of the pins' distances from the target,
# largest first, smaller: the largest first, and at a tie (within 0.05 ps) the next. No look can
# then move a pin farther from the target than the worst one, and the looks end when one keeps no
# change, or after CABAC_TAP_LOOKS.
#
# Each trial estimates the whole design's parasitics again, so a look tries only what can help. A tap
# is tried only if the search's prediction puts the pin nearer the target than it is, and a pin that
# a look tried without keeping a change is tried in a later look only if its distance has changed by
# more than CABAC_TAP_LOOK_TOLERANCE_PS since. rel13's first look tried each pin on its eight
# best-predicted taps and the other masters, took about 7 minutes a pin at 10 threads, and moved its
# first nine pins by 0.5 ps at most.
#
# The slew at the SRAM buffers' inputs is part of the same score (CABAC_TAP_SLEW_PS, empty: not):
# the search's own wire estimate reads it low where a tap net runs long (the release build's tree at
# 6d0175b put engine 0's four context-bank buffers on clknet_3_5_0, 65.6 ps at their inputs by that
# estimate, 95.4 ps by the M5 estimate and 95.4 ps on global route's wires, where rel12-1's four on
# clknet_3_4_0 read 65.0, 82.0 and 83.0 ps and 76.3 ps once extracted: trial t16). So a trial that
# could be kept is read again on the M5 estimate, and the sum of the buffers' input slews over the
# limit comes first in the score, before the pins' distances. A pin whose buffer's input is over the
# limit looks again even when its arrival is within the tolerance.
set sram_trim [expr {[info exists ::env(CABAC_SRAM_TRIM_MASTERS)] ? $::env(CABAC_SRAM_TRIM_MASTERS) : ""}]
set ::cabac_tap_slew_limit [expr {[info exists ::env(CABAC_TAP_SLEW_PS)] && $::env(CABAC_TAP_SLEW_PS) ne "" ? $::env(CABAC_TAP_SLEW_PS) : ""}]
proc ::cabac_tap_errors {taps slow} {
  ::cabac_tap_estimate
  set desired [::cabac_sram_target $slow]
  set errors {}
  foreach tap $taps {
    lappend errors [expr {[dict get [::cabac_arrival [dict get $tap pin] clk_core] $slow] - $desired}]
  }
  return $errors
}
# Input slew (ps, slow corner, larger of rise and fall) of each tap's buffer on the M5 estimate; zeros
# without a limit
proc ::cabac_tap_slews {taps slow} {
  if {$::cabac_tap_slew_limit eq ""} { return [lrepeat [llength $taps] 0.0] }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set slews {}
  foreach tap $taps {
    set vertex [lindex [[get_pins [[dict get $tap buffer] getName]/A] vertices] 0]
    set slew 0.0
    foreach transition {rise fall} {
      set value [$vertex slew_scenes_string $transition [list [sta::find_scene $slow]] max 0 4]
      set slew [expr {max($slew, $value * [sta::unit_scale time] / 1e-12)}]
    }
    lappend slews $slew
  }
  return $slews
}
proc ::cabac_slew_over {slew} {
  return [expr {$::cabac_tap_slew_limit ne "" && $slew > $::cabac_tap_slew_limit}]
}
proc ::cabac_tap_score {errors slews} {
  set excess 0.0
  foreach slew $slews {
    if {[::cabac_slew_over $slew]} { set excess [expr {$excess + ($slew - $::cabac_tap_slew_limit) * 1e-12}] }
  }
  return [list $excess {*}[lsort -real -decreasing [lmap error $errors {expr {abs($error)}}]]]
}
proc ::cabac_score_less {a b} {
  foreach x $a y $b {
    if {$x < $y - 0.05e-12} { return 1 }
    if {$x > $y + 0.05e-12} { return 0 }
  }
  return 0
}
proc ::cabac_error_range {errors} {
  set sorted [lsort -real $errors]
  return "[::cabac_ps [lindex $sorted 0]] to [::cabac_ps [lindex $sorted end]] ps"
}
proc ::cabac_slew_text {slews} {
  if {$::cabac_tap_slew_limit eq ""} { return "input slew not judged" }
  return "input slew up to [format %.1f [::tcl::mathfunc::max {*}$slews]] ps on M5 (limit $::cabac_tap_slew_limit ps)"
}
# A trial: measured, and kept if its score is smaller. Its slews are read only where that can matter:
# when some input is over the limit now, or when the distances alone would keep it.
proc ::cabac_tap_trial {taps slow} {
  upvar errors errors slews slews score score
  set trial [::cabac_tap_errors $taps $slow]
  set over 0
  foreach slew $slews { if {[::cabac_slew_over $slew]} { set over 1 } }
  set distances [lrange [::cabac_tap_score $trial $slews] 1 end]
  if {!$over && ![::cabac_score_less [list 0.0 {*}$distances] $score]} { return 0 }
  # A slew fix may not take the worst pin farther than 8 ps from the target, or than it is now
  if {[lindex $distances 0] > max([lindex $score 1], 8e-12)} { return 0 }
  set trial_slews [::cabac_tap_slews $taps $slow]
  set trial_score [::cabac_tap_score $trial $trial_slews]
  if {![::cabac_score_less $trial_score $score]} { return 0 }
  set errors $trial
  set slews $trial_slews
  set score $trial_score
  return 1
}
set ::cabac_look_tolerance [expr {([info exists ::env(CABAC_TAP_LOOK_TOLERANCE_PS)] && $::env(CABAC_TAP_LOOK_TOLERANCE_PS) ne "" ? $::env(CABAC_TAP_LOOK_TOLERANCE_PS) : 4) * 1e-12}]
set ::cabac_looks [expr {[info exists ::env(CABAC_TAP_LOOKS)] && $::env(CABAC_TAP_LOOKS) ne "" ? $::env(CABAC_TAP_LOOKS) : 2}]
set errors [::cabac_tap_errors $taps $slow]
set slews [::cabac_tap_slews $taps $slow]
set score [::cabac_tap_score $errors $slews]
set tried_errors [lrepeat [llength $taps] ""]
for {set look 0} {$look < $::cabac_looks} {incr look} {
  # The target on the search's own estimate (the M5 estimate of the slews puts the mean about 30 ps
  # later: the first try of 6f79492 ranked the taps against 348.8 ps and moved pins 16.5 ps late)
  ::cabac_tap_estimate
  set desired [::cabac_sram_target $slow]
  utl::info FLW 779 "SRAM tap search, look [expr {$look + 1}] with all taps in place: SRAM clock target [::cabac_ps $desired] ps, pins [::cabac_error_range $errors] from it; [::cabac_slew_text $slews]"
  set moved 0
  set trials 0
  set order {}
  for {set i 0} {$i < [llength $taps]} {incr i} {
    lappend order [list $i [expr {abs([lindex $errors $i]) + ([::cabac_slew_over [lindex $slews $i]] ? 1.0 : 0.0)}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set i [lindex $entry 0]
    set tap [lindex $taps $i]
    set error [lindex $errors $i]
    set slew_over [::cabac_slew_over [lindex $slews $i]]
    if {abs($error) < $::cabac_look_tolerance && !$slew_over} continue
    set tried [lindex $tried_errors $i]
    if {$tried ne "" && abs($error - $tried) <= $::cabac_look_tolerance && !$slew_over} continue
    set buffer [dict get $tap buffer]
    set input [$buffer findITerm A]
    set start_net [$input getNet]
    set start_master [[$buffer getMaster] getName]
    set kept_net $start_net
    set kept_master $start_master
    set ranked {}
    foreach row [::cabac_rank_taps $candidates [dict get $tap offset] [dict get $tap x] [dict get $tap y] {}] {
      lappend ranked [list {*}$row [expr {abs([lindex $row 3] - $desired)}]]
    }
    # Each trial estimates the whole design's parasitics again (about 15 s at 4 threads in trial
    # spread-14), so the search stops once the pin is within the aim.
    foreach row [lrange [lsort -real -index 4 $ranked] 0 7] {
      if {abs([lindex $errors $i]) < $::cabac_tap_tolerance && ![::cabac_slew_over [lindex $slews $i]]} break
      if {[lindex $row 4] >= abs([lindex $errors $i]) && ![::cabac_slew_over [lindex $slews $i]]} break
      set net [lindex $row 0]
      if {$net eq $kept_net} continue
      $input disconnect
      $input connect $net
      incr trials
      if {[::cabac_tap_trial $taps $slow]} { set kept_net $net }
    }
    $input disconnect
    $input connect $kept_net
    foreach name $sram_trim {
      if {abs([lindex $errors $i]) < $::cabac_tap_tolerance && ![::cabac_slew_over [lindex $slews $i]]} break
      if {$name eq $kept_master} continue
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} { utl::error FLW 784 "no master $name for the SRAM clock buffers" }
      $buffer swapMaster $master
      incr trials
      if {[::cabac_tap_trial $taps $slow]} { set kept_master $name }
      utl::info FLW 785 "[dict get $tap pin] with its buffer as $name: [expr {$kept_master eq $name ? "kept" : "not kept"}]"
    }
    $buffer swapMaster [[ord::get_db] findMaster $kept_master]
    if {$kept_net ne $start_net || $kept_master ne $start_master} {
      incr moved
      lset tried_errors $i ""
    } else {
      lset tried_errors $i [lindex $errors $i]
    }
    utl::info FLW 786 "[dict get $tap pin]: [::cabac_ps $error] ps from the target with all taps in place; kept on [$kept_net getName] with a $kept_master, [::cabac_ps [lindex $errors $i]] ps, input [format %.1f [lindex $slews $i]] ps; pins [::cabac_error_range $errors]"
  }
  utl::info FLW 764 "SRAM tap search, look [expr {$look + 1}]: $trials trials, $moved pins moved"
  if {!$moved} break
}
utl::info FLW 763 "SRAM tap search: [expr {$look < $::cabac_looks ? "look [expr {$look + 1}] kept no change" : "stopped after $::cabac_looks looks, the last of which still kept a change"}]; pins [::cabac_error_range $errors] from the target; [::cabac_slew_text $slews]"
if {[llength $::cabac_tap_rc]} {
  ::cabac_tap_estimate
  set tap_means [::cabac_mean clk_core]
  foreach tap $taps {
    set arrival [dict get [::cabac_arrival [dict get $tap pin] clk_core] $slow]
    utl::info FLW 787 "[dict get $tap pin] on [[[[dict get $tap buffer] findITerm A] getNet] getName]: [::cabac_ps [expr {$arrival - [dict get $tap_means $slow]}]] ps against the register mean at $slow, tap search's estimate"
  }
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# --- Matching the two trees ------------------------------------------------------------------
# The clocks' edges are aligned at our pins (integration notes), so the tree with the earlier mean
# register arrival gets buffers at its root until the two means match at both corners.
proc ::cabac_tree_gap {} {
  set core [::cabac_mean clk_core]
  set ctrl [::cabac_mean clk_ctrl]
  set gaps {}
  dict for {corner time} $core { dict set gaps $corner [expr {$time - [dict get $ctrl $corner]}] }
  return $gaps
}
proc ::cabac_gap_text {gaps} {
  set words {}
  dict for {corner gap} $gaps { lappend words "$corner [::cabac_ps $gap] ps" }
  return [join $words ", "]
}

global_connect
detailed_placement
estimate_parasitics -placement
set gaps [::cabac_tree_gap]
utl::info FLW 795 "clk_core minus clk_ctrl mean register arrival before matching: [::cabac_gap_text $gaps]"
set early_port [expr {[dict get $gaps $slow] > 0 ? "clk_ctrl" : "clk_core"}]
set root_buffers 0
set ::cabac_delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::cabac_root_driver [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
proc ::cabac_worst_gap {gaps} {
  set worst 0
  dict for {corner gap} $gaps { set worst [expr {max($worst, abs($gap))}] }
  return $worst
}
# Each buffer is legalized before the gap is measured: measured where it was dropped, at the port
# on top of the others, dens-8i's nine ended 14.1 ps past the match once legalized.
proc ::cabac_measure_gap {} {
  detailed_placement
  estimate_parasitics -placement
  return [::cabac_tree_gap]
}
for {set step 0} {$step < 24} {incr step} {
  if {[::cabac_worst_gap $gaps] < 8e-12} break
  set port [$::cabac_block findBTerm $early_port]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set delay_net [odb::dbNet_create $::cabac_block cabac_${early_port}_delay_net_$step]
  $delay_net setSigType CLOCK
  set loads [$port_net getITerms]
  foreach load $loads {
    $load disconnect
    $load connect $delay_net
  }
  # The first buffer ends up last in the chain and drives the wire from the port to the tree's
  # root: as a BUFx2 it left 153 ps there at SS, so it is a BUFx12f.
  set master [expr {$step == 0 ? $::cabac_root_driver : $::cabac_delay_buffer}]
  set buffer [odb::dbInst_create $::cabac_block $master cabac_${early_port}_delay_$step]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $delay_net
  $buffer setLocation [$port_box xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  set before $gaps
  set gaps [::cabac_measure_gap]
  # One buffer too many: take it out again. The first stays, for the wire's slew, even where it
  # speeds the tree up (it drives the wire harder than the port's BUFx4 did).
  if {$step > 0 && [::cabac_worst_gap $gaps] > [::cabac_worst_gap $before]} {
    odb::dbInst_destroy $buffer
    foreach load $loads {
      $load disconnect
      $load connect $port_net
    }
    odb::dbNet_destroy $delay_net
    set gaps [::cabac_measure_gap]
    break
  }
  incr root_buffers
}
# The last step, finer: a BUFx2 is about 21 ps at SS. The chain's last buffer (the one at the port)
# tries each master of CABAC_MATCH_TRIM_MASTERS and keeps the one that leaves the smallest gap.
utl::info FLW 775 "$root_buffers root buffers on the earlier tree before the last step: [::cabac_gap_text $gaps]"
set trim_masters [expr {[info exists ::env(CABAC_MATCH_TRIM_MASTERS)] ? $::env(CABAC_MATCH_TRIM_MASTERS) : ""}]
if {$root_buffers > 1 && [llength $trim_masters] && [::cabac_worst_gap $gaps] >= 3e-12} {
  set last [$::cabac_block findInst cabac_${early_port}_delay_[expr {$root_buffers - 1}]]
  set best [list [[$last getMaster] getName] $gaps]
  foreach name $trim_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 776 "no master $name for the matching's last step" }
    if {$name eq [[$last getMaster] getName]} continue
    $last swapMaster $master
    set trial [::cabac_measure_gap]
    utl::info FLW 777 "last step as $name: [::cabac_gap_text $trial]"
    if {[::cabac_worst_gap $trial] < [::cabac_worst_gap [lindex $best 1]]} { set best [list $name $trial] }
  }
  $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  utl::info FLW 778 "last step kept as [lindex $best 0]"
}
global_connect
detailed_placement
estimate_parasitics -placement
set gaps [::cabac_tree_gap]
utl::info FLW 797 "$root_buffers root buffers on the earlier tree; clk_core minus clk_ctrl mean arrival now: [::cabac_gap_text $gaps]"

# Budgets again from the trees as they now are
read_sdc $::env(CABAC_SDC)
estimate_parasitics -placement

# SRAM clock pins against the registers' mean
set core_means [::cabac_mean clk_core]
foreach entry $::cabac_sram_clocks {
  lassign $entry inst_name pin_name
  set arrival [::cabac_arrival $inst_name/$pin_name clk_core]
  set words {}
  dict for {corner time} $arrival {
    lappend words "$corner [::cabac_ps [expr {$time - [dict get $core_means $corner]}]] ps"
  }
  utl::info FLW 798 "$inst_name/$pin_name against the register mean: [join $words {, }]"
}

# Slew at the pins of the buffers added here, slow corner
foreach inst [$::cabac_block getInsts] {
  set name [$inst getName]
  if {![string match cabac_sram_clkbuf_* $name] && ![string match cabac_clk_*_delay_* $name]} continue
  set words {}
  foreach pin_name {A Y} {
    set vertex [lindex [[get_pins $name/$pin_name] vertices] 0]
    set slew 0.0
    foreach transition {rise fall} {
      set value [$vertex slew_scenes_string $transition [list [sta::find_scene $slow]] max 0 4]
      set slew [expr {max($slew, $value * [sta::unit_scale time] / 1e-12)}]
    }
    lappend words "$pin_name [format %.1f $slew] ps"
  }
  utl::info FLW 799 "$name ([[$inst getMaster] getName]) slew at $slow: [join $words {, }]"
}
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Spreading after repair, with the clock cells and the flops held (flow/spread.tcl). The moves can
# cost setup (a trial from spread-9's tree at four rounds: -70.3 ps), so timing is repaired again,
# with the flow's margins, and the bins counted once more.
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "repair" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  ::cabac_spread repair
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  ::cabac_spread_densest "after repair and the repair that follows it"
}
