# Skew and insertion delay of a routed level at one corner and mode
source $::env(CONFIG)
set corner $::env(CORNER)
set mode $::env(MODE)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
puts "corner $corner, mode $mode, $::env(ODB_FILE), parasitics $::env(SPEF_FILE), SDC $::env(SDC_FILE)"
set failed 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failed
}

# Targets
#
# SKEW_TARGET replaces every target of the run. It serves to see the check
# fail on purpose, and a run with it never counts as a pass.
# A level that builds its tree inside the bound names the bound itself as
# clock_skew_target.
set targets {}
if {[info exists clock_skew_target]} {
  dict set targets tree $clock_skew_target
} elseif {[info exists cts_max_skew]} {
  dict set targets tree $cts_max_skew
}
foreach {group name} {engines cts_engine_skew link cts_link_skew banks cts_bank_lateness} {
  if {[info exists $name]} {
    dict set targets $group [set $name]
  }
}
if {[info exists ::env(SKEW_TARGET)] && $::env(SKEW_TARGET) ne ""} {
  foreach key [dict keys $targets] {
    dict set targets $key $::env(SKEW_TARGET)
  }
  fail "every target replaced by SKEW_TARGET=$::env(SKEW_TARGET) ns, so this run cannot pass"
}

# Register clock pins by clock and by instance
set register_pin [dict create]
set register_clock [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    dict set register_pin [get_full_name $inst] $pin
    dict set register_clock [get_full_name $inst] [get_name $clock]
  }
}

# Rising arrival at a clock pin, late and early; empty when the pin has none
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return {}
  }
  return [list $late $early]
}

# Registers behind and ahead of a set of pins, as instance names
proc registers_before {pins} {
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::register_pin $name]} {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

proc registers_after {pins} {
  set found {}
  foreach pin [get_fanout -from $pins -endpoints_only] {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $::register_pin $name]} {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

# Each clock over its flip-flops, against the tree's bound. Macro clock pins
# are judged in their groups below.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  dict for {inst pin} $register_pin {
    if {[dict get $register_clock $inst] ne $name} {
      continue
    }
    set times [arrival $pin]
    if {![llength $times]} {
      fail "$name: no arrival at [get_full_name $pin]"
      continue
    }
    lappend late [lindex $times 0]
    lappend early [lindex $times 1]
  }
  if {![llength $late]} {
    fail "$name: no register clock pins"
    continue
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set late_spread [expr {[lindex $late end] - [lindex $late 0]}]
  set early_spread [expr {[lindex $early end] - [lindex $early 0]}]
  set skew [expr {max($late_spread, $early_spread)}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  if {![dict exists $targets tree]} {
    fail "$name: the level's settings give no cts_max_skew to hold the skew to"
    continue
  }
  set target [dict get $targets tree]
  set verdict [expr {$skew <= $target ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s  %s skew %.3f ns at %d flip-flops (target %.3f ns, the tree's bound)" \
    $verdict $name $skew [llength $late] $target]
  puts [format "      insertion late %.3f to %.3f ns, mean %.3f ns; early %.3f to %.3f ns" \
    [lindex $late 0] [lindex $late end] $mean [lindex $early 0] [lindex $early end]]
}

# Clock groups
#
# A pair is two clock pins joined by a data path across a boundary. Its skew
# compares late arrival with late and early with early, and the larger
# counts, so the derates' spread between early and late is not taken as
# skew. An engine's registers lie behind its clk pin by the clock tree
# delay of its timing view, early and late.
proc pair_skew {first second} {
  set late [expr {[lindex $first 0] - [lindex $second 0]}]
  set early [expr {[lindex $first 1] - [lindex $second 1]}]
  return [expr {abs($late) > abs($early) ? $late : $early}]
}

# Clock tree delay of a timing view's clock pin, from the slew at the pin
proc table_value {index values slew} {
  set last [expr {[llength $index] - 1}]
  if {$last == 0} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_tree_delay {file cell pin kind} {
  set input [open $file]
  set whole [read $input]
  close $input
  set numbers {[-+0-9.eE]+(?:\s*,\s*[-+0-9.eE]+)*}
  set names [list @CELL@ $cell @PIN@ $pin @KIND@ $kind @NUMBERS@ $numbers]

  if {![regexp -indices [string map $names {cell\s*\(\s*"?@CELL@"?\s*\)}] $whole cell_at]} {
    error "no cell $cell in $file"
  }
  set text [string range $whole [lindex $cell_at 1] end]
  if {![regexp -indices [string map $names {\spin\s*\(\s*"?@PIN@"?\s*\)}] $text pin_at]} {
    error "no pin $pin of $cell in $file"
  }
  set text [string range $text [lindex $pin_at 1] end]
  if {[regexp -indices {\spin\s*\(} $text next_pin]} {
    set text [string range $text 0 [lindex $next_pin 0]]
  }
  if {![regexp -indices [string map $names {timing_type\s*:\s*@KIND@\s*;}] $text kind_at]} {
    error "no $kind arc at $cell/$pin in $file"
  }
  set text [string range $text [lindex $kind_at 1] end]
  if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text -> template table]} {
    error "no cell_rise table in the $kind arc of $cell/$pin"
  }
  if {![regexp [string map $names {values\s*\(\s*"(@NUMBERS@)"\s*\)}] $table -> values]} {
    error "no values in the $kind table of $cell/$pin"
  }
  if {![regexp [string map $names {index_1\s*\(\s*"(@NUMBERS@)"\s*\)}] $table -> index]} {
    set names [list @TEMPLATE@ $template @NUMBERS@ $numbers]
    set pattern {lu_table_template\s*\(\s*@TEMPLATE@\s*\)\s*\{[^\}]*index_1\s*\(\s*"(@NUMBERS@)"}
    if {![regexp [string map $names $pattern] $whole -> index]} {
      error "no index of template $template in $file"
    }
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] != [llength $values]} {
    error "$kind table of $cell/$pin: [llength $values] values for [llength $index] slews"
  }
  return [list $index $values]
}

# Engine pins: inputs from the band and outputs to the peak sorter. The
# clock, reset, scan and mode pins have budgets of their own.
set engine_inputs {smp_* cmd_valid cmd_state_* cmd_pend_* cmd_slot* cmd_coh* cmd_stage* cmd_last cmd_threshold* pk_ready}
set engine_outputs {pk_* cmd_ready}

# Group members {group pin {late early}} and pairs {group pin pin skew}
set pairs {}
set members {}
if {[info exists ::env(CLOCK_GROUPS)]} {
  set groups $::env(CLOCK_GROUPS)
} else {
  set groups {}
}
foreach group $groups {
  if {![dict exists $targets $group]} {
    fail "group $group: the level's settings give it no target"
  }
}

if {"engines" in $groups} {
  set engines [get_cells -quiet -filter "ref_name == $engine_master" *]
  if {![llength $engines]} {
    fail "group engines: no instance of $engine_master"
  }
  if {![info exists ::env(ENGINE_VIEW)] || ![file exists $::env(ENGINE_VIEW)]} {
    fail "group engines: no timing view of $engine_master given (ENGINE_VIEW)"
    set engines {}
  } else {
    set late_table [view_tree_delay $::env(ENGINE_VIEW) $engine_master clk max_clock_tree_path]
    set early_table [view_tree_delay $::env(ENGINE_VIEW) $engine_master clk min_clock_tree_path]
  }
  foreach engine $engines {
    set label [get_full_name $engine]
    set clock_pin [get_pins $label/clk]
    set times [arrival $clock_pin]
    if {![llength $times]} {
      fail "group engines: no arrival at $label/clk"
      continue
    }
    set inside_late [table_value {*}$late_table [get_property $clock_pin slew_max_rise]]
    set inside_early [table_value {*}$early_table [get_property $clock_pin slew_min_rise]]
    set registers_time [list [expr {[lindex $times 0] + $inside_late}] [expr {[lindex $times 1] + $inside_early}]]
    puts [format "INFO  %s/clk arrival late %.3f early %.3f ns, registers inside %.3f to %.3f ns" \
      $label {*}$times [lindex $registers_time 1] [lindex $registers_time 0]]
    lappend members [list engines "$label registers" $registers_time]

    set inputs {}
    foreach pattern $engine_inputs {
      lappend inputs {*}[get_pins -quiet $label/$pattern]
    }
    set outputs {}
    foreach pattern $engine_outputs {
      lappend outputs {*}[get_pins -quiet $label/$pattern]
    }
    set band [lsort -unique [concat [registers_before $inputs] [registers_after $outputs]]]
    if {![llength $band]} {
      fail "group engines: no register of the top talks to $label"
      continue
    }
    foreach register $band {
      set pin [dict get $register_pin $register]
      set band_times [arrival $pin]
      if {![llength $band_times]} {
        fail "group engines: no arrival at [get_full_name $pin]"
        continue
      }
      lappend members [list engines [get_full_name $pin] $band_times]
      lappend pairs [list engines [get_full_name $pin] "$label registers" \
        [pair_skew $band_times $registers_time]]
    }
  }
}

# Registers of core_clk and axi_clk joined by a path, either way
if {"link" in $groups} {
  set count 0
  dict for {register clock} $register_clock {
    if {$clock ne "axi_clk"} {
      continue
    }
    set inst [get_cells $register]
    set data_pins [get_pins -quiet -of_objects $inst -filter "direction == input"]
    set clock_pin [dict get $register_pin $register]
    set data_pins [lsearch -all -inline -not -exact $data_pins $clock_pin]
    set output_pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set partners {}
    foreach other [concat [registers_before $data_pins] [registers_after $output_pins]] {
      if {[dict get $register_clock $other] eq "core_clk"} {
        lappend partners $other
      }
    }
    foreach other [lsort -unique $partners] {
      set axi_times [arrival $clock_pin]
      set core_pin [dict get $register_pin $other]
      set core_times [arrival $core_pin]
      if {![llength $axi_times] || ![llength $core_times]} {
        fail "group link: no arrival at [get_full_name $clock_pin] or [get_full_name $core_pin]"
        continue
      }
      lappend members [list link [get_full_name $clock_pin] $axi_times]
      lappend members [list link [get_full_name $core_pin] $core_times]
      lappend pairs [list link [get_full_name $clock_pin] [get_full_name $core_pin] \
        [pair_skew $axi_times $core_times]]
      incr count
    }
  }
  if {!$count} {
    fail "group link: no path joins a register of axi_clk with one of core_clk"
  }
}

# Each sample bank's read clock against the registers at its outputs. This
# figure is signed, the bank's arrival less the register's, because a bank
# clocked early only lengthens its read.
if {"banks" in $groups} {
  set banks [get_cells -quiet -filter "ref_name == $bank_master" *]
  if {[llength $banks] != 8} {
    fail "group banks: [llength $banks] instances of $bank_master, not 8"
  }
  foreach bank $banks {
    set label [get_full_name $bank]
    set found 0
    foreach port {A B} {
      set outputs [get_pins -quiet $label/${port}_DOUT*]
      set registers [registers_after $outputs]
      if {![llength $registers]} {
        continue
      }
      set clock_pin [get_pins $label/${port}_CLK]
      set bank_times [arrival $clock_pin]
      if {![llength $bank_times]} {
        fail "group banks: no arrival at $label/${port}_CLK"
        continue
      }
      lappend members [list banks "$label/${port}_CLK" $bank_times]
      foreach register $registers {
        set pin [dict get $register_pin $register]
        set times [arrival $pin]
        if {![llength $times]} {
          fail "group banks: no arrival at [get_full_name $pin]"
          continue
        }
        lappend members [list banks [get_full_name $pin] $times]
        set late [expr {[lindex $bank_times 0] - [lindex $times 0]}]
        set early [expr {[lindex $bank_times 1] - [lindex $times 1]}]
        lappend pairs [list banks "$label/${port}_CLK" [get_full_name $pin] [expr {max($late, $early)}]]
        incr found
      }
    }
    if {!$found} {
      fail "group banks: no register takes the outputs of $label"
    }
  }
}

# Verdict of each group
foreach group $groups {
  if {![dict exists $targets $group]} {
    continue
  }
  set target [dict get $targets $group]
  set group_pairs [lsearch -all -inline -index 0 -exact $pairs $group]
  if {![llength $group_pairs]} {
    fail "group $group: empty"
    continue
  }
  set late {}
  set early {}
  foreach member [lsearch -all -inline -index 0 -exact $members $group] {
    lappend late [lindex $member 2 0]
    lappend early [lindex $member 2 1]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  if {$group eq "banks"} {
    set worst [lindex [lsort -real -decreasing -index 3 $group_pairs] 0]
    set figure [lindex $worst 3]
    set what "bank clock later than its output register by"
  } else {
    set worst [lindex [lsort -real -decreasing -index 3 [lmap pair $group_pairs {
      lreplace $pair 3 3 [expr {abs([lindex $pair 3])}]
    }]] 0]
    set figure [lindex $worst 3]
    set what "skew"
  }
  set verdict [expr {$figure <= $target ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s  group %s: %s %.3f ns over %d pairs (target %.3f ns), worst %s against %s" \
    $verdict $group $what $figure [llength $group_pairs] $target [lindex $worst 1] [lindex $worst 2]]
  puts [format "      insertion late %.3f to %.3f ns, early %.3f to %.3f ns" \
    [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
}

# The tool's own figures, with uncertainty and the common path's derates
puts "for comparison, the tool's report_clock_latency and report_clock_skew:"
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -setup -include_internal_latency -digits 3
report_clock_skew -hold -include_internal_latency -digits 3

if {$failed} {
  puts "clock tree $corner $mode: FAIL"
  exit 1
}
puts "clock tree $corner $mode: PASS"
