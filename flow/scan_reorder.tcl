# Scan chains put in order of clock leaf after the tree

# The chains were stitched by location before the tree, so most links joined flops on two leaves
# and needed a hold buffer at FF (1,678 of route-1's 2,084). Here each clock's flops are dealt out
# again by leaf net: chains keep their clock, ports and lengths, and most links then join flops of
# one leaf.

set block [ord::get_db_block]

proc ::scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Loads that carry the scan path on: SI pins, and the inputs of plain buffers leading to them
proc ::scan_next_si {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list $iterm $iterm]
    }
    if {[::scan_is_buffer $inst]} {
      set found [::scan_next_si [[$inst findITerm Y] getNet]]
      if {[llength $found]} { return [list $iterm [lindex $found 1]] }
    }
  }
  return {}
}

# The loads from a net to the port, in order: the inputs of the buffers on the way, then the port
proc ::scan_port_path {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} { return [list $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![::scan_is_buffer $inst]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set rest [::scan_port_path $out $port]
    if {[llength $rest]} { return [list $iterm {*}$rest] }
  }
  return {}
}

# The first load on that path whose buffers carry the port alone, so that moving it to another flop
# moves no functional load: a repair buffer on the flop's output may also drive logic.
proc ::scan_port_tail {net port} {
  set path [::scan_port_path $net $port]
  if {![llength $path]} { return {} }
  set first [expr {[llength $path] - 1}]
  for {set k [expr {[llength $path] - 2}]} {$k >= 0} {incr k -1} {
    set out [[[[lindex $path $k] getInst] findITerm Y] getNet]
    set loads 0
    foreach load [$out getITerms] {
      if {![$load isOutputSignal]} { incr loads }
    }
    incr loads [llength [$out getBTerms]]
    if {$loads != 1} break
    set first $k
  }
  set load [lindex $path $first]
  return [list [expr {$first == [llength $path] - 1 ? "bterm" : "iterm"}] $load]
}

proc ::scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour walk through a list of {inst x y}, starting nearest to a point
proc ::scan_walk {members from} {
  set ordered {}
  while {[llength $members]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach member $members {
      set distance [::scan_distance [lrange $member 1 2] $from]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set member [lindex $members $best]
    lappend ordered [lindex $member 0]
    set from [lrange $member 1 2]
    set members [lreplace $members $best $best]
  }
  return $ordered
}

proc ::scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc ::scan_leaf_links {flops} {
  set links 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} {
      incr links
    }
  }
  return $links
}

# A chain's first and last flops are port registers in the functional mode, so the clock must reach
# them near the register mean at every corner, and leaves of gated sub-trees can come early. The
# chains start and end on leaves within scan_end_offset of the mean on the tree's estimate, or else
# on the two nearest to it.
set scan_end_offset 20e-12

proc ::scan_leaf_offsets {source} {
  lassign [::clock_arrival::measure $source] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    set worst 0.0
    dict for {corner time} $corners {
      set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set leaf [$net getName]
    if {![dict exists $offsets $leaf] || $worst > [dict get $offsets $leaf]} {
      dict set offsets $leaf $worst
    }
  }
  return $offsets
}

# Chains as stitched: head net, flops in order, and the load that leads to scan_out
set chains {}
set links_before 0
set chain 0
while {[set in_port [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {
  set out_port [$block findBTerm scan_out\[$chain\]]
  set found [::scan_next_si [$in_port getNet]]
  if {![llength $found]} {
    utl::error FLW 840 "scan_in\[$chain\] reaches no scan flop"
  }
  set head_net [[lindex $found 1] getNet]
  set flops {}
  while {[llength $found]} {
    set inst [[lindex $found 1] getInst]
    if {$inst in $flops} {
      utl::error FLW 841 "scan chain $chain loops at [$inst getName]"
    }
    lappend flops $inst
    set found [::scan_next_si [[$inst findITerm QN] getNet]]
  }
  set tail [::scan_port_tail [[[lindex $flops end] findITerm QN] getNet] $out_port]
  if {![llength $tail]} {
    utl::error FLW 842 "scan chain $chain does not end at scan_out\[$chain\]"
  }
  set source [::scan_clock_source [[lindex $flops 0] findITerm CLK]]
  # What moves to the new last flop is the old last flop's load towards the port: the port itself
  # where no buffer on the way carries the port alone, else the input of the first buffer that does,
  # so that the port buffer stays and the loop below does not remove it for want of a load.
  lappend chains [list $chain $source $head_net $flops [lindex $tail 1] [lindex $tail 0]]
  incr links_before [::scan_leaf_links $flops]
  incr chain
}

# Each clock's flops by leaf net, the leaves in order of x, cut again at the chains' lengths (the
# chains were vertical slices numbered from the left), and each chain's leaves walked upwards
set links_after 0
foreach source {clk_core clk_ctrl} {
  set members {}
  foreach entry $chains {
    lassign $entry chain chain_source head_net flops
    if {$chain_source ne $source} continue
    lappend members $entry
  }
  if {![llength $members]} continue
  set leaf_offsets [::scan_leaf_offsets $source]
  set groups {}
  foreach entry $members {
    foreach inst [lindex $entry 3] {
      if {[::scan_clock_source [$inst findITerm CLK]] ne $source} {
        utl::error FLW 845 "scan flop [$inst getName] is not on $source like its chain"
      }
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[::scan_centre $inst]]
    }
  }
  set leaves {}
  dict for {name group} $groups {
    set sx 0
    set sy 0
    foreach member $group {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set n [llength $group]
    lappend leaves [list $name [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  set pool {}
  foreach leaf [lsort -real -index 1 $leaves] {
    set group [dict get $groups [lindex $leaf 0]]
    foreach member [lsort -integer -index 2 $group] {
      lappend pool [list {*}$member [lindex $leaf 0] [lindex $leaf 2]]
    }
  }

  set start 0
  foreach entry $members {
    lassign $entry chain chain_source head_net flops tail
    set share [lrange $pool $start [expr {$start + [llength $flops] - 1}]]
    incr start [llength $flops]
    set by_leaf {}
    foreach member $share {
      dict lappend by_leaf [lindex $member 3] $member
    }
    # Leaves walked from the scan_in port, nearest first, and the leaf nearest to scan_out kept for
    # last, so that the last flop drives a short wire to its port
    set in_box [[$block findBTerm scan_in\[$chain\]] getBBox]
    set out_box [[$block findBTerm scan_out\[$chain\]] getBBox]
    set from [list [$in_box xMin] [$in_box yMin]]
    set to [list [$out_box xMin] [$out_box yMin]]
    set centres {}
    dict for {name group} $by_leaf {
      set sx 0
      set sy 0
      foreach member $group {
        set sx [expr {$sx + [lindex $member 1]}]
        set sy [expr {$sy + [lindex $member 2]}]
      }
      dict set centres $name [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    set centred [dict filter $centres script {name centre} {
      expr {[dict exists $leaf_offsets $name] && [dict get $leaf_offsets $name] <= $scan_end_offset}
    }]
    if {[dict size $centred] < 2} {
      set ranked [lsort -real -index 1 [lmap name [dict keys $centres] {
        list $name [expr {[dict exists $leaf_offsets $name] ? [dict get $leaf_offsets $name] : 1.0}]
      }]]
      foreach entry [lrange $ranked 0 1] {
        dict set centred [lindex $entry 0] [dict get $centres [lindex $entry 0]]
      }
    }
    set last ""
    set last_distance 1e18
    dict for {name centre} $centred {
      set distance [::scan_distance $centre $to]
      if {$distance < $last_distance} {
        set last_distance $distance
        set last $name
      }
    }
    set remaining [dict remove $centres $last]
    set heads [dict remove $centred $last]
    if {![dict size $heads]} {
      set heads $remaining
    }
    set order {}
    while {1} {
      if {[dict size $remaining]} {
        set leaf ""
        set leaf_distance 1e18
        dict for {name centre} [expr {[llength $order] ? $remaining : $heads}] {
          set distance [::scan_distance $centre $from]
          if {$distance < $leaf_distance} {
            set leaf_distance $distance
            set leaf $name
          }
        }
        set remaining [dict remove $remaining $leaf]
      } else {
        set leaf $last
      }
      if {![llength $order]} {
        set head $leaf
      }
      set walked [::scan_walk [lmap member [dict get $by_leaf $leaf] {lrange $member 0 2}] $from]
      lappend order {*}$walked
      set from [::scan_centre [lindex $walked end]]
      if {$leaf eq $last} break
    }

    # Stitch again: SI pins straight on the previous QN net, the port's load (the port, or the
    # input of the buffer that leads to it) on the last one
    set net $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    set links [::scan_leaf_links $order]
    incr links_after $links
    utl::info FLW 843 "scan chain $chain: [llength $order] flops on $source, $links links between leaves"
    set ends {}
    foreach end [list $head $last] {
      set offset [expr {[dict exists $leaf_offsets $end] ? [dict get $leaf_offsets $end] : 1.0}]
      lappend ends [format %.1f [expr {$offset * 1e12}]]
      if {$offset > $scan_end_offset} {
        utl::warn FLW 849 "scan chain $chain ends on leaf $end, [format %.1f [expr {$offset * 1e12}]] ps from the $source register mean"
      }
    }
    utl::info FLW 850 "scan chain $chain: first and last flops [join $ends { and }] ps from the $source register mean"
  }
}
set chain [llength $chains]
set removed_buffers 0

# Buffers left without loads on the old links
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![::scan_is_buffer $inst]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL"} continue
    set net [$out getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    if {[[$inst findITerm A] getNet] eq "NULL" && $net eq "NULL"} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed_buffers
    set again 1
  }
}
utl::info FLW 844 "$chain scan chains in leaf order: links between leaves $links_before before, $links_after after; $removed_buffers unloaded buffers removed"

# Each scan_out port whose path had a buffer of its own is still driven by a buffer
set buffered_ports 0
foreach entry $chains {
  if {[lindex $entry 5] ne "iterm"} continue
  set port [$block findBTerm scan_out\[[lindex $entry 0]\]]
  set driver NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![::scan_is_buffer $driver]} {
    utl::error FLW 847 "[$port getName] lost its port buffer in the reordering"
  }
  incr buffered_ports
}
utl::info FLW 848 "$buffered_ports scan_out ports driven by their port buffers after the reordering"
