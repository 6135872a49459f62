include = "signoff/srch_engine.limits.toml"
# The patched copy of rtl/ and tb/ that the build makes, with the area
# ECO's cases (Plainsong-SRCH specification, Area ECO)
design = "$build/area/srch_engine_area.json"

# The build folder, which -D build=FOLDER moves
[vars]
build = "build"

# Final database of the area ECO, and the patched RTL synthesized as the
# frozen engine is, which the equivalence and netlist runs start from
[files]
synth = "$build/engine_area/1_synth.v"
def = "$build/engine_area/6_final.def"
gds = "$build/engine_area/6_final.gds"

# The updated technology LEF, then the cells as the frozen run read them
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
# sample fill leaves the engines idle for more than half of it.
[power]
workload = "test=workload,cases=cases +smp_ns=101.725"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine/shift.sdc"]

# Capture: scan_en low and test_mode high, every clock at the tester's
# 25 MHz
[[mode]]
name = "capture"
sdc = ["constraints/engine/capture.sdc"]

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

# The area ECO removes the energy slots 2 to 7 on the kit-updated engine's
# final database and keeps its outline and pins. Cells are removed and added
# and the rows legalized again, so logic, netlist and placement are not held
# here. The macros' places are held by the project's own frozen placement
# check.
[frozen]
start = "$build/engine_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "area ECO: the energy slots that no deal reaches are removed on the kit-updated engine's final database"

# With two energy slots the engine keeps bit 0 of the slot code, and the
# scheduler holds bits 2:1 at 0 (specification, Area ECO)
[[allow]]
what = "unread_input"
names = ["cmd_slot[1]", "cmd_slot[2]"]
reason = "the engine reads bit 0 of the slot code alone, since it has two energy slots; the scheduler drives bits 2:1 at 0"
