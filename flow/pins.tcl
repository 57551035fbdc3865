# cabac_top pin groups by edge (M4 on east and west, M5 on north and south)

source [file join [file dirname [info script]] outline.tcl]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      utl::error FLW 731 "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# West: syntax links, engine 0 low beside its history, engine 1 high beside its front end
set syntax0 [port_names {syn0_*}]
set syntax1 [port_names {syn1_*}]
set_io_pin_constraint -pin_names $syntax0 -region left:[span $core_ly [expr {$core_notch_y / 2.0}]]
set_io_pin_constraint -pin_names $syntax1 -region left:[span [expr {$core_notch_y * 0.75}] [expr {$core_uy - 4.0}]]

# East below the notch: NAL links, engine 0 lower
set nal0 [port_names {nal0_*}]
set nal1 [port_names {nal1_*}]
set_io_pin_constraint -pin_names $nal0 -region right:[span $core_ly [expr {$core_notch_y * 0.48}]]
set_io_pin_constraint -pin_names $nal1 -region right:[span [expr {$core_notch_y * 0.52}] [expr {$core_notch_y - 2.0}]]

# North, west of the notch: control clock and reset, AXI4-Lite and interrupt over the register file
set control [port_names {clk_ctrl rst_ctrl_n axil_* irq}]
set_io_pin_constraint -pin_names $control -region top:[span [expr {$core_notch_x * 0.45}] [expr {$core_notch_x - 4.0}]]

# South: core clock and reset near the middle, test ports along the edge
set core_clock [port_names {clk_core rst_core_n}]
set middle [expr {($core_lx + $core_ux) / 2.0}]
set_io_pin_constraint -pin_names $core_clock -region bottom:[span [expr {$middle - 10.0}] [expr {$middle + 10.0}]]
set test [port_names {scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $test -region bottom:[span [expr {$core_lx + 4.0}] [expr {$core_ux - 4.0}]]

# Every port has a group
set grouped [concat $syntax0 $syntax1 $nal0 $nal1 $control $core_clock $test]
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getName] ni $grouped} {
    utl::error FLW 732 "port [$port getName] belongs to no pin group"
  }
}
