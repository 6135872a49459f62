# srch_top layout settings by stage, 137.5 MHz grade. Lengths in um.

# Macros and their places
set engine_master srch_engine
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set engine_orient {u_engine0 MX u_engine1 R180 u_engine2 R0 u_engine3 MY}
set upper_banks {u_bank0.u_macro u_bank2.u_macro u_bank4.u_macro u_bank6.u_macro}
set lower_banks {u_bank1.u_macro u_bank3.u_macro u_bank5.u_macro u_bank7.u_macro}
set upper_bank_orient R0
set lower_bank_orient MX
set set_table u_set_table.u_macro
set set_table_orient R0
set result_list u_result_list.u_macro
set result_list_orient R0

# Floorplan
#
# The die follows from the engine's abstract: two rows of two engines, the
# two bank rows and the band between them, and an east column wide enough
# for the keep-out. Every figure below is a least value or a margin, and the
# band takes whatever height the aspect leaves. The bank gaps are wider than
# the 60 um of DR-7 because each carries an engine's 196 port nets on Metal2
# and Metal4 alone, and 60 um gaps overflowed at global route.
set die_aspect 1.4
set die_area_max 7.0e6
set core_margin_x 10.08
set core_margin_y 11.34
set site CoreSite
set site_width 0.48
set row_height 3.78
set engine_channel 40.0
# 50 um between an engine and its bank row: the east column's wires leave
# the east gap through this channel beside the engines' corners, and 40 um
# overflowed there at global route. It is no channel between partitions.
set engine_bank_space 50.0
# Cells kept this far east of the engines' east corners in that space
set engine_corner_clearance 20.0
set bank_gap 100.0
set bank_space 20.16
set east_gap 88.0
set east_edge_gap 60.0
set band_height_min 120.0
set east_width 450.0
set table_space 20.0
set list_space 150.0
set keepout_share 0.2
set keepout_clearance 5.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set macro_halo 2.0
set table_halo_y 4.0
# Four rows left along each engine port group for its pins' antenna diodes
set pin_strip_depth 15.12

# Pins
set pin_layers_ver {Metal2 Metal4}
set pin_layer_hor Metal3
set pin_depth 0.8
set west_pins {smp_clk smp_rst_n smp_valid smp_pn_roll smp_data*}
set south_pins {scan_en test_mode scan_in* scan_out* res_* core_clk core_rst_n axi_clk axi_rst_n s_axi_*}

# Routing layers: the top's signals stay below its grid
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
# Adjustments from the capacity that detailed routing reached: in the cell-free
# channels beside the east banks it filled 79% of Metal2's tracks and 84% of
# Metal4's, where 0.45 and 0.25 left global routing 55% and 75%
set layer_adjustments {Metal2 0.2 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# Scan: every flip-flop becomes its twin after the floorplan
set scan_enable_port scan_en
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Scan chains
#
# The top stitches its own four chains after global placement. Chains 0 to
# 15 run through an engine's chain first and then through the top's core_clk
# flip-flops nearest that engine's scan_out pin, so that all 18 core_clk
# chains come out at one length.
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {16 core_clk 17 core_clk 18 axi_clk 19 smp_clk}
set scan_block_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_clock_cells {sg13g2_buf_* A sg13g2_inv_* A sg13g2_slgcp_* CLK sg13g2_lgcp_* CLK}
set scan_first_stages {u_*sync*.stage1*}
set scan_tie_cells sg13g2_tie*
set scan_out_buffer sg13g2_buf_4

# scan_in enters through a buffer at its pin; hold in shift, which has no
# minimum input delay, is repaired by the stage after the clock tree
set scan_in_buffer sg13g2_buf_4

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 10.08

# Placement
set place_density 0.60
set table_region_depth 50.0
set bank_region_depth 20.0
set slew_margin 20
# The tree stage's design repair also buffers every net longer than this
# along its length (the tool gives 1,326 um as the length beyond which a
# buffer shortens the delay)
set max_repair_wire 1500.0
# Six pins ended 8 to 10% over their load limit once routed at a margin of 20%
set cap_margin 30
set setup_margin 0.0
set max_buffer_percent 20
set path_report_count 20
set fanout_copies u_xbar.bank_out*

# Modules kept in each half of the east column, with the logic that feeds
# their registers. The peak sorter's stage 0, which takes the engines'
# transfers, stays in the band beside the crossbar, so only stage 0 leaves it.
set north_east_modules {u_scheduler u_mask_unit u_regfile}
set south_east_modules {u_peak_sort u_res_stream u_axi_slave u_axi_reset_sync u_core_clear_sync
  u_axi_clear_sync}
set band_front {u_peak_sort.s0_* u_peak_sort.grant* u_peak_sort.pk_ready*}
set south_east_ports {s_axi_* res_*}

# The AXI link's registers on both sides, kept beside the east gap
set link_region_width 250.0
set link_region_depth 120.0
set north_link_registers {u_regfile.link_rdata* u_regfile.link_ack* u_regfile.link_up*}
set south_link_registers {u_axi_slave.link_* u_axi_slave.r_data*}

# Stretches of the band: {west edge, east edge, registers}. The sample path
# sits at the west end beside its pins, and the core reset synchronizer in
# the middle of the die, whose registers its tree reaches.
set band_parts {
  samples {west 400 {u_smp_capture.* u_smp_fifo.* u_smp_reset_sync.*}}
  core_reset {1500 1560 {u_core_reset_sync.*}}
}

# Buffers at the ports
set port_buffer sg13g2_buf_4

# Nets split by region before placement
set split_fanout 200
set split_buffer sg13g2_buf_16

# Regions that take the repair buffers of their own loads
set adopting_groups {north_east south_east samples}
# An output pin joins the region that lies within this reach of it
set port_region_reach 50.0

# Global route estimate
set congestion_iterations 50

# Clock trees: the kit's fan-out limit of 8 binds the tree's leaves too
set cts_cluster_size 8
set cts_buffer_distance 100.0

# Leaf buffers drive at most eight clock pins within a cluster, which a
# buf_2 does for less power than the default buf_4
set cts_leaf_buffer sg13g2_buf_2

# Skew bounds: the tree's own over each clock's flip-flops, an engine's
# registers against the band registers that talk to it, the AXI registers
# against the core registers they meet, and how much later a sample bank's
# read clock may come than its output registers
set cts_max_skew 0.30
set cts_engine_skew 0.30
set cts_link_skew 0.15
set cts_bank_lateness 0.0

# Each bank's read clock is taken up its branch until its read reaches the
# target slack on the tree's estimate, and at least the least advance. At
# 125 MHz the estimate read 0.15 ns more than sign-off on the bank read, so
# the target keeps that and 0.2 ns besides. The read-data hold at fast and
# the read port's address and enables must keep these slacks after it.
set cts_bank_read_target 0.35
set cts_bank_lead_min 0.30
set cts_bank_hold_keep 0.30
set cts_bank_port_keep 1.0

# Slew bound of a clock net at the slow corner, to which the tree stage
# sizes the drivers of the nets that took a bank's read clock and the trim
# sizes every tree driver on the extraction; the leaf buffers' nets of up to
# eight flip-flops stay under 0.17 ns
set clock_net_slew 0.20

set hold_margin 0.1
# Hold is repaired again on the global routes, at each corner's spread of
# the wire estimates, with 0.1 ns in hand for the kit update's wire change
# and the delay gate it bans
set route_hold_margin 0.1

# Extraction with the technology LEF's via resistance (20 ohms from Via1 to
# Via4), as sign-off's: the platform's wire values give 2, which read a
# 2.6 mm scan enable net at 1,369 ohms against sign-off's 3,530
set extraction_vias lef
set antenna_iterations 3
set antenna_ratio_margin 10

# axi_clk's root delay: buffers added until its registers' arrival meets
# core_clk's at the link, each worth about the step
set axi_root_buffer sg13g2_buf_8
set axi_root_step 0.1
set axi_root_buffers_max 32

# Clock trim on the routed top's extraction, repeated in the kit update's
# ECO: a core_clk leaf whose flip-flops all come more than the bound before
# the clock's latest gets one buffer; leaves with a core partner of the AXI
# registers are lifted one at a time while the partners' spread narrows and
# core_clk stays the margin inside its bound; all in as many rounds as set
# (a second round lifted the link's core partners apart in their early
# arrivals); axi_clk's root chain may change by this many buffers, and hold
# is repaired where the trim leaves it under its margin
set clock_trim_bound 0.25
set clock_trim_link_margin 0.02
# Two rounds at this grade: the extracted tree spread 0.457 ns before the
# trim, and one buffer on each early leaf left 0.351 ns against the 0.30 ns
# bound; a second round took it to 0.251 ns with the link's pairs inside
# theirs
set clock_trim_rounds 2
set clock_trim_buffer sg13g2_buf_4
set clock_trim_root_changes 4
# Sizes that the trim tries for each buffer of axi_clk's root chain after
# the whole buffers, for the link's finer steps
set axi_root_fine_buffers {sg13g2_buf_4 sg13g2_buf_16}
set trim_hold_margin 0.03

# Final stage
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
