# Synthesis of one module alone for a functional ECO, without the cells
# that SYNTH_DONT_USE names (environment in tools/README.rst)

set build_dir $env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $env(THREADS)

foreach lib $env(LIB_FILES) {
  read_liberty -dont_use $env(SYNTH_DONT_USE) $lib
}
foreach lef $env(LEF_FILES) {
  read_lef $lef
}

# Registers keep their names and polarity, so that they pair with the
# layout's by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(DESIGN) {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_DIR) $env(SYNTH_SDC)

synthesize

report_results > $build_dir/reports/1_synth_results.rpt
report_cell_usage > $build_dir/reports/1_synth_cells.rpt
write_netlist $build_dir/1_synth.v
