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

# Keep-out: no cells, and no wires below TopMetal1
lassign [lmap value $keepout {dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Rows that reach into the keep-out end at its west edge, so that no rail
# is drawn there
set site_dbu [dbu $site_width]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keep_x0 - $row_x) / $site_dbu}]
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
