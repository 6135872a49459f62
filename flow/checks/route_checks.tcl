# Routed-database checks of one level, at the slow and fast corners in every mode

set level $::env(LEVEL)
set report_path $::env(CHECK_REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures 0
set listed 0

proc item {result name figure} {
  global report failures
  set line [format "%-4s  %-34s %s" $result $name $figure]
  puts $line
  puts $report $line
  flush $report
  if {$result ne "PASS"} {
    incr failures
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    item FAIL "input [file tail $path]" "missing: $path"
    return 0
  }
  return 1
}

# Runs a command and returns what it printed, or an error when it stops
proc captured {command} {
  if {[catch {tee -quiet -variable ::captured_text [list uplevel #0 $command]} message]} {
    error "stopped: $message"
  }
  return $::captured_text
}

# Inputs
set mode_sdcs $::env(MODE_SDCS)
set inputs [list $::env(CHECK_DB) $::env(SPEF_FILE) $::env(ROUTE_LOG) $::env(PENDING_FILE)]
foreach {mode sdc} $mode_sdcs {
  lappend inputs $sdc
}
foreach path [concat $inputs $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {![require_file $path]} {
    close $report
    exit 1
  }
}

set loaded [catch {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  read_spef -name routed $::env(SPEF_FILE)
} message]
if {$loaded} {
  item FAIL "inputs" "not read: $message"
  close $report
  exit 1
}
set block [ord::get_db_block]

# Constraints of each mode, with the warnings about objects that match nothing
set ::clock_tree_built 1
set unmatched_pattern {not found|does nothing|matches no|is empty|no such}
foreach {mode sdc} $mode_sdcs {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef routed
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef routed
  if {[catch {captured [list read_sdc $sdc]} text]} {
    item FAIL "constraints $mode" $text
    continue
  }
  set_propagated_clock [all_clocks]
  set unmatched {}
  foreach line [split $text \n] {
    if {[regexp {STA-\d+} $line] && [regexp -nocase $unmatched_pattern $line]} {
      lappend unmatched [string trim $line]
    }
  }
  if {[llength $unmatched] == 0} {
    item PASS "constraints $mode" "0 unmatched objects in [file tail $sdc]"
  } else {
    item FAIL "constraints $mode" "[llength $unmatched] unmatched objects in [file tail $sdc], first: [lindex $unmatched 0]"
  }
}

# Unconstrained endpoints
foreach {mode sdc} $mode_sdcs {
  set_mode $mode
  if {[catch {captured {check_setup -unconstrained_endpoints -verbose}} text]} {
    item FAIL "endpoints $mode" $text
    continue
  }
  set count 0
  set names {}
  set unparsed {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> number]} {
      incr count $number
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    } elseif {[string trim $line] ne "" && ![regexp {STA-1556} $line]} {
      lappend unparsed $line
    }
  }
  # An input port that nothing reads is listed too, though no path ends
  # there; it is counted apart, and the structure check holds it to the
  # design's own list of unread inputs
  set unread {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend unread $name
    }
  }
  set count [expr {$count - [llength $unread]}]
  set names [lmap name $names {expr {$name in $unread ? [continue] : $name}}]
  set note [expr {[llength $unread] ? ", [llength $unread] unread input ports left out ([join $unread { }])" : ""}]
  if {[llength $unparsed]} {
    item FAIL "endpoints $mode" "unparsed: [lindex $unparsed 0]"
  } elseif {$count == 0} {
    item PASS "endpoints $mode" "0 unconstrained$note"
  } else {
    item FAIL "endpoints $mode" "$count unconstrained, first [lrange $names 0 3]$note"
  }
}

# Placement and macros
if {[catch {captured {check_placement -verbose}} message]} {
  item FAIL "placement" "check_placement: $message"
} else {
  item PASS "placement" "check_placement legal, [llength [$block getInsts]] instances"
}

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros 0
set misplaced {}
set unreached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    lappend misplaced "$name unplaced"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    lappend misplaced "$name outside the core"
  } elseif {$x % $grid || $y % $grid} {
    lappend misplaced "$name off the manufacturing grid"
  }

  # Every supply pin of the macro touches a stripe or via of its own net
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend unreached $pin
      continue
    }
    set reached 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        foreach swire [$net getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire xMax] < [$rect xMin] || [$wire xMin] > [$rect xMax] || [$wire yMax] < [$rect yMin] \
                || [$wire yMin] > [$rect yMax]} {
              continue
            }
            if {[$wire isVia]} {
              set via [$wire getTechVia]
              if {$via eq "NULL"} {
                set via [$wire getBlockVia]
              }
              set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
              set layers [list [[$wire getTechLayer] getName]]
            }
            if {[$layer getName] in $layers} {
              set reached 1
              break
            }
          }
          if {$reached} {
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend unreached $pin
    }
  }
}
if {$macros == 0 && $level eq "top"} {
  item FAIL "macros" "no macros found"
} elseif {[llength $misplaced]} {
  item FAIL "macros" "[llength $misplaced] of $macros illegal, first: [lindex $misplaced 0]"
} else {
  item PASS "macros" "$macros placed inside the core and on the grid of [expr {$grid / 1000.0}] um"
}
if {[llength $unreached]} {
  item FAIL "macro supplies" "[llength $unreached] supply pins touch no stripe of their net, first [lrange $unreached 0 2]"
} else {
  item PASS "macro supplies" "every supply pin of the $macros macros touches its net's grid"
}

# Supplies of every instance
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  item FAIL "supplies" "[llength $unconnected] of $supply_pins supply pins off VDD or VSS, first [lrange $unconnected 0 2]"
} else {
  item PASS "supplies" "$supply_pins supply pins on VDD and VSS"
}

# Routing of every signal net with two or more pins
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  item FAIL "routed nets" "[llength $unrouted] of $signal_nets signal nets without wires, first [lrange $unrouted 0 2]"
} else {
  item PASS "routed nets" "$signal_nets of $signal_nets signal nets have wires"
}

# The router's last violation count, from its log and its marker report
set log [open $::env(ROUTE_LOG)]
set violations ""
set complete 0
foreach line [split [read $log] \n] {
  if {[regexp {Start detail routing} $line]} {
    set violations ""
    set complete 0
  } elseif {[regexp {Number of violations = (\d+)} $line -> number]} {
    set violations $number
  } elseif {[regexp {Complete detail routing} $line]} {
    set complete 1
  }
}
close $log
set markers ""
if {[file readable $::env(DRC_REPORT)]} {
  set markers 0
  set file [open $::env(DRC_REPORT)]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
if {!$complete || $violations eq ""} {
  item FAIL "router violations" "no finished detailed route in [file tail $::env(ROUTE_LOG)]"
} elseif {$markers eq ""} {
  item FAIL "router violations" "$violations in the log, marker report $::env(DRC_REPORT) missing"
} elseif {$violations != $markers} {
  item FAIL "router violations" "$violations in the log against $markers in the marker report"
} elseif {$violations > 0} {
  item FAIL "router violations" "$violations after the last iteration"
} else {
  item PASS "router violations" "0 after the last iteration, 0 markers"
}

# Slack. A miss that signoff/pending lists under the level's key, such as
# "engine-slack", is printed as a failure but does not fail the run.
set pending_key $level-slack
set pending 0
set file [open $::env(PENDING_FILE)]
foreach line [split [read $file] \n] {
  if {[lindex [split [string trim $line]] 0] eq $pending_key} {
    set pending 1
  }
}
close $file

proc worst_slack {scene delay} {
  if {[catch {captured [list report_checks -path_delay $delay -scenes $scene \
      -group_path_count 1 -format slack_only -digits 3]} text]} {
    return [list "" $text]
  }
  set worst ""
  set groups 0
  foreach line [split $text \n] {
    if {[regexp {^(\S.*\S)\s+(-?\d+\.\d+)$} $line -> group slack]} {
      incr groups
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    } elseif {![regexp {^(Group\s+Slack|-+|\s*)$} $line] && ![regexp {STA-1556} $line]} {
      return [list "" "unparsed: $line"]
    }
  }
  if {$groups == 0} {
    return [list "" "no timed path"]
  }
  return [list $worst "$groups groups"]
}

foreach {mode sdc} $mode_sdcs {
  set_mode $mode
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set name "slack $mode $corner $check"
      lassign [worst_slack ${mode}_$corner $delay] slack note
      if {$slack eq ""} {
        item FAIL $name $note
      } elseif {$slack >= 0} {
        item PASS $name "worst $slack ns"
      } elseif {$pending} {
        item FAIL $name "worst $slack ns, listed in signoff/pending as $pending_key"
        incr listed
      } else {
        item FAIL $name "worst $slack ns"
      }
    }
  }
}

# Verdict
set unlisted [expr {$failures - $listed}]
set verdict [expr {$unlisted ? "ROUTE CHECKS FAIL" : "ROUTE CHECKS PASS"}]
set line "$verdict: $level, $failures failed, $listed of them listed in signoff/pending"
puts $line
puts $report $line
close $report
exit [expr {$unlisted ? 1 : 0}]
