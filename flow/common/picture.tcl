# Picture of a stage's layout from its DEF: cells, macros and pins, without the grid
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set image $::env(IMAGE_FILE)
file delete -force $image

# The first image of a session is never written offscreen, so one is made
# and dropped before the real one.
save_image [file rootname $image]_warmup.png
file delete -force [file rootname $image]_warmup.png

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
set scale [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value * $scale}}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / double($width)}] $image

if {![file exists $image]} {
  error "no picture written to $image"
}
