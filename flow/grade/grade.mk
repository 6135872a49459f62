# The layout that the chip takes at both speed grades: release 1.4's
# function with the port fixes, laid out again at both levels in the kit as
# updated, from synthesis on, closed at 137.5 MHz and signed off at 125 MHz too

GRADE := 137p5mhz
GRADE_BUILD := $(BUILD)/grade_$(GRADE)
GRADE_ENGINE_DIR := $(GRADE_BUILD)/engine
GRADE_TOP_DIR := $(GRADE_BUILD)/top
GRADE_BANNED_CELLS := sg13g2_mux4_1 sg13g2_a221oi_1 sg13g2_xnor2_1 sg13g2_dlygate4sd3_1

# The kit as updated, as a platform folder of its own: the kit update's
# technology LEF, RC rules and wire estimates, the kit's cell LEF and layer
# map, and Liberty copies in which the banned cells are dont_use, so that
# synthesis and every layout stage that adds cells leave them out
GRADE_KIT := $(KIT_ECO_DIR)/platform
GRADE_LIB_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
GRADE_LIBS := $(foreach corner,$(GRADE_LIB_CORNERS),$(GRADE_KIT)/lib/sg13g2_stdcell_$(corner).lib)
# The cell LEF and the map are links, which make dates by the kit's files,
# so they are made with the others and not named as targets
GRADE_KIT_FILES := $(GRADE_KIT)/lef/sg13g2_tech.lef $(GRADE_KIT)/setRC.tcl $(GRADE_KIT)/rcx_patterns.rules $(GRADE_LIBS)

.PHONY: grade-kit
grade-kit: $(GRADE_KIT_FILES)

$(GRADE_KIT)/stamps/kit.hash: $(KIT_ECO_VIEWS) FORCE
	$(call stamp,$(KIT_ECO_VIEWS) $(PLATFORM_STDCELL_LEF) $(PLATFORM_DIR)/sg13g2.map flow/grade/dont_use_liberty.py \
	  $(foreach corner,$(GRADE_LIB_CORNERS),$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib),BANNED=$(GRADE_BANNED_CELLS))

$(GRADE_KIT_FILES) &: $(GRADE_KIT)/stamps/kit.hash
	rm -rf $(GRADE_KIT)/lef $(GRADE_KIT)/lib $(GRADE_KIT)/*.tcl $(GRADE_KIT)/*.rules $(GRADE_KIT)/*.map
	mkdir -p $(GRADE_KIT)/lef $(GRADE_KIT)/lib
	cp $(KIT_ECO_DIR)/sg13g2_tech.lef $(GRADE_KIT)/lef/sg13g2_tech.lef
	cp $(KIT_ECO_DIR)/setRC.tcl $(GRADE_KIT)/setRC.tcl
	cp $(KIT_ECO_DIR)/IHP_rcx_patterns.rules $(GRADE_KIT)/rcx_patterns.rules
	ln -s $(abspath $(PLATFORM_STDCELL_LEF)) $(GRADE_KIT)/lef/sg13g2_stdcell.lef
	ln -s $(abspath $(PLATFORM_DIR)/sg13g2.map) $(GRADE_KIT)/sg13g2.map
	for corner in $(GRADE_LIB_CORNERS); do \
	  $(PYTHON) flow/grade/dont_use_liberty.py --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib \
	    --cells $(GRADE_BANNED_CELLS) --out $(GRADE_KIT)/lib/sg13g2_stdcell_$$corner.lib; \
	done

# Copies of rtl/ and tb/ with the survivor count patches, the grade's bench
# patch and the port fixes, so rtl/ stays frozen
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_PATCHES := $(SURVIVOR_PATCHES) tb/grade_137p5mhz.patch $(sort $(wildcard eco/port_fixes/*.patch))
GRADE_ENGINE_RTL := $(addprefix $(GRADE_SOURCE)/,$(ENGINE_RTL))
GRADE_TOP_RTL := $(addprefix $(GRADE_SOURCE)/,$(TOP_RTL))
GRADE_BENCH_FILES := $(addprefix $(GRADE_SOURCE)/,tb/srch_tb_pkg.sv tb/srch_top_tb.sv)
GRADE_CASES := $(GRADE_SOURCE)/tests/cases

$(GRADE_BUILD)/stamps/source.hash: FORCE
	$(call stamp,$(TOP_RTL) $(wildcard tb/*.sv) tb/bench.f $(GRADE_PATCHES),)

$(GRADE_TOP_RTL) $(GRADE_BENCH_FILES) $(GRADE_SOURCE)/bench.f &: $(GRADE_BUILD)/stamps/source.hash
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$patch; done
	sed -E 's#^(rtl|tb)/#$(GRADE_SOURCE)/\1/#' tb/bench.f > $(GRADE_SOURCE)/bench.f

# Cases from the model with the survivor count in every header
$(GRADE_BUILD)/stamps/cases.hash: FORCE
	$(call stamp,model/srch_model.py model/gen_cases.py rtl/common/srch_pkg.sv,)

$(GRADE_CASES)/workload/expect.hex: $(GRADE_BUILD)/stamps/cases.hash $(GRADE_TOP_RTL)
	rm -rf $(GRADE_CASES)
	$(PYTHON) model/gen_cases.py --survivors --out $(GRADE_CASES)

# Both levels' own flows, run on the grade's folder with its kit,
# constraints, settings and the patched RTL
GRADE_VARS = BUILD=$(GRADE_BUILD) PLATFORM_DIR=$(GRADE_KIT) TECH_LEF=$(GRADE_KIT)/lef/sg13g2_tech.lef \
  STDCELL_LIB_SLOW=$(GRADE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  STDCELL_LIB_TYP=$(GRADE_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  STDCELL_LIB_FAST=$(GRADE_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  ENGINE_SDC_DIR=constraints/engine_$(GRADE) \
  ENGINE_SDC_EXTRA="constraints/engine/shift.sdc constraints/engine/views.sdc constraints/engine/capture.sdc" \
  TOP_SDC_DIR=constraints/top_$(GRADE) TOP_RTL="$(GRADE_TOP_RTL)" ENGINE_RTL="$(GRADE_ENGINE_RTL)" \
  ENGINE_CONFIG=flow/engine/config_$(GRADE).tcl TOP_CONFIG=flow/top/config_$(GRADE).tcl \
  TOP_CTS_SCRIPT=flow/top/cts_$(GRADE).tcl
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade-engine-place grade-engine grade-top-place grade-top
grade-engine-place: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL)
	$(GRADE_MAKE) engine-place

grade-engine: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL)
	$(GRADE_MAKE) engine-views engine-gds

grade-top-place: grade-engine $(GRADE_TOP_RTL)
	$(GRADE_MAKE) top-place

grade-top: grade-engine $(GRADE_TOP_RTL)
	$(GRADE_MAKE) top-gds top-views

# Design descriptions of both levels for sign-off, at each grade: the
# clocks at its periods, the patched bench, the survivor count cases and its
# constraints. Both grades take the one layout.
GRADE_CORE_PERIOD := 7.272
GRADE_AXI_PERIOD := 14.544
GRADE_ENGINE_DESIGN := $(GRADE_BUILD)/srch_engine_$(GRADE).json
GRADE_TOP_DESIGN := $(GRADE_BUILD)/srch_top_$(GRADE).json
GRADE_125_ENGINE_DESIGN := $(GRADE_BUILD)/srch_engine_125mhz.json
GRADE_125_TOP_DESIGN := $(GRADE_BUILD)/srch_top_125mhz.json
GRADE_DESIGNS := $(GRADE_ENGINE_DESIGN) $(GRADE_TOP_DESIGN) $(GRADE_125_ENGINE_DESIGN) $(GRADE_125_TOP_DESIGN)

.PHONY: grade-source
grade-source: $(GRADE_DESIGNS)

$(GRADE_BUILD)/stamps/design.hash: FORCE
	$(call stamp,signoff/designs/srch_engine.json design.json flow/grade/grade_design.py,\
	  CORE=$(GRADE_CORE_PERIOD) AXI=$(GRADE_AXI_PERIOD) ENGINE_SDC=constraints/engine_$(GRADE)/func.sdc \
	  ENGINE_CONFIG=flow/engine/config_$(GRADE).tcl TOP_SDC=constraints/top_$(GRADE)/func.sdc \
	  TOP_CONFIG=flow/top/config_$(GRADE).tcl)

GRADE_DESIGN = $(PYTHON) flow/grade/grade_design.py --source $(GRADE_SOURCE) --move-files

$(GRADE_DESIGNS) &: $(GRADE_BUILD)/stamps/design.hash $(GRADE_CASES)/workload/expect.hex $(GRADE_TOP_RTL)
	$(GRADE_DESIGN) --design signoff/designs/srch_engine.json --period clk=$(GRADE_CORE_PERIOD) \
	  --sdc constraints/engine_$(GRADE)/func.sdc --config flow/engine/config_$(GRADE).tcl --out $(GRADE_ENGINE_DESIGN)
	$(GRADE_DESIGN) --design design.json \
	  --period core_clk=$(GRADE_CORE_PERIOD) --period axi_clk=$(GRADE_AXI_PERIOD) \
	  --sdc constraints/top_$(GRADE)/func.sdc --config flow/top/config_$(GRADE).tcl --out $(GRADE_TOP_DESIGN)
	$(GRADE_DESIGN) --design signoff/designs/srch_engine.json --period clk=8.0 \
	  --sdc constraints/engine/func.sdc --config flow/engine/config_$(GRADE).tcl --out $(GRADE_125_ENGINE_DESIGN)
	$(GRADE_DESIGN) --design design.json --period core_clk=8.0 --period axi_clk=16.0 \
	  --sdc constraints/top/func.sdc --config flow/top/config_$(GRADE).tcl --out $(GRADE_125_TOP_DESIGN)

# Sign-off runs of the layout at each grade, which its own checks read
GRADE_ENGINE_SIGNOFF_DIR := $(BUILD)/signoff_engine_$(GRADE)
GRADE_TOP_SIGNOFF_DIR := $(BUILD)/signoff/srch_top_$(GRADE)
GRADE_125_ENGINE_SIGNOFF_DIR := $(BUILD)/signoff_engine_125mhz
GRADE_125_TOP_SIGNOFF_DIR := $(BUILD)/signoff/srch_top_125mhz

# The patched bench at both grades' periods in the four-state simulator. A
# run passes on a zero exit, BENCH PASS as its last line and no failed
# assertion.
GRADE_BENCH_DIR := $(GRADE_BUILD)/bench
GRADE_BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in \
  json.load(open('$(GRADE_TOP_DESIGN)'))['bench']['plusargs']))")

.PHONY: grade-bench
grade-bench: $(GRADE_DESIGNS)
	@mkdir -p $(GRADE_BENCH_DIR)
	@failed=0; for period in 8 $(GRADE_CORE_PERIOD); do for run in $(GRADE_BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=//; s/,.*//')_$$period; \
	  status=0; $(SIM) -f $(GRADE_SOURCE)/bench.f --top srch_top_tb $$(echo $$run | tr ',' ' ') \
	    +period_ns=$$period > $(GRADE_BENCH_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -n 1 $(GRADE_BENCH_DIR)/$$name.log)" = "BENCH PASS" ] && \
	    ! grep -q 'ProcAssertFail' $(GRADE_BENCH_DIR)/$$name.log; then echo "pass  $$name"; \
	  else echo "FAIL  $$name (exit $$status), see $(GRADE_BENCH_DIR)/$$name.log"; failed=1; fi; \
	done; done; exit $$failed

# Checks of the grade's layouts: the levels' own route checks, equivalence
# with the RTL (the top with the patched RTL), the own sign-off scripts on
# the grade's sign-off runs, the scan shift of the final netlists, no banned
# cell and the macros' places, and the power of both runs by kind and unit
GRADE_CHECK_VARS = CHECK_SET=-$(GRADE) ENGINE_SIGNOFF_DIR=$(GRADE_ENGINE_SIGNOFF_DIR) \
  TOP_SIGNOFF_DIR=$(GRADE_TOP_SIGNOFF_DIR)

.PHONY: grade-route-checks grade-equiv grade-checks grade-scan-shift grade-banned grade-power-breakdown
grade-route-checks: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL)
	$(GRADE_MAKE) route-checks-engine route-checks-top

grade-equiv: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL)
	$(GRADE_MAKE) equiv-engine equiv-top

grade-checks: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL)
	@failed=0; \
	$(GRADE_MAKE) $(GRADE_CHECK_VARS) checks-engine || failed=1; \
	$(GRADE_MAKE) $(GRADE_CHECK_VARS) checks-top || failed=1; \
	exit $$failed

# The same scripts on the 125 MHz sign-off runs, with that grade's
# constraints and a folder of their own
GRADE_125_CHECK_VARS = CHECK_SET=-125mhz CHECKS_DIR=$(GRADE_BUILD)/checks_125mhz \
  ENGINE_SIGNOFF_DIR=$(GRADE_125_ENGINE_SIGNOFF_DIR) TOP_SIGNOFF_DIR=$(GRADE_125_TOP_SIGNOFF_DIR) \
  ENGINE_SDC_DIR=constraints/engine TOP_SDC_DIR=constraints/top

.PHONY: grade-checks-125mhz
grade-checks-125mhz: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL)
	@failed=0; \
	$(GRADE_MAKE) $(GRADE_125_CHECK_VARS) checks-engine || failed=1; \
	$(GRADE_MAKE) $(GRADE_125_CHECK_VARS) checks-top || failed=1; \
	exit $$failed

grade-scan-shift: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL)
	$(GRADE_MAKE) scan-shift-final

# No banned cell in either level, and the macros, pins and outline where
# the kit-updated 125 MHz levels have them
grade-banned:
	$(call check_needs,$(GRADE_ENGINE_DIR)/6_final.v $(GRADE_ENGINE_DIR)/6_final.def $(GRADE_TOP_DIR)/6_final.v \
	  $(GRADE_TOP_DIR)/6_final.def $(ENGINE_ECO_DIR)/6_final.def $(TOP_ECO_DIR)/6_final.def,banned cells and places of the grade)
	@failed=0; \
	$(PYTHON) flow/checks/banned_cells.py --banned $(GRADE_BANNED_CELLS) -- $(GRADE_ENGINE_DIR)/1_synth.v \
	  $(GRADE_ENGINE_DIR)/6_final.v $(GRADE_ENGINE_DIR)/6_final.def $(GRADE_TOP_DIR)/1_synth.v \
	  $(GRADE_TOP_DIR)/6_final.v $(GRADE_TOP_DIR)/6_final.def || failed=1; \
	$(PYTHON) flow/checks/frozen_place.py --frozen $(ENGINE_ECO_DIR)/6_final.def \
	  --eco $(GRADE_ENGINE_DIR)/6_final.def --lef $(ECO_ENGINE_LEFS) || failed=1; \
	$(PYTHON) flow/checks/frozen_place.py --frozen $(TOP_ECO_DIR)/6_final.def \
	  --eco $(GRADE_TOP_DIR)/6_final.def --lef $(ECO_TOP_LEFS) || failed=1; \
	exit $$failed

# What CI checks of the grade: no banned cell in both synthesized netlists,
# the final engine and the placed top, and the equivalence of the final
# engine and of the placed top's netlist with their RTL
GRADE_PLACED_NETLIST := $(GRADE_BUILD)/checks/top/3_place.v

.PHONY: grade-placed-checks
grade-placed-checks: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL)
	$(call check_needs,$(GRADE_ENGINE_DIR)/6_final.v $(GRADE_TOP_DIR)/1_synth.v $(GRADE_TOP_DIR)/3_place.def,placed grade)
	$(PYTHON) flow/checks/banned_cells.py --banned $(GRADE_BANNED_CELLS) -- $(GRADE_ENGINE_DIR)/1_synth.v \
	  $(GRADE_ENGINE_DIR)/6_final.v $(GRADE_ENGINE_DIR)/6_final.def $(GRADE_TOP_DIR)/1_synth.v $(GRADE_TOP_DIR)/3_place.def
	$(GRADE_MAKE) $(GRADE_PLACED_NETLIST)
	$(GRADE_MAKE) equiv-engine
	$(GRADE_MAKE) equiv-top TOP_EQUIV_NETLIST=$(GRADE_PLACED_NETLIST)

grade-power-breakdown:
	@$(CHECK_MAKE) power-breakdown POWER_DIR=$(GRADE_BUILD)/checks/power \
	  POWER_RUNS="engine:$(GRADE_ENGINE_SIGNOFF_DIR):$(GRADE_ENGINE_DIR)/6_final.def \
	  top:$(GRADE_TOP_SIGNOFF_DIR):$(GRADE_TOP_DIR)/6_final.def"

# Picture of the grade's final top for its run record
.PHONY: grade-picture
grade-picture: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL)
	$(GRADE_MAKE) $(GRADE_TOP_DIR)/6_final.png

# Any target of the levels' flows and checks, on the grade (for example
# make grade-flow-route-checks-top)
grade-flow-%: $(GRADE_KIT_FILES) $(GRADE_TOP_RTL) FORCE
	$(GRADE_MAKE) $*
