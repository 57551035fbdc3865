# Compares the clock-to-output arcs of the slow and fast Liberty views
# Usage: tclsh scripts/views/check_liberty.tcl SLOW_LIB FAST_LIB

# Output, clock
set outputs {
  nal0_tvalid clk_core
  nal1_tvalid clk_core
  syn0_ready clk_core
  axil_rvalid clk_ctrl
  irq clk_ctrl
}

# The FF libraries at 0.77 V give these arcs a little over half the delay of the SS ones at 0.63 V.
# A fast view above 0.8 of the slow one was timed with the wrong libraries, as a session holding
# both corners does.
set most_ratio 0.8

# {pin clock table} -> values of the rising_edge arcs
proc read_arcs {path} {
  set handle [open $path]
  set groups {}
  set arcs [dict create]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend groups [list $group $name]
      if {$group eq "timing"} {
        set related ""
        set type ""
      }
      continue
    }
    if {$line eq "\}"} {
      set groups [lrange $groups 0 end-1]
      continue
    }
    regexp {^related_pin\s*:\s*"?(\w+)"?\s*;} $line -> related
    regexp {^timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type
    if {![regexp {^values\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> numbers]} continue
    lassign [lrange $groups end-2 end] owner arc table
    if {[lindex $owner 0] eq "pin" && [lindex $arc 0] eq "timing" && $type eq "rising_edge" &&
        [lindex $table 0] in {cell_rise cell_fall}} {
      dict set arcs [list [lindex $owner 1] $related [lindex $table 0]] [split [string map {" " ""} $numbers] ,]
    }
  }
  close $handle
  if {[llength $groups]} {
    puts "FAIL $path ends inside [lindex $groups end 0]"
    exit 1
  }
  return $arcs
}

lassign $argv slow_path fast_path
set slow [read_arcs $slow_path]
set fast [read_arcs $fast_path]

set failures 0
foreach {pin clock} $outputs {
  foreach table {cell_rise cell_fall} {
    set key [list $pin $clock $table]
    foreach view {slow fast} {
      if {![dict exists [set $view] $key]} {
        puts "FAIL $view view has no $table from $clock to $pin"
        incr failures
      }
    }
    if {![dict exists $slow $key] || ![dict exists $fast $key]} continue
    set slow_values [dict get $slow $key]
    set fast_values [dict get $fast $key]
    if {[llength $slow_values] != [llength $fast_values] || ![llength $slow_values]} {
      puts "FAIL $pin $table: tables of [llength $slow_values] and [llength $fast_values] values"
      incr failures
      continue
    }
    set worst 0.0
    foreach slow_value $slow_values fast_value $fast_values {
      if {$slow_value <= 0} {
        set worst inf
        break
      }
      set worst [expr {max($worst, $fast_value / $slow_value)}]
    }
    set verdict [expr {$worst <= $most_ratio ? "ok  " : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %-12s %-9s %-8s slow %8.1f ps  fast %8.1f ps  fast/slow at most %.2f" \
      $verdict $pin $table $clock [lindex $slow_values 0] [lindex $fast_values 0] $worst]
  }
}

if {$failures} {
  puts "check_liberty: $failures failures"
  exit 1
}
puts "check_liberty: the fast view is at most $most_ratio of the slow one on every checked arc"
