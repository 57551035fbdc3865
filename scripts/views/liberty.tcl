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

# The tree is built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/views.sdc

# No driving cell
# A driving cell on the clock ports would put its delay inside every arc of the model, and the chip
# times its own driver against the model's input pins anyway.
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
