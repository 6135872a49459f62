# srch_engine global and detailed routing, timed at the slow and fast corners
source flow/common/setup.tcl
source flow/common/extract.tcl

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

# Global route
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt -verbose

# Hold again on the global routes, at each corner's spread of the wire
# estimates, with the new cells routed incrementally
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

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
set bottom_layer [lindex [split $route_layers -] 0]
set top_layer [lindex [split $route_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports_dir/5_route_markers.rpt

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

report_to 5_route_clock {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -clock clk -scenes $corner -digits 3
  }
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

report_to 5_route_banks {
  foreach bank [block_macros] {
    foreach pins {A_DIN* A_ADDR*} {
      foreach corner {slow fast} {
        puts "hold into [$bank getName]/$pins at $corner"
        report_checks -path_delay min -scenes $corner -to [get_pins [$bank getName]/$pins] -format end -digits 3
      }
    }
  }
}
