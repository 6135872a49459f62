# srch_engine timing view of one corner, from the placed partition
source flow/common/setup.tcl
set corner $::env(VIEW_CORNER)
read_libraries
read_db $build_dir/3_place.odb
read_sdc constraints/engine/views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock is still ideal here, so the arcs carry no insertion delay and
# stand for the partition only until its tree is built
estimate_parasitics -placement
report_to 3_views_$corner {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

file mkdir $build_dir/views
write_timing_model -library_name srch_engine_$corner -cell_name $::env(DESIGN) \
  $build_dir/views/srch_engine_$corner.lib
