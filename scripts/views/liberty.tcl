# Liberty model of the routed cabac_top at one corner

set corner $::env(VIEWS_CORNER)
if {![llength $::env(VIEWS_LIBS)]} {
  utl::error FLW 801 "no libraries for the $corner corner"
}
read_db $::env(VIEWS_ODB)
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
source scripts/views/parasitics.tcl

# Constraints without the input drive
# The stepping's functional SDC is read with set_driving_cell turned into a no-op. A driving cell on
# the clock ports would put its delay inside every arc of the model, and set_drive 0 would not do,
# because OpenSTA keeps the driving cell beside the resistance. The chip times its own driver
# against the model's input pins anyway.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  read_sdc $::env(VIEWS_SDC)
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}

set written $::env(VIEWS_REPORTS)/views_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set constraints [read $handle]
close $handle
if {[string first set_driving_cell $constraints] >= 0} {
  utl::error FLW 802 "the constraints for the $corner model still set a driving cell"
}

report_checks -path_delay max -to [get_ports {nal0_tvalid axil_rvalid}] -format full_clock_expanded \
  > $::env(VIEWS_REPORTS)/outputs_$corner.rpt

# Model
# Each corner gets its own library name, so the chip can load both.
write_timing_model -library_name cabac_top_$corner -cell_name cabac_top $::env(VIEWS_OUT)

# Derate allowance
# write_timing_model leaves the SDC's derates out of every arc. For each port we measure what they
# cost, as the worst slack through the port without derates less the worst slack with them, so that
# the chip can add it back.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
proc worst_slacks {} {
  upvar #0 clock_ports clock_ports
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set path [find_timing_paths $side $port -path_delay $delay]
      if {[llength $path]} {
        dict set slacks $name $delay [get_property [lindex $path 0] slack]
      }
    }
  }
  return $slacks
}
set derated [worst_slacks]
unset_timing_derate
set plain [worst_slacks]
if {![dict size $derated]} {
  utl::error FLW 806 "no port path found for the derate allowance"
}

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set handle [open $::env(VIEWS_ALLOWANCE) w]
puts $handle "# Derate allowance of the $corner model, ps: the slack that the SDC's 5% derate (10% on the SRAMs)"
puts $handle "# takes from the worst path through each port, which the model's arcs leave out."
puts $handle [format "%-24s %-6s %9s %9s" port side setup hold]
set worst {setup 0.0 hold 0.0}
dict for {name slacks} $plain {
  set row {}
  foreach {delay check} {max setup min hold} {
    if {[dict exists $slacks $delay] && [dict exists $derated $name $delay]} {
      set cost [expr {([dict get $slacks $delay] - [dict get $derated $name $delay]) * $to_ps}]
      dict set worst $check [expr {max([dict get $worst $check], $cost)}]
      lappend row [format %9.1f $cost]
    } else {
      lappend row [format %9s -]
    }
  }
  set side [expr {[get_property [get_ports $name] direction] eq "input" ? "input" : "output"}]
  puts $handle [format "%-24s %-6s %s" $name $side [join $row " "]]
}
puts $handle [format "worst %.1f %.1f" [dict get $worst setup] [dict get $worst hold]]
close $handle
puts [format "derate allowance at $corner: setup %.1f ps, hold %.1f ps" [dict get $worst setup] [dict get $worst hold]]
