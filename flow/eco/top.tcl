# srch_top kit update ECO on the frozen final top, with the ECO engine's timing views
source flow/common/setup.tcl
source flow/common/extract.tcl
source flow/eco/swap_banned.tcl
source flow/top/clock_link.tcl
source flow/top/clock_trim.tcl

# Rerouted nets into the engines' pins can break an antenna rule again, so
# they are checked, repaired and routed once more
proc repair_routed_antennas {} {
  set antenna_nets [check_antennas -report_file $::reports_dir/6_eco_antennas.rpt]
  puts "eco: $antenna_nets nets break an antenna rule after detailed routing"
  if {$antenna_nets > 0} {
    repair_antennas -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
    lassign [split $::signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $::reports_dir/6_eco_route_markers.rpt
    close_route $::signal_layers $::reports_dir/6_eco_route_markers.rpt
    set antenna_nets [check_antennas -report_file $::reports_dir/6_eco_antennas.rpt]
    puts "eco: $antenna_nets nets break an antenna rule after the repair"
  }
}

read_corner_libraries
read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $banned_cells

# Frozen top under the updated extraction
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

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set choices [swap_banned $route_hold_margin]
report_to 6_eco_swap {
  dict for {choice count} $choices {
    puts "$choice $count"
  }
}

set rerouted [route_changed $snapshot $signal_layers]
repair_routed_antennas
set changes [list "replacement: [changed_cells $snapshot]"]

# Clock trim again, on the updated extraction. The wires' 12% more
# capacitance moves the gated branches apart from the rest, so the frozen
# top's lift and axi_clk's root are judged once more before the repairs.
lassign [trim_clocks $::env(ECO_RULES) 6_eco $signal_layers $reports_dir/6_eco_route_markers.rpt] \
  trim_changes trim_rerouted
lappend changes {*}$trim_changes
lappend rerouted {*}$trim_rerouted
repair_routed_antennas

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

# Setup is repaired to a margin of its own: repaired to 0, release 1.2's
# flow ended its top ECO at -0.004 ns once the repair's cells were routed
# and extracted, on the core reset into a clock gate of the register file.
set eco_setup_margin 0.05
set setup_miss [expr {[worst_slack -max] < $eco_setup_margin}]
set hold_miss [expr {[worst_slack -min] < $route_hold_margin}]
if {$setup_miss || $hold_miss} {
  set snapshot [take_snapshot]
  global_route -start_incremental
  repair_design
  if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_timing -hold -hold_margin $route_hold_margin
  lappend rerouted {*}[route_changed $snapshot $signal_layers]
  repair_routed_antennas
  lappend changes "repair: [changed_cells $snapshot]"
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
# written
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
  foreach clock {core_clk axi_clk smp_clk} {
    report_clock_latency -clock $clock -digits 3
  }
}

if {$banned_left > 0} {
  error "$banned_left banned cells are left"
}
