# srch_top pins: sample port on the west edge at the band, the rest on the south edge under the south-east region
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc ordered_ports {patterns ports} {
  set order {}
  foreach pattern $patterns {
    foreach port [lsort -command bit_order [lsearch -all -inline -glob $ports $pattern]] {
      if {$port ni $order} {
        lappend order $port
      }
    }
  }
  return $order
}

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set west [ordered_ports $west_pins $ports]
set south [ordered_ports $south_pins $ports]
foreach port $ports {
  if {$port ni $west && $port ni $south} {
    error "pin $port has no edge"
  }
}

# West edge, spread over the band's height
set step [expr {($band_top - $band_bottom) / [llength $west]}]
set index 0
foreach port $west {
  set y [snap [expr {$band_bottom + ($index + 0.5) * $step}] 0.42]
  place_pin -pin_name $port -layer $pin_layer_hor -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.2]
  incr index
}
puts [format "pins: %d on the west edge from y = %.2f to %.2f um" [llength $west] $band_bottom $band_top]

# South edge, under the south-east region
set south_west [expr {$engines_east + $engine_channel}]
set south_east [expr {$die_width - $core_margin_x}]
set step [expr {($south_east - $south_west) / [llength $south]}]
set index 0
foreach port $south {
  set layer [lindex $pin_layers_ver [expr {$index % [llength $pin_layers_ver]}]]
  set x [snap [expr {$south_west + ($index + 0.5) * $step}] $site_width]
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.2 $pin_depth]
  incr index
}
puts [format "pins: %d on the south edge from x = %.2f to %.2f um, %.2f um apart" [llength $south] \
  $south_west $south_east $step]
