# srch_engine layout settings by stage, 137.5 MHz grade

## Floorplan

# Core frozen with the RTL, which then held cells, scan twins and macros at
# 62% (1.6:1); a later netlist may fill at most this share of it
set core_width 1146.72
set core_height 718.20
set core_utilization_max 0.63
set core_margin_x 4.8
set core_margin_y 7.56
set site CoreSite
set row_height 3.78
set site_width 0.48

# Energy banks along the south edge, pins facing north
set macro_orient MX
set macro_halo 10.0
set macro_channel 40.0

# One pin group on the north edge, centred 380 um from the east edge. The
# top mirrors engines 1 and 3, so a row's two groups lie 2 * 380 + 40 um
# apart, which leaves one 685.49 um bank between two 100 um gaps under them.
set pin_group_width 300.0
set pin_group_inset 380.0
set pin_layers {Metal2 Metal4}
set pin_depth 0.8

# Every flip-flop becomes its scan twin, which the outline counts already
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

## Scan

set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Four chains on clk, the engine's only clock
set scan_chains {0 clk 1 clk 2 clk 3 clk}

# Cells that a clock passes on its way from the port, with their clock input
set scan_clock_cells {sg13g2_buf_* A sg13g2_inv_* A sg13g2_slgcp_* CLK sg13g2_lgcp_* CLK}

# No chain ends on these, whose output would then reach scan_out
set scan_first_stages {u_*sync*.stage1*}

set scan_tie_cells sg13g2_tie*
set scan_out_buffer sg13g2_buf_4

# scan_in enters through a buffer at its pin; hold in shift, which has no
# minimum input delay, is repaired by the stage after the clock tree
set scan_in_buffer sg13g2_buf_4

## Grid

set rail_width 0.44
set strap_width 2.2
set strap_pitch 50.16
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 10.08

## Placement

# Signals stay below the grid, which starts at Metal5
set signal_layers Metal2-Metal4
set clock_layers Metal2-Metal4
set layer_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.25}

set place_density 0.72
set setup_margin 0.0
set fanout_report_count 12

## Clock tree

# Liberty's fanout limit of 8 holds on the clock nets too
set cts_cluster_size 8

# The tree is built to 0.12 ns, because the routed tree of the grade's first
# layout spread 6 ps past a bound of 0.15 ns on the extraction. The check
# holds it to the specification's 0.15 ns.
set cts_max_skew 0.12
set clock_skew_target 0.15

# Leaf buffers drive at most eight clock pins within a cluster, which a
# buf_2 does inside the skew bound for less power than the default buf_4
# (buf_1 misses the bound)
set cts_leaf_buffer sg13g2_buf_2

# Hold repair keeps 0.1 ns in hand, because the banks' data and address
# inputs, which need about 1 ns of hold, lose some of it to routing
set hold_margin 0.1

## Routing

# Signals and clocks end on Metal4, below the grid
set route_layers Metal2-Metal4
set route_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.25}

# Hold in hand after routing, for the kit update's wire change and the
# delay gate it bans
set route_hold_margin 0.1

# Extraction with the technology LEF's via resistance, as at the top
set extraction_vias lef

## Final

# Plain fillers only, because the decap cells break rule M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
