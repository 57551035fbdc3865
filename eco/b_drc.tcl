# B-stepping: the router's own rule check of a released database, for the rules that the held
# route cannot see
#
# With the clock nets held as special nets (eco/clock_hold.py), the router keeps the spacing of
# the default rule from their wires, but not the corner spacing of M2 to M4: eco-b-13 routed with
# 0 violations in its own count, and drt::check_drc on the released database found 388 violations
# between a signal net and a clock net (324 corner spacing), of which the same check on the held
# database found none (run record Closure of the A-stepping, drc-b13). The hold now also copies the
# held wires' metal as routing obstructions, from which the router keeps that rule (eco-b-15: 7
# such violations after the route in place of 326); this check judges what is left.
#
# This check runs drt::check_drc over the whole die in strips (the whole die in one call took
# 45.6 GB at 8 threads), reads each marker's nets back from the database, and writes one line a
# violation between a signal net and a clock net, which eco/b_drc_repair.tcl takes:
#   TYPE<tab>LAYER<tab>X1 Y1 X2 Y2<tab>SIGNAL NET<tab>CLOCK NET
# Violations within one net or between signal nets are counted and written to a second file; they
# are the router's own, as in A's route, and this check does not judge them.
#
# Environment: CHECK_ODB (the released database), CHECK_LIST (the signal-clock lines), CHECK_OTHER
# (the other violations), CHECK_STRIPS (strips across the die), CHECK_THREADS.
# It prints "b_drc: N signal-clock violations, M others" and fails if it cannot run or read a marker.

foreach name {CHECK_ODB CHECK_LIST CHECK_OTHER CHECK_STRIPS CHECK_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "b_drc: FAIL: $name is not set"
    exit 1
  }
}
if {[catch {

read_db $::env(CHECK_ODB)
set_thread_count $::env(CHECK_THREADS)
set block [ord::get_db_block]
set die [$block getDieArea]
set strips $::env(CHECK_STRIPS)
set width [expr {([$die dx] + $strips - 1) / $strips}]

set seen {}
set clock_lines {}
set other_lines {}
for {set strip 0} {$strip < $strips} {incr strip} {
  set x0 [expr {[$die xMin] + $strip * $width}]
  set x1 [expr {min([$die xMax], $x0 + $width)}]
  set name b_drc_$strip
  drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] -marker_name $name \
    -output_file $::env(CHECK_LIST).strip$strip.rpt
  set category [$block findMarkerCategory $name]
  if {$category eq "NULL"} { error "strip $strip: no marker category $name" }
  set count 0
  foreach sub [$category getMarkerCategories] {
    set type [$sub getName]
    foreach marker [$sub getMarkers] {
      incr count
      set layer [$marker getTechLayer]
      set box [$marker getBBox]
      set place "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
      # The marker's name is "Layer: LAYER NET, NET ..."; its sources are not readable from Tcl.
      set text [$marker getName]
      if {![regexp {^Layer: (\S+) (.*)$} $text -> named sources] || $named ne $layer_name} {
        error "marker not read: $text"
      }
      set key "$type|$layer_name|$place|$sources"
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      set signals {}
      set clocks {}
      set unknown 0
      foreach source [split $sources ","] {
        set source [string trim $source]
        set net [$block findNet $source]
        if {$net eq "NULL"} {
          # An instance or a blockage: no net of this check's kind
          incr unknown
        } elseif {[$net getSigType] eq "CLOCK"} {
          lappend clocks $source
        } else {
          lappend signals $source
        }
      }
      if {[llength $clocks] && [llength $signals] == 1 && !$unknown} {
        lappend clock_lines "$type\t$layer_name\t$place\t[lindex $signals 0]\t[lindex $clocks 0]"
      } else {
        lappend other_lines "$type\t$layer_name\t$place\t$sources"
      }
    }
  }
  if {$count != [$category getMarkerCount]} {
    error "strip $strip: $count markers read of [$category getMarkerCount]"
  }
  puts "b_drc: strip $strip ($x0 to $x1): $count markers"
}

set stream [open $::env(CHECK_LIST) w]
puts -nonewline $stream [join [lmap line $clock_lines { string cat $line "\n" }] ""]
close $stream
set stream [open $::env(CHECK_OTHER) w]
puts -nonewline $stream [join [lmap line $other_lines { string cat $line "\n" }] ""]
close $stream
puts "b_drc: [llength $clock_lines] signal-clock violations, [llength $other_lines] others"

} message]} {
  puts "b_drc: FAIL: $message"
  exit 1
}
