# Constraints of the routed cabac_top in one mode, as the timer reads them

foreach corner {SLOW FAST} {
  if {![llength $::env(VIEWS_${corner}_LIBS)]} {
    utl::error FLW 803 "no libraries for the [string tolower $corner] corner"
  }
}
read_db $::env(VIEWS_ODB)
define_corners slow fast
foreach library $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner fast $library
}
source scripts/views/parasitics.tcl

# Both corners are loaded, so each port budget counts from a register near the mean clock arrival
# at both, and the one file serves either corner.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)
