# Synthesis of one level; the level's make rule sets the environment

set design $env(DESIGN)
set build_dir $env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

set_thread_count $env(THREADS)

# Kit: Liberty with the standard cells first (they set the units), then
# macros, and the LEFs for the wire estimate
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $env(LEF_FILES) {
  read_lef $lef
}

# Registers keep their names and polarity, as the sign-off register check
# pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists env(SYNTH_KEEP)] && $env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$env(SYNTH_KEEP)
}

# Hardened partitions stay instances; their RTL gives only the ports
if {[info exists env(SYNTH_BLACKBOX)]} {
  foreach module $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
  }
}

read_rtl -top $design {*}$env(RTL_FILES)

# The SDC may source files below its own folder and in SDC_DIR
read_sdc -read_dir $env(SDC_DIR) $env(SYNTH_SDC)

synthesize

# Reports
report_results
report_results > $reports/1_synth_results.rpt
report_cell_usage > $reports/1_synth_cells.rpt
report_design_area > $reports/1_synth_area.rpt

# Cells without the buffers, which placement removes and builds anew
set count 0
set area 0.0
set buffers 0
set cells [open $reports/1_synth_cells.rpt]
foreach line [split [read $cells] "\n"] {
  if {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> number cell_area cell]} {
    if {$cell eq "cells"} {
      continue
    } elseif {[string match sg13g2_buf_* $cell]} {
      incr buffers $number
    } else {
      incr count $number
      set area [expr {$area + $cell_area}]
    }
  }
}
close $cells
set summary [open $reports/1_synth_cells_nobuf.rpt w]
puts $summary [format "cells without buffers %d, area %.1f um2 (buffers %d)" $count $area $buffers]
close $summary
report_checks -path_count 5 > $reports/1_synth_path.rpt
report_estimate -path_count 4 > $reports/1_synth_estimate.rpt

write_netlist $build_dir/1_synth.v
