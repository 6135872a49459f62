include = "signoff/srch_top.limits.toml"
# The 137.5 MHz layout at 125 MHz: the description, which the build writes,
# has the clocks at 8 and 16 ns, and the RTL, bench and cases with the
# survivor count and the port fixes (Plainsong-SRCH specification, Speed
# grades)
design = "$build/grade_137p5mhz/srch_top_125mhz.json"

# axi_clk is core_clk divided by two in the chip's clock generator, with
# rising edges aligned at our pins, so the link between them is timed
related_clocks = [["axi_clk", "core_clk"]]

# The build folder, which -D build=FOLDER moves
[vars]
build = "build"

# Final database of the layout that both grades take, and its synthesized netlist
[files]
synth = "$build/grade_137p5mhz/top/1_synth.v"
def = "$build/grade_137p5mhz/top/6_final.def"
gds = "$build/grade_137p5mhz/top/6_final.gds"

# The updated technology LEF, then the kit's cells
[platform]
lef = ["$build/kit_eco/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

# The updated rules keep the kit's file name, because sign-off spreads only
# that file 12% up at the slow corner and down at the fast one
[[corner]]
name = "slow_1p08V_125C"
rcx = "$build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$build/kit_eco/IHP_rcx_patterns.rules"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The layout's engine, and its whole sign-off run at 125 MHz
[[macro]]
name = "srch_engine"
lef = "$build/grade_137p5mhz/engine/views/srch_engine.lef"
gds = "$build/grade_137p5mhz/engine/views/srch_engine.gds"
lib = { slow = "$build/grade_137p5mhz/engine/views/srch_engine_slow.lib", typical = "$build/grade_137p5mhz/engine/views/srch_engine_typ.lib", fast = "$build/grade_137p5mhz/engine/views/srch_engine_fast.lib" }
report = "$build/signoff_engine_125mhz/report.json"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

# Capture: scan_en low and test_mode high, every clock at the tester's
# 25 MHz
[[mode]]
name = "capture"
sdc = ["constraints/top/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# In functional mode the scan ports only hold still: the SDC keeps a quarter
# of their clock's period outside, 2 ns on core_clk and more on the others
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# AXI4-Lite ports that the register map leaves fixed
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "every register and set-table entry is a 32-bit word, so the byte address bits are not decoded"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "smp_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_axi_reset_sync.stage1", "u_axi_reset_sync.stage2", "u_smp_reset_sync.stage1", "u_smp_reset_sync.stage2"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_smp_reset_sync.stage2"]
modes = ["func"]
reason = "the sample FIFO holds both sides in reset while either domain's reset is active, so each side's synchronized reset joins the other side's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
to = ["u_core_clear_sync.stage1", "u_axi_clear_sync.stage1"]
reason = "the clears of the AXI link take both edges of their domain's reset through two flip-flops without asynchronous clear (DR-9)"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_fifo.wr_gray", "u_smp_fifo.rd_gray"]
reason = "Gray-coded pointers of the sample FIFO, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.entries"]
to = ["u_smp_fifo.rd_data"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "smp_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes each reset past its synchronizers to every clear pin in shift and capture, so the resets stay high while the chains shift and are timed inputs of their own in capture"

# Power is taken over the whole walk of the workload table, with smp_clk at
# its rated period, which the workload run otherwise shortens to fill the
# sample buffer quickly. Each run also names the ECO's cases, which gives
# the run its name.
[power]
workload = "test=workload,cases=cases +smp_ns=101.725"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Release 1.2's power goal at 125 MHz on the workload walk: 10% under
# release 1.1 (214.9 mW). The run record gives the change from release
# 1.4's 170.00 mW, divided by cause.
[[goal]]
figure = "power_mw"
max = 193.4

# The kit's extra rules run on one core and took over half an hour at this
# die size (the first whole run found nothing in them), so the decks run as
# at a release, as in the engine
[decks]
extra_rules = false

# The layout is new, with the kit-updated top's outline, pins and pin order,
# so that the chip can take either grade in one place. The macros stand where
# the kit-updated top has them, which the project's own floorplan check holds.
[frozen]
start = "$build/top_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "laid out again for both speed grades, with the outline and pins of the kit-updated top"
