# Flat timing of srch_top with the engine netlists inside, one corner and
# mode a session
set corner $::env(CORNER)
set mode $::env(MODE)
set routed $::env(TOP_ROUTED)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes srch_top]} {
  puts "FAIL  srch_top does not link: a cell is in no Liberty file"
  exit 1
}

# Port budgets count from the mean arrival of a built tree only
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# Parasitics
read_spef $::env(TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(ENGINE_SPEF)
}

# Every clock is ideal until the top is routed, because the top's clock
# nets as placed carry no tree and would put tens of nanoseconds in front of
# every engine tree
if {$routed} {
  set_propagated_clock [all_clocks]
  puts "top: routed, extracted parasitics, clocks propagated"
} else {
  puts "top: placed only, parasitics ESTIMATED from placement, clocks IDEAL at both levels"
}
puts "corner $corner, mode $mode, SDC $::env(SDC_FILE)"
puts "top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
puts "engine netlist $::env(ENGINE_NETLIST), parasitics $::env(ENGINE_SPEF) by instance path"
report_parasitic_annotation

# Whole design
set failed 0
foreach {side label} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  if {$wns < 0} {
    incr failed
  }
  puts [format "%s  %-6s WNS %8.3f ns  TNS %10.3f ns  (target WNS >= 0)" $verdict $label $wns $tns]
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4] {
    puts [format "  %8.3f ns  %s -> %s" [expr {[$end slack] * 1e9}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Paths that cross an engine's boundary
set boundary [get_pins [lmap engine $engines { string cat $engine /* }]]
foreach {side label} {max setup min hold} {
  set ends [lrange [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -sort_by_slack] 0 9]
  if {![llength $ends]} {
    puts "FAIL  $label: no constrained path crosses an engine boundary"
    incr failed
    continue
  }
  puts "worst $label paths across the engine boundary"
  foreach end $ends {
    puts [format "  %8.3f ns  %s -> %s" [expr {[$end slack] * 1e9}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay $side -through $boundary -format full_clock -digits 3
}

if {$failed} {
  puts "flat timing $corner $mode: FAIL"
  exit 1
}
puts "flat timing $corner $mode: PASS"
