# srch_top global and detailed routing, timed at the slow and fast corners
source flow/common/setup.tcl
source flow/top/repair.tcl
source flow/common/block_antennas.tcl
source flow/common/extract.tcl
source flow/common/port_buffers.tcl

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build_dir/4_1_shift_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
spread_wire_rc $::env(PLATFORM_DIR)/setRC.tcl

# Antenna diodes at the engines' pins, which their abstract cannot show
block_antennas [lmap inst [block_macros] {expr {[[$inst getMaster] getName] eq $engine_master ? [$inst getName] : [continue]}}]

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt -verbose

# Loads, setup and hold again on the global routes. Once routed, 19 pins
# were over their load limit and the fast corner had lost about 0.1 ns of
# hold against the placement's estimate, so the repairs are made on the
# routes' own parasitics and the new cells are routed incrementally. The
# load repair strings repeaters along the core reset, whose recovery the
# setup repair then restores.
estimate_parasitics -global_routing
report_to 5_1_grt_hold_before {
  report_worst_slack -min -digits 3
}
global_route -start_incremental
repair_design_test_pins_free
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
restore_port_buffers $port_buffer
detailed_placement
global_route -end_incremental

# Antennas that the diodes at the engines' pins leave
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose

estimate_parasitics -global_routing
report_to 5_1_grt_timing {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_db $build_dir/5_1_grt.odb

# Detailed route
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports_dir/5_route_markers.rpt

# Antennas of the detailed routes. The repair on the global routes left
# seven nets into the engines' pins with Metal2 ratios up to 484, so the
# detailed routes are checked, repaired and routed once more.
set antenna_nets [check_antennas -report_file $reports_dir/5_route_antennas.rpt]
puts "route: $antenna_nets nets break an antenna rule after detailed routing"
if {$antenna_nets > 0} {
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports_dir/5_route_markers.rpt
  set antenna_nets [check_antennas -report_file $reports_dir/5_route_antennas.rpt]
  puts "route: $antenna_nets nets break an antenna rule after the repair"
}

# The router's antenna diodes need their supply pins joined
global_connect
check_placement -verbose

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# Extraction drops the router's patches, so it runs after the database is
# written. One nominal extraction serves both corners for now.
extract_with_lef_vias $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}

# Reports
report_to 5_route_drc {
  set markers 0
  set drc [open $reports_dir/5_route_markers.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
  puts "router violations $markers"
}

report_to 5_route_timing {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only -digits 3
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Hold into every SRAM input, at both corners (DR-12)
report_to 5_route_srams {
  foreach macro [block_macros] {
    if {[[$macro getMaster] getName] eq $engine_master} {
      continue
    }
    foreach pins {A_DIN* A_ADDR* A_BM* B_ADDR*} {
      if {[llength [get_pins -quiet [$macro getName]/$pins]] == 0} {
        continue
      }
      foreach corner {slow fast} {
        puts "hold into [$macro getName]/$pins at $corner"
        report_checks -path_delay min -scenes $corner -to [get_pins [$macro getName]/$pins] -format end -digits 3
      }
    }
  }
}
