# Skew and insertion delay of each clock of a routed level at one corner,
# from the arrivals at the registers' clock pins
source $::env(CONFIG)
set corner $::env(CORNER)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
puts "corner $corner, $::env(ODB_FILE), parasitics $::env(SPEF_FILE), SDC $::env(SDC_FILE)"
set failed 0

# Skew and insertion delay of each clock over its flip-flops. Macro clock
# pins are listed apart, because a bank's clock is not balanced with them.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  set banks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set arrival_late [get_property $pin arrival_max_rise]
    set arrival_early [get_property $pin arrival_min_rise]
    if {$arrival_late eq "" || $arrival_early eq ""} {
      puts "FAIL  $name: no arrival at [get_full_name $pin]"
      incr failed
      continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend banks [format "%s %.3f" [get_full_name $pin] $arrival_late]
      continue
    }
    lappend late $arrival_late
    lappend early $arrival_early
  }
  if {![llength $late]} {
    puts "FAIL  $name: no register clock pins"
    incr failed
    continue
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set skew [expr {[lindex $late end] - [lindex $late 0]}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  if {![info exists cts_max_skew]} {
    puts "FAIL  $name: the level's settings give no cts_max_skew to hold the skew to"
    incr failed
    continue
  }
  set verdict [expr {$skew <= $cts_max_skew ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s  %s skew %.3f ns at %d flip-flops (target %.3f ns, the tree's bound)" \
    $verdict $name $skew [llength $late] $cts_max_skew]
  puts [format "      insertion late %.3f to %.3f ns, mean %.3f ns; early %.3f to %.3f ns, spread %.3f ns" \
    [lindex $late 0] [lindex $late end] $mean [lindex $early 0] [lindex $early end] \
    [expr {[lindex $early end] - [lindex $early 0]}]]
  foreach bank $banks {
    puts "INFO  $name macro clock pin [lindex $bank 0] late arrival [lindex $bank 1] ns"
  }
}

# The tool's own figure adds uncertainty and the derates on the common path
puts "for comparison, the tool's report_clock_skew:"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

if {$failed} {
  puts "clock tree $corner: FAIL"
  exit 1
}
puts "clock tree $corner: PASS"
