# Scan shift of both placed levels in the four-state simulator

# Every scan flip-flop gets this clock-to-Q, so that a flip-flop behind a
# clock gate or a tree buffer never samples its neighbour's new value in a
# zero-delay run
SCAN_Q_DELAY ?= 0.1

# The top's chain to break on purpose (one that goes on at the top behind an
# engine), and the engine's
SCAN_BROKEN_TOP ?= 9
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

# Scan shift of the final layouts, frozen and ECO. The ECO keeps the chain
# order of its frozen level, so both read the frozen placement's reports.
SCAN_DIR := $(BUILD)/checks/scan
SCAN_FINAL_ENGINE_DIR ?= $(BUILD)/engine
SCAN_FINAL_TOP_DIR ?= $(BUILD)/top
SCAN_ECO_ENGINE_DIR ?= $(BUILD)/engine_eco
SCAN_ECO_TOP_DIR ?= $(BUILD)/top_eco
SCAN_ENGINE_REPORT := $(SCAN_FINAL_ENGINE_DIR)/reports/3_place_scan.rpt
SCAN_TOP_REPORT := $(SCAN_FINAL_TOP_DIR)/reports/3_place_scan.rpt

.PHONY: scan-shift-final scan-shift-eco

# Final netlists, exported again on every run
$(SCAN_DIR)/engine/6_final.v: FORCE
	$(call check_needs,$(SCAN_FINAL_ENGINE_DIR)/6_final.odb,scan netlist of the final engine)
	@mkdir -p $(@D)
	ODB_FILE=$(SCAN_FINAL_ENGINE_DIR)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/checks/scan_shift.tcl > $(@D)/export.log 2>&1

$(SCAN_DIR)/top/6_final.v: FORCE
	$(call check_needs,$(SCAN_FINAL_TOP_DIR)/6_final.odb,scan netlist of the final top)
	@mkdir -p $(@D)
	ODB_FILE=$(SCAN_FINAL_TOP_DIR)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/checks/scan_shift.tcl > $(@D)/export.log 2>&1

$(SCAN_DIR)/engine_eco/6_final.v: FORCE
	$(call check_needs,$(SCAN_ECO_ENGINE_DIR)/6_final.odb,scan netlist of the ECO engine)
	@mkdir -p $(@D)
	ODB_FILE=$(SCAN_ECO_ENGINE_DIR)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/checks/scan_shift.tcl > $(@D)/export.log 2>&1

$(SCAN_DIR)/top_eco/6_final.v: FORCE
	$(call check_needs,$(SCAN_ECO_TOP_DIR)/6_final.odb,scan netlist of the ECO top)
	@mkdir -p $(@D)
	ODB_FILE=$(SCAN_ECO_TOP_DIR)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/checks/scan_shift.tcl > $(@D)/export.log 2>&1

# One case: its name, the script's arguments, and the chain to break if any.
# The script's own lines decide it, not only its exit code: one structure
# line a chain, then an ok line for each, or a FAIL for the broken chain
# alone and an ok for every other one.
define scan_case
start=$$(date +%s); log=$(SCAN_DIR)/$(1).log; status=0; \
$(SCAN_SHIFT) $(2) $(if $(3),--broken-chain $(3)) --out $(SCAN_DIR)/$(1) > $$log 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
chains=$$(grep -cE '^chain [0-9]+: ' $$log || true); \
ok=$$(grep -cE '^chain [0-9]+ length [0-9]+: .*, ok$$' $$log || true); \
bad=$$(grep -E '^chain [0-9]+ length [0-9]+: .*, FAIL$$' $$log | cut -d' ' -f2 | tr '\n' ' ' || true); \
last=$$(tail -n 1 $$log); \
if [ -z "$(3)" ] && [ $$status = 0 ] && [ $$chains -gt 0 ] && [ $$ok = $$chains ] && [ -z "$$bad" ] \
  && [ "$$last" = "SCAN CHECK PASS" ]; then \
  echo "PASS  scan shift $(1): all $$chains chains shift, $$seconds s"; \
elif [ -n "$(3)" ] && [ $$status = 0 ] && [ $$chains -gt 0 ] && [ $$ok = $$(( chains - 1 )) ] && [ "$$bad" = "$(3) " ] \
  && [ "$$last" = "SCAN SHIFT CHECK CAUGHT THE BROKEN CHAIN $(3)" ]; then \
  echo "PASS  scan shift $(1): chain $(3) alone fails, the other $$ok shift, $$seconds s"; \
else \
  echo "FAIL  scan shift $(1): exit $$status, $$ok of $$chains chains ok, failed chains [$$bad], $$seconds s, see $$log"; \
  echo "      $$last"; failed=1; \
fi
endef

SCAN_FINAL_ENGINE_CASE = --netlist $(SCAN_DIR)/engine/6_final.v --top $(ENGINE_TOP) --report $(SCAN_ENGINE_REPORT)
SCAN_FINAL_TOP_CASE = --netlist $(SCAN_DIR)/top/6_final.v --top $(TOP_TOP) --report $(SCAN_TOP_REPORT) \
  --block $(ENGINE_TOP) $(SCAN_DIR)/engine/6_final.v $(SCAN_ENGINE_REPORT)
SCAN_ECO_ENGINE_CASE = --netlist $(SCAN_DIR)/engine_eco/6_final.v --top $(ENGINE_TOP) --report $(SCAN_ENGINE_REPORT)
SCAN_ECO_TOP_CASE = --netlist $(SCAN_DIR)/top_eco/6_final.v --top $(TOP_TOP) --report $(SCAN_TOP_REPORT) \
  --block $(ENGINE_TOP) $(SCAN_DIR)/engine_eco/6_final.v $(SCAN_ENGINE_REPORT)

# Every case runs even when one before it fails
scan-shift-final: $(SCAN_DIR)/engine/6_final.v $(SCAN_DIR)/top/6_final.v
	$(call check_needs,$(SCAN_ENGINE_REPORT) $(SCAN_TOP_REPORT),scan shift of the final layouts)
	@failed=0; \
	$(call scan_case,engine_final,$(SCAN_FINAL_ENGINE_CASE),); \
	$(call scan_case,engine_final_broken,$(SCAN_FINAL_ENGINE_CASE),$(SCAN_BROKEN_ENGINE)); \
	$(call scan_case,top_final,$(SCAN_FINAL_TOP_CASE),); \
	$(call scan_case,top_final_broken,$(SCAN_FINAL_TOP_CASE),$(SCAN_BROKEN_TOP)); \
	exit $$failed

scan-shift-eco: $(SCAN_DIR)/engine_eco/6_final.v $(SCAN_DIR)/top_eco/6_final.v
	$(call check_needs,$(SCAN_ENGINE_REPORT) $(SCAN_TOP_REPORT),scan shift of the ECO layouts)
	@failed=0; \
	$(call scan_case,engine_eco,$(SCAN_ECO_ENGINE_CASE),); \
	$(call scan_case,engine_eco_broken,$(SCAN_ECO_ENGINE_CASE),$(SCAN_BROKEN_ENGINE)); \
	$(call scan_case,top_eco,$(SCAN_ECO_TOP_CASE),); \
	$(call scan_case,top_eco_broken,$(SCAN_ECO_TOP_CASE),$(SCAN_BROKEN_TOP)); \
	exit $$failed
