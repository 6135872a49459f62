# Kit update ECO: banned cells and their replacements
source flow/common/incremental.tcl

set banned_cells {sg13g2_mux4_1 sg13g2_a221oi_1 sg13g2_xnor2_1 sg13g2_dlygate4sd3_1}

proc count_banned {} {
  set counts [dict create]
  foreach cell $::banned_cells {
    dict set counts $cell 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

proc banned_instances {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  return $found
}

# Netlist edits
proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc sta_pin {name pin} {
  return [get_pins [string map {[ {\[} ] {\]}} $name]/$pin]
}

proc pin_slack {inst pin {side slack_max}} {
  set slack [get_property [sta_pin [$inst getName] $pin] $side]
  return [expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set index 0
  while {[$block findNet $name] ne "NULL"} {
    set name ${base}_[incr index]
  }
  return [odb::dbNet_create $block $name]
}

# Name and place of a cell to be replaced, for the cells that take its place
proc cell_site {inst} {
  return [list [$inst getName] [$inst getLocation] [$inst getOrient]]
}

# New cell beside the one that it replaces; pins gives {pin net ...}
proc new_cell {site role master_name pins} {
  lassign $site old_name location orient
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "swap: no master $master_name"
  }
  set name ${old_name}_eco_$role
  set base $name
  set index 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr index]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc remove_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set xnor_fanout_limit 8

proc net_fanout {net} {
  return [expr {[llength [signal_loads $net]] + [llength [$net getBTerms]]}]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# A lone inverter on the output, or in front of one input, is taken into
# the XOR. Otherwise a NAND and an OAI give !((A | B) & !(A & B)), for
# 3.6 um2 less than an XOR and an inverter, which the engine's frozen
# outline needs. Each input then drives one more pin, so where one would
# pass the Liberty fanout limit, an inverter goes in front of the input with
# more setup slack, which keeps it off the later of the two paths.
proc swap_xnor2 {inst} {
  set output [pin_net $inst Y]
  set loads [signal_loads $output]
  if {[llength $loads] == 1 && [llength [$output getBTerms]] == 0} {
    set load [[lindex $loads 0] getInst]
    if {[is_inverter $load] && ![$load isDoNotTouch]} {
      set inverted [pin_net $load Y]
      set a [pin_net $inst A]
      set b [pin_net $inst B]
      set site [cell_site $inst]
      remove_cell $inst
      remove_cell $load
      odb::dbNet_destroy $output
      new_cell $site xor sg13g2_xor2_1 [list A $a B $b X $inverted]
      return output_absorbed
    }
  }

  set candidates {}
  foreach pin {A B} {
    set net [pin_net $inst $pin]
    set driver [$net getDrivingITerm]
    if {$driver eq "NULL" || $driver eq "" || [llength [$net getBTerms]] > 0 || [llength [signal_loads $net]] != 1} {
      continue
    }
    set source [$driver getInst]
    if {[is_inverter $source] && ![$source isDoNotTouch]} {
      lappend candidates [list [pin_slack $inst $pin] $pin $source $net]
    }
  }
  if {[llength $candidates] > 0} {
    lassign [lindex [lsort -real -index 0 $candidates] 0] slack pin source net
    set other [expr {$pin eq "A" ? "B" : "A"}]
    set plain [pin_net $source A]
    set kept [pin_net $inst $other]
    set output [pin_net $inst Y]
    set site [cell_site $inst]
    remove_cell $inst
    remove_cell $source
    odb::dbNet_destroy $net
    new_cell $site xor sg13g2_xor2_1 [list $pin $plain $other $kept X $output]
    return input_absorbed
  }

  set a [pin_net $inst A]
  set b [pin_net $inst B]
  if {[net_fanout $a] < $::xnor_fanout_limit && [net_fanout $b] < $::xnor_fanout_limit} {
    set output [pin_net $inst Y]
    set both [new_net [$inst getName]_eco_nand_y]
    set site [cell_site $inst]
    remove_cell $inst
    new_cell $site nand sg13g2_nand2_1 [list A $a B $b Y $both]
    new_cell $site oai sg13g2_o21ai_1 [list A1 $a A2 $b B1 $both Y $output]
    return nand_oai
  }

  set pin [expr {[pin_slack $inst A] >= [pin_slack $inst B] ? "A" : "B"}]
  set other [expr {$pin eq "A" ? "B" : "A"}]
  set plain [pin_net $inst $pin]
  set kept [pin_net $inst $other]
  set output [pin_net $inst Y]
  set inverted [new_net [$inst getName]_eco_n]
  set site [cell_site $inst]
  remove_cell $inst
  new_cell $site inv sg13g2_inv_1 [list A $plain Y $inverted]
  new_cell $site xor sg13g2_xor2_1 [list $pin $inverted $other $kept X $output]
  return inverter_added
}

# !(A1 A2 + B1 B2 + C1) in two stages, with the latest input on the second
proc swap_a221oi {inst} {
  set worst ""
  foreach pin {A1 A2 B1 B2 C1} {
    set slack [pin_slack $inst $pin]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
    set net($pin) [pin_net $inst $pin]
  }
  set output [pin_net $inst Y]
  set middle [new_net [$inst getName]_eco_n]
  set site [cell_site $inst]
  remove_cell $inst
  switch -glob [lindex $worst 1] {
    C1 {
      new_cell $site a22oi sg13g2_a22oi_1 [list A1 $net(A1) A2 $net(A2) B1 $net(B1) B2 $net(B2) Y $middle]
      new_cell $site nor2b sg13g2_nor2b_1 [list A $net(C1) B_N $middle Y $output]
      return c_late
    }
    A* {
      new_cell $site a21o sg13g2_a21o_1 [list A1 $net(B1) A2 $net(B2) B1 $net(C1) X $middle]
      new_cell $site a21oi sg13g2_a21oi_1 [list A1 $net(A1) A2 $net(A2) B1 $middle Y $output]
      return a_late
    }
    B* {
      new_cell $site a21o sg13g2_a21o_1 [list A1 $net(A1) A2 $net(A2) B1 $net(C1) X $middle]
      new_cell $site a21oi sg13g2_a21oi_1 [list A1 $net(B1) A2 $net(B2) B1 $middle Y $output]
      return b_late
    }
  }
}

# Two levels of mux2, with the later select on the output stage
proc swap_mux4 {inst} {
  foreach pin {A0 A1 A2 A3 S0 S1 X} {
    set net($pin) [pin_net $inst $pin]
  }
  set first [new_net [$inst getName]_eco_n0]
  set second [new_net [$inst getName]_eco_n1]
  set s0_late [expr {[pin_slack $inst S0] < [pin_slack $inst S1]}]
  set site [cell_site $inst]
  remove_cell $inst
  if {$s0_late} {
    new_cell $site mux0 sg13g2_mux2_1 [list A0 $net(A0) A1 $net(A2) S $net(S1) X $first]
    new_cell $site mux1 sg13g2_mux2_1 [list A0 $net(A1) A1 $net(A3) S $net(S1) X $second]
    new_cell $site mux2 sg13g2_mux2_1 [list A0 $first A1 $second S $net(S0) X $net(X)]
    return s0_late
  }
  new_cell $site mux0 sg13g2_mux2_1 [list A0 $net(A0) A1 $net(A1) S $net(S0) X $first]
  new_cell $site mux1 sg13g2_mux2_1 [list A0 $net(A2) A1 $net(A3) S $net(S0) X $second]
  new_cell $site mux2 sg13g2_mux2_1 [list A0 $first A1 $second S $net(S1) X $net(X)]
  return s1_late
}

# Delay gates: the fast corner's delay of a cell or chain, rise and fall
proc arc_delays {name from to} {
  set edge [get_timing_edges -from [sta_pin $name $from] -to [sta_pin $name $to]]
  return [list [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]]
}

proc chain_delays {chain} {
  set rise 0.0
  set fall 0.0
  foreach inst $chain {
    lassign [arc_delays [$inst getName] A X] r f
    set rise [expr {$rise + $r}]
    set fall [expr {$fall + $f}]
  }
  return [list $rise $fall]
}

# Each sd3 becomes two sd2 cells, which come out a few ps faster than the
# sd3 at the fast corner. Where the sd3 pads hold, that is where its hold
# slack does not cover the shortfall and the margin, an sd1 is added behind
# the chain, so the chain is at least as slow as the sd3 was.
proc swap_delay_gates {instances margin} {
  set chains {}
  foreach inst $instances {
    set name [$inst getName]
    set target [arc_delays $name A X]
    set hold [pin_slack $inst X slack_min]
    set input [pin_net $inst A]
    set output [pin_net $inst X]
    set middle [new_net ${name}_eco_n]
    set site [cell_site $inst]
    remove_cell $inst
    set first [new_cell $site dly0 sg13g2_dlygate4sd2_1 [list A $input X $middle]]
    set last [new_cell $site dly1 sg13g2_dlygate4sd2_1 [list A $middle X $output]]
    lappend chains [list $target $hold [list $first $last] $site]
  }

  set lengthened 0
  set kept_short 0
  set worst_shortfall 0.0
  for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach entry $chains {
      lassign $entry target hold chain site
      lassign $target rise fall
      lassign [chain_delays $chain] chain_rise chain_fall
      set shortfall [expr {max($rise - $chain_rise, $fall - $chain_fall)}]
      if {$shortfall <= 0} {
        continue
      }
      if {$hold - $shortfall >= $margin} {
        if {$round == 0} {
          incr kept_short
          set worst_shortfall [expr {max($worst_shortfall, $shortfall)}]
        }
        continue
      }
      lappend short $entry
    }
    if {[llength $short] == 0} {
      break
    }
    if {$round == 3} {
      error "swap: [llength $short] delay chains stay faster than the sd3 that they replace"
    }
    foreach entry $short {
      lassign $entry target hold chain site
      set last [lindex $chain end]
      set output [pin_net $last X]
      set middle [new_net [$last getName]_n]
      [$last findITerm X] disconnect
      [$last findITerm X] connect $middle
      lappend chain [new_cell $site dly[llength $chain] sg13g2_dlygate4sd1_1 [list A $middle X $output]]
      incr lengthened
      set index [lsearch -exact $chains $entry]
      set chains [lreplace $chains $index $index [list $target $hold $chain $site]]
    }
  }
  return [list $lengthened $kept_short [format %.3f $worst_shortfall]]
}

# Every banned cell replaced; returns a dict of the choices made
proc swap_banned {hold_margin} {
  set choices [dict create]
  foreach inst [banned_instances sg13g2_xnor2_1] {
    dict incr choices "xnor2 [swap_xnor2 $inst]"
  }
  foreach inst [banned_instances sg13g2_a221oi_1] {
    dict incr choices "a221oi [swap_a221oi $inst]"
  }
  foreach inst [banned_instances sg13g2_mux4_1] {
    dict incr choices "mux4 [swap_mux4 $inst]"
  }
  set gates [banned_instances sg13g2_dlygate4sd3_1]
  dict set choices "dlygate4sd3 chains" [llength $gates]
  lassign [swap_delay_gates $gates $hold_margin] lengthened kept_short worst_shortfall
  dict set choices "dlygate4sd3 sd1 added" $lengthened
  dict set choices "dlygate4sd3 two sd2 on hold slack" $kept_short
  dict set choices "dlygate4sd3 largest shortfall of two sd2 (ns)" $worst_shortfall
  return $choices
}

# Reports
proc report_eco_timing {} {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only -digits 3
  }
  foreach corner {slow fast} {
    puts [format "worst slack at %s: setup %.3f, hold %.3f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

proc report_banned {} {
  set left 0
  dict for {cell count} [count_banned] {
    puts "banned $cell $count"
    incr left $count
  }
  return $left
}
