# srch_top macros, rows and keep-out; sourced by floorplan.tcl with $places and $keepout set
set block [ord::get_db_block]

dict for {name place} $places {
  lassign $place x y orient
  if {[$block findInst $name] eq "NULL"} {
    error "no macro $name in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
foreach inst [block_macros] {
  if {![dict exists $places [$inst getName]]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row right above a 256x32 table puts its n-well 1.79 um from the table's
# own n-well, under the 1.8 um that NW.b1 asks between wells of different
# nets, so no cell stands within the wider halo above or below a table
foreach name [list $set_table $result_list] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - [dbu $macro_halo]}]
  set x1 [expr {[$box xMax] + [dbu $macro_halo]}]
  odb::dbBlockage_create $block $x0 [$box yMax] $x1 [expr {[$box yMax] + [dbu $table_halo_y]}]
  odb::dbBlockage_create $block $x0 [expr {[$box yMin] - [dbu $table_halo_y]}] $x1 [$box yMin]
}

# Keep-out: no cells, and no wires below TopMetal1
lassign [lmap value $keepout {dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Rows that reach into the keep-out, or come nearer than the clearance, end
# that far west of it. The rails' via stacks under the nearest TopMetal1
# strap are wider than the rail and would otherwise reach into it.
set site_dbu [dbu $site_width]
set row_end [expr {$keep_x0 - [dbu $keepout_clearance]}]
set row_top [expr {$keep_y0 - [dbu $keepout_clearance]}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top || [$box xMax] <= $row_end} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($row_end - $row_x) / $site_dbu}]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites $site_dbu
  }
  incr cut
}
puts "floorplan: $cut rows cut at the keep-out"

# Wiring channels, kept free of cells: the channel between the engines of a
# row, the space between each engine row and its bank row and the gaps
# between banks. The engines' port nets and the band's wires to the
# east column have no other way past the banks.
proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_box [$block getCoreArea]
set channels {}
foreach {west east} {u_engine0 u_engine1 u_engine2 u_engine3} {
  lassign [inst_box $west] west_x0 west_y0 west_x1 west_y1
  lassign [inst_box $east] east_x0 east_y0 east_x1 east_y1
  lappend channels [list $west_x1 $west_y0 $east_x0 $west_y1]
}
lassign [inst_box u_engine1] - north_y0 engines_x1 -
lassign [inst_box u_engine3] - - - south_y1

# The space beside the banks stays free a little past the engines' east
# corners too, and so does the foot of the channel east of each engine.
# Cells that stood 2.4 um from engine 1's corner, where the east column's
# wires turn into this space, left the ECO's router one violation there on
# every seed.
set corner [dbu $engine_corner_clearance]
set channels_x1 [expr {$engines_x1 + $corner}]
lappend channels [list $engines_x1 $north_y0 $channels_x1 [expr {$north_y0 + $corner}]]
lappend channels [list $engines_x1 [expr {$south_y1 - $corner}] $channels_x1 $south_y1]
foreach row {upper lower} {
  set boxes [lsort -integer -index 0 [lmap name [set ${row}_banks] {inst_box $name}]]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend channels [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
  }
  set last [lindex $boxes end]
  if {[$core_box xMax] > [lindex $last 2]} {
    lappend channels [list [lindex $last 2] [lindex $last 1] [$core_box xMax] [lindex $last 3]]
  }
  # The space between the engine row and the bank row is kept free except
  # for a strip of rows along each port group, where the antenna diodes of
  # the engines' pins stand next to their pins
  if {$row eq "upper"} {
    set space_y0 [lindex $last 3]
    set space_y1 $north_y0
    set strip_y0 [expr {$space_y1 - [dbu $pin_strip_depth]}]
    set strip_y1 $space_y1
    set open_y0 $space_y0
    set open_y1 $strip_y0
  } else {
    set space_y0 $south_y1
    set space_y1 [lindex $last 1]
    set strip_y0 $space_y0
    set strip_y1 [expr {$space_y0 + [dbu $pin_strip_depth]}]
    set open_y0 $strip_y1
    set open_y1 $space_y1
  }
  lappend channels [list [$core_box xMin] $open_y0 $channels_x1 $open_y1]
  set x [$core_box xMin]
  foreach group [lsort -real [list $group_1 $group_2]] {
    set group_x0 [dbu [expr {$group - $group_half}]]
    set group_x1 [dbu [expr {$group + $group_half}]]
    lappend channels [list $x $strip_y0 $group_x0 $strip_y1]
    set x $group_x1
  }
  lappend channels [list $x $strip_y0 $channels_x1 $strip_y1]
}
foreach channel $channels {
  odb::dbBlockage_create $block {*}$channel
}
puts "floorplan: [llength $channels] wiring channels kept free of cells"
