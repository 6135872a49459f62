# srch_top power grid: TopMetal1 and TopMetal2, Metal5 across the SRAMs, TopMetal2 onto each engine's TopMetal1 pins
source flow/common/setup.tcl
read_libraries
read_db $build_dir/2_1_scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and the top straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their supplies run upright on Metal4, so Metal5 straps cross them
# and meet the TopMetal1 straps above
define_pdn_grid -name srams -macro -cells [list $bank_master $table_master] \
  -halo [list $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# Engines: their own grid ends in TopMetal1 pins, which the top's TopMetal2
# straps reach by vias alone
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

pdngen

report_to 2_2_pdn {
  foreach net {VDD VSS} {
    set wires 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      incr wires [llength [$swire getWires]]
    }
    puts "$net: $wires grid shapes"
  }
}

write_db $build_dir/2_2_pdn.odb
