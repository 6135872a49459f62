include = "signoff/srch_top.limits.toml"
design = "design.json"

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

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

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
