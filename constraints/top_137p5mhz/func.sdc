# srch_top functional mode, 137.5 MHz grade. shift.sdc and capture.sdc of
# this grade set test_sdc_mode to their mode and read this file.
if {![info exists test_sdc_mode]} {
  set test_sdc_mode none
}
set test_clocks [expr {$test_sdc_mode ne "none"}]
set shift_mode [expr {$test_sdc_mode eq "shift"}]

# Clocks
#
# axi_clk is core_clk divided by two outside the block, with rising edges
# aligned at our pins, so the two are timed together and their paths are
# ordinary synchronous paths. smp_clk is asynchronous to both, and its only
# crossings are bounded below. In scan shift and capture every clock runs at
# 25 MHz.
if {$test_clocks} {
  set core_period 40.0
  set axi_period 40.0
  set smp_period 40.0
} else {
  set core_period 7.272
  set axi_period 14.544
  set smp_period 101.725
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The divider's output reaches its pin up to 150 ps before or after core_clk
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup 0.40 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.20 -from [get_clocks $from] -to [get_clocks $to]
}

# Mode: scan_en and test_mode are static pins, held at the mode's value.
# Capture has test_mode high and scan_en low.
set_case_analysis $shift_mode [get_ports scan_en]
set_case_analysis $test_clocks [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set smp_outside [at_mean_arrival smp_clk]

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set result_outputs [get_ports {res_data* res_valid}]
set result_inputs [get_ports res_ready]
set sample_inputs [get_ports {smp_data* smp_valid smp_pn_roll}]

# Scan ports: chains 0 to 17 shift on core_clk, 18 on axi_clk, 19 on smp_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set axi_scan_in [get_ports {scan_in[18]}]
set axi_scan_out [get_ports {scan_out[18]}]
set smp_scan_in [get_ports {scan_in[19]}]
set smp_scan_out [get_ports {scan_out[19]}]

if {$test_clocks} {
  foreach {outside inputs outputs} [list \
    $core_outside [concat $result_inputs $core_scan_in] [concat $result_outputs $core_scan_out] \
    $axi_outside [concat $axi_inputs $axi_scan_in] [concat $axi_outputs $axi_scan_out] \
    $smp_outside [concat $sample_inputs $smp_scan_in] $smp_scan_out] {
    set_input_delay {*}$outside -max 16.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 16.0 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
} else {
  set_input_delay {*}$axi_outside -max 7.2 $axi_inputs
  set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
  set_output_delay {*}$axi_outside -max 7.2 $axi_outputs
  set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
  set_output_delay {*}$core_outside -max 3.2 $result_outputs
  set_output_delay {*}$core_outside -min 0.0 $result_outputs
  set_input_delay {*}$core_outside -max 3.6 $result_inputs
  set_input_delay {*}$core_outside -min 0.0 $result_inputs
  set_input_delay {*}$smp_outside -max 45.0 $sample_inputs
  set_input_delay {*}$smp_outside -min 0.0 $sample_inputs

  # The scan ports only shift in the other mode. Here they keep a quarter of
  # their clock's period outside, which leaves an engine's scan pins, whose
  # own budget takes 2.272 ns of the core period, room for the wire to the
  # south-east corner.
  foreach {outside period inputs outputs} [list $core_outside $core_period $core_scan_in $core_scan_out \
    $axi_outside $axi_period $axi_scan_in $axi_scan_out $smp_outside $smp_period $smp_scan_in $smp_scan_out] {
    set_input_delay {*}$outside -max [expr {$period / 4}] $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max [expr {$period / 4}] $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# Resets
#
# Each reset is asserted asynchronously and released through a two-stage
# synchronizer in its domain, so it has no clocked budget. Its buffer tree is
# bounded so that a release reaches both stages of every synchronizer within
# one core period. In shift and capture, where test_mode takes the reset
# past the synchronizers to every clear pin, the bound is the 16 ns that
# every port has in those modes, well inside the 40 ns tester period. No
# hold check applies: outside the test modes the input is asynchronous, and
# in them the tester changes a reset only in a cycle in which no clock
# pulses.
set core_bound 7.272
set reset_ports [get_ports {core_rst_n axi_rst_n smp_rst_n}]
# Each port is referred to its own clock, so that the paths into the clear
# synchronizers' first stages, whose D the core and AXI resets drive, are
# timed by the bound below instead of being left without a constraint
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
set_input_delay 0.0 -clock smp_clk [get_ports smp_rst_n]
set_max_delay -ignore_clock_latency [expr {$test_clocks ? 16.0 : $core_bound}] -from $reset_ports
set_false_path -hold -from $reset_ports

# The sample FIFO is held in reset while the other side's reset is active:
# the core reset clears the write side's synchronizer and the sample reset
# the read side's. Both stages take the clear, and both are bounded by the
# core period.
set core_to_write_reset [get_pins {u_smp_fifo.u_wr_reset_sync.stage1*/RESET_B u_smp_fifo.u_wr_reset_sync.stage2*/RESET_B}]
set_max_delay -ignore_clock_latency $core_bound -from [get_pins u_core_reset_sync.stage2*/CLK] -to $core_to_write_reset
set_false_path -hold -from [get_pins u_core_reset_sync.stage2*/CLK] -to $core_to_write_reset
set sample_to_read_reset [get_pins {u_smp_fifo.u_rd_reset_sync.stage1*/RESET_B u_smp_fifo.u_rd_reset_sync.stage2*/RESET_B}]
set_max_delay -ignore_clock_latency $core_bound -from [get_pins u_smp_reset_sync.stage2*/CLK] -to $sample_to_read_reset
set_false_path -hold -from [get_pins u_smp_reset_sync.stage2*/CLK] -to $sample_to_read_reset

# Sample FIFO
#
# The Gray write pointer crosses into core_clk through a two-stage
# synchronizer. One core period bounds the skew between its bits, so the
# read side never sees a pointer that was never written.
set write_pointer [get_pins u_smp_fifo.wr_gray*/CLK]
set write_pointer_sync [get_pins u_smp_fifo.u_wr_gray_sync.stage1*/D]
set_max_delay -ignore_clock_latency $core_bound -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync

# The Gray read pointer crosses into smp_clk the same way, with the same bound
set read_pointer [get_pins u_smp_fifo.rd_gray*/CLK]
set read_pointer_sync [get_pins u_smp_fifo.u_rd_gray_sync.stage1*/D]
set_max_delay -ignore_clock_latency $core_bound -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# A FIFO word is written on smp_clk and read on core_clk only after its
# pointer has passed the two-stage synchronizer, two core cycles at least,
# so one core period bounds the storage to the read register with a cycle
# to spare
set fifo_storage [get_pins u_smp_fifo.entries*/CLK]
set fifo_read [get_pins u_smp_fifo.rd_data*/D]
set_max_delay -ignore_clock_latency $core_bound -from $fifo_storage -to $fifo_read
set_false_path -hold -from $fifo_storage -to $fifo_read
