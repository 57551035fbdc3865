# The flow's last timing figures of a routed cabac_top: one corner in a session of its own, on the
# flow's extraction, with the functional SDC read after the parasitics, so that the port budgets
# count from the register nearest the mean arrival of this corner alone.
#
# The final report loads both corners in one session and reads the SDC that the flow wrote, whose
# budgets keep the reference register chosen at the tree: route-2's report read hold at FF 3.2 ps
# below sign-off's, which times one corner a session (run record Closure of the A-stepping, Hold
# at FF).
#
# Environment: TIMING_ODB, TIMING_SPEF, TIMING_CORNER (SS or FF), TIMING_SDC, FLOW_HOME.

foreach name {TIMING_ODB TIMING_SPEF TIMING_CORNER TIMING_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "final_timing: $name is not set"
    exit 1
  }
}
set corner $::env(TIMING_CORNER)
if {$corner ni {SS FF}} {
  puts "final_timing: TIMING_CORNER is SS or FF, not $corner"
  exit 1
}
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The flow's libraries (the platform's NLDM set), RVT and SLVT
set cell_libs {}
foreach vt {RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
    if {[llength $files] != 1} {
      puts "final_timing: no single library for $group $vt $corner"
      exit 1
    }
    lappend cell_libs [lindex $files 0]
  }
}
foreach lib $cell_libs { read_liberty $lib }
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $libs/$macro.lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Times in the libraries' unit, ps
proc ps {seconds} { return [format %.2f [sta::time_sta_ui $seconds]] }
# Arrivals are searched afresh once the SDC is in
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
foreach clock {clk_core clk_ctrl} {
  set pins [array names ::clock_arrival::chosen $clock,*]
  if {[llength $pins] != 1} {
    puts "final_timing: expected one reference register for $clock, found [llength $pins]"
    exit 1
  }
  set pin $::clock_arrival::chosen([lindex $pins 0])
  set vertex [lindex [$pin vertices] 0]
  set arrival [lindex [dict values [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]] 0]
  puts [format "final_timing %s func %s: mean arrival %.2f ps, budgets from %s at %s ps" $corner $clock \
    [mean_clock_arrival $clock] [sta::get_full_name $pin] [ps $arrival]]
}
puts "final_timing $corner func: worst setup [ps $worst_setup] ps, worst hold [ps $worst_hold] ps"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap input_pins} -digits 2
