# srch_engine clock, ports and margins, for every mode and view
#
# Set before sourcing: period, scan and test (the values of scan_en and
# test_mode), input_max, input_min, output_max, output_min, drivers (1 to
# drive the ports with sg13g2_buf_4).

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode: scan_en and test_mode are static pins, held by the mode's value.
# test_mode bypasses the reset synchronizer in shift and capture.
set_case_analysis $scan [get_ports scan_en]
set_case_analysis $test [get_ports test_mode]

# Drivers and loads
if {$drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
#
# Every engine port is registered at its pin, and the top drives and takes
# each one from a register in the crossbar band about 0.5 mm away. Of the
# 8.0 ns period the top keeps 5.0 ns for its register, buffers and the wire
# (input and output delay 5.0 ns max), and after 0.25 ns of setup
# uncertainty the engine keeps 2.75 ns for its port buffer, its own wire and
# the register at the pin. The 0.3 ns minimum is the least delay of the
# top's part of each path: its register's clock-to-output ahead of an input,
# its wire and port buffer behind an output. In scan shift the period is
# 40 ns and the top takes 16 ns each way, with no minimum. Budgets count from
# the mean clock arrival at the engine's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {smp_* cmd_* pk_* scan_* test_mode}]
set data_outputs [all_outputs]
set_input_delay {*}$outside -max $input_max $data_inputs
set_input_delay {*}$outside -min $input_min $data_inputs
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min $output_min $data_outputs

# Reset
#
# rst_n is asserted asynchronously and released by the top's synchronizer,
# so it has no clocked budget. Bound its wire and buffer tree to half a
# period so that it reaches every clear pin early in a cycle (all flip-flops
# in shift and capture, where test_mode bypasses the synchronizer).
set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_n]
# The release is synchronized inside, and in the test modes the tester
# changes a reset only in a cycle in which no clock pulses, so no hold
# check applies to rst_n
set_false_path -hold -from [get_ports rst_n]
