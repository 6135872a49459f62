# Repairs shared by the top's placement, tree and route stages

# Design rules with the test pins free
#
# The flow's SDC holds scan_en and test_mode at 0, so no slew reaches their
# trees and repair_design passes over them, while sign-off judges slew in
# every mode. A buf_1 of the scan enable tree then drove 1.3 mm of wire to
# two of the sample writer's clock gates at 2.59 ns against 2.51 ns. The
# case analysis comes off for this repair alone.
proc repair_design_test_pins_free {} {
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 $test_pins
}

# Clock nets over the fan-out limit
#
# The tree builder left two nets that drive a clock gate beside eight
# buffers, one over the Liberty's limit of 8. Such a driver gets a twin on
# its own input net, which takes the loads east of the middle, so no load
# gets a stage more.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set twins 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {[llength $loads] <= $limit || $driver eq "" || [llength [$net getBTerms]]} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
        error "split_clock_fanout: [$net getName] has [llength $loads] loads behind [$master getName] [$cell getName]"
      }
      set placed {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend placed [list $iterm $x]
      }
      set placed [lsort -integer -index 1 $placed]
      set twin [odb::dbInst_create $block $master "[$cell getName]_twin"]
      set branch [odb::dbNet_create $block "[$net getName]_twin"]
      $branch setSigType CLOCK
      [$twin findITerm A] connect [[$cell findITerm A] getNet]
      [$twin findITerm [[$driver getMTerm] getName]] connect $branch
      foreach entry [lrange $placed [expr {[llength $placed] / 2}] end] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lassign [$cell getLocation] x y
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      incr split
    }
    incr twins $split
    if {$split == 0} {
      break
    }
  }
  puts "clock fan-out: $twins drivers twinned for nets over $limit loads"
  return $twins
}
