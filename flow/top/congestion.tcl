# srch_top global route of the placed top, for its congestion by area
source flow/common/setup.tcl
load_stage 3_place
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set markers $reports_dir/3_congestion_markers.rpt
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $markers -verbose

# Areas of the floorplan, from the macros as placed
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}
set core_box [$block getCoreArea]
lassign [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {microns $value}] \
  core_x0 core_y0 core_x1 core_y1
set areas [dict create]
foreach row {upper lower} {
  set banks [lsort -real -index 0 [lmap name [set ${row}_banks] {box_of $name}]]
  set index 1
  foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    if {[lindex $right 0] - [lindex $left 2] > $bank_space + 1} {
      dict set areas "$row gap $index" [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
      incr index
    } else {
      dict set areas "$row banks 4-6 space" [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
    }
  }
  set last [lindex $banks end]
  if {$core_x1 > [lindex $last 2] + 1} {
    dict set areas "$row east edge" [list [lindex $last 2] [lindex $last 1] $core_x1 [lindex $last 3]]
  }
  dict set areas "$row banks" [list [lindex [lindex $banks 0] 0] [lindex $last 1] [lindex $last 2] [lindex $last 3]]
}
set upper [box_of [lindex $upper_banks 0]]
set lower [box_of [lindex $lower_banks 0]]
dict set areas band [list $core_x0 [lindex $lower 3] $core_x1 [lindex $upper 1]]
set north [box_of u_engine0]
set south [box_of u_engine2]
set east_engine [box_of u_engine1]
dict set areas "north space" [list $core_x0 [lindex $upper 3] [lindex $east_engine 2] [lindex $north 1]]
dict set areas "south space" [list $core_x0 [lindex $south 3] [lindex $east_engine 2] [lindex $lower 1]]
dict set areas "north channel" [list [lindex $north 2] [lindex $north 1] [lindex $east_engine 0] [lindex $north 3]]
dict set areas "south channel" [list [lindex $south 2] [lindex $south 1] [lindex $east_engine 0] [lindex $south 3]]
dict set areas "north-east column" [list [lindex $east_engine 2] [lindex $upper 3] $core_x1 $core_y1]
dict set areas "south-east column" [list [lindex $east_engine 2] $core_y0 $core_x1 [lindex $lower 1]]

# Overflow of each marker, summed by area and direction. A marker gives its
# direction, then "congestion:N" and its "bbox = (x0, y0) - (x1, y1)". The
# router writes at most 10,000 markers of each direction, the worst first.
set totals [dict create]
set overflow 0
set direction unknown
set stream [open $markers]
while {[gets $stream line] >= 0} {
  if {[regexp {violation type: (\w+)} $line -> direction]} {
    continue
  }
  if {[regexp {congestion:\s*(\d+)} $line -> overflow]} {
    continue
  }
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set where elsewhere
  dict for {name box} $areas {
    lassign $box ax0 ay0 ax1 ay1
    if {$x >= $ax0 && $x <= $ax1 && $y >= $ay0 && $y <= $ay1} {
      set where $name
      break
    }
  }
  dict incr totals "$where,$direction" $overflow
  set overflow 0
}
close $stream

report_to 3_congestion {
  dict for {name box} $areas {
    puts [format "area %-20s %8.2f %8.2f %8.2f %8.2f" $name {*}$box]
  }
  puts ""
  if {[dict size $totals] == 0} {
    puts "no overflow in any area"
  }
  foreach key [lsort [dict keys $totals]] {
    lassign [split $key ,] where direction
    puts [format "overflow %-26s %-10s %6d" $where $direction [dict get $totals $key]]
  }
}
