# Before the tree: clock wire estimate and the SRAM clock pins taken off the clock nets

# The platform estimates clock wires at 51 ohm/um, about M3's figure; the tree's trunks run on M5
# (19 ohm/um), and the builder sizes and balances from this estimate.
set_wire_rc -clock -layer M5

# The tree builder would put the 13 SRAMs on a macro tree of their own, clocked apart from the
# registers. Their clock pins leave the clock nets here, and cts_post.tcl hangs them on the
# register tree about 50 ps before the registers' mean arrival.
set ::cabac_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 780 "[$inst getName]/$pin has no clock net"
    }
    lappend ::cabac_sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::cabac_sram_clocks] != 17} {
  utl::error FLW 781 "expected 17 SRAM clock pins (13 macros), found [llength $::cabac_sram_clocks]"
}
utl::info FLW 782 "[llength $::cabac_sram_clocks] SRAM clock pins taken off the clock nets before the tree"

# Spreading before the tree, so that the tree and the SRAM tap search see the flops where they stay
# (flow/spread.tcl)
if {[info exists ::env(CABAC_SPREAD_WHERE)] && "before-tree" in $::env(CABAC_SPREAD_WHERE)} {
  source $::env(CABAC_FLOW_DIR)/spread.tcl
  ::cabac_spread before-tree
}
