# peak_sort synthesized alone for the survivor count ECO

create_clock -name core_clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Its inputs come from registers of the scheduler, the band and res_stream,
# and its outputs go to registers of the same units, so each side keeps a
# quarter of the period for the wires between units
set module_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n scan_en}]]
set_input_delay 2.0 -clock core_clk $module_inputs
set_output_delay 2.0 -clock core_clk [all_outputs]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $module_inputs
set_load 0.02 [all_outputs]
