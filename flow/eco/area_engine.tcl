# Area ECO on the kit-updated engine's routed database
source flow/common/setup.tcl
source flow/common/extract.tcl
source flow/eco/swap_banned.tcl
source flow/eco/functional.tcl
source flow/top/clock_link.tcl
source flow/top/clock_trim.tcl

set ::functional_prefix ""
set ::functional_cell_prefix area_
set ::functional_net_prefix area_net_
set ::functional_scan_title "chains of the kit-updated engine walked again after the area ECO"
set fanout_limit 8

read_corner_libraries
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $banned_cells
spread_wire_rc $::env(ECO_SET_RC)

# The kit-updated engine as it starts
extract_corners $::env(ECO_RULES) $build_dir/6_area_start
read_corner_spefs $build_dir/6_area_start
report_to 6_area_start_timing {
  report_eco_timing
}

remove_fillers
set snapshot [take_snapshot]
set start_snapshot $snapshot
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The changed cones from the plan, then the removed registers and the logic
# that fed only them
set ::functional_registers [module_registers $::functional_prefix]
set created [apply_plan $::env(ECO_PLAN)]
place_new_cells $created
set copies [take_nearest_copies $created]
set on_ports [new_cells_on_ports $created]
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
set ::functional_report_chains [report_chains $::env(SCAN_REPORT)]
set removed [remove_registers $::functional_removals]
report_to 6_area_edit {
  puts "cells from the plan [llength $created], inputs on a nearer copy $copies, load buffers $splits,\
    dead cells removed $dead"
  puts "registers rewired [llength $::functional_rewired]"
  puts "registers and clock gates removed [llength $::functional_removals], cells removed with them $removed"
  puts "flip-flops taken out of their chains [llength $::functional_left_chains]"
}

# The removed flip-flops leave one chain short, so the chains over 2% above
# the balance give their ends to it: the chains must stay within 3% of their
# balance (specification, Scan), and the top's chains through the engine
# add to them
set scan_allowance 0.02
set balance_moves [balance_block_chains $::env(SCAN_REPORT) "" {} $scan_allowance]
set grown [write_scan_report $::env(SCAN_REPORT) $reports_dir/6_area_scan.rpt]
report_to 6_area_scan_chains {
  foreach line $balance_moves {
    puts $line
  }
  puts "chains changed: [join $grown {; }]"
}

set rerouted [route_new $snapshot $route_layers 10]
set changes [list "edit: [changed_cells $snapshot]"]

# Repair on the routed wires, setup and hold only on a miss, as in the kit
# update's ECO
extract_corners $::env(ECO_RULES) $build_dir/6_area_route
read_corner_spefs $build_dir/6_area_route
report_to 6_area_route_timing {
  report_eco_timing
}
set eco_hold_margin 0.05
set snapshot [take_snapshot]
global_route -start_incremental
repair_design
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set repair [changed_cells $snapshot]
if {$repair ne "added 0, removed 0, resized 0, moved 0"} {
  lappend rerouted {*}[route_changed $snapshot $route_layers]
} else {
  global_route -end_incremental
}
lappend changes "repair: $repair"

# Clock trim, as in the kit update's ECO: the six slot clock gates and the
# leaf buffers that served only them are gone, and a first run of this
# stage left the tree at 0.155 ns against its bound of 0.15. The drivers
# above the leaves within eco_speed_window of the latest are sized up a step,
# and leaves ending more than eco_lift_bound before the latest get a leaf
# buffer; each step stays only where the skew at the slow corner falls.
set eco_speed_window 0.03
set eco_lift_bound 0.12
extract_corners $::env(ECO_RULES) $build_dir/6_area_trim
read_corner_spefs $build_dir/6_area_trim
set snapshot [take_snapshot]
global_route -start_incremental
report_to 6_area_clock_trim {
  speed_late_branches clk $::eco_speed_window
  lift_leaves_measured clk $::eco_lift_bound $::cts_leaf_buffer
}
set trim [changed_cells $snapshot]
if {$trim ne "added 0, removed 0, resized 0, moved 0"} {
  lappend rerouted {*}[route_changed $snapshot $route_layers]
} else {
  global_route -end_incremental
}
lappend changes "clock trim: $trim"

# Setup and hold again where the trim took them under their margins
extract_corners $::env(ECO_RULES) $build_dir/6_area_trim
read_corner_spefs $build_dir/6_area_trim
set setup_miss [expr {[worst_slack -max] < $setup_margin}]
set hold_miss [expr {[worst_slack -min] < $eco_hold_margin}]
if {$setup_miss || $hold_miss} {
  set snapshot [take_snapshot]
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  lappend rerouted {*}[route_changed $snapshot $route_layers]
  lappend changes "trim repair: [changed_cells $snapshot]"
}

report_to 6_area_changes {
  puts "cells [join $changes {; }]"
  puts "cells against the kit-updated engine: [changed_cells $start_snapshot]"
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
  report_clock_latency -clock clk -digits 3
}

if {$banned_left > 0} {
  error "$banned_left banned cells are left"
}
