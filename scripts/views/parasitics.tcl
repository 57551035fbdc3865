# Routed parasitics, refused when a loaded net lacks them

read_spef $::env(VIEWS_SPEF)

# A tie or clock-load cell whose output drives nothing has no parasitics to annotate, so only
# drivers with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set block [ord::get_db_block]
set missing {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
  if {[string first / $name] < 0} {
    set term [$block findBTerm $name]
  } else {
    set term [$block findITerm $name]
  }
  if {$term eq "NULL"} {
    utl::error FLW 804 "the annotation report names $name, which is no pin of the block"
  }
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT"} { incr loads }
  }
  foreach load [$net getBTerms] {
    if {[$load getIoType] eq "OUTPUT"} { incr loads }
  }
  if {$loads} { lappend missing [$net getName] }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  utl::error FLW 805 "[llength $missing] loaded nets lack parasitics in $::env(VIEWS_SPEF), among them [lrange $missing 0 4]"
}
