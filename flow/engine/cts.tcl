# srch_engine clock tree and its repairs, at the slow and fast corners
source flow/common/setup.tcl

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Tree on clk, through the lane and shadow clock gates
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -sink_clustering_buffer $cts_leaf_buffer
set_propagated_clock [all_clocks]

report_to 4_cts_tree {
  report_cts
}

# The port budgets count from the registers' mean clock arrival, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# Reports
report_to 4_cts_clock {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -clock clk -scenes $corner -digits 3
    report_clock_skew -clock clk -scenes $corner -digits 3
    report_clock_skew -hold -clock clk -scenes $corner -digits 3
  }
}

report_to 4_cts_timing {
  foreach corner {slow fast} {
    puts "corner $corner, setup"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only -digits 3
    puts "corner $corner, hold"
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only -digits 3
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
}

report_to 4_cts_banks {
  foreach bank [block_macros] {
    foreach pins {A_DIN* A_ADDR*} {
      foreach corner {slow fast} {
        puts "hold into [$bank getName]/$pins at $corner"
        report_checks -path_delay min -scenes $corner -to [get_pins [$bank getName]/$pins] -format end -digits 3
      }
    }
  }
}

report_to 4_cts_area {
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $build_dir/4_cts.odb
