# Netlist of a stage database without its fillers, and the estimated
# parasitics of a level that is not routed yet
read_db $::env(ODB_FILE)
set fillers {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [$master getName]
  }
}
write_verilog -remove_cells $fillers $::env(NETLIST_FILE)

if {[info exists ::env(SPEF_FILE)]} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
}
