# srch_top clock trees and their repairs, at the slow and fast corners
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
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The regions served placement. Every cell now stands where it belongs, and
# the tree's buffers and the repairs go wherever their loads are.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Trees on core_clk, axi_clk and smp_clk. The engines' clock pins are sinks
# with the insertion delay that their timing views give.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]

report_to 4_cts_tree {
  report_cts
}

# axi_clk's insertion matched to core_clk's at the link registers
#
# axi_clk's own tree is small, so its registers were clocked 0.8 ns before
# the core registers that take the link, and hold on the link needed long
# delay chains. Buffers go in at the root of axi_clk, one at a time, until
# its mean arrival at the AXI slave's registers reaches the mean arrival of
# core_clk at the register file's.
proc mean_arrival {pattern} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet $pattern] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at $pattern"
  }
  return [expr {$total / $count}]
}

set axi_port [$block findBTerm axi_clk]
set root_buffers 0
for {set step 0} {$step < $axi_root_buffers_max} {incr step} {
  estimate_parasitics -placement
  set core_mean [mean_arrival $core_link_clock_pins]
  set axi_mean [mean_arrival $axi_link_clock_pins]
  puts [format "cts: core_clk %.3f ns at the register file, axi_clk %.3f ns at the AXI slave" $core_mean $axi_mean]
  if {$axi_mean + $axi_root_step / 2 >= $core_mean} {
    break
  }
  set root_net [$axi_port getNet]
  set branch [odb::dbNet_create $block "axi_clk_root_$step"]
  $branch setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $branch
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $axi_root_buffer] "axi_clk_root_buffer_$step"]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $branch
  set port_box [$axi_port getBBox]
  $buffer setLocation [$port_box xMin] [$port_box yMin]
  incr root_buffers
}
puts "cts: $root_buffers buffers at the root of axi_clk"
detailed_placement

# The port budgets count from the registers' mean clock arrival, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
    foreach clock {core_clk axi_clk smp_clk} {
      puts "corner $corner, $clock"
      report_clock_latency -clock $clock -scenes $corner -digits 3
    }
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

report_to 4_cts_area {
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_db $build_dir/4_cts.odb
