# srch_engine floorplan: outline from the netlist, energy banks, pins
source flow/common/setup.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# Outline
#
# The core is the one frozen with the RTL, 1,146.72 x 718.20 um, which held
# the cells and both banks at the set utilization then. Later RTL keeps it,
# because the top's floorplan, its bank gaps and every copy's pins are
# built around it. The utilization that the netlist gives in it is
# reported. Flip-flops count at the area of their scan twins, which replace
# them in the next step.
set cell_area 0.0
set macro_area 0.0
set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2 with their scan twins, macros %.0f um2 (netlist as synthesized %.0f um2)" \
  $cell_area $macro_area $synth_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% of the core" $core_width $core_height \
  $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {($cell_area + $macro_area) / ($core_width * $core_height) > $core_utilization_max} {
  error "floorplan: the netlist fills more than $core_utilization_max of the frozen core"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
    [expr {$core_margin_y + $core_height}]]

# Tracks on the cells' grid: 0.48 um across the vertical layers and 0.42 um
# across the horizontal ones
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Energy banks
#
# Both banks sit on the south edge of the core, mirrored so that their pins
# face the energy stage, with a channel between them under the middle of the
# lanes.
set banks [block_macros]
if {[llength $banks] != 2} {
  error "expected two energy banks, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set pair_width [expr {2 * $bank_width + $macro_channel}]
set bank_x [snap [expr {$core_margin_x + ($core_width - $pair_width) / 2}] $site_width]
foreach bank $banks {
  $bank setOrient $macro_orient
  $bank setLocation [dbu $bank_x] [dbu $core_margin_y]
  $bank setPlacementStatus FIRM
  puts [format "macro %s at %.2f %.2f %s" [$bank getName] $bank_x $core_margin_y $macro_orient]
  set bank_x [snap [expr {$bank_x + $bank_width + $macro_channel}] $site_width]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/engine/pins.tcl

report_to 2_floorplan_outline {
  puts [format "synthesized area %.1f um2 with macros" $synth_area]
  puts [format "cell area %.1f um2 with scan twins, macro area %.1f um2" $cell_area $macro_area]
  puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
  puts [format "utilization %.3f of the core" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
  report_design_area
}

write_db $build_dir/2_floorplan.odb
