# Scan chains by location, after the first global placement
source flow/common/reports.tcl
set block [ord::get_db_block]

# Scan flip-flops
set scan_masters [dict values $scan_twins]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend scan_flops $inst
  }
}

# Clock domains
#
# A flip-flop's clock is followed back through buffers, inverters and clock
# gates to the port that drives it.
proc clock_source {iterm} {
  set flop [[$iterm getInst] getName]
  set seen 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: the clock of $flop is open"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach {pattern pin} $::scan_clock_cells {
      if {[string match $pattern $master]} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      error "scan: the clock of $flop passes $master [$inst getName], which is no buffer or clock gate"
    }
    set iterm [$inst findITerm $input]
    if {[incr seen] > 64} {
      error "scan: the clock of $flop loops"
    }
  }
}

set domains [dict create]
foreach inst $scan_flops {
  dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}
set chain_domains [lsort -unique [dict values $scan_chains]]
dict for {domain members} $domains {
  if {$domain ni $chain_domains} {
    error "scan: [llength $members] flip-flops on $domain, which has no chain"
  }
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc is_first_stage {name} {
  foreach pattern $::scan_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Nearest-neighbour walk from a point over a list of flip-flops
proc walk_chain {x y flops} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[center [$inst getBBox]]]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc flop_q_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no Q net"
  }
  return $net
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_buffer {cell name input output x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "scan: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Chains through blocks
#
# A chain that enters a block comes back out of the block's scan_out and
# goes on through flip-flops of this level before it reaches its own
# scan_out pin. Each such chain takes its share of its domain's flip-flops
# from the region that its block pin faces: the chains take turns, and each
# takes the flip-flop nearest its end, with a step away from its scan_out
# pin counted twice, since the chain must reach that pin in the end. The
# rest go to this level's own
# chains of the domain. Every chain of the domain then holds its balance,
# the domain's flip-flops in blocks and at this level over its chains.
proc block_lengths {report} {
  set lengths [dict create]
  set input [open $report]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^(\d+)\s+\S+\s+(\d+)\s+\d+\s} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $input
  if {[dict size $lengths] == 0} {
    error "scan: no chains in $report"
  }
  return $lengths
}

# The block pin behind a scan_out port. A port that the block drives
# directly gets a port buffer of its own, which later takes the chain's
# last Q.
proc block_scan_pin {number} {
  set block [ord::get_db_block]
  set out_port [port_term ${::scan_out_port}\[$number\]]
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "scan: ${::scan_out_port}\[$number\] has no driver"
  }
  if {[[[$driver getInst] getMaster] isBlock]} {
    if {[llength [$out_net getITerms]] != 1} {
      error "scan: ${::scan_out_port}\[$number\]'s net has other loads"
    }
    set branch [odb::dbNet_create $block "${::scan_out_port}_${number}_block"]
    $driver disconnect
    $driver connect $branch
    set buffer [new_buffer $::scan_out_buffer "${::scan_out_port}_${number}_buffer" $branch $out_net \
      {*}[center [$out_port getBBox]]]
    return [list $driver $buffer]
  }
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "scan: ${::scan_out_port}\[$number\] is driven by [[$buffer getMaster] getName] [$buffer getName]"
  }
  set net [[$buffer findITerm A] getNet]
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    error "scan: the net [$net getName] into ${::scan_out_port}\[$number\]'s buffer has other loads"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return [list $iterm $buffer]
    }
  }
  error "scan: ${::scan_out_port}\[$number\] is not driven by a block"
}

set extensions [dict create]
set out_pins [dict create]
if {[info exists scan_block_chains]} {
  lassign $scan_block_chains block_domain numbers
  set domain $block_domain
  set report $::env(SCAN_BLOCK_REPORT)
  set lengths [block_lengths $report]
  set members [dict get $domains $domain]
  set own_count 0
  dict for {number chain_domain} $scan_chains {
    if {$chain_domain eq $domain} {
      incr own_count
    }
  }
  set in_blocks 0
  set starts {}
  foreach number $numbers {
    lassign [block_scan_pin $number] iterm buffer
    regexp {\[(\d+)\]$} [[$iterm getMTerm] getName] -> index
    if {![dict exists $lengths $index]} {
      error "scan: $report has no chain $index for [[$iterm getInst] getName]"
    }
    set inside [dict get $lengths $index]
    incr in_blocks $inside
    lappend starts [list $number $iterm $buffer $inside]
  }
  set count [expr {[llength $numbers] + $own_count}]
  set total [expr {$in_blocks + [llength $members]}]
  set balance [expr {double($total) / $count}]

  # Targets in whole flip-flops that add up to the total
  set wanted [dict create]
  set index 0
  foreach start $starts {
    lassign $start number iterm buffer inside
    set target [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    if {$target <= $inside} {
      error "scan: chain $number holds $inside flip-flops in its block, the balance is $target"
    }
    dict set wanted $number [expr {$target - $inside}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "scan: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign [center [[port_term ${scan_out_port}\[$number\]] getBBox]] port_x port_y
    dict set extensions $number [list $iterm $buffer $inside {} $pin_x $pin_y]
    dict set out_pins $number [list $port_x $port_y]
    incr index
  }

  # Turns
  set left {}
  foreach inst $members {
    lappend left [list $inst {*}[center [$inst getBBox]]]
  }
  set open [dict keys $wanted]
  while {[llength $open]} {
    set still {}
    foreach number $open {
      lassign [dict get $extensions $number] iterm buffer inside order x y
      lassign [dict get $out_pins $number] port_x port_y
      set to_port [expr {abs($port_x - $x) + abs($port_y - $y)}]
      set best 0
      set best_distance Inf
      set position 0
      foreach entry $left {
        lassign $entry inst flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)
          + max(0, abs($port_x - $flop_x) + abs($port_y - $flop_y) - $to_port)}]
        if {$distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      lassign [lindex $left $best] inst x y
      set left [lreplace $left $best $best]
      lappend order $inst
      dict set extensions $number [list $iterm $buffer $inside $order $x $y]
      if {[llength $order] < [dict get $wanted $number]} {
        lappend still $number
      }
    }
    set open $still
  }

  # No chain ends on a synchronizer's first stage
  dict for {number entry} $extensions {
    lassign $entry iterm buffer inside order x y
    set last [llength $order]
    while {[incr last -1] >= 0 && [is_first_stage [[lindex $order $last] getName]]} {}
    if {$last < 0} {
      error "scan: chain $number holds only first stages of synchronizers"
    }
    set inst [lindex $order $last]
    set order [linsert [lreplace $order $last $last] end $inst]
    dict set extensions $number [list $iterm $buffer $inside $order $x $y]
  }
  dict set domains $domain [lmap entry $left {lindex $entry 0}]
  puts [format "scan: %s holds %d flip-flops, %d in blocks and %d here, %.1f a chain over %d chains" \
    $domain $total $in_blocks [llength $members] $balance $count]
}

# Chains of each domain
set chains [dict create]
foreach domain $chain_domains {
  set members [expr {[dict exists $domains $domain] ? [dict get $domains $domain] : {}}]
  set numbers {}
  dict for {number chain_domain} $scan_chains {
    if {$chain_domain eq $domain} {
      lappend numbers $number
    }
  }
  if {[llength $members] < [llength $numbers]} {
    error "scan: $domain has [llength $members] flip-flops for [llength $numbers] chains"
  }

  # The domain's flip-flops are dealt to its chains in strips of equal count,
  # along the axis on which the chains' pins spread (the core's longer side
  # where the pins stand together). Each chain then walks from its scan_in
  # pin to the nearest flip-flop left in its strip.
  set pins {}
  foreach number $numbers {
    lappend pins [list $number {*}[center [[port_term ${scan_in_port}\[$number\]] getBBox]]]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set core [$block getCoreArea]
  if {$spread_x > $spread_y || ($spread_x == $spread_y && [$core dx] >= [$core dy])} {
    set axis 1
  } else {
    set axis 2
  }
  set pins [lsort -integer -index $axis $pins]
  set placed {}
  foreach inst $members {
    lappend placed [list $inst {*}[center [$inst getBBox]]]
  }
  set placed [lsort -integer -index $axis $placed]

  set count [llength $numbers]
  set total [llength $placed]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set strip [lmap entry [lrange $placed $start [expr {$start + $length - 1}]] {lindex $entry 0}]
    incr start $length
    lassign [lindex $pins $index] number pin_x pin_y
    set order [walk_chain $pin_x $pin_y $strip]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out in every mode. The last other flip-flop of
    # the walk moves to the end.
    if {[is_first_stage [[lindex $order end] getName]]} {
      set last [llength $order]
      while {[incr last -1] >= 0 && [is_first_stage [[lindex $order $last] getName]]} {}
      if {$last < 0} {
        error "scan: chain $number holds only first stages of synchronizers"
      }
      set inst [lindex $order $last]
      set order [linsert [lreplace $order $last $last] end $inst]
    }
    dict set chains $number [list $domain $order]
  }
}

# Stitching
#
# Each scan twin's SCD held its own Q since the swap. The chain's scan_in
# gets a port cell of its own, and its scan_out keeps the buffer that
# synthesis left behind the tie cell, whose input now takes the last Q.

# The tie cell behind a net, through buffers and inverters, or nothing
proc tied_source {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set inst [net_driver $net]
    if {$inst eq ""} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[string match $::scan_tie_cells $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set freed_ties {}
set tied_to {}
set wire_lengths [dict create]
dict for {number entry} $chains {
  lassign $entry domain order

  set in_port [port_term ${scan_in_port}\[$number\]]
  set in_net [$in_port getNet]
  if {[llength [$in_net getITerms]]} {
    error "scan: ${scan_in_port}\[$number\] already has loads"
  }
  set buffered [odb::dbNet_create $block "${scan_in_port}_${number}_buffered"]
  # Held, or the timing repair takes the delay cell out again
  set cell [new_buffer $scan_in_buffer "${scan_in_port}_${number}_buffer" $in_net $buffered \
    {*}[center [$in_port getBBox]]]
  $cell setDoNotTouch 1
  set previous $buffered
  foreach inst $order {
    connect_pin [$inst findITerm SCD] $previous
    set previous [flop_q_net $inst]
  }

  # scan_out's driver
  #
  # Synthesis drives each scan_out through a buffer from a tie cell, and the
  # timing-driven placement may have strung buffers and inverter pairs on the
  # tie net (35 of them in the engine's first run). The
  # port buffer stays and takes the last Q, and whatever drove it is removed
  # as far back as nothing else reads it.
  set out_port [port_term ${scan_out_port}\[$number\]]
  set out_net [$out_port getNet]
  set driver [net_driver $out_net]
  if {$driver eq ""} {
    error "scan: ${scan_out_port}\[$number\] has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[string match $scan_tie_cells $master] && [llength [$out_net getITerms]] == 1} {
    lappend tied_to [$driver getName]
    lappend freed_ties [$driver getName]
    odb::dbInst_destroy $driver
    new_buffer $scan_out_buffer "${scan_out_port}_${number}_buffer" $previous $out_net {*}[center [$out_port getBBox]]
  } elseif {[string match sg13g2_buf_* $master] && [llength [$out_net getITerms]] == 1} {
    set old [[$driver findITerm A] getNet]
    set source [tied_source $old]
    if {$source eq ""} {
      error "scan: ${scan_out_port}\[$number\] is not tied to a constant"
    }
    lappend tied_to [$source getName]
    connect_pin [$driver findITerm A] $previous
    while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set inst [[lindex [$old getITerms] 0] getInst]
      set input [$inst findITerm A]
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      if {[string match $scan_tie_cells [[$inst getMaster] getName]]} {
        lappend freed_ties [$inst getName]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      if {$next eq "NULL"} {
        break
      }
      set old $next
    }
  } else {
    error "scan: ${scan_out_port}\[$number\] is driven by $master [$driver getName], not by a buffer or tie cell"
  }

  # Manhattan length from pin to pin, for the report
  set length 0
  lassign [center [$in_port getBBox]] x y
  foreach inst [concat $order [list $out_port]] {
    lassign [center [$inst getBBox]] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  dict set wire_lengths $number $length
}

# Chains through blocks: the block's scan_out net feeds the first
# flip-flop here, and the port buffer takes the last Q
dict for {number entry} $extensions {
  lassign $entry iterm buffer inside order
  set previous [$iterm getNet]
  foreach inst $order {
    connect_pin [$inst findITerm SCD] $previous
    set previous [flop_q_net $inst]
  }
  connect_pin [$buffer findITerm A] $previous

  set length 0
  lassign [$iterm getAvgXY] found x y
  foreach inst [concat $order [list [port_term ${scan_out_port}\[$number\]]]] {
    lassign [center [$inst getBBox]] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  dict set wire_lengths $number $length
  dict set chains $number [list $block_domain $order]
}

report_to 3_place_scan {
  puts [format "scan: %d chains, %d flip-flops in %d clock domains" \
    [dict size $chains] [llength $scan_flops] [dict size $domains]]
  puts "scan: every scan_out taken off its tie cell ([join [lsort -unique $tied_to] {, }]),\
    [llength $freed_ties] tie cells left without loads and removed"
  puts [format "%-6s %-10s %7s %10s  %-40s %s" chain domain length wire_um first last]
  foreach number [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $number] domain order
    puts [format "%-6d %-10s %7d %10.0f  %-40s %s" $number $domain [llength $order] \
      [microns [dict get $wire_lengths $number]] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  dict for {number entry} $extensions {
    lassign $entry iterm buffer inside order
    puts [format "scan: chain %d comes out of %s/%s after %d flip-flops in the block, %d in all" $number \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $inside [expr {$inside + [llength $order]}]]
  }
  set total 0
  dict for {number length} $wire_lengths {
    incr total $length
  }
  puts [format "scan: %.0f um of scan wire from pin to pin over %d chains" [microns $total] [dict size $wire_lengths]]
}
