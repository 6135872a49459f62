# srch_top clock trees and their repairs, at the slow and fast corners
source flow/common/setup.tcl
source flow/top/repair.tcl
source flow/top/clock_link.tcl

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
# with the insertion delay that their timing views give. Without a skew
# bound the tree builder trades skew for slack, so -max_skew is always given.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew -sink_clustering_buffer $cts_leaf_buffer
set_propagated_clock [all_clocks]

report_to 4_cts_tree {
  report_cts
}

# Sample banks clocked ahead of their output registers
#
# The bounded tree balances each bank's read clock with its output
# registers, which leaves the bank read, the top's longest path, no margin
# for the tree's spread. Each read clock pin is moved up its branch to the
# first net of the same polarity that the clock reaches cts_bank_lead
# earlier, so the bank can never come later than its registers.
estimate_parasitics -placement
set bank_nets {}
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
  set name [get_full_name $bank]
  set clock_pin [$block findITerm $name/B_CLK]
  set arrival [get_property [get_pins $name/B_CLK] arrival_max_rise]
  set net [$clock_pin getNet]
  set inverted 0
  set target {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$cell findITerm A] getNet]
    if {$inverted} {
      continue
    }
    set upstream [get_property [get_pins [$cell getName]/A] arrival_max_rise]
    if {$arrival - $upstream >= $cts_bank_lead} {
      set target $net
      break
    }
  }
  if {$target eq ""} {
    error "cts: no net on the branch of $name/B_CLK comes $cts_bank_lead ns earlier"
  }
  $clock_pin disconnect
  $clock_pin connect $target
  puts [format "cts: %s/B_CLK moved to %s, %.3f ns earlier on the estimate" $name [$target getName] \
    [expr {$arrival - $upstream}]]
  lappend bank_nets $target
}

split_clock_fanout $cts_cluster_size

# Each net that took a read clock pin was sized by the tree builder for its
# flip-flops alone, so its driver is sized again for the bank's load
estimate_parasitics -placement
set steps [size_clock_drivers [lsort -unique $bank_nets] $clock_net_slew]
puts "cts: $steps drive steps on the nets that took the banks' read clocks"

# axi_clk's insertion matched to core_clk's at the crossing registers
#
# axi_clk's own tree is small, so its registers were clocked 0.8 ns before
# the core registers that take the link, and hold on the link needed long
# delay chains. Buffers go in at the root of axi_clk, one at a time, until
# its mean arrival at the AXI registers that meet core_clk reaches the
# middle of core_clk's arrivals at their partners (link_crossing_pins).
lassign [link_crossing_pins] axi_crossing core_crossing
puts "cts: [llength $axi_crossing] AXI and [llength $core_crossing] core registers meet across the link"

set axi_port [$block findBTerm axi_clk]
set root_buffers 0
for {set step 0} {$step < $axi_root_buffers_max} {incr step} {
  estimate_parasitics -placement
  set core_times [arrivals $core_crossing]
  set axi_times [arrivals $axi_crossing]
  set core_mean [expr {([lindex $core_times 0] + [lindex $core_times end]) / 2}]
  set axi_mean [expr {[tcl::mathop::+ {*}$axi_times] / [llength $axi_times]}]
  puts [format "cts: core_clk %.3f to %.3f ns at the crossing, axi_clk mean %.3f ns" \
    [lindex $core_times 0] [lindex $core_times end] $axi_mean]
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
repair_design_test_pins_free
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
