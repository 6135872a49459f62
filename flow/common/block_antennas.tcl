# Antenna diodes at the edges of hardened blocks

# The abstract of a hardened block carries no antenna areas, so the router
# sees neither the gates behind its inputs nor the diffusion behind its
# outputs. An sg13g2_antennanp is therefore placed beside every input pin of
# each block and beside every gate that a block output drives, before global
# routing. The cells are then legalized and joined to the supplies.
proc block_antennas {instances {master_name sg13g2_antennanp}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "block_antennas: no master $master_name"
  }

  set hardened {}
  foreach name $instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      error "block_antennas: $name is not a hardened instance"
    }
    lappend hardened $inst
  }

  # Sites, one for each net and gate
  set sites {}
  set inputs 0
  set gates 0
  foreach inst $hardened {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set key [list [$net getName] [$inst getName] [[$iterm getMTerm] getName]]
        if {![dict exists $sites $key]} {
          dict set sites $key [list $net $iterm]
          incr inputs
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set key [list [$net getName] [[$sink getInst] getName] [[$sink getMTerm] getName]]
          if {![dict exists $sites $key]} {
            dict set sites $key [list $net $sink]
            incr gates
          }
        }
      }
    }
  }

  # Cells at their pins, legalized below
  set cells {}
  dict for {key site} $sites {
    lassign $site net iterm
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [regsub -all {[^A-Za-z0-9_]} "antenna_[lindex $key 1]_[lindex $key 2]" _]
    set cell [odb::dbInst_create $block $master $name]
    if {$cell eq "NULL"} {
      error "block_antennas: could not create $name"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend cells $cell $x $y
  }

  global_connect
  detailed_placement

  # Legalization can push a cell away from its pin where rows are blocked
  set far 0
  set farthest 0
  set units [$block getDbUnitsPerMicron]
  foreach {cell x y} $cells {
    lassign [$cell getLocation] cell_x cell_y
    set distance [expr {double(abs($cell_x - $x) + abs($cell_y - $y)) / $units}]
    if {$distance > 20.0} {
      incr far
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  set count [expr {[llength $cells] / 3}]
  puts "block antennas: $count cells, $inputs at block inputs, $gates at gates that the blocks drive"
  puts [format "block antennas: %d cells more than 20 um from their pin, farthest %.1f um" $far $farthest]
  return $count
}
