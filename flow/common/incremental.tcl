# Incremental placement and routing on a routed database, shared by the
# kit update ECO and the top's clock trim
#
# A snapshot holds each cell's master and place and each net's pins. Cells
# that kept all three are locked while the new and resized ones are
# legalized, and every net whose pins changed or moved loses its wires.
proc take_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc unchanged_cell {inst cells} {
  set name [$inst getName]
  return [expr {[dict exists $cells $name] && [dict get $cells $name] eq
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# Legalizes what is new or resized, with every other placed cell locked
proc place_changed {snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged_cell $inst $cells]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "incremental: [llength $locked] cells locked during legalization"
}

# Wires off every net whose pins changed or whose cells moved; returns the nets
proc destroy_touched_wires {snapshot} {
  lassign $snapshot cells nets
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {![unchanged_cell [$iterm getInst] $cells]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return $touched
}

# Legalizes and routes again what changed since the snapshot, inside an
# incremental global route; returns the nets whose wires were taken off
proc route_changed {snapshot layers {markers ""}} {
  place_changed $snapshot
  set touched [destroy_touched_wires $snapshot]
  global_route -end_incremental
  lassign [split $layers -] bottom top
  if {$markers eq ""} {
    set markers $::reports_dir/6_eco_route_markers.rpt
  }
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $markers

  lappend touched {*}[close_route $layers $markers]
  return $touched
}

# A route that does not close is taken up again with the wires of the nets
# at its markers taken off, since the router goes on from the wires that it
# is given, and each new try draws the router's choices from a seed of its
# own. In a top ECO of release 1.2's flow, tries on the same seed went 4, 1,
# 3 and 6 violations at the east gap's mouth, and taking up the nets of the
# cells around the markers as well made it 20; the second try on a new seed
# closed it. Returns the nets taken up.
#
# From the second try on, the signal nets with a wire near a marker go too,
# within a margin that grows from try to try. Release 1.3's top ECO stayed
# at one violation at engine 1's corner in the east gap's mouth for six
# seeds on the marker nets alone, each time between another pair of nets,
# with 76 nets' wires within 10 um of the corner.
proc close_route {layers markers {margins {0 2 5 10 20 40}}} {
  lassign [split $layers -] bottom top
  set touched {}
  set tries [llength $margins]
  for {set try 1} {$try <= $tries && [count_markers $markers] > 0} {incr try} {
    set nets [marker_nets $markers]
    set margin [lindex $margins [expr {$try - 1}]]
    if {$margin > 0} {
      set nets [lsort -unique [concat $nets [nets_near_markers $markers $margin]]]
    }
    puts "incremental: [count_markers $markers] router violations left, $try. new route of [llength $nets] nets\
      (wires within $margin um) on seed $try"
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
    }
    lappend touched {*}$nets
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $markers -or_seed $try
  }
  return $touched
}

# Signal nets, clock nets aside, with a wire shape within margin um of a
# marker's box
proc nets_near_markers {path margin} {
  set block [ord::get_db_block]
  set reach [expr {int($margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] offset [list -$reach -$reach $reach $reach] {
        expr {int(round($value * [$block getDbUnitsPerMicron])) + $offset}
      }]
    }
  }
  close $file
  set found {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || $wire eq ""} {
      continue
    }
    set net_box [$wire getBBox]
    set candidate 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$net_box xMax] >= $x0 && [$net_box xMin] <= $x1 && [$net_box yMax] >= $y0 && [$net_box yMin] <= $y1} {
        set candidate 1
        break
      }
    }
    if {!$candidate} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set near 0
    while {!$near && [$shapes next $shape]} {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

proc marker_nets {path} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map [list "\\" ""] $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

# Cells added, removed, resized and moved since the snapshot
proc changed_cells {snapshot} {
  set cells [lindex $snapshot 0]
  set added 0
  set resized 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {![unchanged_cell $inst $cells]} {
      incr moved
    }
  }
  set removed 0
  set block [ord::get_db_block]
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return "added $added, removed $removed, resized $resized, moved $moved"
}

proc count_markers {path} {
  set markers 0
  set drc [open $path]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
  return $markers
}
