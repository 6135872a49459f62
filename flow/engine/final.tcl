# srch_engine filler cells and the final database
source flow/common/setup.tcl

read_libraries
read_db $build_dir/5_route.odb

# Filler cells
filler_placement $filler_cells
global_connect
check_placement -verbose

# Routing check
drt::check_drc -output_file $reports_dir/6_final_markers.rpt

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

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
