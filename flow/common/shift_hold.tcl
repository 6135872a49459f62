# Hold repair in scan shift, after the functional repairs of the clock tree stage
#
# The functional constraints hold scan_en at 0, so the scan paths into SCD
# and the scan ports are never checked for hold there. This stage reads the
# shift constraints alone (every clock at 25 MHz, scan_en and test_mode at
# 1) and repairs hold at the slow and fast corners. Hold does not depend on
# the period, so the functional setup slack is left as it was.
source flow/common/setup.tcl

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_to 4_1_shift_hold_before {
  report_worst_slack -min -digits 3
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_to 4_1_shift_hold {
  foreach corner {slow fast} {
    puts "corner $corner, hold in shift"
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only -digits 3
  }
  report_worst_slack -min -digits 3
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
}

write_db $build_dir/4_1_shift_hold.odb
