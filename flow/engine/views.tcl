# srch_engine timing view of one corner, from the final partition
source flow/common/setup.tcl
set corner $::env(VIEW_CORNER)

# The hand-off views read the final parasitics, the layout views (which the
# top's flow reads) the layout's own
set parasitics 6_final
set views views
if {[info exists ::env(VIEW_SET)] && $::env(VIEW_SET) eq "layout"} {
  set parasitics 6_layout
  set views views_layout
}

# Only this corner's libraries are read. With several corners in one
# session, every view takes the slow corner's clock-to-output, which would
# hide hold misses at the top.
read_libraries
read_db $build_dir/6_final.odb

# Each corner's view takes its own spread of the parasitics, as sign-off does
if {$corner eq "typ"} {
  read_spef $build_dir/$parasitics.spef
} else {
  read_spef $build_dir/${parasitics}_$corner.spef
}

# The views SDC leaves the ports undriven, because the top drives them with
# its own cells and the model would otherwise count the driver twice
set ::clock_tree_built 1
read_sdc constraints/engine/views.sdc
set_propagated_clock [all_clocks]

report_to 6_${views}_$corner {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_clock_latency -clock clk -digits 3
}

file mkdir $build_dir/$views
set view $build_dir/$views/srch_engine_$corner.lib
write_timing_model -library_name srch_engine_$corner -cell_name $::env(DESIGN) $view

# Corner check against the slow view, read as text
proc clock_to_output {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set worst ""
  foreach block [lrange [split [string map {"pin(\"" \x01} $text] \x01] 1 end] {
    if {![regexp {^([^"]+)"\)\s*\{\s*direction : output;} $block -> pin]} {
      continue
    }
    if {[regexp {timing_type : rising_edge;.*?cell_rise\([^)]*\) \{\s*values\("([^,"]+)[,"]} $block -> delay]} {
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay $pin]
      }
    }
  }
  if {$worst eq ""} {
    error "no clock-to-output arc in $path"
  }
  return $worst
}

if {$corner ne "slow"} {
  lassign [clock_to_output $build_dir/$views/srch_engine_slow.lib] slow_delay slow_pin
  lassign [clock_to_output $view] delay pin
  report_to 6_${views}_${corner}_vs_slow {
    puts [format "worst clock-to-output: %s %.3f ns (%s), slow %.3f ns (%s), ratio %.2f" \
      $corner $delay $pin $slow_delay $slow_pin [expr {$delay / $slow_delay}]]
  }
  if {$delay >= $slow_delay} {
    error "the $corner view's clock-to-output is not below the slow view's"
  }
}
