# srch_engine filler cells, the final database and its netlist, parasitics and constraints
source flow/common/setup.tcl
source flow/common/extract.tcl

read_corner_libraries
read_db $build_dir/5_route.odb

# Filler cells
filler_placement $filler_cells
global_connect
check_placement -verbose

# Routing check
drt::check_drc -output_file $reports_dir/6_final_markers.rpt

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Netlist without the fillers, which have no signal pins
write_verilog -remove_cells $filler_cells $build_dir/6_final.v

# Extraction drops the router's patches, so it runs after the database is
# written. The layout views, which the top's flow reads, come from the
# level's own via values; the hand-off views and parasitics from the LEF's.
extract_corners $::env(PLATFORM_DIR)/rcx_patterns.rules $build_dir/6_layout
extract_final_corners $::env(PLATFORM_DIR)/rcx_patterns.rules $build_dir/6_final
read_corner_spefs $build_dir/6_final

# Constraints as timed on the built tree, with the port budgets resolved to
# the register whose clock arrival lies nearest the mean
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $build_dir/6_final.sdc

# Reports
report_to 6_final_drc {
  set markers 0
  set drc [open $reports_dir/6_final_markers.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
  puts "router violations $markers"
}

report_to 6_final_area {
  set fillers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fillers
    }
  }
  puts "filler cells $fillers"
  report_design_area
}

report_to 6_final_timing {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only -digits 3
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_clock_latency -clock clk -digits 3
}
