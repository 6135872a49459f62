# srch_top placement: bank registers at their SRAMs, global placement, repairs and reports
source flow/common/setup.tcl
source flow/top/repair.tcl
source flow/common/reports.tcl
load_stage 2_2_pdn
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Registers at the SRAMs
#
# Every SRAM input comes from a register and every bank output goes to one,
# and the bank's 6.56 ns clock to DOUT leaves little for wire. Each such
# register joins a region beside its SRAM's pins, so that placement keeps it
# there.
proc sram_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set wanted [expr {[$iterm isInputSignal] ? "Q" : "D"}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$other getMTerm] getName] eq $wanted
          && [dict exists $::scan_twins_inverse [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}
set scan_twins_inverse [dict create]
dict for {plain twin} $scan_twins {
  dict set scan_twins_inverse $twin $plain
}

# Each bank's registers go in a strip of the band along its pin edge. The
# placer keeps every other cell out of a region, so the strips stay shallow
# and leave the middle of the band to the crossbar.
set regions [dict create]
foreach bank [concat $upper_banks $lower_banks] {
  set box [[$block findInst $bank] getBBox]
  if {$bank in $upper_banks} {
    set strip [list [$box xMin] [expr {[$box yMin] - [dbu $bank_region_depth]}] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [dbu $bank_region_depth]}]]
  }
  dict set regions [lindex [split $bank .] 0] [list $strip [list [$block findInst $bank]]]
}
foreach table [list $set_table $result_list] {
  set box [[$block findInst $table] getBBox]
  dict set regions [lindex [split $table .] 0] [list \
    [list [$box xMin] [expr {[$box yMin] - [dbu $table_region_depth]}] [$box xMax] [$box yMin]] \
    [list [$block findInst $table]]]
}
dict for {name entry} $regions {
  lassign $entry box macros
  set members {}
  foreach macro $macros {
    lappend members {*}[sram_registers $macro]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts [format "place: region %s %.2f %.2f %.2f %.2f, %d registers" $name \
    {*}[lmap value $box {microns $value}] [llength [lsort -unique $members]]]
}

# Halves of the east column
#
# Each half is a region of its own modules' registers and of the logic in
# front of them, so that the placer keeps the register file's thresholds and
# the peak sorter, which it had pulled half into the band, in the column.
# The boxes step round the table strips, which are regions of their own.
proc box_of_inst {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_band_front {name} {
  foreach pattern $::band_front {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc column_members {modules ports} {
  set block [ord::get_db_block]
  set registers {}
  set pins {}
  foreach module $modules {
    foreach cell [get_cells -quiet $module.*] {
      set name [get_full_name $cell]
      if {![in_band_front $name]} {
        set pin [get_pins -quiet $name/D]
        if {[llength $pin]} {
          lappend pins {*}$pin
        }
        lappend registers $name
      }
    }
  }
  set cone {}
  if {[llength $pins]} {
    lappend cone {*}[get_fanin -to $pins -flat -only_cells]
  }
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $outputs]} {
    lappend cone {*}[get_fanin -to $outputs -flat -only_cells]
  }
  foreach cell $cone {
    set name [get_full_name $cell]
    if {[string match u_* $name] || [in_band_front $name]} {
      continue
    }
    lappend registers $name
  }
  set members {}
  foreach name [lsort -unique $registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lappend members $inst
  }
  return $members
}

set core_box [$block getCoreArea]
lassign [box_of_inst u_engine1] - - column_west -
lassign [box_of_inst [lindex $upper_banks 0]] - - - upper_top
lassign [box_of_inst [lindex $lower_banks 0]] - lower_bottom - -
lassign [lindex [dict get $regions u_set_table] 0] set_x0 set_y0
lassign [lindex [dict get $regions u_result_list] 0] list_x0 list_y0
set list_top [lindex [box_of_inst $result_list] 3]
# Link registers beside the east gap
#
# The AXI link crosses the whole height of the east column, from the AXI
# slave under the bank rows to the register file above them. Left to the
# column regions, its registers sat at the column's east end and the link
# took the narrow channel at the core's east edge, which overflowed. Held
# beside the east gap, the link crosses the bank rows there.
set link_east [expr {$column_west + [dbu $link_region_width]}]
set link_north_top [expr {$upper_top + [dbu $link_region_depth]}]
set link_south_bottom [expr {$lower_bottom - [dbu $link_region_depth]}]
foreach {name box patterns} [list \
  north_link [list $column_west $upper_top [expr {$column_west + [dbu $link_region_width]}] \
    [expr {$upper_top + [dbu $link_region_depth]}]] $north_link_registers \
  south_link [list $column_west [expr {$lower_bottom - [dbu $link_region_depth]}] \
    [expr {$column_west + [dbu $link_region_width]}] $lower_bottom] $south_link_registers] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach cell [get_cells $patterns] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts "place: region $name, $count link registers"
}

set columns [dict create \
  north_east [list $north_east_modules {} [list \
    [list $column_west $link_north_top $set_x0 [$core_box yMax]] \
    [list $link_east $upper_top $set_x0 $link_north_top] \
    [list $set_x0 $upper_top [$core_box xMax] $set_y0]]] \
  south_east [list $south_east_modules $south_east_ports [list \
    [list $column_west [$core_box yMin] $list_x0 $link_south_bottom] \
    [list $link_east $link_south_bottom $list_x0 $lower_bottom] \
    [list $list_x0 [$core_box yMin] [$core_box xMax] $list_y0] \
    [list $list_x0 $list_top [$core_box xMax] $lower_bottom]]]]
dict for {name entry} $columns {
  lassign $entry modules ports boxes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    lassign $box x0 y0 x1 y1
    set room [expr {$room + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set members [column_members $modules $ports]
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "place: region %s, %d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)" $name \
    [llength $members] $area $room [expr {100.0 * $area / $room}]]
}

# Parts of the band
#
# The sample path gets a stretch of the band between the bank strips. Left
# free, the placer had put it at the east end, three millimetres from its
# pins.
proc band_members {patterns} {
  set block [ord::get_db_block]
  set names {}
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set name [get_full_name $cell]
      lappend names $name
      set pin [get_pins -quiet $name/D]
      if {[llength $pin]} {
        lappend pins {*}$pin
      }
    }
  }
  if {[llength $pins]} {
    foreach cell [get_fanin -to $pins -flat -only_cells] {
      set name [get_full_name $cell]
      if {![string match u_* $name]} {
        lappend names $name
      }
    }
  }
  set members {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lappend members $inst
  }
  return $members
}

lassign [box_of_inst [lindex $lower_banks 0]] - - - band_y0
lassign [box_of_inst [lindex $upper_banks 0]] - band_y1 - -
set band_y0 [expr {$band_y0 + [dbu $bank_region_depth]}]
set band_y1 [expr {$band_y1 - [dbu $bank_region_depth]}]
dict for {name entry} $band_parts {
  lassign $entry x0 x1 patterns
  set x0 [expr {$x0 eq "west" ? [$core_box xMin] : [dbu $x0]}]
  set x1 [expr {$x1 eq "east" ? [$core_box xMax] : [dbu $x1]}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $band_y0 $x1 $band_y1
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set members [band_members $patterns]
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set room [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$band_y1 - $band_y0}]]}]
  puts [format "place: region %s, %d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)" $name \
    [llength $members] $area $room [expr {100.0 * $area / $room}]]
}

# New cells
#
# Tie cells and repair buffers join no group, and the placer keeps every
# cell that is not in a region's group out of it. A tie for a pin in the
# east column was then placed in the band, and its wire crossed a bank row.
# Each new cell joins the group that most of its loads belong to (an SRAM
# counts as its strip's group): a tie cell any group, a buffer only the
# larger regions, since the SRAM strips have no room for them. Legalizing
# moves such buffers some way, so the design is repaired a second time.
proc load_group {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set home [lindex [split [$inst getName] .] 0]
    foreach group [[ord::get_db_block] getGroups] {
      if {[$group getName] eq $home} {
        return $group
      }
    }
    return NULL
  }
  return [$inst getGroup]
}

proc remember_cells {} {
  set ::known_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::known_cells [$inst getName] 1
  }
}

# A pin counts for the region that lies nearest it, within reach
proc port_group {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  set best NULL
  set nearest [dbu $::port_region_reach]
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
      if {$dx + $dy < $nearest} {
        set nearest [expr {$dx + $dy}]
        set best $group
      }
    }
  }
  return $best
}

# Output pins vote too: a repair buffer that drives an output port sat in
# the band, 750 um from its pin and from the register that drives it, and
# 95 result and read-data nets crossed out of the south-east column twice.
proc loads_group {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[dict exists $::region_roots [[$load getInst] getName]]} {
        dict incr votes none
      } elseif {[$load getInst] ne $inst} {
        set group [load_group $load]
        dict incr votes [expr {$group eq "NULL" ? "none" : [$group getName]}]
      }
    }
    foreach bterm [$net getBTerms] {
      set group [port_group $bterm]
      dict incr votes [expr {$group eq "NULL" ? "none" : [$group getName]}]
    }
  }
  set best none
  set most 0
  dict for {key count} $votes {
    if {$count > $most} {
      set best $key
      set most $count
    }
  }
  return [expr {$best eq "none" ? "NULL" : [[ord::get_db_block] findGroup $best]}]
}

proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  # Buffers drive buffers, so a tree joins from its leaves up, a pass a level
  for {set pass 0} {$pass < 20} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [dict exists $::known_cells [$inst getName]]} {
        continue
      }
      set group [loads_group $inst]
      if {$group ne "NULL" && ![string match sg13g2_tie* [[$inst getMaster] getName]]
          && [$group getName] ni $::adopting_groups} {
        set group NULL
      }
      if {$group ne "NULL"} {
        $group addInst $inst
        incr joined
      }
    }
    incr adopted $joined
    if {$joined == 0} {
      break
    }
  }
  puts "place: $adopted new cells joined a region"
  remember_cells
}

# High-fanout nets by region
#
# The core reset and the scan enable reach every register, and a buffer tree
# built over the whole die mixes loads of the band and of both halves of the
# east column, so hundreds of its nets crossed the bank rows. Each such net
# first gets one buffer for the loads of each region, and of the band, so
# that only those few nets cross and the tree is built inside each region.
#
# Timing-driven placement took every such root out again, and the repairs
# then built one tree over the die whose buffers joined the regions of
# their loads and were legalized into and out of them in turn: the core
# reset's recovery path to the sample writer zigzagged through 45 buffers
# and 6.7 ns. The roots are therefore held, and the buffers that drive a
# root (the trunk from the synchronizer) join no region.
set region_roots [dict create]
proc split_by_region {net buffer_master} {
  set block [ord::get_db_block]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set group [load_group $iterm]
    dict lappend loads [expr {$group eq "NULL" ? "band" : [$group getName]}] $iterm
  }
  set master [[ord::get_db] findMaster $buffer_master]
  foreach name [lsort [dict keys $loads]] {
    set iterms [dict get $loads $name]
    set buffer [odb::dbInst_create $block $master "[$net getName]_${name}_root"]
    # The branch net must not share the buffer's name, or a parasitics
    # reader takes the net's inner nodes for pins of the buffer
    set branch [odb::dbNet_create $block "[$net getName]_${name}_branch"]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setDoNotTouch 1
    dict set ::region_roots [$buffer getName] [expr {$name eq "band" ? "" : $name}]
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    if {$name ne "band"} {
      [$block findGroup $name] addInst $buffer
    }
  }
  puts "place: [$net getName] split into [dict size $loads] branches, [join [lmap name [lsort [dict keys $loads]] {format "%s %d" $name [llength [dict get $loads $name]]}] ", "]"
}

# Port buffers. scan_en and test_mode are held by case analysis, which
# buffer_ports passes over, so they get a buffer each by hand. Like the ties
# below, the buffers then join the region of their loads.
remember_cells
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net [get_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < $split_fanout} {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    split_by_region $net $split_buffer
  }
}

# One tie cell for each constant pin, placed with its load
repair_tie_fanout -separation 0.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0.0 sg13g2_tielo/L_LO
adopt_new_cells

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Timing-driven placement strings its own buffers (rebuffer*) along the
# high-fanout nets, and on the core reset they made chains of 40 buffers
# that wander across the die and missed recovery by 1.3 ns. They are taken
# out by name, since an empty list would strip every buffer, and the
# repairs below build the trees inside each region again.
set placer_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend placer_buffers [$inst getName]
  }
}
puts "place: [llength $placer_buffers] buffers of global placement removed"
if {[llength $placer_buffers]} {
  remove_buffers {*}$placer_buffers
}
# Each region's root moves to the point of its region nearest the trunk's
# driver, so that the trunk ends at the region's edge and the tree inside
# starts there
set moved_roots 0
dict for {name group_name} $region_roots {
  if {$group_name eq ""} {
    continue
  }
  set root [$block findInst $name]
  set driver [net_driver [[$root findITerm A] getNet]]
  if {$driver eq ""} {
    error "place: region root $name has no driver"
  }
  set driver_box [$driver getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set best ""
  set best_distance Inf
  foreach box [[[$block findGroup $group_name] getRegion] getBoundaries] {
    set x [expr {max([$box xMin], min($driver_x, [$box xMax] - [[$root getMaster] getWidth]))}]
    set y [expr {max([$box yMin], min($driver_y, [$box yMax] - [[$root getMaster] getHeight]))}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  $root setLocation {*}$best
  incr moved_roots
}
puts "place: $moved_roots region roots moved to their region's edge nearest the trunk, [dict size $region_roots] held"

source flow/common/scan_stitch.tcl
estimate_parasitics -placement

# Repairs
repair_design_test_pins_free
adopt_new_cells
detailed_placement
estimate_parasitics -placement
repair_design_test_pins_free
adopt_new_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent
adopt_new_cells
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_to 3_place_timing {
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count $path_report_count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}
report_to 3_place_area {
  report_design_area
  report_cell_usage
}

# Registers at the SRAMs: the farthest of each region from its macros
report_to 3_place_srams {
  dict for {name entry} $regions {
    lassign $entry box macros
    set farthest 0
    foreach macro $macros {
      set macro_box [$macro getBBox]
      foreach inst [sram_registers $macro] {
        lassign [$inst getLocation] x y
        set dx [expr {max(0, max([$macro_box xMin] - $x, $x - [$macro_box xMax]))}]
        set dy [expr {max(0, max([$macro_box yMin] - $y, $y - [$macro_box yMax]))}]
        set farthest [expr {max($farthest, $dx + $dy)}]
      }
    }
    puts [format "%-16s farthest register %.2f um from its SRAM's edge" $name [microns $farthest]]
  }
}

# SRAM read paths: DOUT to the output register beside the pins
report_to 3_place_reads {
  foreach sram [concat $upper_banks $lower_banks $set_table $result_list] {
    puts "read path of $sram"
    report_checks -path_delay max -from [get_cells $sram] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
}

report_to 3_place_fanout {
  report_fanouts $path_report_count $fanout_copies
  puts ""
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
