# srch_top clock trim on the routed top, judged on its extraction
source flow/common/setup.tcl
source flow/common/extract.tcl
source flow/common/incremental.tcl
source flow/top/clock_link.tcl
source flow/top/clock_trim.tcl

read_corner_libraries
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Arrivals on the routed layout, extracted per corner as sign-off does
extract_corners $::env(PLATFORM_DIR)/rcx_patterns.rules $build_dir/5_2_trim_before
read_corner_spefs $build_dir/5_2_trim_before
report_to 5_2_trim_before {
  report_trim
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Buffers on the early leaves and the root chain set, each new or changed
# net routed again with every other cell locked. New wires are estimated
# with the same spread as the extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
spread_wire_rc $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [trim_clocks $::env(PLATFORM_DIR)/rcx_patterns.rules 5_2 $signal_layers \
  $reports_dir/5_2_trim_markers.rpt] changes rerouted

# Antennas of the nets routed again
set antenna_nets [check_antennas -report_file $reports_dir/5_2_trim_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports_dir/5_2_trim_markers.rpt
  set antenna_nets [check_antennas -report_file $reports_dir/5_2_trim_antennas.rpt]
}

# Timing on the new extraction; hold and setup are repaired only where the
# trim took them under their margins
extract_corners $::env(PLATFORM_DIR)/rcx_patterns.rules $build_dir/5_2_trim_route
read_corner_spefs $build_dir/5_2_trim_route
set setup_miss [expr {[worst_slack -max] < 0}]
set hold_miss [expr {[worst_slack -min] < $trim_hold_margin}]
if {$setup_miss || $hold_miss} {
  set snapshot [take_snapshot]
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $trim_hold_margin
  lappend rerouted {*}[route_changed $snapshot $signal_layers $reports_dir/5_2_trim_markers.rpt]
  lappend changes "repair: [changed_cells $snapshot]"
  extract_corners $::env(PLATFORM_DIR)/rcx_patterns.rules $build_dir/5_2_trim_route
  read_corner_spefs $build_dir/5_2_trim_route
}

global_connect
check_placement -verbose
write_db $build_dir/5_2_trim.odb

report_to 5_2_trim_after {
  puts "cells [join $changes {; }]"
  puts "nets routed again [llength [lsort -unique $rerouted]]"
  puts "router violations [count_markers $reports_dir/5_2_trim_markers.rpt], antenna nets $antenna_nets"
  report_trim
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
