# Slew at every pin of the clock tree against set_max_transition -clock_path,
# at one corner and mode

# Limit from the SDCs
set limits {}
foreach sdc $::env(SDC_SCAN) {
  set handle [open $sdc]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    set line [string trim [lindex [split $line "#"] 0]]
    if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
      continue
    }
    set value ""
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} {
        set value $word
        break
      }
    }
    if {$value eq ""} {
      puts "FAIL  $sdc:$number sets a clock-path slew limit that this check cannot read: $line"
      exit 1
    }
    lappend limits [list $value $sdc:$number]
  }
  close $handle
}
if {![llength $limits]} {
  puts "N/A   no SDC of the level sets set_max_transition -clock_path, so no clock-path slew limit applies"
  puts "      SDCs read: $::env(SDC_SCAN)"
  puts "      clock pins are still held to Liberty's and the SDC's general slew limits by the sign-off run"
  exit 0
}
set limit [tcl::mathfunc::min {*}[lmap entry $limits { lindex $entry 0 }]]
puts "limit $limit ns from [join [lmap entry $limits { lindex $entry 1 }] {, }], applied to every clock"

# Timing
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
puts "corner $corner, SDC $::env(SDC_FILE), parasitics $::env(SPEF_FILE)"

# Clock network: from each clock source through buffers, inverters and
# gates, down to the clock pins that end it
set pins {}
set seen {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue $source
  }
}
while {[llength $queue]} {
  set pin [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  lappend pins $pin
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
    lappend pins $load
    dict set seen [get_full_name $load] 1
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        lappend queue $output
      }
    }
  }
}

# Slews
set over 0
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "      over: %s %.3f ns" [get_full_name $pin] $slew]
    }
  }
}
if {[llength $pins] < 2} {
  puts "FAIL  clock tree of [llength $pins] pins: no tree found"
  exit 1
}
set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "%s  clock-path slew worst %.3f ns at %s, limit %.3f ns; %d of %d clock pins over" \
  $verdict $worst $worst_pin $limit $over [llength $pins]]
exit [expr {$over ? 1 : 0}]
