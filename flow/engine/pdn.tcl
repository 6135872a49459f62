# srch_engine power grid: Metal1 rails, TopMetal1 straps and pins, Metal5 across the banks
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

# Cell rows
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Energy banks: their supplies run upright on Metal4, so Metal5 straps cross
# them and meet the TopMetal1 straps above
define_pdn_grid -name banks -macro -cells $::env(MACROS) -halo [list $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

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
