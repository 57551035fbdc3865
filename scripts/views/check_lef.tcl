# Checks the abstract LEF against the top-level ports and the notch
# Usage: tclsh scripts/views/check_lef.tcl LEF (from the project root)

source flow/outline.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Ports of the RTL
set handle [open rtl/cabac_top.sv]
set source [read $handle]
close $handle
if {![regexp {module\s+cabac_top\s*#\s*\(.*?\)\s*\((.*?)\);} $source -> header]} {
  puts "FAIL no port list of cabac_top in rtl/cabac_top.sv"
  exit 1
}
set expected [dict create VDD INOUT VSS INOUT]
foreach {-> direction msb lsb name} [regexp -all -inline {(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $header] {
  if {$msb eq ""} {
    dict set expected $name [string toupper $direction]
    continue
  }
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    dict set expected "$name\[$bit\]" [string toupper $direction]
  }
}
if {[dict size $expected] < 3} {
  puts "FAIL no ports read from rtl/cabac_top.sv"
  exit 1
}

# Pins and shapes of the LEF
set handle [open [lindex $argv 0]]
set pins [dict create]
set shapes {}
set owner ""
set size ""
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN {
      set owner [lindex $words 1]
      dict set pins $owner [dict create direction "" use "" shapes 0]
    }
    OBS { set owner OBS }
    DIRECTION { dict set pins $owner direction [lindex $words 1] }
    USE { dict set pins $owner use [lindex $words 1] }
    RECT {
      lappend shapes [list $owner {*}[lrange $words 1 4]]
      if {$owner ne "OBS"} { dict set pins $owner shapes [expr {[dict get $pins $owner shapes] + 1}] }
    }
    POLYGON { fail "polygon in $owner is not checked against the notch" }
  }
}
close $handle

if {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 1e-3 || abs([lindex $size 1] - $die_height) > 1e-3} {
  fail "SIZE $size is not the die $die_width by $die_height"
}

dict for {name direction} $expected {
  if {![dict exists $pins $name]} {
    fail "port $name has no pin"
    continue
  }
  if {[dict get $pins $name direction] ne $direction} {
    fail "pin $name is [dict get $pins $name direction], the RTL has $direction"
  }
  if {[dict get $pins $name shapes] == 0} {
    fail "pin $name has no shape"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $expected $name]} { fail "pin $name is no port of the RTL" }
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {[dict exists $pins $name] && [dict get $pins $name use] ne $use} { fail "$name is not USE $use" }
}

# Notch
# Shapes may touch the notch edge but not enter it.
set entering 0
foreach shape $shapes {
  lassign $shape owner x1 y1 x2 y2
  if {max($x1, $x2) > $notch_x + 1e-4 && max($y1, $y2) > $notch_y + 1e-4} {
    if {[incr entering] <= 5} { fail "$owner shape $x1 $y1 $x2 $y2 enters the notch" }
  }
}
if {$entering > 5} { fail "[expr {$entering - 5}] more shapes enter the notch" }

if {$failures} {
  puts "check_lef: $failures failures"
  exit 1
}
puts "check_lef: [dict size $expected] pins as in the RTL, VDD and VSS included, [llength $shapes] shapes, none in the notch"
