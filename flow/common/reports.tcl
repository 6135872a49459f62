# Reports shared by the layout stages of every level

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Largest fan-outs, clock nets apart, and the nets driven by registers whose
# names match a pattern
proc report_fanouts {count copies} {
  set clocks {}
  set data {}
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set driver [net_driver $net]
    set source [expr {$driver eq "" ? "port" : [$driver getName]}]
    set entry [list $fanout [$net getName] $source]
    if {($source eq "port" && [$net getName] eq "clk") || ($driver ne "" && [string match *gcp* [[$driver getMaster] getName]])} {
      lappend clocks $entry
    } else {
      lappend data $entry
    }
    if {[string match $copies $source]} {
      lappend groups $entry
    }
  }
  set last [expr {$count - 1}]
  puts "clock nets (the tree is built later)"
  foreach entry [lrange [lsort -integer -decreasing -index 0 $clocks] 0 $last] {
    puts [format "%6d  %-40s %s" {*}$entry]
  }
  puts "\ndata nets"
  foreach entry [lrange [lsort -integer -decreasing -index 0 $data] 0 $last] {
    puts [format "%6d  %-40s %s" {*}$entry]
  }
  puts "\nnets driven by $copies"
  foreach entry [lsort -index 2 $groups] {
    puts [format "%6d  %-40s %s" {*}$entry]
  }
}
