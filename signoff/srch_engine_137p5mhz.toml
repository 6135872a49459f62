include = "signoff/srch_engine_137p5mhz.limits.toml"
# The grade's description, which the build writes: the clock at 7.272 ns and
# the patched bench and cases of the survivor count and the port fixes
design = "$build/grade_137p5mhz/srch_engine_137p5mhz.json"

# The build folder, which -D build=FOLDER moves
[vars]
build = "build"

# Final database of the layout that both grades take
[files]
synth = "$build/grade_137p5mhz/engine/1_synth.v"
def = "$build/grade_137p5mhz/engine/6_final.def"
gds = "$build/grade_137p5mhz/engine/6_final.gds"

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
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The sample banks are not in the partition, but its bench is the top's
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Power is taken over the top's workload walk with smp_clk at its rated
# period, as in the top's configuration, which counts each engine with this
# figure. Without it the run would be timed over the whole bench, whose
# sample fill leaves the engines idle for more than half of it. Each run
# names the ECO's cases, which gives the run its name.
[power]
workload = "test=workload,cases=cases +smp_ns=101.725"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/engine_137p5mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_137p5mhz/shift.sdc"]

# Capture: scan_en low and test_mode high, every clock at the tester's
# 25 MHz
[[mode]]
name = "capture"
sdc = ["constraints/engine_137p5mhz/capture.sdc"]

# Partition port budgets: every port is registered at its pin, and the top
# drives or takes it from a band register about 0.5 mm away
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.3, 5.0]
output_ns = [0.3, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The kit's extra rules run on one core and would take most of a run at this
# die size, so the decks run as at a release
[decks]
extra_rules = false

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer u_reset_sync"

# Test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes rst_n past the reset synchronizer to every clear pin in shift and capture, so rst_n stays high while the chains shift and is a timed input of its own in capture"

# The layout is new, with the kit-updated engine's outline, pins and pin
# order, so that the chip takes either grade in one place
[frozen]
start = "$build/engine_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "laid out again for both speed grades, with the outline and pins of the kit-updated engine"
