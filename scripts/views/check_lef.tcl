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
set layer ""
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
    LAYER { set layer [lindex $words 1] }
    DIRECTION { dict set pins $owner direction [lindex $words 1] }
    USE { dict set pins $owner use [lindex $words 1] }
    RECT {
      lappend shapes [list $owner {*}[lrange $words 1 4] $layer]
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
  lassign $shape owner x1 y1 x2 y2 layer
  if {max($x1, $x2) > $notch_x + 1e-4 && max($y1, $y2) > $notch_y + 1e-4} {
    if {[incr entering] <= 5} { fail "$owner shape $x1 $y1 $x2 $y2 enters the notch" }
  }
}
if {$entering > 5} { fail "[expr {$entering - 5}] more shapes enter the notch" }

# Cover
# The chip routes over the block on M8 and M9 only, so M1 to M7 must be obstructed over the whole
# L-shaped outline. A point may stay open only within 0.13 um of a pin shape on its layer, an
# obstruction may not overlap a pin, and every signal pin must reach the die's edge.
set open_margin 0.13
set uncovered 0
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set blocks {}
  set openings {}
  set xs [list 0 $die_width $notch_x]
  set ys [list 0 $die_height $notch_y]
  foreach shape $shapes {
    lassign $shape owner x1 y1 x2 y2 shape_layer
    if {$shape_layer ne $layer} continue
    set box [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    if {$owner eq "OBS"} {
      lappend blocks $box
    } else {
      lassign $box x1 y1 x2 y2
      lappend openings [list [expr {$x1 - $open_margin}] [expr {$y1 - $open_margin}] \
        [expr {$x2 + $open_margin}] [expr {$y2 + $open_margin}] $owner $box]
      if {[dict get $pins $owner use] ni {POWER GROUND} &&
          $x1 > 1e-4 && $y1 > 1e-4 && $x2 < $die_width - 1e-4 && $y2 < $die_height - 1e-4} {
        fail "signal pin $owner on $layer does not reach the die's edge"
      }
    }
    lappend xs {*}[lindex $box 0] [lindex $box 2]
    lappend ys {*}[lindex $box 1] [lindex $box 3]
  }
  foreach block $blocks {
    lassign $block bx1 by1 bx2 by2
    foreach opening $openings {
      lassign [lindex $opening 5] px1 py1 px2 py2
      if {$bx1 < $px2 - 1e-4 && $px1 < $bx2 - 1e-4 && $by1 < $py2 - 1e-4 && $py1 < $by2 - 1e-4} {
        fail "an obstruction on $layer overlaps pin [lindex $opening 4]"
      }
    }
  }
  set xs [lsort -real -unique [lmap x $xs {expr {min(max($x, 0.0), $die_width)}}]]
  set ys [lsort -real -unique [lmap y $ys {expr {min(max($y, 0.0), $die_height)}}]]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    if {$right - $left < 1e-5} continue
    set cx [expr {($left + $right) / 2.0}]
    set column {}
    foreach box [concat $blocks $openings] {
      if {[lindex $box 0] < $cx && $cx < [lindex $box 2]} { lappend column $box }
    }
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      if {$top - $bottom < 1e-5} continue
      set cy [expr {($bottom + $top) / 2.0}]
      if {$cx > $notch_x && $cy > $notch_y} continue
      set hit 0
      foreach box $column {
        if {[lindex $box 1] < $cy && $cy < [lindex $box 3]} {
          set hit 1
          break
        }
      }
      if {!$hit && [incr uncovered] <= 5} {
        fail "$layer is open at $cx $cy, away from every pin"
      }
    }
  }
}
if {$uncovered > 5} { fail "[expr {$uncovered - 5}] more open places on M1 to M7" }

if {$failures} {
  puts "check_lef: $failures failures"
  exit 1
}
puts "check_lef: [dict size $expected] pins as in the RTL, VDD and VSS included, [llength $shapes] shapes, none in the notch, M1 to M7 covered outside the pins"
