# Boxes of a cabac_top database for its layout picture, one line each: class x1 y1 x2 y2 (dbu)
# Usage: LAYOUT_ODB=... LAYOUT_BOXES=... openroad -no_init -exit scripts/layout_boxes.tcl

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Cells by unit
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match u_engine0.* $name]} {
    set kind engine0
  } elseif {[string match u_engine1.* $name]} {
    set kind engine1
  } elseif {[string match u_regs.* $name]} {
    set kind regs
  } elseif {[string match u_ctx_init.* $name]} {
    set kind init
  } else {
    set kind other
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
