# Functional ECO on a routed database: the plan of flow/eco/cones.py applied
# to one module's registers, with the new cells placed, clocked and stitched

proc plain_name {name} {
  return [string map [list "\\" ""] $name]
}

# Brackets in a name are escaped in the database, as the netlist reader
# leaves them, so that a bit of a register is not taken for a bus bit
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm Q] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

# Registers of the module, by their RTL names. A name that synthesis gave
# twice (a register copy) is kept aside and refused if the plan needs it.
proc module_registers {prefix} {
  set registers [dict create]
  set ::functional_twice {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    if {($prefix ne "" && [string first $prefix $name] != 0) || ![is_register $inst]} {
      continue
    }
    set base [regsub {\$_[A-Z0-9_]+$} [string range $name $length end] ""]
    if {[dict exists $registers $base]} {
      lappend ::functional_twice $base
    }
    dict set registers $base $inst
  }
  return $registers
}

proc plan_register {base} {
  if {$base in $::functional_twice} {
    error "functional: register $base has two cells in the database"
  }
  if {![dict exists $::functional_registers $base]} {
    error "functional: register $base is not in the database"
  }
  return [dict get $::functional_registers $base]
}

# A module input is the net of the register or port that drives it at the
# top, which carries the driver's name
proc module_input_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  # A whole level's inputs are its ports
  if {$::functional_prefix eq ""} {
    foreach port_name [list $name [database_name $name]] {
      set bterm [$block findBTerm $port_name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [$bterm getNet]
      }
    }
    error "functional: no port $name"
  }
  set found {}
  set pattern "*.[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]"
  foreach net [$block getNets] {
    set net_name [plain_name [$net getName]]
    if {[string match $pattern $net_name] && [string first $::functional_prefix $net_name] != 0} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    error "functional: module input $name matches [llength $found] nets"
  }
  return [lindex $found 0]
}

# Nets of the plan: new ones are made on first use
proc plan_net {ref} {
  set block [ord::get_db_block]
  lassign [split $ref :] kind name pin
  switch -- $kind {
    new {
      if {![dict exists $::functional_nets $name]} {
        if {[dict exists $::functional_register_nets $name]} {
          set net_name [database_name $::functional_prefix$name]
        } else {
          set net_name [database_name $::functional_net_prefix[string trim $name _]]
        }
        if {[$block findNet $net_name] ne "NULL"} {
          error "functional: net $net_name is already in the database"
        }
        dict set ::functional_nets $name [odb::dbNet_create $block $net_name]
      }
      return [dict get $::functional_nets $name]
    }
    q {
      set net [[[plan_register $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "functional: $name/$pin has no net"
      }
      dict set ::functional_old_loads [$net getName] $net
      # Registers of other units do not pull the new cells, as module
      # inputs do not
      if {[info exists ::functional_pull_prefixes]} {
        set own 0
        foreach prefix $::functional_pull_prefixes {
          if {[string first $prefix $name] == 0} {
            set own 1
          }
        }
        if {!$own} {
          dict set ::functional_port_nets $net 1
        }
      }
      return $net
    }
    port {
      set net [module_input_net $name]
      dict set ::functional_old_loads [$net getName] $net
      dict set ::functional_port_nets $net 1
      return $net
    }
    const {
      # A tie cell of its own for every constant input
      set master [[ord::get_db] findMaster [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set index [llength $::functional_ties]
      set tie [odb::dbInst_create $block $master ${::functional_cell_prefix}tie_$index]
      set net [odb::dbNet_create $block ${::functional_net_prefix}tie_$index]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      lappend ::functional_ties $tie
      return $net
    }
    pin {
      lassign [split [string range $ref 4 end] :] inst_name pin_name
      set inst [$block findInst [database_name $inst_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
      }
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "functional: no pin $inst_name/$pin_name"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} {
        error "functional: $inst_name/$pin_name has no net"
      }
      dict set ::functional_old_loads [$net getName] $net
      return $net
    }
    default {
      error "functional: reference $ref is not understood"
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Inputs of cells with an output; antenna diodes are no loads
proc signal_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      incr loads
    }
  }
  return $loads
}

proc is_diode {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return 0
    }
  }
  return 1
}

# Applies the plan's cells, registers and rewires; returns the new cells
proc apply_plan {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file

  set ::functional_nets [dict create]
  set ::functional_register_nets [dict create]
  set ::functional_old_loads [dict create]
  set ::functional_port_nets [dict create]
  set ::functional_like [dict create]
  set ::functional_rewired {}
  set ::functional_ties {}
  set ::functional_removals {}
  foreach line $lines {
    if {[lindex $line 0] eq "register"} {
      foreach {pin ref} [lindex $line 4] {
        if {$pin eq "Q"} {
          dict set ::functional_register_nets [lindex [split $ref :] 1] 1
        }
      }
    }
  }

  set created {}
  foreach line $lines {
    switch -- [lindex $line 0] {
      cell {
        lassign $line kind name master_name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "functional: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master [database_name $::functional_cell_prefix[string trim $name _]]]
        foreach {pin ref} $pins {
          [$inst findITerm $pin] connect [plan_net $ref]
        }
        lappend created $inst
      }
      register {
        # New flip-flops go in as their scan twins, as every other one is
        lassign $line kind base name master_name pins
        if {![dict exists $::scan_twins $master_name]} {
          error "functional: register master $master_name has no scan twin"
        }
        set master [$db findMaster [dict get $::scan_twins $master_name]]
        set inst [odb::dbInst_create $block $master [database_name $::functional_prefix$name]]
        foreach {pin ref} $pins {
          if {[string match like:* $ref]} {
            dict set ::functional_like $inst $pin [split [string range $ref 5 end] ,]
          } else {
            [$inst findITerm $pin] connect [plan_net $ref]
          }
        }
        dict set ::functional_registers $base $inst
        lappend created $inst
      }
      rewire {
        lassign $line kind base pin ref
        set inst [plan_register $base]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [plan_net $ref]
        lappend ::functional_rewired [list $inst $pin $old]
      }
      rewire_cell {
        # A clock gate's enable, or a box's input
        lassign $line kind name pin ref
        set inst [$block findInst [database_name $name]]
        if {$inst eq "NULL"} {
          set inst [$block findInst $name]
        }
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
          error "functional: no pin $name/$pin to rewire"
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [plan_net $ref]
        lappend ::functional_rewired [list $inst $pin $old]
      }
      remove {
        lappend ::functional_removals [lindex $line 1]
      }
      default {
        error "functional: plan line '$line' is not understood"
      }
    }
  }
  lappend created {*}$::functional_ties
  return $created
}

# Removed registers and clock gates: each register leaves its chain, its
# follower taking its scan input, and the logic that fed only them goes
# too. Returns the count of cells removed.
proc remove_registers {names} {
  set block [ord::get_db_block]
  set work {}
  set removed 0
  set ::functional_left_chains {}
  foreach name $names {
    set inst ""
    if {[dict exists $::functional_registers $name]} {
      set inst [plan_register $name]
    } else {
      set inst [$block findInst [database_name $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
    }
    if {$inst eq "" || $inst eq "NULL"} {
      error "functional: $name is not in the database"
    }
    if {[is_register $inst] && [$inst findITerm SCD] ne "NULL"} {
      set scan_in [[$inst findITerm SCD] getNet]
      set next [next_in_chain $inst]
      set plain [plain_name [$inst getName]]
      if {$next eq ""} {
        # The last of its chain: the scan output takes the flip-flop before
        set entry [scan_port_on [[$inst findITerm Q] getNet]]
        move_scan_entry $entry $scan_in
        set before [previous_in_chain $inst]
        chain_end_moved $plain last [plain_name [$before getName]]
      } else {
        set iterm [$next findITerm SCD]
        lappend work [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $scan_in
        chain_end_moved $plain first [plain_name [$next getName]]
      }
      lappend ::functional_left_chains $plain
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend work [$net getName]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  set removed [expr {$removed + [sweep_dead_logic $work]}]

  # A net that lost its driver must have lost its loads too
  foreach name $work {
    set net [$block findNet $name]
    if {$net eq "NULL" || [input_count $net] == 0} {
      continue
    }
    set driven [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {!$driven} {
      set loads {}
      foreach iterm [$net getITerms] {
        lappend loads [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
      error "functional: net $name lost its driver and still has loads: [join $loads {, }]"
    }
  }
  return $removed
}

# The flip-flop whose Q reaches this one's scan input through buffers
proc previous_in_chain {inst} {
  set net [[$inst findITerm SCD] getNet]
  for {set step 0} {$step < 50} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "functional: the scan input of [$inst getName] comes from a port"
    }
    if {[is_register $driver]} {
      return $driver
    }
    if {![single_input $driver]} {
      error "functional: the scan input of [$inst getName] comes through [$driver getName]"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "functional: no flip-flop before [$inst getName]"
}

# A removed flip-flop that began or ended a chain of the stitch report hands
# that end to its neighbour
proc chain_end_moved {name side neighbour} {
  if {![info exists ::functional_chain_ends]} {
    set ::functional_chain_ends [dict create]
    foreach row $::functional_report_chains {
      lassign $row number first last
      dict set ::functional_chain_ends $number [list $first $last]
    }
  }
  dict for {number ends} $::functional_chain_ends {
    lassign $ends first last
    if {$side eq "first" && $first eq $name} {
      dict set ::functional_chain_ends $number [list $neighbour $last]
    } elseif {$side eq "last" && $last eq $name} {
      dict set ::functional_chain_ends $number [list $first $neighbour]
    }
  }
}

# Chains of a stitch report: number, first and last flip-flop
proc report_chains {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set rows {}
  foreach line $lines {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> number domain length wire first last]} {
      lappend rows [list $number [plain_name $first] [plain_name $last] $domain]
    }
  }
  return $rows
}

# Cells whose outputs reach nothing any more, walked back by net name from
# the given nets, clock nets included; registers stay
proc sweep_dead_logic {net_names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $net_names]} {
    set name [lindex $net_names 0]
    set net_names [lrange $net_names 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[input_count $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && ([is_register $driver] || [[$driver getMaster] getType] ne "CORE")} {
      continue
    }
    if {$driver ne ""} {
      set dead 1
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          if {[input_count [$iterm getNet]] > 0 || [llength [[$iterm getNet] getBTerms]] > 0} {
            set dead 0
          }
        }
      }
      if {!$dead} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL"} {
          if {[$iterm isInputSignal]} {
            lappend net_names [$input_net getName]
          }
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    foreach iterm [$net getITerms] {
      set diode [$iterm getInst]
      if {![is_diode $diode]} {
        error "functional: [$diode getName] is left on the dead net $name"
      }
      $iterm disconnect
      odb::dbInst_destroy $diode
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# Inputs of every kind on a net, clock pins included; antenna diodes are no
# loads
proc input_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![is_diode [$iterm getInst]]} {
      incr loads
    }
  }
  return $loads
}

# New cells start at the middle of the placed cells that they connect to,
# and move a few rounds toward their neighbours, new ones included. Nets of
# more than bound pins (clocks, resets, scan enable) do not pull, nor do the
# module's inputs: their drivers lie in other units, and a first run of this
# stage put the counters' clear beside the scheduler, 1,050 um from the
# counters.
proc place_new_cells {created {rounds 20} {bound 24}} {
  # With functional_place_by_loads a cell follows only the cells that it
  # drives, so that a cone gathers at the registers it feeds
  set by_loads [expr {[info exists ::functional_place_by_loads] && $::functional_place_by_loads}]
  set new [dict create]
  foreach inst $created {
    dict set new $inst 1
  }
  set anchors [dict create]
  foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      if {[llength [$net getITerms]] > $bound || [dict exists $::functional_port_nets $net]} {
        continue
      }
      if {$by_loads && ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$by_loads && ![$other isInputSignal]} {
          continue
        }
        if {$other_inst ne $inst && ![dict exists $new $other_inst]} {
          lassign [inst_center $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    dict set anchors $inst [list $xs $ys]
  }

  # Start: each cell's own anchors, else the middle of all anchors
  set all_x {}
  set all_y {}
  dict for {inst points} $anchors {
    lappend all_x {*}[lindex $points 0]
    lappend all_y {*}[lindex $points 1]
  }
  if {$all_x eq ""} {
    error "functional: the new cells connect to no placed cell"
  }
  set middle [list [expr {[tcl::mathop::+ {*}$all_x] / [llength $all_x]}] \
    [expr {[tcl::mathop::+ {*}$all_y] / [llength $all_y]}]]
  set place [dict create]
  dict for {inst points} $anchors {
    lassign $points xs ys
    if {$xs eq ""} {
      dict set place $inst $middle
    } else {
      dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }

  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $created {
      lassign [dict get $anchors $inst] xs ys
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > $bound} {
          continue
        }
        if {$by_loads && ![$iterm isOutputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$by_loads && ![$other isInputSignal]} {
            continue
          }
          if {$other_inst ne $inst && [dict exists $new $other_inst]} {
            lassign [dict get $place $other_inst] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {$xs ne ""} {
        dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }

  foreach inst $created {
    lassign [dict get $place $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
}

# Clock and reset of each new flip-flop: the net of its nearest sibling on
# the same clock gate or reset whose net has room for one more load
proc connect_like_pins {limit} {
  set report {}
  dict for {inst pins} $::functional_like {
    dict for {pin siblings} $pins {
      set best ""
      set best_distance 0
      foreach base $siblings {
        set sibling [plan_register $base]
        set net [[$sibling findITerm $pin] getNet]
        if {$net eq "NULL" || [signal_load_count $net] >= $limit} {
          continue
        }
        set d [distance $inst $sibling]
        if {$best eq "" || $d < $best_distance} {
          set best $sibling
          set best_distance $d
        }
      }
      if {$best eq ""} {
        error "functional: no sibling of [$inst getName] has room on its $pin net"
      }
      set net [[$best findITerm $pin] getNet]
      [$inst findITerm $pin] connect $net
      lappend report [list [plain_name [$inst getName]] $pin [plain_name [$net getName]] \
        [format %.1f [microns $best_distance]]]
    }
  }
  return $report
}

# Chain of every flip-flop of the stitch report's chains, and each chain's
# length with its part inside a block
proc chain_members {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set members [dict create]
  set lengths [dict create]
  set inside [dict create]
  set ::functional_chain_heads {}
  foreach line $lines {
    if {[regexp {^scan: chain (\d+) comes out of \S+ after (\d+) flip-flops in the block} $line -> number count]} {
      dict set inside $number $count
    }
  }
  foreach line $lines {
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\d+\s+(\S+)\s+(\S+)\s*$} $line -> number domain length first last]} {
      continue
    }
    set inst [$block findInst [plain_name $first]]
    set end [$block findInst [plain_name $last]]
    if {$inst eq "NULL" || $end eq "NULL"} {
      error "functional: chain $number's ends are not in the database"
    }
    set count 1
    lappend ::functional_chain_heads $inst
    dict set members $inst $number
    while {$inst ne $end} {
      set inst [next_in_chain $inst]
      if {$inst eq "" || [incr count] > 100000} {
        error "functional: chain $number does not reach its last flip-flop"
      }
      dict set members $inst $number
    }
    set extra [expr {[dict exists $inside $number] ? [dict get $inside $number] : 0}]
    dict set lengths $number [expr {$count + $extra}]
  }
  return [list $members $lengths]
}

# Each new flip-flop goes into a chain ahead of a sibling on the same clock,
# so its chain grows by one. Of the siblings within reach um of the nearest
# one, the one on the shortest chain is taken: with the nearest alone, a
# first run of this stage put 19 of the 20 new flip-flops on one chain.
# New flip-flops that share a sibling are walked nearest first from the
# flip-flop that feeds the sibling, so the chain does not zigzag.
proc stitch_new_flops {report reach} {
  lassign [chain_members $report] members lengths
  set groups [dict create]
  set chosen [dict create]
  dict for {inst pins} $::functional_like {
    set candidates {}
    foreach base [dict get $pins CLK] {
      set sibling [plan_register $base]
      if {[$sibling findITerm SCD] eq "NULL" || [[$sibling findITerm SCD] getNet] eq "NULL"} {
        continue
      }
      # A chain's first flip-flop keeps its place, as the report names it
      if {![dict exists $members $sibling] || $sibling in $::functional_chain_heads} {
        continue
      }
      lappend candidates [list [distance $inst $sibling] $sibling]
    }
    if {$candidates eq ""} {
      error "functional: no scan flip-flop on a chain beside [$inst getName]"
    }
    set candidates [lsort -integer -index 0 $candidates]
    set limit [expr {[lindex $candidates 0 0] + [dbu $reach]}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate d sibling
      if {$d > $limit} {
        break
      }
      set length [dict get $lengths [dict get $members $sibling]]
      if {$best eq "" || $length < $best_length} {
        set best $sibling
        set best_length $length
        set best_distance $d
      }
    }
    set chain [dict get $members $best]
    dict incr lengths $chain
    dict lappend groups $best $inst
    dict set chosen $inst $chain
  }

  set report_lines {}
  dict for {sibling flops} $groups {
    set scan_in [[$sibling findITerm SCD] getNet]
    set from $sibling
    foreach iterm [$scan_in getITerms] {
      if {[$iterm isOutputSignal]} {
        set from [$iterm getInst]
      }
    }
    set left $flops
    while {[llength $left]} {
      set next ""
      foreach inst $left {
        set d [distance $inst $from]
        if {$next eq "" || $d < $next_distance} {
          set next $inst
          set next_distance $d
        }
      }
      set left [lsearch -all -inline -not -exact $left $next]
      [$next findITerm SCD] connect $scan_in
      [$next findITerm SCE] connect [[$sibling findITerm SCE] getNet]
      set scan_in [[$next findITerm Q] getNet]
      lappend report_lines [list [plain_name [$next getName]] [plain_name [$sibling getName]] \
        [dict get $chosen $next] [format %.1f [microns $next_distance]]]
      set from $next
    }
    [$sibling findITerm SCD] disconnect
    [$sibling findITerm SCD] connect $scan_in
  }
  return $report_lines
}

# An existing net that took new loads past the fan-out limit hands the new
# loads to a buffer of their own
proc split_new_loads {limit buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set split 0
  dict for {name net} $::functional_old_loads {
    if {[signal_load_count $net] <= $limit} {
      continue
    }
    set moved {}
    foreach iterm [$net getITerms] {
      set owner [$iterm getInst]
      if {[$iterm isInputSignal] && [string first $::functional_cell_prefix [$owner getName]] == 0} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] > $limit} {
      error "functional: $name takes [llength $moved] new loads, over the limit"
    }
    set buffer [odb::dbInst_create $block $master $::functional_cell_prefix[incr split]_split]
    set output [odb::dbNet_create $block $::functional_net_prefix${split}_split]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set xs {}
    set ys {}
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
      lassign [inst_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
  }
  return $split
}

# Gates whose outputs no longer reach anything, from the rewired inputs'
# old nets back through their fan-in
proc remove_dead_logic {} {
  set removed 0
  set work {}
  foreach item $::functional_rewired {
    lappend work [lindex $item 2]
  }
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[signal_load_count $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_register $driver] || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $iterm ne "" && [$iterm getNet] ne $net} {
        if {[signal_load_count [$iterm getNet]] > 0} {
          set dead 0
        }
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $input_net
      }
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $driver
    incr removed
    foreach iterm [$net getITerms] {
      set diode [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $diode
      incr removed
    }
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    lappend work {*}$inputs
  }
  return $removed
}

# Buffers, inverters and delay cells
proc single_input {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm SCD] ne "NULL"} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

# The next flip-flop of a chain: the one whose scan input the flip-flop's Q
# reaches through buffers, inverter pairs and delay cells
proc next_in_chain {inst} {
  set work [list [[$inst findITerm Q] getNet]]
  set found {}
  set seen 0
  while {[llength $work] && $seen < 200} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    incr seen
    foreach iterm [$net getITerms] {
      set owner [$iterm getInst]
      if {![$iterm isInputSignal] || $owner eq $inst} {
        continue
      }
      set master [[$owner getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $owner
      } elseif {[single_input $owner]} {
        foreach other [$owner getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend work [$other getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "functional: [$inst getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The level's stitch report, as the placement writes it, with each chain
# walked again from its first flip-flop to its last
proc write_scan_report {frozen_report path} {
  set block [ord::get_db_block]
  set file [open $frozen_report]
  set lines [split [read $file] \n]
  close $file
  set rows {}
  set through {}
  foreach line $lines {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> number domain length wire first last]} {
      lappend rows [list $number $domain $length [plain_name $first] [plain_name $last]]
    } elseif {[regexp {^scan: chain (\d+) comes out of (\S+)/(scan_out\[\d+\]) after (\d+) flip-flops in the block} \
      $line -> number instance pin inside]} {
      dict set through $number [list $instance $pin $inside]
    }
  }
  if {$rows eq ""} {
    error "functional: no chains in $frozen_report"
  }

  set total_flops 0
  set total_wire 0
  set table {}
  set grown {}
  foreach row $rows {
    lassign $row number domain length first last
    if {[info exists ::functional_chain_ends] && [dict exists $::functional_chain_ends $number]} {
      lassign [dict get $::functional_chain_ends $number] first last
    }
    set inst [$block findInst $first]
    set end [$block findInst $last]
    if {$inst eq "NULL" || $end eq "NULL"} {
      error "functional: chain $number's ends $first and $last are not in the database"
    }
    set count 1
    set wire 0
    while {$inst ne $end} {
      set next [next_in_chain $inst]
      if {$next eq ""} {
        error "functional: chain $number stops after [$inst getName]"
      }
      set wire [expr {$wire + [distance $inst $next]}]
      set inst $next
      incr count
      if {$count > 100000} {
        error "functional: chain $number does not end"
      }
    }
    incr total_flops $count
    incr total_wire $wire
    if {$count != $length} {
      lappend grown "$number $length to $count"
    }
    lappend table [list $number $domain $count $wire $first $last]
  }

  set out [open $path w]
  puts $out [format "scan: %d chains, %d flip-flops in %d clock domains" [llength $table] $total_flops \
    [llength [lsort -unique [lmap row $table {lindex $row 1}]]]]
  if {[info exists ::functional_scan_title]} {
    puts $out "scan: $::functional_scan_title"
  } else {
    puts $out "scan: chains of the kit-updated top walked again after the survivor count ECO"
  }
  puts $out [format "%-6s %-10s %7s %10s  %-40s %s" chain domain length wire_um first last]
  foreach row $table {
    lassign $row number domain count wire first last
    puts $out [format "%-6d %-10s %7d %10.0f  %-40s %s" $number $domain $count [microns $wire] $first $last]
  }
  foreach row $table {
    lassign $row number domain count
    if {[dict exists $through $number]} {
      lassign [dict get $through $number] instance pin inside
      if {[info exists ::functional_block_counts] && [dict exists $::functional_block_counts $number]} {
        set inside [dict get $::functional_block_counts $number]
      }
      puts $out [format "scan: chain %d comes out of %s/%s after %d flip-flops in the block, %d in all" \
        $number $instance $pin $inside [expr {$inside + $count}]]
    }
  }
  puts $out [format "scan: %.0f um of scan wire from flip-flop to flip-flop over %d chains" [microns $total_wire] [llength $table]]
  close $out
  return $grown
}

# Legalizes the new and resized cells. Placed cells within window um of one
# of them may give way; every other placed cell is locked.
proc place_new_legal {snapshot window} {
  set cells [lindex $snapshot 0]
  set block [ord::get_db_block]
  set margin [dbu $window]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![unchanged_cell $inst $cells]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged_cell $inst $cells]} {
      continue
    }
    lassign [inst_center $inst] x y
    set near 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set near 1
        break
      }
    }
    if {$near && [[$inst getMaster] getType] eq "CORE"} {
      incr free
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "functional: $free cells near the new ones may move, [llength $locked] locked"
}

# As route_changed, with the new cells legalized among their neighbours
proc route_new {snapshot layers window {margins {0 2 5 10 20 40}}} {
  place_new_legal $snapshot $window
  set touched [destroy_touched_wires $snapshot]
  global_route -end_incremental
  lassign [split $layers -] bottom top
  set markers $::reports_dir/6_eco_route_markers.rpt
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $markers
  lappend touched {*}[close_route $layers $markers $margins]
  return $touched
}

# Names of the cells added, resized and moved since the snapshot, and of
# those removed, one a line with its kind
proc write_changed_cells {snapshot path} {
  set cells [lindex $snapshot 0]
  set block [ord::get_db_block]
  set out [open $path w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *FILLER* $name] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $cells $name]} {
      puts $out "added $name"
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      puts $out "resized $name"
    } elseif {![unchanged_cell $inst $cells]} {
      puts $out "moved $name"
    }
  }
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
      puts $out "removed $name"
    }
  }
  close $out
}

# Flip-flops of one chain in order, from its first to its last
proc chain_order {first last} {
  set block [ord::get_db_block]
  set inst [$block findInst $first]
  set end [$block findInst $last]
  set order [list $inst]
  while {$inst ne $end} {
    set inst [next_in_chain $inst]
    if {$inst eq "" || [llength $order] > 100000} {
      error "functional: the chain from $first does not reach $last"
    }
    lappend order $inst
  }
  return $order
}

# Chains of one domain ending on block ports, brought back within their
# balance after flip-flops left them: the flip-flops over the balance at
# the end of a long chain move, in their order, to the end of the shortest
# chain, whose scan output then takes the moved part's last Q. Each chain's
# new ends go into ::functional_chain_ends for the stitch report. Returns a
# line a move.
proc balance_block_chains {report {domain ""} {block_counts {}} {allowance 0.0}} {
  set chains [dict create]
  foreach row [report_chains $report] {
    lassign $row number first last chain_domain
    if {$domain ne "" && $chain_domain ne $domain} {
      continue
    }
    if {[info exists ::functional_chain_ends] && [dict exists $::functional_chain_ends $number]} {
      lassign [dict get $::functional_chain_ends $number] first last
    }
    dict set chains $number [chain_order $first $last]
  }
  if {[dict size $chains] == 0} {
    error "functional: no chains in $report"
  }
  # A chain's length counts the flip-flops of the block it passes through
  set extra [dict create]
  dict for {number order} $chains {
    dict set extra $number [expr {[dict exists $block_counts $number] ? [dict get $block_counts $number] : 0}]
  }
  set total 0
  dict for {number order} $chains {
    incr total [expr {[llength $order] + [dict get $extra $number]}]
  }
  set balance [expr {double($total) / [dict size $chains]}]
  set limit [expr {int(floor($balance * (1.0 + $allowance)))}]
  set moves {}
  foreach number [dict keys $chains] {
    set order [dict get $chains $number]
    set over [expr {[llength $order] + [dict get $extra $number] - $limit}]
    while {$over > 0} {
      # The part that moves is the chain's end; it goes to the end of the
      # chain with room whose last flip-flop lies nearest to it
      set order [dict get $chains $number]
      set head_guess [lindex $order end-[expr {$over - 1}]]
      set shortest ""
      set shortest_distance 0
      dict for {other other_order} $chains {
        set length [expr {[llength $other_order] + [dict get $extra $other]}]
        if {$other eq $number || $length >= $limit} {
          continue
        }
        set d [distance [lindex $other_order end] $head_guess]
        if {$shortest eq "" || $d < $shortest_distance} {
          set shortest $other
          set shortest_distance $d
        }
      }
      if {$shortest eq ""} {
        break
      }
      set shortest_length [expr {[llength [dict get $chains $shortest]] + [dict get $extra $shortest]}]
      set count [expr {min($over, $limit - $shortest_length)}]
      set target [dict get $chains $shortest]
      set moved [lrange $order end-[expr {$count - 1}] end]
      set head [lindex $moved 0]
      set tail [lindex $moved end]
      set target_end [lindex $target end]

      # The long chain ends before the moved part, the moved part follows
      # the short chain's last flip-flop, and the short chain's port takes
      # the moved part's end
      set source_entry [scan_port_on [[$tail findITerm Q] getNet]]
      set target_net [[$target_end findITerm Q] getNet]
      set target_entry [scan_port_on $target_net]
      set head_in [[$head findITerm SCD] getNet]
      move_scan_entry $source_entry $head_in
      [$head findITerm SCD] disconnect
      [$head findITerm SCD] connect $target_net
      move_scan_entry $target_entry [[$tail findITerm Q] getNet]

      dict set chains $number [lrange $order 0 end-$count]
      dict set chains $shortest [concat $target $moved]
      set over [expr {$over - $count}]
      lappend moves [format "chain %s gives its last %d flip-flops to chain %s, %.0f um away (balance %.1f, at most %d)" \
        $number $count $shortest [microns $shortest_distance] $balance $limit]
    }
  }
  if {![info exists ::functional_chain_ends]} {
    set ::functional_chain_ends [dict create]
  }
  dict for {number order} $chains {
    dict set ::functional_chain_ends $number [list [plain_name [[lindex $order 0] getName]] \
      [plain_name [[lindex $order end] getName]]]
  }
  return $moves
}

# Where a chain's last Q leaves for its scan output: the port itself, or the
# input of the port's own buffer, found through the buffers after the Q. A
# buffer on the way that also drives logic stays where it is.
proc scan_port_on {net} {
  set work [list $net]
  set seen 0
  while {[llength $work] && [incr seen] < 40} {
    set next [lindex $work 0]
    set work [lrange $work 1 end]
    foreach bterm [$next getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list bterm $bterm]
      }
    }
    foreach load [$next getITerms] {
      set owner [$load getInst]
      if {![$load isInputSignal] || ![single_input $owner]} {
        continue
      }
      foreach other [$owner getITerms] {
        if {![$other isOutputSignal] || [$other getNet] eq "NULL"} {
          continue
        }
        set out [$other getNet]
        set ports [$out getBTerms]
        if {[llength $ports] == 1 && [string match scan_out* [[lindex $ports 0] getName]] \
          && [llength [$out getITerms]] == 1} {
          return [list iterm $load]
        }
        lappend work $out
      }
    }
  }
  error "functional: net [$net getName] leads to no scan output"
}

proc move_scan_entry {entry net} {
  lassign $entry kind object
  $object disconnect
  $object connect $net
}

# A new cell that reads an existing signal takes the copy of it nearest to
# the cell: the net itself or one behind the buffers that already carry it,
# so that it does not draw a long wire from the driver past the buffer tree
# that the placement's repair built
proc take_nearest_copies {created} {
  set moved 0
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $::functional_old_loads [$net getName]]} {
        continue
      }
      # A port's own net goes only to its input buffer
      set best $net
      set best_distance [net_driver_distance $net $inst]
      if {[llength [$net getBTerms]]} {
        set best_distance 1e12
      }
      foreach copy [buffered_copies $net] {
        if {[signal_load_count $copy] >= 8} {
          continue
        }
        set d [net_driver_distance $copy $inst]
        if {$d < $best_distance} {
          set best $copy
          set best_distance $d
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        dict set ::functional_old_loads [$best getName] $best
        incr moved
      }
    }
  }
  return $moved
}

proc buffered_copies {net} {
  set found {}
  set work [list $net]
  while {[llength $work] && [llength $found] < 200} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach load [$current getITerms] {
      set owner [$load getInst]
      if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$owner getMaster] getName]]
          || [string first $::functional_cell_prefix [$owner getName]] == 0} {
        continue
      }
      foreach other [$owner getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend found [$other getNet]
          lappend work [$other getNet]
        }
      }
    }
  }
  return $found
}

proc net_driver_distance {net inst} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [distance [$iterm getInst] $inst]
    }
  }
  return 1e12
}

# New cells on a port's own net, which the port buffer rule refuses
proc new_cells_on_ports {created} {
  set found {}
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        lappend found "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}
