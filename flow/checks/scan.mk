# Scan shift of both placed levels in the four-state simulator

# Every scan flip-flop gets this clock-to-Q, so that a flip-flop behind a
# clock gate or a tree buffer never samples its neighbour's new value in a
# zero-delay run
SCAN_Q_DELAY ?= 0.1

# The top's chain to break on purpose, and the engine's
SCAN_BROKEN_TOP ?= 18
SCAN_BROKEN_ENGINE ?= 1

SCAN_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(STDCELL_VERILOG)
SCAN_SHIFT = $(PYTHON) flow/checks/scan_shift.py --sim "$(SIM)" --q-delay $(SCAN_Q_DELAY) \
  --define FUNCTIONAL --models $(SCAN_MODELS)

.PHONY: scan-shift scan-shift-engine scan-shift-top
scan-shift: scan-shift-engine scan-shift-top

# Netlist of a placed level
$(BUILD)/%/scan/3_place.v: $(BUILD)/%/3_place.odb
	@mkdir -p $(@D)
	$(call logged,$(BUILD)/$*/logs/scan_netlist.log,ODB_FILE=$< NETLIST_FILE=$@ $(PNR) flow/checks/scan_shift.tcl)

# Each level shifts every chain, then a copy with one chain broken must fail
# on that chain alone
scan-shift-engine: $(ENGINE_DIR)/scan/3_place.v
	$(SCAN_SHIFT) --netlist $< --top $(ENGINE_TOP) --report $(ENGINE_DIR)/reports/3_place_scan.rpt \
	  --out $(ENGINE_DIR)/scan/shift
	$(SCAN_SHIFT) --netlist $< --top $(ENGINE_TOP) --report $(ENGINE_DIR)/reports/3_place_scan.rpt \
	  --broken-chain $(SCAN_BROKEN_ENGINE) --out $(ENGINE_DIR)/scan/broken

scan-shift-top: $(TOP_DIR)/scan/3_place.v $(ENGINE_DIR)/scan/3_place.v
	$(SCAN_SHIFT) --netlist $< --top $(TOP_TOP) --report $(TOP_DIR)/reports/3_place_scan.rpt \
	  --block $(ENGINE_TOP) $(ENGINE_DIR)/scan/3_place.v $(ENGINE_DIR)/reports/3_place_scan.rpt \
	  --out $(TOP_DIR)/scan/shift
	$(SCAN_SHIFT) --netlist $< --top $(TOP_TOP) --report $(TOP_DIR)/reports/3_place_scan.rpt \
	  --block $(ENGINE_TOP) $(ENGINE_DIR)/scan/3_place.v $(ENGINE_DIR)/reports/3_place_scan.rpt \
	  --broken-chain $(SCAN_BROKEN_TOP) --out $(TOP_DIR)/scan/broken
