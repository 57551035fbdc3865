# Clock balance of a routed cabac_top: the two trees' mean register arrival and each SRAM clock pin
# against the clk_core mean, per corner, on extracted parasitics (func mode)

set odb [expr {[info exists ::env(BALANCE_ODB)] ? $::env(BALANCE_ODB) : "build/cabac_top/results/asap7/cabac_top/eco/6_final.odb"}]
set spef [expr {[info exists ::env(BALANCE_SPEF)] ? $::env(BALANCE_SPEF) : "build/cabac_top/results/asap7/cabac_top/eco/6_final.spef"}]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $odb
define_corners slow fast
# The flow's library set by name: a pattern also matched the platform's other versions of SIMPLE and
# its FAKE flop views, which read before release 1.0's figures were taken (run record Closure of
# the A-stepping, SRAM clock arrival).
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set files [glob -nocomplain $libs/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib*]
      if {[llength $files] != 1} { error "no single library for $group $vt $tag" }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $libs/$macro.lib
  }
}
if {$spef eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }

foreach clock {clk_core clk_ctrl} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict set all_means $clock $means
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
    set times [lsort -real $times]
    set count [llength $times]
    puts [format "%s %s: %d registers, mean %s ps, earliest %s ps, latest %s ps, middle 98%% within %s ps" \
      $clock $corner $count [ps [dict get $means $corner]] [ps [lindex $times 0]] [ps [lindex $times end]] \
      [ps [expr {[lindex $times [expr {int(0.99 * $count)}]] - [lindex $times [expr {int(0.01 * $count)}]]}]]]
  }
}
set core [dict get $all_means clk_core]
set ctrl [dict get $all_means clk_ctrl]
foreach corner {slow fast} {
  puts "clk_core mean minus clk_ctrl mean $corner: [ps [expr {[dict get $core $corner] - [dict get $ctrl $corner]}]] ps"
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk wclk rclk} {
    if {[$inst findITerm $pin_name] eq "NULL"} continue
    set vertex [lindex [[get_pins [$inst getName]/$pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    set words {}
    foreach corner {slow fast} {
      lappend words "$corner [ps [expr {[dict get $found clk_core $corner] - [dict get $core $corner]}]]"
    }
    puts "sram [$inst getName]/$pin_name: [join $words {, }] ps"
  }
}
