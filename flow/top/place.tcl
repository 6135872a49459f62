# srch_top placement: bank registers at their SRAMs, global placement, repairs and reports
source flow/common/setup.tcl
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

# Repairs add cells that join no group, and legalization would push them out
# of every region. Each new cell that lies in a region joins that region's
# group before the cells are legalized.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  puts "place: $adopted new cells joined their region"
}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Repairs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
