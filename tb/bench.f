rtl/common/srch_pkg.sv
rtl/common/srch_clock_gate.sv
rtl/common/srch_reset_sync.sv
rtl/common/srch_sram_1p.sv
rtl/common/srch_sram_2p.sv
rtl/common/srch_sync.sv
rtl/engine/delay_line.sv
rtl/engine/energy.sv
rtl/engine/lane.sv
rtl/engine/pn_gen.sv
rtl/engine/srch_engine.sv
rtl/top/axi_slave.sv
rtl/top/mask_unit.sv
rtl/top/peak_sort.sv
rtl/top/regfile.sv
rtl/top/res_stream.sv
rtl/top/scheduler.sv
rtl/top/smp_capture.sv
rtl/top/smp_fifo.sv
rtl/top/smp_writer.sv
rtl/top/srch_top.sv
rtl/top/xbar.sv
-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/srch_tb_pkg.sv
tb/srch_top_tb.sv
