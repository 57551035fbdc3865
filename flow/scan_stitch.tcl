# Scan stitching by location after the first global placement

# Chains never mix clk_core and clk_ctrl, so neither needs a lockup latch, and no chain holds more
# than 600 flops. Each clock gets a share of the K chains in proportion to its flops. Within a clock
# the flops are cut into vertical slices, one a chain, and each slice is walked in 10.8 um bands,
# alternating direction, so that links stay short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 600

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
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

# Flops by clock
set flops [dict create clk_core {} clk_ctrl {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $source]} {
    utl::error FLW 781 "scan flop [$inst getName] is clocked from '$source', neither clk_core nor clk_ctrl"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $source [list $inst $x $y]
}

set ports 0
while {[$block findBTerm scan_in\[$ports\]] ne "NULL"} {
  incr ports
}
set core_count [llength [dict get $flops clk_core]]
set ctrl_count [llength [dict get $flops clk_ctrl]]
set total [expr {$core_count + $ctrl_count}]
set ctrl_chains [expr {$ctrl_count == 0 ? 0 : max(1, int(round(double($ports) * $ctrl_count / $total)))}]
set core_chains [expr {$ports - $ctrl_chains}]
foreach {count chains} [list $core_count $core_chains $ctrl_count $ctrl_chains] {
  if {$chains > 0 && ($count + $chains - 1) / $chains > $chain_limit} {
    utl::error FLW 782 "$count flops do not fit $chains chains of $chain_limit"
  }
}

# scan_out[k] loses the tie that the RTL gave it and takes the chain's last QN.
proc port_net {port_name} {
  upvar 1 block block
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${port_name}_net]
    $port connect $net
  }
  return $net
}

set band [expr {round(10.8 * $dbu)}]
set chain 0
foreach {source chains} [list clk_core $core_chains clk_ctrl $ctrl_chains] {
  if {$chains == 0} continue
  set members [lsort -integer -index 1 [dict get $flops $source]]
  set count [llength $members]
  for {set slice 0} {$slice < $chains} {incr slice} {
    set first [expr {$slice * $count / $chains}]
    set last [expr {($slice + 1) * $count / $chains - 1}]
    set ordered {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set ordered [lsort -integer -index 2 [lsort -integer -index 1 $ordered]]

    set net [port_net scan_in\[$chain\]]
    foreach member $ordered {
      set inst [lindex $member 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
    }

    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [lindex [$old getITerms] 0]
      if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
    utl::info FLW 783 "scan chain $chain: [llength $ordered] flops on $source"
    incr chain
  }
}
