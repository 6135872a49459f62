# Shared set-up of every layout stage: settings, kit and stage databases

source $::env(CONFIG)

set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# A stage starts from the database of the one before it
proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc report_to {name script} {
  set path $::reports_dir/$name.rpt
  tee -file $path [list uplevel #0 $script]
  puts "report: $path"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}
