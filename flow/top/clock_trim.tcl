# Clock trim on the routed, extracted top
#
# The tree is built on placement estimates and both bounds hold there and
# on the global routes. On the extracted layout the crossbar's registers in
# the band come about 0.33 ns after the east column's earliest leaves, over
# the tree's bound, and axi_clk's registers about 0.13 ns after the middle
# of their core partners, over the link's bound. The trim reads the
# arrivals on the extraction and mends both by ECO:
# - every tree driver whose net has more slew than clock_net_slew is sized
#   up, which takes the late branches in first;
# - a core_clk leaf net whose latest flip-flop comes more than trim_bound
#   before the clock's latest flip-flop gets one buffer after its driver,
#   which delays its flip-flops by about one leaf stage;
#   Leaves that hold the link's core partners are then lifted one at a
#   time, each kept only where it narrows the partners' spread;
# - axi_clk's root chain loses or gains the whole buffers, and has the
#   resizes of its buffers, that give the link's worst pair the least skew at the
#   slow corner, late and early alike (the core partners' early arrivals
#   lie about 0.15 ns further below their late ones than the AXI
#   registers' do, so one whole buffer is too coarse a step).
# The sizing takes delay from late, slow branches; the lift and the root
# only add delay to early branches or take it from a late root, so no
# register moves beyond the range that its clock already spans.

# Flip-flop clock pins of one clock, by leaf net. Leaf nets with any other
# load (clock gates, macros, the engines' clock pins) are left alone.
proc leaf_nets {clock} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set others [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      dict set others $net 1
      continue
    }
    dict lappend leaves $net $pin
  }
  set result [dict create]
  dict for {net pins} $leaves {
    if {[dict exists $others $net]} {
      continue
    }
    set db_net [$block findNet $net]
    if {$db_net eq "NULL" || [llength [$db_net getBTerms]] ||
        [llength [$db_net getITerms]] != [llength $pins] + 1} {
      continue
    }
    dict set result $net $pins
  }
  return $result
}

# Spread of a clock's flip-flops, late and early, from all its clock pins
proc clock_spread {clock} {
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  return [list [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
}

# Figures that the trim works on, printed
proc report_trim {} {
  foreach clock {core_clk axi_clk} {
    lassign [clock_spread $clock] late_first late_last early_first early_last
    puts [format "%s flip-flops: late %.3f to %.3f ns, early %.3f to %.3f ns, skew %.3f ns" $clock \
      $late_first $late_last $early_first $early_last \
      [expr {max($late_last - $late_first, $early_last - $early_first)}]]
  }
  lassign [link_crossing_pins] axi_crossing core_crossing
  set core_times [arrivals $core_crossing]
  set axi_times [arrivals $axi_crossing]
  set middle [expr {([lindex $core_times 0] + [lindex $core_times end]) / 2}]
  set axi_middle [expr {([lindex $axi_times 0] + [lindex $axi_times end]) / 2}]
  puts [format "link: core partners %.3f to %.3f ns, middle %.3f; axi_clk %.3f to %.3f ns, middle %.3f" \
    [lindex $core_times 0] [lindex $core_times end] $middle \
    [lindex $axi_times 0] [lindex $axi_times end] $axi_middle]
  return [expr {$axi_middle - $middle}]
}

# One buffer after the driver of each early leaf of a clock; returns the count
proc lift_early_leaves {clock bound buffer_cell} {
  set leaves [leaf_nets $clock]
  set last [lindex [clock_spread $clock] 1]
  set lifted 0
  dict for {net pins} $leaves {
    set end [lindex [arrivals $pins] end]
    if {$end >= $last - $bound} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + [microns $px]}]
      set y [expr {$y + [microns $py]}]
    }
    set n [llength $pins]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] \
      -location [list [expr {$x / $n}] [expr {$y / $n}]] \
      -buffer_name clock_trim_buffer -net_name clock_trim_net
    incr lifted
  }
  puts [format "clock trim: %d of %d %s leaf nets end before %.3f ns and get a buffer" \
    $lifted [dict size $leaves] $clock [expr {$last - $bound}]]
  return $lifted
}

# The link's core partners drawn together. A leaf lift adds about 0.1 ns,
# as much as the partners' whole spread, so a rule by distance only moved
# the spread up; the leaves that hold partners are lifted one at a time
# instead, the earliest first, and a lift stays only where the partners'
# skew at the slow corner falls and core_clk stays within its bound less
# the margin. Returns the lifts kept.
proc lift_link_partners {buffer_cell clock_bound} {
  lassign [link_crossing_pins] axi_crossing core_crossing
  set partners [dict create]
  foreach pin $core_crossing {
    dict set partners [get_full_name $pin] 1
  }
  set order {}
  dict for {net pins} [leaf_nets core_clk] {
    foreach pin $pins {
      if {[dict exists $partners [get_full_name $pin]]} {
        lappend order [list [lindex [scene_ranges $pins slow] 1] $net $pins]
        break
      }
    }
  }
  return [lift_measured [lsort -real -index 0 $order] $core_crossing $buffer_cell \
    "clock trim, link partners" [flop_clock_pins core_clk] $clock_bound]
}

# Change of axi_clk's root chain, in whole buffers, that gives the link the
# least worst skew at the slow corner, late and early, on the ranges of the
# AXI registers and their core partners. Each buffer moves the AXI
# registers by the step late and by the step scaled by their early to late
# ratio early. Returns {change worst_now worst_after}.
proc axi_root_change {step limit} {
  lassign [link_crossing_pins] axi_crossing core_crossing
  lassign [scene_ranges $axi_crossing slow] al0 al1 ae0 ae1
  lassign [scene_ranges $core_crossing slow] cl0 cl1 ce0 ce1
  set early_step [expr {$step * ($ae0 + $ae1) / ($al0 + $al1)}]
  set best ""
  for {set change -$limit} {$change <= $limit} {incr change} {
    set late_shift [expr {$change * $step}]
    set early_shift [expr {$change * $early_step}]
    set worst [expr {max($al1 + $late_shift - $cl0, $cl1 - $al0 - $late_shift,
      $ae1 + $early_shift - $ce0, $ce1 - $ae0 - $early_shift)}]
    if {$change == 0} {
      set now $worst
    }
    if {$best eq "" || $worst < [lindex $best 1] - 1e-6 ||
        (abs($worst - [lindex $best 1]) <= 1e-6 && abs($change) < abs([lindex $best 0]))} {
      set best [list $change $worst]
    }
  }
  puts [format "clock trim: link at slow, axi_clk late %.3f to %.3f, early %.3f to %.3f ns; core partners late %.3f to %.3f, early %.3f to %.3f ns" \
    $al0 $al1 $ae0 $ae1 $cl0 $cl1 $ce0 $ce1]
  return [list [lindex $best 0] $now [lindex $best 1]]
}

# Worst skew of the link at the slow corner, late or early, on the ranges
# of the AXI registers and their core partners
proc link_worst {axi_crossing core_crossing} {
  lassign [scene_ranges $axi_crossing slow] al0 al1 ae0 ae1
  lassign [scene_ranges $core_crossing slow] cl0 cl1 ce0 ce1
  return [expr {max($al1 - $cl0, $cl1 - $al0, $ae1 - $ce0, $ce1 - $ae0)}]
}

# The one root buffer whose name starts with the prefix, or NULL
proc root_buffer {port prefix} {
  foreach iterm [[$port getNet] getITerms] {
    if {[string match ${prefix}* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# axi_clk's root chain buffers, from the port down
proc root_chain {port} {
  set chain {}
  set net [$port getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match axi_clk_root_buffer_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  return $chain
}

# axi_clk's root chain shortened or lengthened. Whole buffers move the AXI
# registers by about a step, which is coarse against the link's bound, and
# the early and late arrivals want different moves. So after the whole
# buffers, the chain's buffers are resized one at a time from the port
# down, each to each of the fine sizes in turn, timed, and kept only where
# the link's worst pair improves by a picosecond or more. Returns the
# change in whole buffers and the resizes.
proc trim_axi_root {step buffer_cell limit fine_cells} {
  set block [ord::get_db_block]
  set port [$block findBTerm axi_clk]
  lassign [link_crossing_pins] axi_crossing core_crossing
  lassign [axi_root_change $step $limit] change worst_now worst_after
  for {set i 0} {$i < -$change} {incr i} {
    set first [root_buffer $port axi_clk_root_buffer_]
    if {$first eq "NULL"} {
      error "clock trim: axi_clk comes late and its root holds no buffer to take out"
    }
    set name [$first getName]
    remove_buffers $name
    puts "clock trim: $name taken out of axi_clk's root"
  }
  for {set i 0} {$i < $change} {incr i} {
    set port_box [$port getBBox]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$port getNet] getName]] \
      -location [list [microns [$port_box xMin]] [microns [$port_box yMin]]] \
      -buffer_name axi_clk_root_buffer_trim -net_name axi_clk_root_trim
    puts "clock trim: one buffer added at axi_clk's root"
  }

  set worst [link_worst $axi_crossing $core_crossing]
  puts [format "clock trim: link's worst pair at slow %.3f ns with the root changed by %d whole buffers" \
    $worst $change]
  set resizes 0
  foreach inst [root_chain $port] {
    set master [[$inst getMaster] getName]
    set best [list $master $worst]
    foreach cell $fine_cells {
      if {$cell eq $master} {
        continue
      }
      replace_cell $inst [get_lib_cells */$cell]
      set tried [link_worst $axi_crossing $core_crossing]
      puts [format "clock trim: link's worst pair at slow %.3f ns with %s as %s" $tried [$inst getName] $cell]
      if {$tried < [lindex $best 1] - 0.001} {
        set best [list $cell $tried]
      }
    }
    replace_cell $inst [get_lib_cells */[lindex $best 0]]
    if {[lindex $best 0] ne $master} {
      set worst [lindex $best 1]
      incr resizes
    }
  }
  puts [format "clock trim: axi_clk's root changed by %d buffers and %d resized, the link's worst pair at slow from %.3f to %.3f ns" \
    $change $resizes $worst_now [link_worst $axi_crossing $core_crossing]]
  return [list $change $resizes]
}

# The whole trim on a routed database: rounds of the sizing and the lift, each judged on a
# new extraction with the given rules, until no leaf is early or the rounds
# run out, then axi_clk's root on the last extraction. A round lifts a leaf
# by one buffer, about 0.1 ns, and a leaf that comes 0.4 ns early needs more
# than one. Returns the changes and the nets routed again.
proc trim_clocks {rules prefix layers markers} {
  set changes {}
  set rerouted {}
  for {set round 1} {$round <= $::clock_trim_rounds} {incr round} {
    extract_corners $rules $::build_dir/${prefix}_trim
    read_corner_spefs $::build_dir/${prefix}_trim
    set snapshot [take_snapshot]
    global_route -start_incremental
    set steps [size_clock_drivers [clock_tree_nets] $::clock_net_slew]
    puts "clock trim: $steps drive steps on tree nets over $::clock_net_slew ns of slew"
    set lifted [lift_early_leaves core_clk $::clock_trim_bound $::clock_trim_buffer]
    incr lifted [lift_link_partners $::clock_trim_buffer [expr {$::cts_max_skew - $::clock_trim_link_margin}]]
    lappend rerouted {*}[route_changed $snapshot $layers $markers]
    lappend changes "lift $round: [changed_cells $snapshot]"
    if {$lifted == 0} {
      break
    }
  }
  extract_corners $rules $::build_dir/${prefix}_trim
  read_corner_spefs $::build_dir/${prefix}_trim
  # report_to runs its body at the global level
  report_to ${prefix}_trim_lift {
    report_trim
  }
  set snapshot [take_snapshot]
  global_route -start_incremental
  trim_axi_root $::axi_root_step $::axi_root_buffer $::clock_trim_root_changes $::axi_root_fine_buffers
  lappend rerouted {*}[route_changed $snapshot $layers $markers]
  lappend changes "root: [changed_cells $snapshot]"
  return [list $changes $rerouted]
}
