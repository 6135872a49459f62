# Survivor count ECO on the kit-updated top's routed database
source flow/common/setup.tcl
source flow/common/extract.tcl
source flow/eco/swap_banned.tcl
source flow/eco/functional.tcl

set ::functional_prefix u_peak_sort.
set ::functional_cell_prefix survivor_count_
set ::functional_net_prefix survivor_count_net_
set fanout_limit 8

# Rerouted nets can break an antenna rule again: checked, repaired and
# routed once more
proc repair_routed_antennas {label} {
  set antenna_nets [check_antennas -report_file $::reports_dir/6_survivor_antennas_$label.rpt]
  puts "survivor count: $antenna_nets nets break an antenna rule after routing ($label)"
  if {$antenna_nets == 0} {
    return {}
  }
  repair_antennas -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
  lassign [split $::signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::reports_dir/6_eco_route_markers.rpt
  set rerouted [close_route $::signal_layers $::reports_dir/6_eco_route_markers.rpt]
  set antenna_nets [check_antennas -report_file $::reports_dir/6_survivor_antennas_$label.rpt]
  puts "survivor count: $antenna_nets nets break an antenna rule after the repair ($label)"
  return $rerouted
}

read_corner_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $banned_cells
spread_wire_rc $::env(ECO_SET_RC)

# The kit-updated top as it starts
extract_corners $::env(ECO_RULES) $build_dir/6_survivor_start
read_corner_spefs $build_dir/6_survivor_start
report_to 6_survivor_start_timing {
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

# The changed logic, from the plan of the changed module's own netlist
set ::functional_registers [module_registers $::functional_prefix]
set created [apply_plan $::env(ECO_PLAN)]
place_new_cells $created
set like_report [connect_like_pins $fanout_limit]
set chain_report [stitch_new_flops $::env(SCAN_REPORT) 200]
set splits [split_new_loads $fanout_limit sg13g2_buf_2]
set removed [remove_dead_logic]
report_to 6_survivor_edit {
  puts "cells from the plan [llength $created], load buffers $splits, dead cells removed $removed"
  puts "registers rewired [llength $::functional_rewired]"
  foreach line $like_report {
    puts "joined [join $line { }]"
  }
  foreach line $chain_report {
    lassign $line flop sibling chain step
    puts "chain $chain: $flop ahead of $sibling, $step um from the flip-flop before it"
  }
}

set grown [write_scan_report $::env(SCAN_REPORT) $reports_dir/6_survivor_scan.rpt]
report_to 6_survivor_scan_chains {
  puts "chains grown: [join $grown {; }]"
}

# Cells within 10 um of a new one may give way to it, so that the new cells
# find sites next to their logic: with every other cell locked, the first
# run of this stage moved 9 new cells over 12 rows, one by 144 um.
set rerouted [route_new $snapshot $signal_layers 10]
lappend rerouted {*}[repair_routed_antennas edit]
set changes [list "edit: [changed_cells $snapshot]"]

# Repair on the routed wires, as in the kit update's ECO: slew, capacitance
# and fan-out of the new nets, then setup and hold only on a miss (shift
# hold included, since the flow's constraints leave scan_en free). Hold
# repaired without a miss padded 170 endpoints all over the top that meet
# it narrowly, with 120 buffers, in a first run of this stage.
extract_corners $::env(ECO_RULES) $build_dir/6_survivor_route
read_corner_spefs $build_dir/6_survivor_route
report_to 6_survivor_route_timing {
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
  lappend rerouted {*}[route_changed $snapshot $signal_layers]
  lappend rerouted {*}[repair_routed_antennas repair]
} else {
  global_route -end_incremental
}
lappend changes "repair: $repair"

report_to 6_survivor_changes {
  puts "cells [join $changes {; }]"
  puts "cells against the kit-updated top: [changed_cells $start_snapshot]"
  puts "nets routed again [llength [lsort -unique $rerouted]]"
}
write_changed_cells $start_snapshot $reports_dir/6_survivor_cells.txt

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
