# Scan replacement: every DFFHQN flop becomes its SDFH twin

# The flow's own scan_replace fails on ASAP7, so the swap is done here in odb. SDFH has only QN, as
# DFFHQN does, so D, CLK and QN keep their nets, SE goes to scan_en, and SI is tied to the flop's own
# QN until the chains are stitched. That placeholder adds no cell or net and changes nothing while
# scan_en is low.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    utl::error FLW 721 "cabac_top has no scan_en port"
  }
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(SDFH|ICG|TAPCELL|TIEHI|TIELO)} $master_name]} continue
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $master_name -> drive flavor]} {
    if {[[$inst getMaster] isSequential]} {
      utl::error FLW 722 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$twin eq "NULL"} {
    utl::error FLW 723 "no SDFHx${drive}_ASAP7_75t_${flavor} for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  $scan_flop setOrient $orient
  $scan_flop setLocation $x $y
  if {$status ne "NONE"} {
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 724 "scan replacement: $swapped flops now SDFH"
