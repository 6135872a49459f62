# Clock-tree helpers shared by the tree stage, the route stage's trim and
# the kit update's ECO: the registers that meet across the link between
# axi_clk and core_clk with their clock arrivals, and the sizing of tree
# drivers by the slew of their nets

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

# Worst slew, rising or falling, at the loads of one database net
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Tree drivers sized up, one drive step at a time, until each given net's
# worst slew is at most the limit or its driver is the largest of its kind.
# A sample bank's read clock pin, taken up a branch, loads a net that the
# tree builder sized for its flip-flops alone: in release 1.2 such a net
# (a buf_2 over 296 um) had 0.63 ns of slew at bank 6 and made its branch's
# flip-flops 0.3 ns late. Only buffers and inverters of the kit are sized;
# returns the number of steps taken.
proc size_clock_drivers {nets limit} {
  set sizes {1 2 4 8 16}
  set steps 0
  foreach net $nets {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
        break
      }
      set slew [clock_net_slew $net]
      if {$slew <= $limit} {
        break
      }
      set index [lsearch -exact $sizes $size]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        puts [format "clock sizing: %s (%s) stays at %.3f ns, over %.3f ns, at its largest size" \
          [$net getName] $master $slew $limit]
        break
      }
      set larger sg13g2_${kind}_[lindex $sizes [expr {$index + 1}]]
      puts [format "clock sizing: %s %s to %s, %.3f ns at %d loads of %s" [$inst getName] $master $larger \
        $slew [expr {[llength [$net getITerms]] - 1}] [$net getName]]
      replace_cell $inst [get_lib_cells */$larger]
      incr steps
    }
  }
  return $steps
}

# Every net of the clock trees that a kit buffer or inverter drives
proc clock_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Late and early rising arrival of a clock pin at one scene. With both
# corners loaded, a pin's early arrival is the fast corner's, while the
# link's bound is judged at each corner on its own.
proc scene_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\)\s+r\s+([-0-9.eE]+):([-0-9.eE]+)} $text -> early late]} {
    error "clock trim: no rising arrival at [get_full_name $pin] at $scene: $text"
  }
  return [list $late $early]
}

# Ranges of late and early arrivals of some clock pins at one scene:
# {late_first late_last early_first early_last}
proc scene_ranges {pins scene} {
  set late {}
  set early {}
  foreach pin $pins {
    lassign [scene_arrival $pin $scene] pin_late pin_early
    lappend late $pin_late
    lappend early $pin_early
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  return [list [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
}

# Clock skew of a clock's flip-flops at the slow corner, as the project's
# clock-tree check reads it: the larger of the late and the early spread
proc slow_skew {pins} {
  lassign [scene_ranges $pins slow] late_first late_last early_first early_last
  return [expr {max($late_last - $late_first, $early_last - $early_first)}]
}

# Flip-flop clock pins of a clock, without clock gates and macros
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# The late branches of a clock made faster. The tree drivers above the
# leaves whose flip-flops come within the window of the clock's latest, up
# to the root and through no clock gate, are tried one drive step larger,
# the slowest net first; a step stays only where the clock's skew at the
# slow corner falls by a picosecond or more. Returns the steps kept.
proc speed_late_branches {clock window} {
  set block [ord::get_db_block]
  set pins [flop_clock_pins $clock]
  set last 0.0
  foreach pin $pins {
    set arrival [lindex [scene_arrival $pin slow] 0]
    set late([get_full_name $pin]) $arrival
    set last [expr {max($last, $arrival)}]
  }
  set drivers [dict create]
  foreach pin $pins {
    if {$late([get_full_name $pin]) < $last - $window} {
      continue
    }
    set net [[$block findITerm [get_full_name $pin]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        break
      }
      dict set drivers [$inst getName] [clock_net_slew $net]
      set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
  }
  set order [lsort -real -decreasing -stride 2 -index 1 $drivers]
  set skew [slow_skew $pins]
  puts [format "clock speed-up: %s skew %.3f ns at slow, %d drivers above its late leaves" $clock $skew [dict size $drivers]]
  set sizes {1 2 4 8 16}
  set kept 0
  foreach {name slew} $order {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size
    set index [lsearch -exact $sizes $size]
    if {$index == [llength $sizes] - 1} {
      continue
    }
    set larger sg13g2_${kind}_[lindex $sizes [expr {$index + 1}]]
    replace_cell $inst [get_lib_cells */$larger]
    set tried [slow_skew $pins]
    if {$tried < $skew - 0.001} {
      puts [format "clock speed-up: %s %s to %s (%.3f ns of slew), skew %.3f ns" $name $master $larger $slew $tried]
      set skew $tried
      incr kept
    } else {
      replace_cell $inst [get_lib_cells */$master]
    }
  }
  puts [format "clock speed-up: %s skew %.3f ns at slow after %d steps" $clock $skew $kept]
  return $kept
}

# Leaves lifted by one buffer each, in the order given ({end net pins} with
# the leaf's latest arrival), while each lift brings the skew of the
# objective's pins at the slow corner down and keeps the guard's pins, when
# given, within the guard's skew. The first lift that gains nothing or
# breaks the guard is taken out again and ends the search. Returns the
# lifts kept.
proc lift_measured {candidates objective buffer_cell label {guard {}} {guard_skew 0}} {
  set skew [slow_skew $objective]
  set kept 0
  foreach entry $candidates {
    lassign $entry end net leaf_pins
    set x 0.0
    set y 0.0
    foreach pin $leaf_pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + [microns $px]}]
      set y [expr {$y + [microns $py]}]
    }
    set n [llength $leaf_pins]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] \
      -location [list [expr {$x / $n}] [expr {$y / $n}]] \
      -buffer_name clock_lift_buffer -net_name clock_lift_net
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $leaf_pins 0]] -filter "direction == output"]
    set buffer [get_full_name [get_cells -of_objects $driver]]
    if {![string match clock_lift_buffer* $buffer]} {
      error "$label: the buffer put on $net is not found at its flip-flops ($buffer)"
    }
    set tried [slow_skew $objective]
    set guarded [expr {[llength $guard] ? [slow_skew $guard] : 0}]
    if {$tried < $skew - 1e-5 && $guarded <= $guard_skew + 1e-9} {
      puts [format "%s: %s, ending at %.3f ns, lifted by %s; skew %.3f ns" $label $net $end $buffer $tried]
      set skew $tried
      incr kept
    } else {
      remove_buffers $buffer
      puts [format "%s: %s, ending at %.3f ns, gains nothing (%.3f ns, guard %.3f ns) and stays" \
        $label $net $end $tried $guarded]
      break
    }
  }
  puts [format "%s: skew %.3f ns at slow after %d lifts" $label $skew $kept]
  return $kept
}

# The early leaves of a clock lifted, the earliest first, while the clock's
# skew at the slow corner falls. Only leaf nets that end more than the
# bound before the clock's latest flip-flop are tried. Uses leaf_nets from
# the clock trim. Returns the lifts kept.
proc lift_leaves_measured {clock bound buffer_cell} {
  set pins [flop_clock_pins $clock]
  set last [lindex [scene_ranges $pins slow] 1]
  set order {}
  dict for {net leaf_pins} [leaf_nets $clock] {
    set end [lindex [scene_ranges $leaf_pins slow] 1]
    if {$end < $last - $bound} {
      lappend order [list $end $net $leaf_pins]
    }
  }
  return [lift_measured [lsort -real -index 0 $order] $pins $buffer_cell "clock lift $clock"]
}
