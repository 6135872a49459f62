# srch_engine signal pins: one group on the north edge, ordered by interface

proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

# Sample stream, peaks, clock, commands, then the static pins
set order {}
foreach pattern {smp_valid smp_data* pk_* clk cmd_* rst_n scan_en scan_in* scan_out* test_mode} {
  foreach port [lsort -command bit_order [lsearch -all -inline -glob $ports $pattern]] {
    if {$port ni $order} {
      lappend order $port
    }
  }
}
foreach port $ports {
  if {$port ni $order} {
    error "pin $port has no place in the pin order"
  }
}

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set group_left [expr {$die_width - $pin_group_inset - $pin_group_width / 2}]
set group_right [expr {$group_left + $pin_group_width}]
if {$group_right > $die_width - $core_margin_x} {
  puts "warning: the pin group ends at $group_right um, past the die ($die_width um); moved west"
  set group_left [expr {$die_width - $core_margin_x - $pin_group_width}]
}
set step [expr {$pin_group_width / ([llength $order] - 1)}]

set index 0
foreach port $order {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set x [snap [expr {$group_left + $index * $step}] $site_width]
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list 0.2 $pin_depth]
  incr index
}
puts [format "pins: %d on the north edge from x = %.2f to %.2f um" [llength $order] $group_left \
  [expr {$group_left + $pin_group_width}]]
