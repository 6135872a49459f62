# Scan flip-flops: every flip-flop becomes its scan twin, before the power grid
#
# Each twin keeps the name and nets of its flip-flop, with SCE on the scan
# enable port. SCD takes the flip-flop's own Q until the chains are stitched
# after the first global placement, so a shift before then holds every bit.
source flow/common/setup.tcl
read_libraries
read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "no scan enable port $scan_enable_port"
}
set enable_net [$enable_port getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set area_before 0.0
set area_after 0.0
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin [$db findMaster [dict get $scan_twins [$master getName]]]
  if {$twin eq "NULL"} {
    error "no scan twin [dict get $scan_twins [$master getName]] in the libraries"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  [$scan_inst findITerm SCD] connect [dict get $nets Q]

  set area_before [expr {$area_before + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set area_after [expr {$area_after + [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  incr swapped
}

report_to 2_1_scan {
  puts [format "scan: %d flip-flops swapped, their area %.0f um2 before and %.0f um2 after" \
    $swapped $area_before $area_after]
  report_design_area
}

write_db $build_dir/2_1_scan.odb
