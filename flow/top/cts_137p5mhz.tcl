# srch_top clock trees and their repairs at 137.5 MHz, at the slow and fast corners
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

proc worst_path_slack {delay corner args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "cts: no $delay path at $corner for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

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

# Sample banks' read clocks advanced by what each read needs
#
# At 7.272 ns the bank read, the top's longest path, misses with the read
# clock balanced against its output registers. Each bank's read is timed on
# the built tree, and its read clock pin is moved up its branch to the first
# net of the same polarity that comes at least the needed advance earlier:
# the read target less the read's slack, never less than cts_bank_lead_min.
# The read-data hold at the fast corner and the setup of the address and
# enables into the read port lose what the read gains, so both must keep
# their margins, planned and once the drivers are sized, and every read
# must then be met, or the stage stops. The write clocks stay on the tree.
estimate_parasitics -placement
set bank_nets {}
set bank_plan {}
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
  set name [get_full_name $bank]
  set read_slack [worst_path_slack max slow -from [get_pins $name/B_CLK]]
  set hold_slack [worst_path_slack min fast -from [get_pins $name/B_CLK]]
  set port_slack [worst_path_slack max slow -to [get_pins "$name/B_ADDR* $name/B_REN $name/B_MEN"]]
  set lead [expr {max($cts_bank_lead_min, $cts_bank_read_target - $read_slack)}]
  if {$lead > $hold_slack - $cts_bank_hold_keep || $lead > $port_slack - $cts_bank_port_keep} {
    error [format "cts: %s needs %.3f ns of read clock advance, and its hold leaves %.3f, its read port %.3f" \
      $name $lead $hold_slack $port_slack]
  }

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
    if {$arrival - $upstream >= $lead} {
      set target $net
      break
    }
  }
  if {$target eq ""} {
    error "cts: no net on the branch of $name/B_CLK comes $lead ns earlier"
  }
  set advance [expr {$arrival - $upstream}]
  if {$advance > $hold_slack - $cts_bank_hold_keep || $advance > $port_slack - $cts_bank_port_keep} {
    error [format "cts: %s takes %.3f ns of read clock advance at %s, and its hold leaves %.3f, its read port %.3f" \
      $name $advance [$net getName] $hold_slack $port_slack]
  }
  $clock_pin disconnect
  $clock_pin connect $target
  puts [format "cts: %s/B_CLK moved to %s, %.3f ns earlier on the estimate (%.3f needed)" $name \
    [$target getName] $advance $lead]
  lappend bank_nets $target
  lappend bank_plan [list $name $read_slack $hold_slack $port_slack $lead $advance]
}

split_clock_fanout $cts_cluster_size

# Each net that took a read clock pin was sized by the tree builder for its
# flip-flops alone, so its driver is sized again for the bank's load
estimate_parasitics -placement
set steps [size_clock_drivers [lsort -unique $bank_nets] $clock_net_slew]
puts "cts: $steps drive steps on the nets that took the banks' read clocks"

estimate_parasitics -placement
set bank_misses {}
report_to 4_cts_bank_advance {
  puts [format "%-18s %28s  %8s %8s  %27s" bank "before: read  hold  port" needed advance "after: read  hold  port"]
  foreach entry $bank_plan {
    lassign $entry name read_slack hold_slack port_slack lead advance
    set read_after [worst_path_slack max slow -from [get_pins $name/B_CLK]]
    set hold_after [worst_path_slack min fast -from [get_pins $name/B_CLK]]
    set port_after [worst_path_slack max slow -to [get_pins "$name/B_ADDR* $name/B_REN $name/B_MEN"]]
    puts [format "%-18s %14.3f %6.3f %6.3f  %8.3f %8.3f  %13.3f %6.3f %6.3f" $name $read_slack $hold_slack $port_slack \
      $lead $advance $read_after $hold_after $port_after]
    if {$read_after < 0 || $hold_after < $cts_bank_hold_keep || $port_after < $cts_bank_port_keep} {
      lappend bank_misses $name
    }
  }
}
if {[llength $bank_misses]} {
  error "cts: after the advance and the sizing, [join $bank_misses {, }] miss the read or keep too little hold or read port slack"
}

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

# Design rules with the test pins free, and no net longer than
# max_repair_wire. At this grade a buf_2 that the placement's repair put on
# the scan enable tree drove 2.3 mm of the band to the sample writer's clock
# gates, at 2.66 ns of slew against 2.51 ns at sign-off's slow corner, whose
# extraction gives that net 2.6 times the resistance of the flow's, so no
# slew margin found it.
estimate_parasitics -placement
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_repair_wire
set_case_analysis 0 $test_pins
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
