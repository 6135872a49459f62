# Extraction at each corner, spread from one nominal run

# The kit gives one set of nominal rules. Sign-off spreads them by
# rc_spread, capacitance up at the slow corner and down at the fast one, by
# the unit of the parasitics file. We do the same here, so that the flow's
# last slack is judged on sign-off's terms. The typical corner keeps the
# nominal file.
set rc_spread 0.12

proc write_corner_spef {nominal corner scale} {
  set input [open $nominal]
  set text [read $input]
  close $input
  if {![regexp -lineanchor {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $text line unit suffix]} {
    error "no *C_UNIT line in $nominal"
  }
  set scaled [format "*C_UNIT %.6g %s" [expr {$unit * $scale}] $suffix]
  set start [string first $line $text]
  set text [string replace $text $start [expr {$start + [string length $line] - 1}] $scaled]
  set path [file rootname $nominal]_$corner.spef
  set output [open $path w]
  puts -nonewline $output $text
  close $output
  puts "extract: $path, capacitance unit $scaled"
  return $path
}

# Resistance of each cut layer in a technology LEF, in ohms a cut
proc lef_cut_resistances {lef} {
  set input [open $lef]
  set lines [split [read $input] \n]
  close $input
  set values {}
  set block ""
  set layer ""
  set cut 0
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} [lindex [split $line #] 0]]
    set key [lindex $words 0]
    if {$block eq "" && $key in {PROPERTYDEFINITIONS UNITS}} {
      set block $key
      set layer ""
    } elseif {$block eq "" && $key in {LAYER VIA VIARULE NONDEFAULTRULE SITE MACRO}} {
      set block [lindex $words 1]
      set layer [expr {$key eq "LAYER" ? $block : ""}]
      set cut 0
    } elseif {$key eq "END" && [lindex $words 1] eq $block} {
      set block ""
    } elseif {$layer ne "" && $key eq "TYPE"} {
      set cut [expr {[lindex $words 1] eq "CUT"}]
    } elseif {$layer ne "" && $cut && $key eq "RESISTANCE" && [llength $words] == 2} {
      dict set values $layer [lindex $words 1]
    }
  }
  if {![dict size $values]} {
    error "no cut layer resistance in $lef"
  }
  return $values
}

# The platform's wire values give each via a tenth of the LEF's resistance
# (2 ohms against 20 from Via1 to Via4), and set_layer_rc -via writes them
# into the database's cut layers, which the extraction reads because the
# rules hold no vias. Where a level's settings ask for it (extraction_vias
# lef), the cut layers take the LEF's values for the extraction, as in
# sign-off's, and get the estimates' back after it. Every final extraction
# does so, since the views, the hand-off parasitics and the own checks read
# it. The frozen and kit-updated levels' layout stages keep the platform's
# values, so that their databases build as they were.
set extraction_tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef

proc extract_with_lef_vias {rules} {
  if {![info exists ::extraction_vias] || $::extraction_vias ne "lef"} {
    extract_parasitics -ext_model_file $rules
    return
  }
  set tech [ord::get_db_tech]
  set kept {}
  dict for {name ohms} [lef_cut_resistances $::extraction_tech_lef] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "cut layer $name of $::extraction_tech_lef not in the database"
    }
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  puts "extract: cut layers at the resistance of [file tail $::extraction_tech_lef], [dict size $kept] layers"
  extract_parasitics -ext_model_file $rules
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
}

# Writes PREFIX.spef (nominal), PREFIX_slow.spef and PREFIX_fast.spef
proc extract_corners {rules prefix} {
  extract_with_lef_vias $rules
  write_spef $prefix.spef
  write_corner_spef $prefix.spef slow [expr {1.0 + $::rc_spread}]
  write_corner_spef $prefix.spef fast [expr {1.0 - $::rc_spread}]
}

# The final extraction of a level, with the LEF's via resistance whatever
# its layout stages used
proc extract_final_corners {rules prefix} {
  set kept [expr {[info exists ::extraction_vias] ? $::extraction_vias : ""}]
  set ::extraction_vias lef
  extract_corners $rules $prefix
  set ::extraction_vias $kept
}

# Both corners' libraries, for a session that is to report both
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc read_corner_spefs {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Wire estimates with the same spread, each corner its own capacitance
proc spread_wire_rc {setrc} {
  set input [open $setrc]
  set lines [split [read $input] \n]
  close $input
  set count 0
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      continue
    }
    foreach {corner scale} [list slow [expr {1.0 + $::rc_spread}] fast [expr {1.0 - $::rc_spread}]] {
      set words {}
      set index 0
      set arguments [regexp -all -inline {\S+} $arguments]
      while {$index < [llength $arguments]} {
        set word [lindex $arguments $index]
        if {$word eq "-capacitance"} {
          incr index
          lappend words -capacitance [expr {[lindex $arguments $index] * $scale}]
        } else {
          lappend words $word
        }
        incr index
      }
      $command -corner $corner {*}$words
    }
    incr count
  }
  if {$count == 0} {
    error "no wire values in $setrc"
  }
  puts "extract: $count wire values from $setrc spread by $::rc_spread at each corner"
}
