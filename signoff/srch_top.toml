include = "signoff/srch_top.limits.toml"
design = "design.json"

# axi_clk is core_clk divided by two in the chip's clock generator, with
# rising edges aligned at our pins, so the link between them is timed
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "srch_engine"
lef = "build/engine/views/srch_engine.lef"
gds = "build/engine/6_final.gds"
lib = { slow = "build/engine/views/srch_engine_slow.lib", typical = "build/engine/views/srch_engine_typ.lib", fast = "build/engine/views/srch_engine_fast.lib" }
# The engine's own whole run, kept apart because the top's run rewrites build/signoff/srch_engine
report = "build/signoff_engine/report.json"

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
# sample buffer quickly
[power]
workload = "test=workload +smp_ns=101.725"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Release 1.2 power: 10% under release 1.1 on the workload walk, whose
# figure was 210.1 mW with each engine taken over the same walk
[[goal]]
figure = "power_mw"
max = 189.1

# The kit's extra rules run on one core and took over half an hour at this
# die size (the first whole run found nothing in them), so the decks run as
# at a release, as in the engine
[decks]
extra_rules = false
