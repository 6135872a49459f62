# Clock trim on the routed, extracted top
#
# The tree is built on placement estimates and both bounds hold there and
# on the global routes. On the extracted layout the crossbar's registers in
# the band come about 0.33 ns after the east column's earliest leaves, over
# the tree's bound, and axi_clk's registers about 0.13 ns after the middle
# of their core partners, over the link's bound. The trim reads the
# arrivals on the extraction and mends both by ECO:
# - a core_clk leaf net whose latest flip-flop comes more than trim_bound
#   before the clock's latest flip-flop gets one buffer after its driver,
#   which delays its flip-flops by about one leaf stage;
# - axi_clk's root chain loses or gains as many buffers as the distance
#   between the middles of its registers' arrivals and of their partners'
#   holds whole steps, which sets the worst pair's skew lowest.
# Both only add delay to early branches or take it from a late root, so no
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

# One buffer after the driver of each early leaf of a clock; returns the count.
# A leaf that holds a partner of axi_clk's registers across the link is
# early already when it ends link_bound before the middle of axi_clk's
# arrivals there, since the link's bound is tighter than the clock's.
proc lift_early_leaves {clock bound buffer_cell link_bound} {
  set leaves [leaf_nets $clock]
  set last [lindex [clock_spread $clock] 1]
  lassign [link_crossing_pins] axi_crossing core_crossing
  set axi_times [arrivals $axi_crossing]
  set axi_middle [expr {([lindex $axi_times 0] + [lindex $axi_times end]) / 2}]
  set partners [dict create]
  foreach pin $core_crossing {
    dict set partners [get_full_name $pin] 1
  }
  set lifted 0
  set link_lifted 0
  dict for {net pins} $leaves {
    set end [lindex [arrivals $pins] end]
    set link_early 0
    if {$end < $axi_middle - $link_bound} {
      foreach pin $pins {
        if {[dict exists $partners [get_full_name $pin]]} {
          set link_early 1
          break
        }
      }
    }
    if {$end >= $last - $bound && !$link_early} {
      continue
    }
    if {$end >= $last - $bound} {
      incr link_lifted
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
  puts [format "clock trim: %d of %d %s leaf nets end before %.3f ns, or before %.3f ns with a link partner (%d), and get a buffer" \
    $lifted [dict size $leaves] $clock [expr {$last - $bound}] [expr {$axi_middle - $link_bound}] $link_lifted]
  return $lifted
}

# axi_clk's root chain shortened or lengthened by whole buffers; returns the change
proc trim_axi_root {offset step buffer_cell limit} {
  set block [ord::get_db_block]
  set port [$block findBTerm axi_clk]
  set change [expr {-round($offset / $step)}]
  if {abs($change) > $limit} {
    error "clock trim: axi_clk's root would change by $change buffers, over the limit of $limit"
  }
  for {set i 0} {$i < -$change} {incr i} {
    set first ""
    foreach iterm [[$port getNet] getITerms] {
      if {[string match axi_clk_root_buffer_* [[$iterm getInst] getName]]} {
        set first [$iterm getInst]
      }
    }
    if {$first eq ""} {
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
  puts [format "clock trim: axi_clk %.3f ns from the middle of its partners, root changed by %d buffers" \
    $offset $change]
  return $change
}

# The whole trim on a routed database: rounds of the lift, each judged on a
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
    set lifted [lift_early_leaves core_clk $::clock_trim_bound $::clock_trim_buffer $::clock_trim_link_bound]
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
    set ::trim_offset [report_trim]
  }
  set offset $::trim_offset
  set snapshot [take_snapshot]
  global_route -start_incremental
  trim_axi_root $offset $::axi_root_step $::axi_root_buffer $::clock_trim_root_changes
  lappend rerouted {*}[route_changed $snapshot $layers $markers]
  lappend changes "root: [changed_cells $snapshot]"
  return [list $changes $rerouted]
}
