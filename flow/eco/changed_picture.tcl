# Picture of the ECO's layout with its added, resized and moved cells
# highlighted, and a second one of the area around the cells whose names
# match DETAIL_PATTERNS
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set image $::env(IMAGE_FILE)
set detail $::env(DETAIL_FILE)
file delete -force $image $detail
save_image [file rootname $image]_warmup.png
file delete -force [file rootname $image]_warmup.png

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Changed cells, and the box around them
set block [ord::get_db_block]
set file [open $::env(CHANGED_CELLS)]
set box ""
set count 0
set detail_cells {}
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+) (.+)$} $line -> kind name] || $kind ni {added resized moved}} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list "\\" ""] $name]]
  }
  if {$inst eq "NULL"} {
    error "changed cell $name is not in the layout"
  }
  gui::highlight_inst [$inst getName] 0
  incr count
  set plain [string map [list "\\" ""] [$inst getName]]
  set in_detail 0
  foreach pattern $::env(DETAIL_PATTERNS) {
    if {[string match $pattern $plain]} {
      set in_detail 1
    }
  }
  if {!$in_detail} {
    continue
  }
  lappend detail_cells $inst
}
close $file

# The detail is the box of those cells within 150 um of their median, as a
# few of them sit far off beside their fan-in
set xs [lsort -integer [lmap inst $detail_cells {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}}]]
set ys [lsort -integer [lmap inst $detail_cells {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}}]]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set reach [expr {150 * [$block getDbUnitsPerMicron]}]
foreach inst $detail_cells {
  set bbox [$inst getBBox]
  if {abs([$bbox xMin] - $middle_x) > $reach || abs([$bbox yMin] - $middle_y) > $reach} {
    continue
  }
  if {$box eq ""} {
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
}
if {$count == 0 || $detail_cells eq ""} {
  error "no changed cells, or none in the detail, in $::env(CHANGED_CELLS)"
}
puts "picture: $count changed cells highlighted"

set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value * $scale}}]
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1000.0}] $image

# The detail keeps 30 um around the changed cells
lassign [lmap value $box {expr {$value * $scale}}] x0 y0 x1 y1
set area [list [expr {$x0 - 30}] [expr {$y0 - 30}] [expr {$x1 + 30}] [expr {$y1 + 30}]]
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1000.0}] $detail

foreach path [list $image $detail] {
  if {![file exists $path]} {
    error "no picture written to $path"
  }
}
