# Area ECO on the survivor count top's routed database, with the area
# engine's views in every instance
source flow/common/setup.tcl
source flow/common/extract.tcl
source flow/eco/swap_banned.tcl
source flow/eco/functional.tcl

set fanout_limit 8

# Rerouted nets can break an antenna rule again: checked, repaired and
# routed once more
proc repair_routed_antennas {label} {
  set antenna_nets [check_antennas -report_file $::reports_dir/6_area_antennas_$label.rpt]
  puts "area: $antenna_nets nets break an antenna rule after routing ($label)"
  if {$antenna_nets == 0} {
    return {}
  }
  repair_antennas -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
  lassign [split $::signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::reports_dir/6_eco_route_markers.rpt
  set rerouted [close_route $::signal_layers $::reports_dir/6_eco_route_markers.rpt]
  set antenna_nets [check_antennas -report_file $::reports_dir/6_area_antennas_$label.rpt]
  puts "area: $antenna_nets nets break an antenna rule after the repair ($label)"
  return $rerouted
}

# route_changed of the incremental flow, with the router's margins given
proc route_changed_with_margins {snapshot layers margins} {
  place_changed $snapshot
  set touched [destroy_touched_wires $snapshot]
  global_route -end_incremental
  lassign [split $layers -] bottom top
  set markers $::reports_dir/6_eco_route_markers.rpt
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $markers
  lappend touched {*}[close_route $layers $markers $margins]
  return $touched
}

# Engine chain lengths by port, from the engine's stitch report, for the top
# chains that pass through each engine's scan outputs
proc block_counts {top_report engine_report} {
  set lengths [dict create]
  set file [open $engine_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+)\s+\S+\s+(\d+)\s+\d+\s+\S+\s+\S+\s*$} $line -> number length]} {
      dict set lengths $number $length
    }
  }
  close $file
  set counts [dict create]
  set file [open $top_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^scan: chain (\d+) comes out of \S+/scan_out\[(\d+)\]} $line -> number port]} {
      if {![dict exists $lengths $port]} {
        error "area: no engine chain $port in $engine_report"
      }
      dict set counts $number [dict get $lengths $port]
    }
  }
  close $file
  return $counts
}

read_corner_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $banned_cells
spread_wire_rc $::env(ECO_SET_RC)

# The survivor count top as it starts, with the area engine's timing views
extract_corners $::env(ECO_RULES) $build_dir/6_area_start
read_corner_spefs $build_dir/6_area_start
report_to 6_area_start_timing {
  report_eco_timing
}

remove_fillers
set snapshot [take_snapshot]
set start_snapshot $snapshot
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Each unit's plan from its own netlist, then the registers that go and the
# logic that fed only them
set ::functional_report_chains [report_chains $::env(SCAN_REPORT)]

# The new cells gather at the registers that they feed. In a first run of
# this stage each cell went to the middle of every cell it connects to, and
# the band's registers that the scheduler reads pulled about a hundred of
# them down into the band. Their nets back to the scheduler crossed the
# passage between engine 1 and the east column, which the global route
# already fills (1,132 tracks over at the survivor count top), and about
# 1,000 router violations stayed there. With registers of other units left
# out, the register file's read multiplexer still went to the middle of its
# threshold registers, north of the passage, and its AXI link addresses
# crossed it.
set ::functional_place_by_loads 1
set created {}
set edit_lines {}
foreach {unit plan} $::env(ECO_PLANS) {
  set ::functional_prefix ""
  set ::functional_cell_prefix area_
  set ::functional_net_prefix area_net_
  set ::functional_registers [module_registers $::functional_prefix]
  set unit_created [apply_plan $plan]
  if {[llength $unit_created]} {
    place_new_cells $unit_created
  }
  set copies [take_nearest_copies $unit_created]
  set on_ports [new_cells_on_ports $unit_created]
  if {[llength $on_ports]} {
    error "area: new cells on port nets: [join $on_ports {, }]"
  }
  set splits [split_new_loads $fanout_limit sg13g2_buf_2]
  set rewired_nets {}
  foreach item $::functional_rewired {
    if {[lindex $item 2] ne "NULL"} {
      lappend rewired_nets [[lindex $item 2] getName]
    }
  }
  set dead [sweep_dead_logic $rewired_nets]
  set removed [remove_registers $::functional_removals]
  lappend created {*}$unit_created
  lappend edit_lines "$unit: cells from the plan [llength $unit_created], inputs on a nearer copy $copies,\
 load buffers $splits, dead cells removed $dead,\
 registers rewired [llength $::functional_rewired], registers and clock gates removed\
 [llength $::functional_removals] with $removed cells, flip-flops out of their chains [llength $::functional_left_chains]"
}
report_to 6_area_edit {
  foreach line $edit_lines {
    puts $line
  }
}

# The removed flip-flops and the shorter engine chains leave the core_clk
# chains uneven: those over 2% above the balance, counting the engine's part
# of each chain, give their ends to chains with room, so that all stay
# within the 3% of the specification's Scan section. Balancing them fully
# moved 71 flip-flops in 14 parts in a first run, and wires from chain ends
# at the south edge to parts in the north crossed the band.
set scan_allowance 0.02
set counts [block_counts $::env(SCAN_REPORT) $::env(ENGINE_SCAN_REPORT)]
set ::functional_block_counts $counts
set ::functional_scan_title "chains of the survivor count top walked again after the area ECO"
set balance_moves [balance_block_chains $::env(SCAN_REPORT) core_clk $counts $scan_allowance]
set grown [write_scan_report $::env(SCAN_REPORT) $reports_dir/6_area_scan.rpt]
report_to 6_area_scan_chains {
  foreach line $balance_moves {
    puts $line
  }
  puts "chains changed: [join $grown {; }]"
}

# Cells within area_move_window um of a new one may give way to it. The
# scheduler's deal logic comes back as about 800 cells around its
# registers, more than the survivor count stage placed with 10 um.
set area_move_window 40
# The router's later rounds take up wires near the violations with a margin
# that grows from 0 um; here the passage beside engine 1 is full, and a
# first run of this stage went from 1 violation left after the 2 um round
# to 12 after a 5 um one, so the margin goes back to 0 after that round
set area_route_margins {0 2 0 0 2 0}
set rerouted [route_new $snapshot $signal_layers $area_move_window $area_route_margins]
write_def $build_dir/6_area_edit.def
lappend rerouted {*}[repair_routed_antennas edit]
set changes [list "edit: [changed_cells $snapshot]"]

# Repair on the routed wires, as in the kit update's ECO: slew, capacitance
# and fan-out of the new nets, then setup and hold only on a miss (shift
# hold included, since the flow's constraints leave scan_en free). Hold
# repaired without a miss padded 170 endpoints all over the top that meet
# it narrowly, with 120 buffers, in a first run of this stage.
extract_corners $::env(ECO_RULES) $build_dir/6_area_route
read_corner_spefs $build_dir/6_area_route
report_to 6_area_route_timing {
  report_eco_timing
}
set eco_setup_margin 0.05
set snapshot [take_snapshot]
global_route -start_incremental
repair_design
if {[worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min] < $route_hold_margin} {
  repair_timing -hold -hold_margin $route_hold_margin
}
set repair [changed_cells $snapshot]
if {$repair ne "added 0, removed 0, resized 0, moved 0"} {
  lappend rerouted {*}[route_changed_with_margins $snapshot $signal_layers $area_route_margins]
  lappend rerouted {*}[repair_routed_antennas repair]
} else {
  global_route -end_incremental
}
lappend changes "repair: $repair"

report_to 6_area_changes {
  puts "cells [join $changes {; }]"
  puts "cells against the survivor count top: [changed_cells $start_snapshot]"
  puts "nets routed again [llength [lsort -unique $rerouted]]"
}
write_changed_cells $start_snapshot $reports_dir/6_area_cells.txt

# Filler cells and the final database
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $reports_dir/6_final_markers.rpt

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v

extract_corners $::env(ECO_RULES) $build_dir/6_final
read_corner_spefs $build_dir/6_final

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $build_dir/6_final.sdc

report_to 6_eco_banned_after {
  set banned_left [report_banned]
}

report_to 6_final_drc {
  puts "router violations [count_markers $reports_dir/6_final_markers.rpt]"
  puts "antenna nets [check_antennas -report_file $reports_dir/6_final_antennas.rpt]"
}

report_to 6_final_area {
  report_design_area
}

report_to 6_final_timing {
  report_eco_timing
  foreach clock {core_clk axi_clk smp_clk} {
    report_clock_latency -clock $clock -digits 3
  }
}

if {$banned_left > 0} {
  error "$banned_left banned cells are left"
}
