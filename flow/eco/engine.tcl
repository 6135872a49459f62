# srch_engine kit update ECO on the frozen final partition
source flow/common/setup.tcl
source flow/common/extract.tcl
source flow/eco/swap_banned.tcl
source flow/top/clock_link.tcl
source flow/top/clock_trim.tcl

read_corner_libraries
read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $banned_cells

# Frozen partition under the updated extraction
extract_corners $::env(ECO_RULES) $build_dir/6_eco_frozen
read_corner_spefs $build_dir/6_eco_frozen
report_to 6_eco_frozen_timing {
  report_eco_timing
}
report_to 6_eco_banned_before {
  report_banned
}

# Replacement, timed on the updated wire RC
spread_wire_rc $::env(ECO_SET_RC)
estimate_parasitics -placement
remove_fillers
set snapshot [take_snapshot]

set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Hold margin of the replacement and the repair, as at the top's routing
set eco_hold_margin 0.05
set choices [swap_banned $eco_hold_margin]
report_to 6_eco_swap {
  dict for {choice count} $choices {
    puts "$choice $count"
  }
}

set rerouted [route_changed $snapshot $route_layers]
set changes [list "replacement: [changed_cells $snapshot]"]

# Repair on the updated extraction. Placement estimates read the frozen top
# 1.5 ns worse than its extraction, and a setup repair on them resized 2,500
# cells and overflowed the incremental global route, so the repairs wait for
# the routed wires. Setup repair runs only on a miss, because on paths that
# meet it resizes and removes buffers all over the design.
extract_corners $::env(ECO_RULES) $build_dir/6_eco_route
read_corner_spefs $build_dir/6_eco_route
report_to 6_eco_route_timing {
  report_eco_timing
}

set setup_miss [expr {[worst_slack -max] < $setup_margin}]
set hold_miss [expr {[worst_slack -min] < $eco_hold_margin}]
if {$setup_miss || $hold_miss} {
  set snapshot [take_snapshot]
  global_route -start_incremental
  repair_design
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  lappend rerouted {*}[route_changed $snapshot $route_layers]
  lappend changes "repair: [changed_cells $snapshot]"
}

# Clock trim on the updated extraction. The kit update's wire change moves
# the gated branches of the energy stage later against the earliest free
# leaves, over the tree's bound (0.156 ns against 0.15 in release 1.2's
# run). The drivers above the leaves within eco_speed_window of the latest
# are sized up a step, and the leaves that end more than eco_lift_bound
# before the latest get a leaf buffer, the earliest first; each step stays
# only where the skew at the slow corner falls.
set eco_speed_window 0.03
set eco_lift_bound 0.12
extract_corners $::env(ECO_RULES) $build_dir/6_eco_trim
read_corner_spefs $build_dir/6_eco_trim
set snapshot [take_snapshot]
global_route -start_incremental
report_to 6_eco_clock_trim {
  speed_late_branches clk $::eco_speed_window
  lift_leaves_measured clk $::eco_lift_bound $::cts_leaf_buffer
}
lappend rerouted {*}[route_changed $snapshot $route_layers]
lappend changes "clock trim: [changed_cells $snapshot]"

# Setup and hold again where the trim took them under their margins
extract_corners $::env(ECO_RULES) $build_dir/6_eco_trim
read_corner_spefs $build_dir/6_eco_trim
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

report_to 6_eco_changes {
  puts "cells [join $changes {; }]"
  puts "nets routed again [llength [lsort -unique $rerouted]]"
}

# Filler cells and the final database
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $reports_dir/6_final_markers.rpt

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v

# Extraction drops the router's patches, so it runs after the database is
# written. The layout views, which the ECO top reads, come from the
# platform's via values; the hand-off views and parasitics from the LEF's.
extract_corners $::env(ECO_RULES) $build_dir/6_layout
extract_final_corners $::env(ECO_RULES) $build_dir/6_final
read_corner_spefs $build_dir/6_final

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $build_dir/6_final.sdc

# Reports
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
