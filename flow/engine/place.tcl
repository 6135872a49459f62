# srch_engine placement at the slow corner, with its repairs and reports
source flow/common/setup.tcl
source flow/common/reports.tcl
load_stage 2_2_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Fan-outs as synthesized, and the per-group copies of DR-11
report_to 3_place_fanout_netlist {
  report_fanouts $fanout_report_count group_*
}

# Port buffers. The static pins are held by case analysis, which
# buffer_ports passes over, so they get a buffer each by hand.
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -routability_driven -density $place_density
source flow/common/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# Reports
report_to 3_place_timing {
  report_worst_slack -max -digits 3
  report_wns -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
}

report_to 3_place_banks {
  foreach bank [block_macros] {
    puts "read path of [$bank getName]"
    report_checks -path_delay max -from [get_cells [$bank getName]] -fields {slew cap fanout} -digits 3
    puts "write path of [$bank getName]"
    report_checks -path_delay max -to [get_cells [$bank getName]] -fields {slew cap fanout} -digits 3
  }
}

report_to 3_place_area {
  report_design_area
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set buffers 0
  dict for {master count} $counts {
    if {[string match sg13g2_buf_* $master]} {
      incr buffers $count
    }
  }
  puts "instances [llength [[ord::get_db_block] getInsts]], buffers $buffers"
}

report_to 3_place_fanout {
  report_fanouts $fanout_report_count group_*
  puts ""
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
