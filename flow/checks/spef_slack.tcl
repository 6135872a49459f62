# Setup slack of every endpoint near the worst, on one routed database and one SPEF

set report_path $::env(SLACK_REPORT)
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The constraints' derates are timed as sign-off times them, with the
# common clock path's pessimism removed
set_operating_conditions -analysis_type on_chip_variation

# Every net with a load must carry this SPEF's parasitics, or the slacks
# mean nothing. A driver with nothing on its net (an unused macro output, an
# unread input port) has no wire and no parasitics in either extraction.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  puts "FAIL  report_parasitic_annotation not parsed"
  exit 1
}
set block [ord::get_db_block]
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -of_objects [expr {$pin ne "" ? $pin : [get_ports $name]}]]
  set db_net [$block findNet [get_full_name $net]]
  if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 1 || [$db_net getWire] ne "NULL"} {
    lappend missing [get_full_name $net]
  }
}
puts "spef_slack: $unannotated unannotated drivers, [llength $missing] of them with a load or a wire"
if {[llength $missing]} {
  puts "FAIL  [llength $missing] loaded nets without parasitics in $::env(SPEF_FILE), first [lrange $missing 0 2]"
  exit 1
}

# Endpoints
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "# $::env(CHECK_DB) $::env(SPEF_FILE) $::env(SDC_FILE)"
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  puts $report [format "%.4f\t%s\t%s" [expr {[$end slack] * 1e9}] \
    [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}
close $report
puts "spef_slack: [llength $ends] endpoints in $report_path"
report_worst_slack -max -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4
