# Registers that meet across the link between axi_clk and core_clk, and
# their clock arrivals, shared by the tree stage and the route stage's trim

proc clock_pin_of {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

# Clock pins of the AXI registers that meet core_clk registers, and of those
# core registers: every core register joined to an AXI register by a path,
# either way, which is more than the register file's link registers, since
# AXI write data also reaches the thresholds and the table address directly.
proc link_crossing_pins {} {
  set core_registers [dict create]
  foreach cell [all_registers -clock core_clk -cells] {
    dict set core_registers [get_full_name $cell] 1
  }
  set axi_crossing {}
  set core_crossing {}
  foreach cell [all_registers -clock axi_clk -cells] {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set partners {}
    foreach pin [concat [get_fanout -from $outputs -endpoints_only] [get_fanin -to $inputs -startpoints_only]] {
      set other [get_cells -quiet -of_objects $pin]
      if {$other ne "" && [dict exists $core_registers [get_full_name $other]]} {
        lappend partners [get_full_name $other]
      }
    }
    if {[llength $partners]} {
      lappend axi_crossing [clock_pin_of $cell]
      foreach name [lsort -unique $partners] {
        lappend core_crossing [clock_pin_of [get_cells $name]]
      }
    }
  }
  set core_crossing [lsort -unique $core_crossing]
  if {![llength $axi_crossing] || ![llength $core_crossing]} {
    error "no path joins axi_clk and core_clk registers"
  }
  return [list $axi_crossing $core_crossing]
}

# Late rising arrivals at clock pins, sorted
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times $arrival
  }
  return [lsort -real $times]
}
