# Scan chain trace and netlist of a layout database

set odb_file $::env(CHECK_ODB)
set out_dir $::env(SCAN_SHIFT_DIR)
read_db $odb_file
set block [ord::get_db_block]

# An instance named like a net makes write_verilog emit a netlist that Icarus rejects (the clock delay
# buffers are named so). Such instances get a new name in memory only, as the database is not saved.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet ${name}_cell$suffix] ne "NULL" || [$block findInst ${name}_cell$suffix] ne "NULL"} {
    incr suffix
  }
  $inst rename ${name}_cell$suffix
  incr renamed
}
write_verilog $out_dir/netlist.v

proc through_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inverting_cell {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source port of a net, back through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[through_cell $inst]} {
      set input [signal_input $inst]
    } else {
      return "[[$inst getMaster] getName] [$inst getName]"
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SI pins and scan_out ports a net reaches through buffers and inverters
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
        lappend found [list flop $inst $inversions]
      } elseif {[through_cell $inst]} {
        set output [signal_output $inst]
        if {$output ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [inverting_cell $inst]}]]
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName] $inversions]
      }
    }
  }
  return $found
}

# Problems become error lines in chains.txt rather than stopping the run, so that the simulation
# still reports on every chain.
set errors {}

# Flops, their clocks and their enables
set flops {}
set flop_clock [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set test_input [$inst findITerm SE]
    set source [expr {$test_input eq "NULL" ? "" : [source_port [$test_input getNet]]}]
    if {$source ne "test_mode"} {
      lappend errors "clock gate [$inst getName] has SE from '$source', not test_mode"
    }
    continue
  }
  if {![is_flop $inst]} continue
  lappend flops $inst
  dict set flop_clock $inst [source_port [[$inst findITerm CLK] getNet]]
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    lappend errors "flop [$inst getName] is a [$master getName], which has no scan input"
    continue
  }
  set source [source_port [$enable getNet]]
  if {$source ne "scan_en"} {
    lappend errors "flop [$inst getName] has SE from '$source', not scan_en"
  }
}

set ports 0
while {[$block findBTerm scan_in\[$ports\]] ne "NULL"} {
  incr ports
}
if {$ports == 0} {
  lappend errors "no scan_in ports"
}

# Chain walk
set chain_of [dict create]
set report {}
set order {}
for {set chain 0} {$chain < $ports} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set members {}
  set inversions 0
  set status ok
  set clocks {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lassign $load kind object
        lappend names [expr {$kind eq "port" ? $object : [$object getName]}]
      }
      set status "broken after [llength $members] flops: [llength $loads] scan loads ([join $names {, }])"
      break
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set status "ends at $object"
      }
      break
    }
    if {[dict exists $chain_of $object]} {
      set status "meets [$object getName] again, already on chain [dict get $chain_of $object]"
      break
    }
    dict set chain_of $object $chain
    lappend members $object
    lappend order "$chain [llength $members] [$object getName]"
    incr inversions
    dict set clocks [dict get $flop_clock $object] 1
    set net [[$object findITerm QN] getNet]
  }
  set clock_names [dict keys $clocks]
  if {$status eq "ok" && [llength $clock_names] != 1} {
    set status "mixes clocks [join $clock_names {, }]"
  }
  if {$status eq "ok" && [lindex $clock_names 0] ni {clk_core clk_ctrl}} {
    set status "clocked from '[lindex $clock_names 0]'"
  }
  set clock [expr {[llength $clock_names] == 1 ? [lindex $clock_names 0] : "-"}]
  if {$clock eq ""} {
    set clock "-"
  }
  lappend report "chain $chain $clock [llength $members] [expr {$inversions % 2}] $status"
}

set unchained 0
foreach inst $flops {
  if {![dict exists $chain_of $inst]} {
    incr unchained
    if {$unchained <= 20} {
      lappend errors "flop [$inst getName] is on no chain"
    }
  }
}
if {$unchained > 20} {
  lappend errors "[expr {$unchained - 20}] more flops are on no chain"
}

# Reports
set file [open $out_dir/chains.txt w]
puts $file "flops [llength $flops]"
foreach line $report {
  puts $file $line
}
foreach error $errors {
  puts $file "error $error"
}
close $file

set file [open $out_dir/chain_order.txt w]
puts $file [join $order \n]
close $file

puts "scan trace: [llength $flops] flops, $ports chains, [llength $errors] errors,\
  $renamed instances renamed for the netlist"
