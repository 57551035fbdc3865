# Placement checks: legal cells on the grid and fully constrained timing

check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {![check_setup -verbose]} {
  utl::error FLW 771 "check_setup found unconstrained endpoints or other constraint faults"
}
