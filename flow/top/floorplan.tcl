# srch_top floorplan: die from the engine's abstract, macros, keep-out and pins
source flow/common/setup.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF for $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# A floorplan that breaks a rule is reported in full and then stops the stage
set faults {}
proc fault {message} {
  puts "floorplan: FAILS, $message"
  lappend ::faults $message
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

lassign [master_size $engine_master] engine_width engine_height
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $table_master] table_width table_height
puts [format "floorplan: engine %.2f x %.2f, bank %.2f x %.2f, table %.2f x %.2f" \
  $engine_width $engine_height $bank_width $bank_height $table_width $table_height]

# Engine port group, as drawn in the abstract (R0, port edge north)
set group_west 1e9
set group_east -1e9
foreach mterm [[[ord::get_db] findMaster $engine_master] getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set group_west [expr {min($group_west, [microns [$box xMin]])}]
      set group_east [expr {max($group_east, [microns [$box xMax]])}]
    }
  }
}
set group_centre [expr {($group_west + $group_east) / 2}]
set group_half [expr {($group_east - $group_west) / 2}]
puts [format "floorplan: port group %.2f to %.2f, centre %.2f = E/2 %+.2f" \
  $group_west $group_east $group_centre [expr {$group_centre - $engine_width / 2}]]

# Engine columns
#
# Engines 0 and 2 keep the abstract's x (MX, R0), engines 1 and 3 mirror it
# (R180, MY), so the two port groups of a row face each other across the
# channel.
set west_engine_x $core_margin_x
set east_engine_x [snap_down [expr {$west_engine_x + $engine_width + $engine_channel}] $site_width]
set group_1 [expr {$west_engine_x + $group_centre}]
set group_2 [expr {$east_engine_x + $engine_width - $group_centre}]
set engines_east [expr {$east_engine_x + $engine_width}]
puts [format "floorplan: port groups of a row at x = %.2f and %.2f, %.2f apart" \
  $group_1 $group_2 [expr {$group_2 - $group_1}]]

# Bank rows
#
# Each row is [bank][gap under group 1][bank][gap under group 2][bank][bank].
# The middle bank needs the groups at least a bank and a gap apart. Where
# they are closer, both gaps move out by the same amount, which is allowed
# while each gap still lies wholly under its group.
set spread [expr {$group_2 - $group_1}]
set needed [expr {$bank_width + $bank_gap}]
set shift [expr {max(0.0, ($needed - $spread) / 2)}]
set reach [expr {$group_half - $bank_gap / 2}]
set gap_1 [expr {$group_1 - $shift}]
set gap_2 [expr {$group_2 + $shift}]
puts [format "floorplan: the middle bank needs %.2f between the gap centres, the groups give %.2f" \
  $needed $spread]
if {$shift > $reach} {
  set best [expr {($engine_width + $engine_channel - $needed) / 2}]
  fault [format "the gaps must move %.2f from the group centres and may move %.2f;\
    a port group centred at E/2 %+.2f would centre them" $shift $reach $best]
} elseif {$shift > 0} {
  puts [format "floorplan: gaps moved %.2f off the group centres, within the %.2f that keeps them under the groups" \
    $shift $reach]
} else {
  puts "floorplan: gaps centred under the port groups"
}

# Snapping to sites only ever widens a gap
set bank_x [snap_down [expr {$gap_1 - $bank_gap / 2 - $bank_width}] $site_width]
lappend bank_x [snap_up [expr {max($gap_1 + $bank_gap / 2, ($gap_1 + $gap_2 - $bank_width) / 2)}] $site_width]
lappend bank_x [snap_up [expr {max($gap_2 + $bank_gap / 2, [lindex $bank_x 1] + $bank_width + $bank_gap)}] \
  $site_width]
lappend bank_x [snap_up [expr {[lindex $bank_x 2] + $bank_width + $bank_space}] $site_width]
set banks_east [expr {[lindex $bank_x 3] + $bank_width}]
if {[lindex $bank_x 0] < $core_margin_x} {
  fault [format "bank 0 would start at %.2f, west of the core" [lindex $bank_x 0]]
}
puts [format "floorplan: bank columns at x = %s, gaps %.2f and %.2f wide, row ends at %.2f" \
  [join [lmap x $bank_x {format %.2f $x}] ", "] \
  [expr {[lindex $bank_x 1] - [lindex $bank_x 0] - $bank_width}] \
  [expr {[lindex $bank_x 2] - [lindex $bank_x 1] - $bank_width}] $banks_east]

# Die
#
# The width is the largest of four needs: the bank rows with a gap at their
# east end for the band's wires to the east column, the engines with the
# east column, the keep-out beside engine 1, and the height of the stack at
# the set aspect. The stack is two engines, two bank rows with their spaces
# and the band.
set stack [expr {2 * $core_margin_y + 2 * $engine_height + 2 * $engine_bank_space + 2 * $bank_height + $band_height_min}]
set needs [dict create \
  banks [expr {$banks_east + $east_gap + $core_margin_x}] \
  engines [expr {$engines_east + $east_width + $core_margin_x}] \
  keepout [expr {($engines_east + $engine_channel) / (1 - $keepout_share / $die_aspect)}] \
  height [expr {$stack * $die_aspect}]]
puts [format "floorplan: row = gap 2 centre %.2f (m + 2E + C - p, p = E - %.2f) + G/2 %.2f + banks 4 and 6 %.2f + s %.2f\
  + east gap %.2f + m %.2f = %.2f" $gap_2 [expr {$engine_width - $group_centre}] [expr {$bank_gap / 2}] \
  [expr {2 * $bank_width}] [expr {[lindex $bank_x 3] - [lindex $bank_x 2] - $bank_width}] $east_gap $core_margin_x \
  [dict get $needs banks]]
set die_width 0
dict for {need width} $needs {
  puts [format "floorplan: width for the %s %.2f" $need $width]
  if {$width > $die_width} {
    set die_width $width
    set binding $need
  }
}
set core_width [snap_up [expr {$die_width - 2 * $core_margin_x}] $site_width]
set core_height [snap_up [expr {($core_width + 2 * $core_margin_x) / $die_aspect - 2 * $core_margin_y}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_area [expr {$die_width * $die_height}]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2, aspect %.3f, set by the %s" \
  $die_width $die_height [expr {$die_area / 1e6}] [expr {$die_width / $die_height}] $binding]
if {$die_area > $die_area_max} {
  fault [format "the die exceeds %.1f mm2" [expr {$die_area_max / 1e6}]]
}

# East gap
#
# The row's spare width goes into one gap between banks 4 and 6, beside the
# east column, where the column's wires to the band cross the bank rows.
# Split into a space between the banks and a gap at the core's east edge,
# it was two narrow channels 700 um apart, and both overflowed. Banks 0 to
# 4 move west to the core's edge as far as the port groups allow, and bank
# 6 stands a little way from the core's east edge, where the wires between
# the two halves of the east column run.
set row_shift [expr {min([lindex $bank_x 0] - $core_margin_x, $reach - $shift)}]
set row_shift [snap_down $row_shift $site_width]
set bank_x [lreplace $bank_x 0 2 {*}[lmap x [lrange $bank_x 0 2] {expr {$x - $row_shift}}]]
set core_east [expr {$die_width - $core_margin_x}]
lset bank_x 3 [snap_down [expr {$core_east - $east_edge_gap - $bank_width}] $site_width]
set east_gap_width [expr {[lindex $bank_x 3] - [lindex $bank_x 2] - $bank_width}]
puts [format "floorplan: banks 0 to 4 moved %.2f west, bank 6 at %.2f, one east gap %.2f wide" \
  $row_shift [lindex $bank_x 3] $east_gap_width]
foreach left {0 1} group [list $group_1 $group_2] {
  set gap_west [expr {[lindex $bank_x $left] + $bank_width}]
  set gap_east [lindex $bank_x [expr {$left + 1}]]
  if {$gap_west < $group - $group_half || $gap_east > $group + $group_half} {
    fault [format "the gap from %.2f to %.2f is not wholly under its port group at %.2f" $gap_west $gap_east $group]
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
    [expr {$die_height - $core_margin_y}]]

# Tracks on the cells' grid: 0.48 um across the vertical layers and 0.42 um
# across the horizontal ones
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Rows of the stack, on the row grid
set south_engine_y $core_margin_y
set north_engine_y [expr {$core_margin_y + [snap_down [expr {$core_height - $engine_height}] $row_height]}]
# Snapping to rows only ever narrows the space between an engine and its bank row
set lower_bank_y [expr {$core_margin_y + [snap_down [expr {$engine_height + $engine_bank_space}] $row_height]}]
set upper_bank_y [expr {$core_margin_y + [snap_up \
  [expr {$north_engine_y - $core_margin_y - $engine_bank_space - $bank_height}] $row_height]}]
set band_bottom [expr {$lower_bank_y + $bank_height}]
set band_top $upper_bank_y
puts [format "floorplan: engines at y = %.2f and %.2f, banks at y = %.2f and %.2f, band %.2f to %.2f (%.2f high)" \
  $south_engine_y $north_engine_y $lower_bank_y $upper_bank_y $band_bottom $band_top \
  [expr {$band_top - $band_bottom}]]
puts [format "floorplan: band = height %.2f - 2m %.2f - 2E %.2f - 2 spaces %.2f - 2 banks %.2f = %.2f (least %.2f)" \
  $die_height [expr {2 * $core_margin_y}] [expr {2 * $engine_height}] [expr {2 * $engine_bank_space}] \
  [expr {2 * $bank_height}] \
  [expr {$die_height - 2 * $core_margin_y - 2 * $engine_height - 2 * $engine_bank_space - 2 * $bank_height}] \
  $band_height_min]
if {$band_top - $band_bottom < $band_height_min} {
  fault "the band is lower than its least height"
}

# Keep-out for the process monitor, at the north-east corner of the die
set keepout_side [expr {$keepout_share * min($die_width, $die_height)}]
set keepout [list [expr {$die_width - $keepout_side}] [expr {$die_height - $keepout_side}] \
  $die_width $die_height]
puts [format "floorplan: keep-out %.2f um square from x = %.2f, y = %.2f" \
  $keepout_side [lindex $keepout 0] [lindex $keepout 1]]
if {[lindex $keepout 0] < $engines_east + $engine_channel} {
  fault "the keep-out reaches engine 1"
}
if {[lindex $keepout 1] < $upper_bank_y + $bank_height} {
  fault "the keep-out reaches the upper bank row"
}

# Places: {x y orientation} of each macro's lower-left corner as placed
set places [dict create]
set engine_x [dict create u_engine0 $west_engine_x u_engine1 $east_engine_x \
  u_engine2 $west_engine_x u_engine3 $east_engine_x]
set engine_y [dict create u_engine0 $north_engine_y u_engine1 $north_engine_y \
  u_engine2 $south_engine_y u_engine3 $south_engine_y]
dict for {inst orient} $engine_orient {
  dict set places $inst [list [dict get $engine_x $inst] [dict get $engine_y $inst] $orient]
}
foreach upper $upper_banks lower $lower_banks x $bank_x {
  dict set places $upper [list $x $upper_bank_y $upper_bank_orient]
  dict set places $lower [list $x $lower_bank_y $lower_bank_orient]
}
set table_x [expr {$core_margin_x + [snap_down [expr {$die_width - 2 * $core_margin_x - $table_width}] $site_width]}]
set table_y [expr {$core_margin_y + [snap_down \
  [expr {[lindex $keepout 1] - $table_space - $table_height - $core_margin_y}] $row_height]}]
dict set places $set_table [list $table_x $table_y $set_table_orient]
# The result list stands well below the lower east gap, whose wires turn
# west and east into the south-east column there
set list_y [expr {$core_margin_y + [snap_down \
  [expr {$lower_bank_y - $list_space - $table_height - $core_margin_y}] $row_height]}]
dict set places $result_list [list $table_x $list_y $result_list_orient]

source flow/top/macros.tcl
source flow/top/pins.tcl

report_to 2_floorplan_outline {
  puts [format "engine %.2f x %.2f um, port group %.2f to %.2f (centre E/2 %+.2f)" $engine_width \
    $engine_height $group_west $group_east [expr {$group_centre - $engine_width / 2}]]
  puts [format "port groups of a row at x = %.2f and %.2f; gap centres at %.2f and %.2f (moved %.2f, limit %.2f)" \
    $group_1 $group_2 $gap_1 $gap_2 $shift $reach]
  puts [format "die %.2f x %.2f um (%.3f mm2, aspect %.3f), set by the %s" $die_width $die_height \
    [expr {$die_area / 1e6}] [expr {$die_width / $die_height}] $binding]
  puts [format "band %.2f to %.2f um, %.2f high" $band_bottom $band_top [expr {$band_top - $band_bottom}]]
  puts [format "keep-out %.2f um square at %.2f %.2f" $keepout_side [lindex $keepout 0] [lindex $keepout 1]]
  dict for {inst place} $places {
    puts [format "macro %-20s %9.2f %9.2f %s" $inst {*}$place]
  }
  report_design_area
}

if {[llength $faults]} {
  error "floorplan: [llength $faults] rules broken, first: [lindex $faults 0]"
}
write_db $build_dir/2_floorplan.odb
