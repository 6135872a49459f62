# Checks of both levels that the sign-off run does not make

CHECKS_DIR ?= $(BUILD)/checks
CHECK_ENGINE_DIR ?= $(ENGINE_DIR)
CHECK_TOP_DIR ?= $(TOP_DIR)
ENGINE_SIGNOFF_DIR ?= $(BUILD)/signoff_engine
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/srch_top
CHECK_TECH_LEF ?= $(PLATFORM_TECH_LEF)
CHECK_SET ?=

# Parasitics of the routed levels. The engine's flow extracts once at
# nominal RC, and that file serves both corners.
# Final parasitics of each level, one file a corner (CORNER in the name)
ENGINE_SPEF ?= $(CHECK_ENGINE_DIR)/6_final_CORNER.spef
TOP_SPEF ?= $(CHECK_TOP_DIR)/6_final_CORNER.spef

# Libraries by corner
SRAM_1P := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_512x32_c2_bm_bist
CHECK_LIBS_slow := $(STDCELL_LIB_SLOW) $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
CHECK_LIBS_fast := $(STDCELL_LIB_FAST) $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
CHECK_TOP_LIBS_slow := $(CHECK_LIBS_slow) $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
CHECK_TOP_LIBS_fast := $(CHECK_LIBS_fast) $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
CHECK_CORNERS := slow fast
CHECK_MODES := func shift capture

SIM_MODELS := $(SRAM_DIR)/verilog/$(SRAM_1P).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/$(SRAM_2P).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(STDCELL_VERILOG)

# An input that a check needs and the flow has not made yet fails the check
define check_needs
@for file in $(1); do if [ ! -e "$$file" ]; then echo "FAIL  $(2): $$file does not exist yet"; exit 1; fi; done
endef

CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Runs every listed check, so that one miss does not hide the others
define check_all
@failed=""; for check in $(1); do $(CHECK_MAKE) $$check || failed="$$failed $$check"; done; \
if [ -n "$$failed" ]; then echo "FAIL  $(2):$$failed"; exit 1; fi; echo "PASS  $(2): every check"
endef

.PHONY: checks-engine checks-top check-engine-reset check-engine-floorplan check-engine-clocks \
  check-engine-em check-engine-clock-slew check-top-reset check-top-reset-synth check-top-flat \
  check-top-floorplan check-top-clocks check-top-em check-top-clock-slew check-top-scan-hops

ENGINE_CHECKS := check-engine-reset check-engine-floorplan check-engine-clocks check-engine-em check-engine-clock-slew
TOP_CHECKS := check-top-reset check-top-flat check-top-floorplan check-top-clocks check-top-em check-top-clock-slew \
  check-top-scan-hops

checks-engine:
	$(call check_all,$(ENGINE_CHECKS),checks-engine$(CHECK_SET))

checks-top:
	$(call check_all,$(TOP_CHECKS),checks-top$(CHECK_SET))

# The same checks on the kit update's ECO levels, with their outputs in a
# folder of their own. The ECO top is read with the ECO engine's netlist,
# views and parasitics, EM takes the ECO sign-off runs' currents, and the
# current limits come from the updated technology LEF.
.PHONY: checks-engine-eco checks-top-eco
ECO_CHECK_VARS = CHECK_SET=-eco CHECKS_DIR=$(BUILD)/checks_eco \
  CHECK_ENGINE_DIR=$(BUILD)/engine_eco CHECK_TOP_DIR=$(BUILD)/top_eco \
  ENGINE_SIGNOFF_DIR=$(BUILD)/signoff_engine_eco TOP_SIGNOFF_DIR=$(BUILD)/signoff/srch_top_eco \
  CHECK_TECH_LEF=$(BUILD)/kit_eco/sg13g2_tech.lef

checks-engine-eco:
	@$(CHECK_MAKE) checks-engine $(ECO_CHECK_VARS)

checks-top-eco:
	@$(CHECK_MAKE) checks-top $(ECO_CHECK_VARS)

# Netlists of the stage databases
$(CHECKS_DIR)/engine/6_final.v: FORCE
	$(call check_needs,$(CHECK_ENGINE_DIR)/6_final.odb,engine final netlist)
	@mkdir -p $(@D)
	ODB_FILE=$(CHECK_ENGINE_DIR)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/checks/export.tcl > $(@D)/export.log 2>&1

$(CHECKS_DIR)/top/6_final.v: FORCE
	$(call check_needs,$(CHECK_TOP_DIR)/6_final.odb,top final netlist)
	@mkdir -p $(@D)
	ODB_FILE=$(CHECK_TOP_DIR)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/checks/export.tcl > $(@D)/export.log 2>&1

# Until the top is routed, its placed netlist with estimated wires
$(CHECKS_DIR)/top/3_place.v: FORCE
	$(call check_needs,$(CHECK_TOP_DIR)/3_place.odb,top placed netlist)
	@mkdir -p $(@D)
	ODB_FILE=$(CHECK_TOP_DIR)/3_place.odb NETLIST_FILE=$@ SPEF_FILE=$(CHECKS_DIR)/top/3_place.spef \
	  LIB_FILES="$(CHECK_TOP_LIBS_slow)" PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) flow/checks/export.tcl \
	  > $(@D)/export_place.log 2>&1

# Reset from an all-X start
check-engine-reset: $(CHECKS_DIR)/engine/6_final.v
	$(PYTHON) flow/checks/reset_x.py --level engine --netlist $< --models $(SIM_MODELS) \
	  --sim "$(SIM)" --out $(CHECKS_DIR)/engine/reset

check-top-reset: $(CHECKS_DIR)/top/6_final.v $(CHECKS_DIR)/engine/6_final.v
	$(PYTHON) flow/checks/reset_x.py --level top --netlist $^ --models $(SIM_MODELS) \
	  --sim "$(SIM)" --out $(CHECKS_DIR)/top/reset

# The same on the synthesized netlists, while the top is not routed
check-top-reset-synth:
	$(call check_needs,$(CHECK_TOP_DIR)/1_synth.v $(CHECK_ENGINE_DIR)/1_synth.v,synthesized netlists)
	$(PYTHON) flow/checks/reset_x.py --level top --netlist $(CHECK_TOP_DIR)/1_synth.v $(CHECK_ENGINE_DIR)/1_synth.v \
	  --models $(SIM_MODELS) --sim "$(SIM)" --out $(CHECKS_DIR)/top/reset_synth

# Floorplan targets of the final layouts
CHECK_TOP_LEFS := $(PLATFORM_TECH_LEF) $(PLATFORM_STDCELL_LEF) $(SRAM_DIR)/lef/$(SRAM_2P).lef \
  $(SRAM_DIR)/lef/$(SRAM_1P).lef $(CHECK_ENGINE_DIR)/views/srch_engine.lef

check-engine-floorplan:
	$(call check_needs,$(CHECK_ENGINE_DIR)/6_final.def,engine floorplan)
	$(PYTHON) flow/checks/floorplan.py --level engine --def $(CHECK_ENGINE_DIR)/6_final.def \
	  --config $(ENGINE_CONFIG) --lef $(ENGINE_CHECK_LEFS) --liberty $(STDCELL_LIB_SLOW)

# TOP_FLOORPLAN_STAGE=3_place gives the same figures on the placed top
TOP_FLOORPLAN_STAGE ?= 6_final

check-top-floorplan: $(CHECKS_DIR)/top/$(TOP_FLOORPLAN_STAGE).v $(CHECKS_DIR)/engine/6_final.v
	$(call check_needs,$(CHECK_TOP_DIR)/$(TOP_FLOORPLAN_STAGE).def $(CHECK_ENGINE_DIR)/views/srch_engine.lef,top floorplan)
	$(PYTHON) flow/checks/floorplan.py --level top --def $(CHECK_TOP_DIR)/$(TOP_FLOORPLAN_STAGE).def \
	  --config $(TOP_CONFIG) --engine-config $(ENGINE_CONFIG) --lef $(CHECK_TOP_LEFS) \
	  --liberty $(STDCELL_LIB_SLOW) --netlist $^ --netlist-liberty $(CHECK_TOP_LIBS_slow)

# Skew and insertion delay at each corner and mode, on the final stage's
# parasitics of that corner. A run passes only when its log ends in PASS.
check-engine-clocks:
	$(call check_needs,$(CHECK_ENGINE_DIR)/6_final.odb $(CHECK_ENGINE_DIR)/6_final_slow.spef \
	  $(CHECK_ENGINE_DIR)/6_final_fast.spef,engine clocks)
	@mkdir -p $(CHECKS_DIR)/engine
	@failed=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  libs="$(CHECK_LIBS_slow)"; [ $$corner = fast ] && libs="$(CHECK_LIBS_fast)"; \
	  log=$(CHECKS_DIR)/engine/clocks_$${corner}_$$mode.log; \
	  CONFIG=$(ENGINE_CONFIG) CORNER=$$corner MODE=$$mode LIB_FILES="$$libs" \
	    ODB_FILE=$(CHECK_ENGINE_DIR)/6_final.odb SDC_FILE=$(ENGINE_SDC_DIR)/$$mode.sdc \
	    SPEF_FILE=$(CHECK_ENGINE_DIR)/6_final_$$corner.spef $(PNR) flow/checks/clock_tree.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|INFO|corner|      insertion)' $$log || failed=1; \
	  grep -qx "clock tree $$corner $$mode: PASS" $$log || { echo "FAIL  engine clocks $$corner $$mode, see $$log"; failed=1; }; \
	done; done; exit $$failed

check-top-clocks:
	$(call check_needs,$(CHECK_TOP_DIR)/6_final.odb $(CHECK_TOP_DIR)/6_final_slow.spef \
	  $(CHECK_TOP_DIR)/6_final_fast.spef $(CHECK_ENGINE_DIR)/views/srch_engine_slow.lib \
	  $(CHECK_ENGINE_DIR)/views/srch_engine_fast.lib,top clocks)
	@mkdir -p $(CHECKS_DIR)/top
	@failed=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  view=$(CHECK_ENGINE_DIR)/views/srch_engine_$$corner.lib; \
	  libs="$(CHECK_TOP_LIBS_slow) $$view"; [ $$corner = fast ] && libs="$(CHECK_TOP_LIBS_fast) $$view"; \
	  log=$(CHECKS_DIR)/top/clocks_$${corner}_$$mode.log; \
	  CONFIG=$(TOP_CONFIG) CORNER=$$corner MODE=$$mode LIB_FILES="$$libs" ENGINE_VIEW=$$view \
	    CLOCK_GROUPS="engines link banks" ODB_FILE=$(CHECK_TOP_DIR)/6_final.odb \
	    SDC_FILE=$(TOP_SDC_DIR)/$$mode.sdc SPEF_FILE=$(CHECK_TOP_DIR)/6_final_$$corner.spef \
	    $(PNR) flow/checks/clock_tree.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|INFO|corner|      insertion)' $$log || failed=1; \
	  grep -qx "clock tree $$corner $$mode: PASS" $$log || { echo "FAIL  top clocks $$corner $$mode, see $$log"; failed=1; }; \
	done; done; exit $$failed

# Electromigration against the IR run's currents of the sign-off run
check-engine-em:
	$(call check_needs,$(CHECK_TECH_LEF) $(CHECK_ENGINE_DIR)/6_final.def $(ENGINE_SIGNOFF_DIR)/ir/VDD.current.csv \
	  $(ENGINE_SIGNOFF_DIR)/ir/VSS.current.csv,engine EM)
	$(PYTHON) flow/checks/em.py --tech-lef $(CHECK_TECH_LEF) \
	  --lef $(PLATFORM_STDCELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef --def $(CHECK_ENGINE_DIR)/6_final.def \
	  --current VDD=$(ENGINE_SIGNOFF_DIR)/ir/VDD.current.csv VSS=$(ENGINE_SIGNOFF_DIR)/ir/VSS.current.csv

check-top-em:
	$(call check_needs,$(CHECK_TECH_LEF) $(CHECK_TOP_DIR)/6_final.def $(TOP_SIGNOFF_DIR)/ir/VDD.current.csv \
	  $(TOP_SIGNOFF_DIR)/ir/VSS.current.csv,top EM)
	$(PYTHON) flow/checks/em.py --tech-lef $(CHECK_TECH_LEF) \
	  --lef $(PLATFORM_STDCELL_LEF) $(SRAM_DIR)/lef/$(SRAM_1P).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef $(CHECK_ENGINE_DIR)/views/srch_engine.lef \
	  --def $(CHECK_TOP_DIR)/6_final.def \
	  --current VDD=$(TOP_SIGNOFF_DIR)/ir/VDD.current.csv VSS=$(TOP_SIGNOFF_DIR)/ir/VSS.current.csv

# Clock-path slew at each corner and mode, where an SDC limits it
check-engine-clock-slew:
	$(call check_needs,$(CHECK_ENGINE_DIR)/6_final.odb $(subst CORNER,slow,$(ENGINE_SPEF)) $(subst CORNER,fast,$(ENGINE_SPEF)),engine clock-path slew)
	@mkdir -p $(CHECKS_DIR)/engine
	@failed=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  libs="$(CHECK_LIBS_slow)"; [ $$corner = fast ] && libs="$(CHECK_LIBS_fast)"; \
	  echo "$$corner $$mode:"; \
	  SDC_SCAN="$(sort $(wildcard $(ENGINE_SDC_DIR)/*.sdc constraints/engine/*.sdc))" CORNER=$$corner LIB_FILES="$$libs" \
	    ODB_FILE=$(CHECK_ENGINE_DIR)/6_final.odb SDC_FILE=$(ENGINE_SDC_DIR)/$$mode.sdc SPEF_FILE=$(subst CORNER,$$corner,$(ENGINE_SPEF)) \
	    $(PNR) flow/checks/clock_slew.tcl > $(CHECKS_DIR)/engine/clock_slew_$${corner}_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|N/A|limit|      )' $(CHECKS_DIR)/engine/clock_slew_$${corner}_$$mode.log || failed=1; \
	done; done; exit $$failed

check-top-clock-slew:
	$(call check_needs,$(CHECK_TOP_DIR)/6_final.odb $(subst CORNER,slow,$(TOP_SPEF)) $(subst CORNER,fast,$(TOP_SPEF)),top clock-path slew)
	@mkdir -p $(CHECKS_DIR)/top
	@failed=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  libs="$(CHECK_TOP_LIBS_slow) $(CHECK_ENGINE_DIR)/views/srch_engine_slow.lib"; \
	  [ $$corner = fast ] && libs="$(CHECK_TOP_LIBS_fast) $(CHECK_ENGINE_DIR)/views/srch_engine_fast.lib"; \
	  echo "$$corner $$mode:"; \
	  SDC_SCAN="$(sort $(wildcard $(TOP_SDC_DIR)/*.sdc constraints/top/*.sdc))" CORNER=$$corner LIB_FILES="$$libs" \
	    ODB_FILE=$(CHECK_TOP_DIR)/6_final.odb SDC_FILE=$(TOP_SDC_DIR)/$$mode.sdc SPEF_FILE=$(subst CORNER,$$corner,$(TOP_SPEF)) \
	    $(PNR) flow/checks/clock_slew.tcl > $(CHECKS_DIR)/top/clock_slew_$${corner}_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|N/A|limit|      )' $(CHECKS_DIR)/top/clock_slew_$${corner}_$$mode.log || failed=1; \
	done; done; exit $$failed

# Flat timing across the hierarchy, one corner and mode a session. Before
# the top is routed it runs on the placed top with estimated wires.
check-top-flat: $(CHECKS_DIR)/engine/6_final.v
	$(call check_needs,$(subst CORNER,slow,$(ENGINE_SPEF)) $(subst CORNER,fast,$(ENGINE_SPEF)),flat timing)
	@mkdir -p $(CHECKS_DIR)/top/flat
	@if [ -e $(CHECK_TOP_DIR)/6_final.odb ]; then \
	  $(CHECK_MAKE) $(CHECKS_DIR)/top/6_final.v || exit 1; \
	  netlist=$(CHECKS_DIR)/top/6_final.v; spef='$(TOP_SPEF)'; routed=1; \
	else \
	  echo "top not routed yet: the placed top with parasitics estimated from placement"; \
	  $(CHECK_MAKE) $(CHECKS_DIR)/top/3_place.v || exit 1; \
	  netlist=$(CHECKS_DIR)/top/3_place.v; spef=$(CHECKS_DIR)/top/3_place.spef; routed=0; \
	fi; \
	failed=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	  libs="$(CHECK_TOP_LIBS_slow)"; [ $$corner = fast ] && libs="$(CHECK_TOP_LIBS_fast)"; \
	  log=$(CHECKS_DIR)/top/flat/$${corner}_$$mode.log; \
	  CORNER=$$corner MODE=$$mode TOP_ROUTED=$$routed LIB_FILES="$$libs" ENGINE_NETLIST=$< \
	    TOP_NETLIST=$$netlist SDC_FILE=$(TOP_SDC_DIR)/$$mode.sdc TOP_SPEF=$$(echo $$spef | sed s/CORNER/$$corner/) \
	    ENGINE_SPEF=$(subst CORNER,$$corner,$(ENGINE_SPEF)) \
	    $(PNR) flow/checks/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(top:|corner|PASS|FAIL|worst|  +-?[0-9]|flat timing)' $$log || failed=1; \
	done; done; exit $$failed

# Shift hold at each hop from an engine's chain into the top's flip-flops,
# from sign-off's shift timing at the fast corner. The ECO keeps the frozen
# chains, so both read the frozen stitch report.
TOP_SCAN_REPORT ?= $(TOP_DIR)/reports/3_place_scan.rpt
TOP_SHIFT_FAST := $(TOP_SIGNOFF_DIR)/timing/shift/fast_1p32V_m40C/sta.tsv

check-top-scan-hops:
	$(call check_needs,$(TOP_SCAN_REPORT) $(TOP_SHIFT_FAST),scan hops)
	$(PYTHON) flow/checks/scan_hops.py --report $(TOP_SCAN_REPORT) --timing $(TOP_SHIFT_FAST)
