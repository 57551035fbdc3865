# Placement check of a B-stepping database (eco/b_rounds.sh):
#   CHECK_ODB=DB.odb openroad -no_init -exit eco/check_placement.tcl
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "check_placement: FAIL: no database (CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: FAIL: $message"
  exit 1
}
puts "check_placement: $::env(CHECK_ODB) passes"
