# Timing of a routed database in one mode, at the slow and fast corners, on its extracted wires
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORT_SPEF)
}
set mode $::env(REPORT_NAME)

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1

set report [file join $::env(REPORT_DIR) ${mode}_limits.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report
set stream [open $report]
set over [regexp -all {\(VIOLATED\)} [read $stream]]
close $stream

foreach corner {slow fast} {
  puts [format "MODE %s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $mode $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts "MODE $mode: $over pins over their transition, capacitance or fanout limit ($report)"
