# Cell-mix check: SLVT share of the standard cells

set root [file normalize [file join [file dirname [info script]] ..]]
set name cell_mix
set limit 32.0%
proc finish {verdict figure} {
  upvar #0 name name limit limit
  puts "CHECK $name $verdict $figure (limit $limit)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

try {
  set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/cabac_top/results/asap7/cabac_top/eco/6_final.odb"}]
  set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
  if {![file exists $odb_file]} {
    finish FAIL "no database at $odb_file"
  }
  file mkdir $out_dir
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Cells by kind and threshold voltage
  # Fill, decap and tap cells come in every threshold voltage of the kit, so they are counted
  # apart and left out of the share, which is a share of the logic.
  set kinds {logic tap fill decap macro}
  set vts {R SL L SRAM other}
  foreach kind $kinds {
    foreach vt $vts {
      set count($kind,$vt) 0
      set area($kind,$vt) 0.0
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
      set kind tap
    } elseif {[string match DECAP* $cell]} {
      set kind decap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $cell]} {
      set kind fill
    } else {
      set kind logic
    }
    if {![regexp {_ASAP7_75t_(R|SL|L|SRAM)$} $cell -> vt]} {
      set vt other
    }
    incr count($kind,$vt)
    set area($kind,$vt) [expr {$area($kind,$vt) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }

  # Share of the logic cells
  set logic_count 0
  set logic_area 0.0
  foreach vt $vts {
    incr logic_count $count(logic,$vt)
    set logic_area [expr {$logic_area + $area(logic,$vt)}]
  }
  if {$logic_count == 0} {
    finish FAIL "no standard cells in $odb_file"
  }
  set share [expr {100.0 * $count(logic,SL) / $logic_count}]
  set area_share [expr {100.0 * $area(logic,SL) / $logic_area}]

  set report [open [file join $out_dir cell_mix.rpt] w]
  puts $report "Cell-mix check of $odb_file"
  puts $report "SLVT cells are those whose master name ends in _ASAP7_75t_SL. Tap, fill and decap cells are"
  puts $report "counted apart and left out of the share. Macros are not standard cells."
  puts $report ""
  puts $report [format "%-6s %-5s %8s %12s" kind vt cells "area um2"]
  foreach kind $kinds {
    foreach vt $vts {
      if {$count($kind,$vt) == 0} continue
      puts $report [format "%-6s %-5s %8d %12.1f" $kind $vt $count($kind,$vt) $area($kind,$vt)]
    }
  }
  puts $report ""
  puts $report [format "SLVT share of %d logic cells: %.2f%% by count (limit %s), %.2f%% by area" $logic_count $share $limit $area_share]
  if {$count(logic,other) > 0} {
    puts $report "$count(logic,other) logic cells have a master of no known threshold voltage"
  }
  close $report

  foreach kind {tap fill decap} {
    set total($kind) 0
    foreach vt $vts {
      incr total($kind) $count($kind,$vt)
    }
  }
  puts [format "cell_mix: %d of %d logic cells are SLVT (%.2f%%), %.2f%% of their area" $count(logic,SL) $logic_count $share $area_share]
  puts "cell_mix: $total(tap) tap, $total(fill) fill and $total(decap) decap cells left out"
  if {$count(logic,other) > 0} {
    finish FAIL "$count(logic,other) cells of unknown threshold voltage"
  }
  finish [expr {$share <= 32.0 ? "PASS" : "FAIL"}] [format %.1f%% $share]
} on error {message} {
  finish FAIL "error: [lindex [split $message \n] 0]"
}
