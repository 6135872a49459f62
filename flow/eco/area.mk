# Area ECO: two energy slots an engine, on both levels. Deferred, and
# outside make signoff and CI; its stages ran whole at 5a39145.

AREA_DIR := $(BUILD)/area
AREA_SOURCE := $(AREA_DIR)/source
AREA_PATCHES := $(SURVIVOR_PATCHES) $(sort $(wildcard eco/area/*.patch)) tb/grade_137p5mhz.patch

# Copies of rtl/ and tb/ with the survivor count patches and then this
# ECO's own, so rtl/ and release 1.4's copy stay as they are. The grade's
# bench patch takes the AXI reset's minimum from the period, which at 8 ns
# is the locked bench's 64 ns.
AREA_ENGINE_RTL := $(addprefix $(AREA_SOURCE)/,$(ENGINE_RTL))
AREA_TOP_RTL := $(addprefix $(AREA_SOURCE)/,$(TOP_RTL))
AREA_BENCH_FILES := $(addprefix $(AREA_SOURCE)/,tb/srch_tb_pkg.sv tb/srch_top_tb.sv)
AREA_CASES := $(AREA_SOURCE)/tests/cases

.PHONY: area-source
area-source: $(AREA_SOURCE)/design.json

$(AREA_DIR)/stamps/source.hash: FORCE
	$(call stamp,$(TOP_RTL) $(wildcard tb/*.sv) tb/bench.f $(AREA_PATCHES),)

$(AREA_TOP_RTL) $(AREA_BENCH_FILES) $(AREA_SOURCE)/bench.f &: $(AREA_DIR)/stamps/source.hash
	rm -rf $(AREA_SOURCE)
	mkdir -p $(AREA_SOURCE)
	cp -r rtl tb $(AREA_SOURCE)/
	for patch in $(AREA_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(AREA_SOURCE) < $$patch; done
	sed -E 's#^(rtl|tb)/#$(AREA_SOURCE)/\1/#' tb/bench.f > $(AREA_SOURCE)/bench.f

# Cases from the model with the survivor count and two slots
$(AREA_DIR)/stamps/cases.hash: FORCE
	$(call stamp,model/srch_model.py model/gen_cases.py rtl/common/srch_pkg.sv design.json flow/eco/survivor_design.py,)

$(AREA_SOURCE)/design.json: $(AREA_DIR)/stamps/cases.hash $(AREA_TOP_RTL) $(AREA_BENCH_FILES)
	rm -rf $(AREA_CASES)
	$(PYTHON) model/gen_cases.py --survivors --slots 2 --out $(AREA_CASES)
	$(PYTHON) flow/eco/survivor_design.py --design design.json --source $(AREA_SOURCE) --out $@

# Every bench run in the four-state simulator on the patched copy
AREA_BENCH_DIR := $(AREA_DIR)/bench
AREA_BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in \
  json.load(open('$(AREA_SOURCE)/design.json'))['bench']['plusargs']))")

.PHONY: area-bench
area-bench: $(AREA_SOURCE)/design.json
	@mkdir -p $(AREA_BENCH_DIR)
	@failed=0; for run in $(AREA_BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=//; s/,.*//'); \
	  status=0; $(SIM) -f $(AREA_SOURCE)/bench.f --top srch_top_tb $$(echo $$run | tr ',' ' ') +period_ns=8 \
	    > $(AREA_BENCH_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -n 1 $(AREA_BENCH_DIR)/$$name.log)" = "BENCH PASS" ] && \
	    ! grep -q 'ProcAssertFail' $(AREA_BENCH_DIR)/$$name.log; then echo "pass  $$name"; \
	  else echo "FAIL  $$name (exit $$status), see $(AREA_BENCH_DIR)/$$name.log"; failed=1; fi; \
	done; exit $$failed

# Both levels synthesized alone from the survivor count RTL and from this
# ECO's, without the banned cells and with the engine as a cell at the top,
# and the top's changed units alone. Their comparison names the changed and
# removed registers, and their cell reports give the counts by unit. The
# whole top compared register by register pairs unrelated registers once
# the slot map is gone, so the top's plan comes from its units, as the
# survivor count ECO's does.
AREA_COMPARE_DIR := $(AREA_DIR)/compare
AREA_UNITS := scheduler peak_sort regfile
AREA_TOP_COMPARE_RTL = $(filter-out %/srch_engine.sv %/delay_line.sv %/energy.sv %/lane.sv %/pn_gen.sv,$(TOP_RTL))
AREA_COMPARE_LIBS_engine := $(ENGINE_LIBS)
AREA_COMPARE_LIBS_top := $(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS) $(ENGINE_ECO_VIEWS_DIR)/srch_engine_slow.lib
AREA_COMPARE_LEFS_engine := $(ENGINE_SYNTH_LEFS)
AREA_COMPARE_LEFS_top := $(TOP_SYNTH_LEFS)
AREA_COMPARE_SDC_engine := $(ENGINE_SDC)
AREA_COMPARE_SDC_top := constraints/top/func.sdc
AREA_COMPARE_RTL_engine_before = $(ENGINE_RTL)
AREA_COMPARE_RTL_engine_after = $(addprefix $(AREA_SOURCE)/,$(ENGINE_RTL))
AREA_COMPARE_RTL_top_before = $(addprefix $(SURVIVOR_SOURCE)/,$(AREA_TOP_COMPARE_RTL))
AREA_COMPARE_RTL_top_after = $(addprefix $(AREA_SOURCE)/,$(AREA_TOP_COMPARE_RTL))
AREA_COMPARE_TOP_engine := $(ENGINE_TOP)
AREA_COMPARE_TOP_top := $(TOP_TOP)
AREA_COMPARE_CLOCKS_engine := clk
AREA_COMPARE_CLOCKS_top := core_clk axi_clk smp_clk
$(foreach unit,$(AREA_UNITS),$(eval AREA_COMPARE_LIBS_$(unit) := $(STDCELL_LIB_SLOW)))
$(foreach unit,$(AREA_UNITS),$(eval AREA_COMPARE_LEFS_$(unit) := $(TECH_LEF) $(STDCELL_LEF)))
$(foreach unit,$(AREA_UNITS),$(eval AREA_COMPARE_SDC_$(unit) := $(SURVIVOR_MODULE_SDC)))
$(foreach unit,$(AREA_UNITS),$(eval AREA_COMPARE_TOP_$(unit) := $(unit)))
$(foreach unit,$(AREA_UNITS),$(eval AREA_COMPARE_CLOCKS_$(unit) := clk))
$(foreach unit,$(AREA_UNITS),$(eval AREA_COMPARE_RTL_$(unit)_before = \
  $(addprefix $(SURVIVOR_SOURCE)/,rtl/common/srch_pkg.sv rtl/common/srch_clock_gate.sv rtl/top/$(unit).sv)))
$(foreach unit,$(AREA_UNITS),$(eval AREA_COMPARE_RTL_$(unit)_after = \
  $(addprefix $(AREA_SOURCE)/,rtl/common/srch_pkg.sv rtl/common/srch_clock_gate.sv rtl/top/$(unit).sv)))

.PRECIOUS: $(AREA_COMPARE_DIR)/%/stamps/1_synth.hash
$(AREA_COMPARE_DIR)/%/stamps/1_synth.hash: $(AREA_TOP_RTL) $(SURVIVOR_RTL) $(ENGINE_ECO_VIEWS_DIR)/srch_engine_slow.lib FORCE
	$(eval level := $(patsubst %/,%,$(dir $*)))
	$(eval side := $(notdir $*))
	$(call stamp,$(AREA_COMPARE_RTL_$(level)_$(side)) $(AREA_COMPARE_SDC_$(level)) $(SYNTH_MODULE_SCRIPT) \
	  $(AREA_COMPARE_LIBS_$(level)) flow/eco/rename_bits.py,$(TOOL_VERSIONS) DONT_USE=$(ECO_BANNED_CELLS) \
	  RENAME=$(AREA_RENAME_$(level)))

$(AREA_COMPARE_DIR)/%/1_synth.v: $(AREA_COMPARE_DIR)/%/stamps/1_synth.hash
	$(eval level := $(patsubst %/,%,$(dir $*)))
	$(eval side := $(notdir $*))
	$(call logged,$(@D)/logs/1_synth.log,DESIGN=$(AREA_COMPARE_TOP_$(level)) SYNTH_SDC=$(AREA_COMPARE_SDC_$(level)) \
	  SDC_DIR=$(SIGNOFF_SDC_DIR) LIB_FILES="$(AREA_COMPARE_LIBS_$(level))" LEF_FILES="$(AREA_COMPARE_LEFS_$(level))" \
	  THREADS=$(THREADS) SYNTH_DONT_USE="$(ECO_BANNED_CELLS)" BUILD_DIR=$(@D) \
	  RTL_FILES="$(AREA_COMPARE_RTL_$(level)_$(side))" $(SYNTH_MODULE))
	$(if $(and $(filter after,$(side)),$(AREA_RENAME_$(level))),$(PYTHON) flow/eco/rename_bits.py --netlist $@ \
	  $(AREA_RENAME_$(level)))

# The scheduler's busy bits are packed by engine and slot, so with two slots
# an engine bit 2 e + s is the old bit 8 e + s
AREA_RENAME_scheduler := --register slot_busy --inner 2 8

AREA_LEVELS := engine top $(AREA_UNITS)
AREA_COMPARE_NETLISTS := $(foreach level,$(AREA_LEVELS),$(foreach side,before after,$(AREA_COMPARE_DIR)/$(level)/$(side)/1_synth.v))

.PHONY: area-synth
area-synth: $(AREA_COMPARE_NETLISTS)

# Changed, new and removed registers of the engine and of each top unit, and
# the plan of cells that the layout takes from the new netlist
.PRECIOUS: $(AREA_COMPARE_DIR)/%/stamps/plan.hash
$(AREA_COMPARE_DIR)/%/stamps/plan.hash: $(AREA_COMPARE_DIR)/%/before/1_synth.v $(AREA_COMPARE_DIR)/%/after/1_synth.v FORCE
	$(call stamp,$(AREA_COMPARE_DIR)/$*/before/1_synth.v $(AREA_COMPARE_DIR)/$*/after/1_synth.v \
	  tools/changed_registers.sh tools/changed_registers.py flow/eco/cones.py $(AREA_COMPARE_LIBS_$*),$(TOOL_VERSIONS))

$(AREA_COMPARE_DIR)/%/changed.txt $(AREA_COMPARE_DIR)/%/plan.tcl &: $(AREA_COMPARE_DIR)/%/stamps/plan.hash
	$(call logged,$(AREA_COMPARE_DIR)/$*/logs/changed.log,CHANGED_TOP=$(AREA_COMPARE_TOP_$*) \
	  CHANGED_FROM=$(AREA_COMPARE_DIR)/$*/before/1_synth.v CHANGED_TO=$(AREA_COMPARE_DIR)/$*/after/1_synth.v \
	  CHANGED_DIR=$(AREA_COMPARE_DIR)/$*/compare CHANGED_LIST=$(AREA_COMPARE_DIR)/$*/changed.txt \
	  LIB_FILES="$(AREA_COMPARE_LIBS_$*)" CHANGED_CLOCK="$(AREA_COMPARE_CLOCKS_$*)" THREADS=$(THREADS) \
	  $(CHANGED_REGISTERS))
	@grep '^changed:' $(AREA_COMPARE_DIR)/$*/logs/changed.log
	$(call logged,$(AREA_COMPARE_DIR)/$*/logs/plan.log,$(PYTHON) flow/eco/cones.py \
	  --netlist $(AREA_COMPARE_DIR)/$*/after/1_synth.v --old-netlist $(AREA_COMPARE_DIR)/$*/before/1_synth.v \
	  --changes $(AREA_COMPARE_DIR)/$*/changed.txt --liberty $(AREA_COMPARE_LIBS_$*) \
	  --out $(AREA_COMPARE_DIR)/$*/plan.tcl)
	@grep '^cones: [0-9]' $(AREA_COMPARE_DIR)/$*/logs/plan.log

# Flip-flops and clock gates by unit at synthesis, both levels
AREA_COUNTS := $(AREA_DIR)/reports/synth_counts.txt

$(AREA_COUNTS): $(AREA_COMPARE_NETLISTS) flow/eco/unit_counts.py
	@mkdir -p $(@D)
	{ for level in engine top; do \
	    $(PYTHON) flow/eco/unit_counts.py --before $(AREA_COMPARE_DIR)/$$level/before/1_synth.v \
	      --after $(AREA_COMPARE_DIR)/$$level/after/1_synth.v --title $$level; \
	  done; } > $@
	@cat $@

.PHONY: area-plan
area-plan: $(AREA_COMPARE_DIR)/engine/plan.tcl $(AREA_TOP_PLAN) $(AREA_COUNTS)

# Engine: the change on the kit-updated engine's routed database, for all
# four instances at once
AREA_ENGINE_DIR := $(BUILD)/engine_area
AREA_ENGINE_ENV = $(ENGINE_ECO_ENV) BUILD_DIR=$(AREA_ENGINE_DIR)
AREA_SCRIPTS := flow/eco/functional.tcl flow/eco/swap_banned.tcl flow/common/incremental.tcl flow/common/setup.tcl \
  flow/common/extract.tcl flow/top/clock_trim.tcl flow/top/clock_link.tcl

.PHONY: engine-area
engine-area: $(AREA_ENGINE_DIR)/6_final.odb

$(AREA_ENGINE_DIR)/stamps/6_final.hash: $(ENGINE_ECO_DIR)/6_final.odb $(AREA_COMPARE_DIR)/engine/plan.tcl FORCE
	$(call stamp,$(ENGINE_ECO_DIR)/6_final.odb $(AREA_COMPARE_DIR)/engine/plan.tcl $(ENGINE_DIR)/reports/3_place_scan.rpt \
	  $(ENGINE_DIR)/1_synth.sdc $(ENGINE_SDC_ALL) flow/eco/area_engine.tcl $(AREA_SCRIPTS) $(ENGINE_LIBS) \
	  $(ENGINE_LIBS_FAST) $(ECO_KIT),$(ENGINE_SETTINGS) $(call settings_through,$(ENGINE_CONFIG),Final))

$(AREA_ENGINE_DIR)/6_final.odb $(AREA_ENGINE_DIR)/6_final.def $(AREA_ENGINE_DIR)/6_final.v \
  $(AREA_ENGINE_DIR)/6_final.spef $(AREA_ENGINE_DIR)/6_final_slow.spef $(AREA_ENGINE_DIR)/6_final_fast.spef \
  $(AREA_ENGINE_DIR)/6_final.sdc &: $(AREA_ENGINE_DIR)/stamps/6_final.hash
	$(call logged,$(AREA_ENGINE_DIR)/logs/6_final.log,$(AREA_ENGINE_ENV) START_DB=$(ENGINE_ECO_DIR)/6_final.odb \
	  ECO_PLAN=$(AREA_COMPARE_DIR)/engine/plan.tcl SCAN_REPORT=$(ENGINE_DIR)/reports/3_place_scan.rpt \
	  $(PNR) flow/eco/area_engine.tcl)

$(AREA_ENGINE_DIR)/stamps/6_gds.hash: $(AREA_ENGINE_DIR)/6_final.def FORCE
	$(call stamp,$(AREA_ENGINE_DIR)/6_final.def flow/common/gds.py $(ENGINE_ECO_LEFS) $(ENGINE_GDS) \
	  $(PLATFORM_DIR)/sg13g2.map,$(TOOL_VERSIONS))

$(AREA_ENGINE_DIR)/6_final.gds: $(AREA_ENGINE_DIR)/stamps/6_gds.hash
	$(call logged,$(AREA_ENGINE_DIR)/logs/6_gds.log,LEF_FILES="$(ENGINE_ECO_LEFS)" GDS_FILES="$(ENGINE_GDS)" \
	  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map DEF_FILE=$(AREA_ENGINE_DIR)/6_final.def GDS_FILE=$@ \
	  TOP_CELL=$(ENGINE_TOP) $(KLAYOUT) -zz -r flow/common/gds.py)

# Views, written as the kit-updated engine's are
AREA_ENGINE_VIEWS_DIR := $(AREA_ENGINE_DIR)/views
AREA_ENGINE_VIEW_COPIES := $(addprefix $(AREA_ENGINE_VIEWS_DIR)/srch_engine.,v spef sdc gds)
AREA_ENGINE_VIEWS := $(AREA_ENGINE_VIEWS_DIR)/srch_engine.lef \
  $(foreach corner,$(ENGINE_VIEW_CORNERS),$(AREA_ENGINE_VIEWS_DIR)/srch_engine_$(corner).lib) $(AREA_ENGINE_VIEW_COPIES)

.PHONY: engine-area-views
engine-area-views: $(AREA_ENGINE_VIEWS)

$(AREA_ENGINE_DIR)/stamps/6_abstract.hash: $(AREA_ENGINE_DIR)/6_final.odb FORCE
	$(call stamp,$(AREA_ENGINE_DIR)/6_final.odb flow/engine/abstract.tcl $(ENGINE_COMMON),$(ENGINE_SETTINGS))

$(AREA_ENGINE_VIEWS_DIR)/srch_engine.lef: $(AREA_ENGINE_DIR)/stamps/6_abstract.hash
	$(call logged,$(AREA_ENGINE_DIR)/logs/6_abstract.log,$(AREA_ENGINE_ENV) $(PNR) flow/engine/abstract.tcl)

AREA_ENGINE_VIEW_AFTER_typ := $(AREA_ENGINE_VIEWS_DIR)/srch_engine_slow.lib
AREA_ENGINE_VIEW_AFTER_fast := $(AREA_ENGINE_VIEWS_DIR)/srch_engine_slow.lib
$(AREA_ENGINE_DIR)/stamps/6_views_typ.hash $(AREA_ENGINE_DIR)/stamps/6_views_fast.hash: \
  $(AREA_ENGINE_VIEWS_DIR)/srch_engine_slow.lib

.PRECIOUS: $(AREA_ENGINE_DIR)/stamps/6_views_%.hash
$(AREA_ENGINE_DIR)/stamps/6_views_%.hash: $(AREA_ENGINE_DIR)/6_final.odb FORCE
	$(call stamp,$(AREA_ENGINE_DIR)/6_final.odb $(AREA_ENGINE_DIR)/6_final.spef flow/engine/views.tcl \
	  flow/common/extract.tcl $(ENGINE_SDC_ALL) $(ENGINE_COMMON) $(ENGINE_VIEW_LIBS_$*) $(AREA_ENGINE_VIEW_AFTER_$*), \
	  $(ENGINE_SETTINGS) CORNER=$*)

$(AREA_ENGINE_VIEWS_DIR)/srch_engine_%.lib: $(AREA_ENGINE_DIR)/stamps/6_views_%.hash
	$(call logged,$(AREA_ENGINE_DIR)/logs/6_views_$*.log,$(AREA_ENGINE_ENV) LIB_FILES="$(ENGINE_VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* $(PNR) flow/engine/views.tcl)

$(AREA_ENGINE_VIEW_COPIES): $(AREA_ENGINE_VIEWS_DIR)/srch_engine.%: $(AREA_ENGINE_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Equivalence of the final netlist with the patched RTL
.PHONY: equiv-engine-area
equiv-engine-area: $(AREA_ENGINE_DIR)/6_final.v $(AREA_TOP_RTL)
	$(call logged,$(AREA_ENGINE_DIR)/logs/equiv.log,EQUIV_TOP=$(ENGINE_TOP) EQUIV_NETLIST=$(AREA_ENGINE_DIR)/6_final.v \
	  EQUIV_DIR=$(AREA_ENGINE_DIR)/equiv RTL_FILES="$(AREA_ENGINE_RTL)" LIB_FILES="$(ENGINE_LIBS)" \
	  EQUIV_BOXES="$(ENGINE_MACRO)" EQUIV_CLOCKS=clk $(EQUIV_SCAN) $(EQUIV_CHECK))
	@tail -n 2 $(AREA_ENGINE_DIR)/logs/equiv.log | head -n 1

# No banned cell, and outline, pins and pin order as the kit-updated engine
.PHONY: check-engine-area
check-engine-area:
	$(call check_needs,$(AREA_ENGINE_DIR)/6_final.v $(AREA_ENGINE_DIR)/6_final.def $(ENGINE_ECO_DIR)/6_final.def,area ECO engine)
	@failed=0; \
	$(PYTHON) flow/checks/banned_cells.py --banned $(ECO_BANNED_CELLS) -- \
	  $(AREA_ENGINE_DIR)/6_final.v $(AREA_ENGINE_DIR)/6_final.def || failed=1; \
	$(PYTHON) flow/checks/frozen_place.py --frozen $(ENGINE_ECO_DIR)/6_final.def \
	  --eco $(AREA_ENGINE_DIR)/6_final.def --lef $(ENGINE_ECO_LEFS) || failed=1; \
	exit $$failed

# The patched engine synthesized as the frozen engine is, the reference of
# sign-off's equivalence and netlist simulations for this level
$(AREA_ENGINE_DIR)/stamps/1_synth.hash: $(AREA_TOP_RTL) FORCE
	$(call stamp,$(AREA_ENGINE_RTL) $(SYNTH_SCRIPT) $(ENGINE_SDC_ALL) $(ENGINE_LIBS) $(ENGINE_SYNTH_LEFS),$(TOOL_VERSIONS) \
	  DESIGN=$(ENGINE_TOP))

$(AREA_ENGINE_DIR)/1_synth.v: $(AREA_ENGINE_DIR)/stamps/1_synth.hash
	$(call logged,$(AREA_ENGINE_DIR)/logs/1_synth.log,$(ENGINE_ENV) BUILD_DIR=$(AREA_ENGINE_DIR) \
	  RTL_FILES="$(AREA_ENGINE_RTL)" LEF_FILES="$(ENGINE_SYNTH_LEFS)" $(SYNTH))

# The engine's design description for sign-off, on the patched copy
AREA_ENGINE_DESIGN := $(AREA_DIR)/srch_engine_area.json

$(AREA_ENGINE_DESIGN): $(AREA_SOURCE)/design.json signoff/designs/srch_engine.json flow/eco/survivor_design.py
	$(PYTHON) flow/eco/survivor_design.py --design signoff/designs/srch_engine.json --source $(AREA_SOURCE) --out $@

.PHONY: engine-area-all
engine-area-all: engine-area-views $(AREA_ENGINE_DIR)/6_final.gds $(AREA_ENGINE_DIR)/1_synth.v $(AREA_ENGINE_DESIGN)

# Top: the change on the survivor count top's routed database, each engine
# instance now the area engine
AREA_TOP_DIR := $(BUILD)/top_area
AREA_ENGINE_LIB := $(AREA_ENGINE_VIEWS_DIR)/srch_engine_slow.lib
AREA_ENGINE_LIB_FAST := $(AREA_ENGINE_VIEWS_DIR)/srch_engine_fast.lib
AREA_TOP_LIBS := $(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS) $(AREA_ENGINE_LIB)
AREA_TOP_LIBS_FAST := $(STDCELL_LIB_FAST) $(TOP_SRAM_LIBS_FAST) $(AREA_ENGINE_LIB_FAST)
AREA_TOP_ENV = $(TOP_ENV) BUILD_DIR=$(AREA_TOP_DIR) LIB_FILES="$(AREA_TOP_LIBS)" FAST_LIB_FILES="$(AREA_TOP_LIBS_FAST)" \
  $(ECO_ENV)
AREA_TOP_LEFS := $(ECO_TECH_LEF) $(PLATFORM_STDCELL_LEF) $(TOP_SRAM_LEFS) $(AREA_ENGINE_VIEWS_DIR)/srch_engine.lef
AREA_TOP_GDS := $(filter-out $(TOP_ENGINE_GDS),$(TOP_GDS)) $(AREA_ENGINE_VIEWS_DIR)/srch_engine.gds

# The band's registers of pk_slot[2:1] are read by nothing once the slot
# map reads bit 0 alone, and go with the whole top's synthesis
AREA_XBAR_PLAN := $(AREA_COMPARE_DIR)/xbar/plan.tcl

$(AREA_XBAR_PLAN): $(AREA_COMPARE_DIR)/top/before/1_synth.v $(AREA_COMPARE_DIR)/top/after/1_synth.v flow/eco/gone_registers.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco/gone_registers.py --before $(AREA_COMPARE_DIR)/top/before/1_synth.v \
	  --after $(AREA_COMPARE_DIR)/top/after/1_synth.v --prefix u_xbar. --out $@

# The units' lists, named from the top, give the top's plan, whose cones
# come from the whole patched top: a unit's inputs are nets of other units
# there (the scheduler's mask_idle is the mask unit's inverted running bit),
# which the routed top names after their drivers
AREA_TOP_CHANGES := $(AREA_COMPARE_DIR)/top/changed.txt
AREA_TOP_PLAN := $(AREA_COMPARE_DIR)/top/plan.tcl
AREA_RENAME_top := --register u_scheduler.slot_busy --inner 2 8

$(AREA_TOP_CHANGES): $(foreach unit,$(AREA_UNITS),$(AREA_COMPARE_DIR)/$(unit)/changed.txt) $(AREA_XBAR_PLAN)
	{ $(foreach unit,$(AREA_UNITS),sed 's/^\([a-z]*\) /\1 u_$(unit)./' $(AREA_COMPARE_DIR)/$(unit)/changed.txt;) \
	  sed 's/^remove {\(.*\)}$$/gone u_xbar.\1/' $(AREA_XBAR_PLAN); } > $@

$(AREA_TOP_PLAN): $(AREA_TOP_CHANGES) $(AREA_COMPARE_DIR)/top/before/1_synth.v $(AREA_COMPARE_DIR)/top/after/1_synth.v \
  flow/eco/cones.py
	$(call logged,$(AREA_COMPARE_DIR)/top/logs/plan.log,$(PYTHON) flow/eco/cones.py \
	  --netlist $(AREA_COMPARE_DIR)/top/after/1_synth.v --old-netlist $(AREA_COMPARE_DIR)/top/before/1_synth.v \
	  --changes $(AREA_TOP_CHANGES) --liberty $(AREA_COMPARE_LIBS_top) --out $@)
	@grep '^cones: [0-9]' $(AREA_COMPARE_DIR)/top/logs/plan.log

AREA_TOP_PLANS := top $(AREA_TOP_PLAN)
AREA_TOP_PLAN_FILES := $(AREA_TOP_PLAN)

.PHONY: top-area
top-area: $(AREA_TOP_DIR)/6_final.gds

$(AREA_TOP_DIR)/stamps/6_final.hash: $(SURVIVOR_DIR)/6_final.odb $(AREA_TOP_PLAN_FILES) $(AREA_ENGINE_LIB) \
  $(AREA_ENGINE_LIB_FAST) $(AREA_ENGINE_DIR)/6_final.odb FORCE
	$(call stamp,$(SURVIVOR_DIR)/6_final.odb $(AREA_TOP_PLAN_FILES) $(SURVIVOR_DIR)/reports/6_survivor_scan.rpt \
	  $(AREA_ENGINE_DIR)/reports/6_area_scan.rpt $(TOP_DIR)/1_synth.sdc $(TOP_SDC_ALL) flow/eco/area_top.tcl \
	  $(AREA_SCRIPTS) $(TOP_CONFIG) $(AREA_TOP_LIBS) $(AREA_TOP_LIBS_FAST) $(ECO_KIT),$(TOP_SETTINGS))

$(AREA_TOP_DIR)/6_final.odb $(AREA_TOP_DIR)/6_final.def $(AREA_TOP_DIR)/6_final.v \
  $(AREA_TOP_DIR)/6_final.spef $(AREA_TOP_DIR)/6_final_slow.spef $(AREA_TOP_DIR)/6_final_fast.spef \
  $(AREA_TOP_DIR)/6_final.sdc &: $(AREA_TOP_DIR)/stamps/6_final.hash
	$(call logged,$(AREA_TOP_DIR)/logs/6_final.log,$(AREA_TOP_ENV) START_DB=$(SURVIVOR_DIR)/6_final.odb \
	  ECO_PLANS="$(AREA_TOP_PLANS)" SCAN_REPORT=$(SURVIVOR_DIR)/reports/6_survivor_scan.rpt \
	  ENGINE_SCAN_REPORT=$(AREA_ENGINE_DIR)/reports/6_area_scan.rpt $(PNR) flow/eco/area_top.tcl)

$(AREA_TOP_DIR)/stamps/6_gds.hash: $(AREA_TOP_DIR)/6_final.def $(AREA_ENGINE_VIEWS_DIR)/srch_engine.gds \
  $(AREA_ENGINE_VIEWS_DIR)/srch_engine.lef FORCE
	$(call stamp,$(AREA_TOP_DIR)/6_final.def flow/common/gds.py $(AREA_TOP_LEFS) $(AREA_TOP_GDS) \
	  $(PLATFORM_DIR)/sg13g2.map,$(TOOL_VERSIONS))

$(AREA_TOP_DIR)/6_final.gds: $(AREA_TOP_DIR)/stamps/6_gds.hash
	$(call logged,$(AREA_TOP_DIR)/logs/6_gds.log,LEF_FILES="$(AREA_TOP_LEFS)" GDS_FILES="$(AREA_TOP_GDS)" \
	  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map DEF_FILE=$(AREA_TOP_DIR)/6_final.def GDS_FILE=$@ \
	  TOP_CELL=$(TOP_TOP) $(KLAYOUT) -zz -r flow/common/gds.py)

# The whole patched top synthesized as the frozen top is, the reference of
# sign-off's equivalence and netlist simulations for this level
$(AREA_TOP_DIR)/stamps/1_synth.hash: $(AREA_TOP_RTL) $(TOP_ENGINE_VIEWS) FORCE
	$(call stamp,$(AREA_TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC_ALL) $(TOP_LIBS) \
	  $(TOP_SYNTH_LEFS),$(TOOL_VERSIONS) DESIGN=$(TOP_TOP))

$(AREA_TOP_DIR)/1_synth.v: $(AREA_TOP_DIR)/stamps/1_synth.hash
	$(call logged,$(AREA_TOP_DIR)/logs/1_synth.log,$(TOP_ENV) BUILD_DIR=$(AREA_TOP_DIR) \
	  RTL_FILES="$(AREA_TOP_RTL)" LEF_FILES="$(TOP_SYNTH_LEFS)" SYNTH_BLACKBOX=srch_engine $(SYNTH))

# Views, written as the survivor count top's are
AREA_TOP_VIEWS_DIR := $(AREA_TOP_DIR)/views
AREA_TOP_VIEW_LIBS_slow := $(AREA_TOP_LIBS)
AREA_TOP_VIEW_LIBS_typ := $(STDCELL_LIB_TYP) \
  $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) $(AREA_ENGINE_VIEWS_DIR)/srch_engine_typ.lib
AREA_TOP_VIEW_LIBS_fast := $(AREA_TOP_LIBS_FAST)
AREA_TOP_VIEW_COPIES := $(addprefix $(AREA_TOP_VIEWS_DIR)/srch_top.,v spef sdc gds)
AREA_TOP_VIEWS := $(AREA_TOP_VIEWS_DIR)/srch_top.lef \
  $(foreach corner,slow typ fast,$(AREA_TOP_VIEWS_DIR)/srch_top_$(corner).lib) $(AREA_TOP_VIEW_COPIES)

.PHONY: top-area-views
top-area-views: $(AREA_TOP_VIEWS)

.PRECIOUS: $(AREA_TOP_DIR)/stamps/6_views_%.hash
$(AREA_TOP_DIR)/stamps/6_views_%.hash: $(AREA_TOP_DIR)/6_final.odb $(AREA_ENGINE_VIEWS) FORCE
	$(call stamp,$(AREA_TOP_DIR)/6_final.odb $(AREA_TOP_DIR)/6_final.spef flow/top/views.tcl flow/common/extract.tcl \
	  constraints/top/views.sdc $(TOP_SDC_ALL) $(TOP_COMMON) $(AREA_TOP_VIEW_LIBS_$*),$(TOP_SETTINGS) CORNER=$*)

$(AREA_TOP_VIEWS_DIR)/srch_top.lef: $(AREA_TOP_DIR)/stamps/6_views_abstract.hash
	$(call logged,$(AREA_TOP_DIR)/logs/6_views_abstract.log,$(AREA_TOP_ENV) VIEW_CORNER=abstract $(PNR) flow/top/views.tcl)

$(AREA_TOP_VIEWS_DIR)/srch_top_%.lib: $(AREA_TOP_DIR)/stamps/6_views_%.hash
	$(call logged,$(AREA_TOP_DIR)/logs/6_views_$*.log,$(AREA_TOP_ENV) LIB_FILES="$(AREA_TOP_VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* $(PNR) flow/top/views.tcl)

$(AREA_TOP_VIEW_COPIES): $(AREA_TOP_VIEWS_DIR)/srch_top.%: $(AREA_TOP_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Equivalence of the final netlist with the patched RTL
.PHONY: equiv-top-area
equiv-top-area: $(AREA_TOP_DIR)/6_final.v $(AREA_TOP_RTL)
	$(call logged,$(AREA_TOP_DIR)/logs/equiv.log,EQUIV_TOP=$(TOP_TOP) EQUIV_NETLIST=$(AREA_TOP_DIR)/6_final.v \
	  EQUIV_DIR=$(AREA_TOP_DIR)/equiv RTL_FILES="$(AREA_TOP_RTL)" LIB_FILES="$(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS)" \
	  EQUIV_BOXES="$(TOP_MACROS) $(ENGINE_TOP)" EQUIV_CLOCKS="core_clk axi_clk smp_clk" $(EQUIV_SCAN) \
	  $(EQUIV_CHECK))
	@tail -n 2 $(AREA_TOP_DIR)/logs/equiv.log | head -n 1

# No banned cell, and the macros, engines, outline and pins where the
# survivor count top has them
.PHONY: check-top-area
check-top-area:
	$(call check_needs,$(AREA_TOP_DIR)/6_final.v $(AREA_TOP_DIR)/6_final.def $(SURVIVOR_DIR)/6_final.def,area ECO top)
	@failed=0; \
	$(PYTHON) flow/checks/banned_cells.py --banned $(ECO_BANNED_CELLS) -- \
	  $(AREA_TOP_DIR)/6_final.v $(AREA_TOP_DIR)/6_final.def || failed=1; \
	$(PYTHON) flow/checks/frozen_place.py --frozen $(SURVIVOR_DIR)/6_final.def \
	  --eco $(AREA_TOP_DIR)/6_final.def --lef $(AREA_TOP_LEFS) || failed=1; \
	exit $$failed

# Route checks of both routed databases, as the survivor count top's
.PHONY: route-checks-engine-area route-checks-top-area
route-checks-engine-area:
	$(call check_needs,$(AREA_ENGINE_DIR)/6_final.odb $(AREA_ENGINE_DIR)/6_final.spef,area engine route checks)
	$(call logged,$(AREA_ENGINE_DIR)/logs/route_checks.log,LEVEL=engine \
	  CHECK_DB=$(AREA_ENGINE_DIR)/6_final.odb SPEF_FILE=$(AREA_ENGINE_DIR)/6_final.spef \
	  MODE_SDCS="func constraints/engine/func.sdc shift constraints/engine/shift.sdc capture constraints/engine/capture.sdc" \
	  SLOW_LIB_FILES="$(ENGINE_LIBS)" FAST_LIB_FILES="$(ENGINE_LIBS_FAST)" \
	  ROUTE_LOG=$(AREA_ENGINE_DIR)/logs/6_final.log DRC_REPORT=$(AREA_ENGINE_DIR)/reports/6_final_markers.rpt \
	  PENDING_FILE=$(ROUTE_CHECKS_PENDING) CHECK_REPORT=$(AREA_ENGINE_DIR)/reports/route_checks.rpt \
	  $(PNR) $(ROUTE_CHECKS))
	@cat $(AREA_ENGINE_DIR)/reports/route_checks.rpt

route-checks-top-area:
	$(call check_needs,$(AREA_TOP_DIR)/6_final.odb $(AREA_TOP_DIR)/6_final.spef,area top route checks)
	$(call logged,$(AREA_TOP_DIR)/logs/route_checks.log,LEVEL=top \
	  CHECK_DB=$(AREA_TOP_DIR)/6_final.odb SPEF_FILE=$(AREA_TOP_DIR)/6_final.spef \
	  MODE_SDCS="func constraints/top/func.sdc shift constraints/top/shift.sdc capture constraints/top/capture.sdc" \
	  SLOW_LIB_FILES="$(AREA_TOP_LIBS)" FAST_LIB_FILES="$(AREA_TOP_LIBS_FAST)" \
	  ROUTE_LOG=$(AREA_TOP_DIR)/logs/6_final.log DRC_REPORT=$(AREA_TOP_DIR)/reports/6_final_markers.rpt \
	  PENDING_FILE=$(ROUTE_CHECKS_PENDING) CHECK_REPORT=$(AREA_TOP_DIR)/reports/route_checks.rpt \
	  $(PNR) $(ROUTE_CHECKS))
	@cat $(AREA_TOP_DIR)/reports/route_checks.rpt

# Every own check of the kit-updated levels, on the area levels: the top is
# read with the area engine's netlist, views and parasitics, EM takes the
# area sign-off runs' currents, and the scan hops read the area top's walk
AREA_CHECK_VARS = CHECK_SET=-area CHECKS_DIR=$(BUILD)/checks_area \
  CHECK_ENGINE_DIR=$(AREA_ENGINE_DIR) CHECK_TOP_DIR=$(AREA_TOP_DIR) \
  ENGINE_SIGNOFF_DIR=$(BUILD)/signoff_engine_area TOP_SIGNOFF_DIR=$(BUILD)/signoff/srch_top_area \
  CHECK_TECH_LEF=$(BUILD)/kit_eco/sg13g2_tech.lef TOP_SCAN_REPORT=$(AREA_TOP_DIR)/reports/6_area_scan.rpt

.PHONY: checks-engine-area checks-top-area
checks-engine-area:
	@$(CHECK_MAKE) checks-engine $(AREA_CHECK_VARS)

checks-top-area:
	@$(CHECK_MAKE) checks-top $(AREA_CHECK_VARS)

# Scan shift of both final netlists, each with its own walk of the chains,
# and with one chain cut
SCAN_AREA_ENGINE_REPORT := $(AREA_ENGINE_DIR)/reports/6_area_scan.rpt
SCAN_AREA_ENGINE_CASE = --netlist $(SCAN_DIR)/engine_area/6_final.v --top $(ENGINE_TOP) --report $(SCAN_AREA_ENGINE_REPORT)
SCAN_AREA_TOP_CASE = --netlist $(SCAN_DIR)/top_area/6_final.v --top $(TOP_TOP) \
  --report $(AREA_TOP_DIR)/reports/6_area_scan.rpt \
  --block $(ENGINE_TOP) $(SCAN_DIR)/engine_area/6_final.v $(SCAN_AREA_ENGINE_REPORT)

$(SCAN_DIR)/engine_area/6_final.v: FORCE
	$(call check_needs,$(AREA_ENGINE_DIR)/6_final.odb,scan netlist of the area engine)
	@mkdir -p $(@D)
	ODB_FILE=$(AREA_ENGINE_DIR)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/checks/scan_shift.tcl > $(@D)/export.log 2>&1

$(SCAN_DIR)/top_area/6_final.v: FORCE
	$(call check_needs,$(AREA_TOP_DIR)/6_final.odb,scan netlist of the area top)
	@mkdir -p $(@D)
	ODB_FILE=$(AREA_TOP_DIR)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/checks/scan_shift.tcl > $(@D)/export.log 2>&1

.PHONY: scan-shift-engine-area scan-shift-area
scan-shift-engine-area: $(SCAN_DIR)/engine_area/6_final.v
	$(call check_needs,$(SCAN_AREA_ENGINE_REPORT),scan shift of the area engine)
	@failed=0; \
	$(call scan_case,engine_area,$(SCAN_AREA_ENGINE_CASE),); \
	$(call scan_case,engine_area_broken,$(SCAN_AREA_ENGINE_CASE),$(SCAN_BROKEN_ENGINE)); \
	exit $$failed

scan-shift-area: $(SCAN_DIR)/engine_area/6_final.v $(SCAN_DIR)/top_area/6_final.v
	$(call check_needs,$(SCAN_AREA_ENGINE_REPORT) $(AREA_TOP_DIR)/reports/6_area_scan.rpt,scan shift of the area levels)
	@failed=0; \
	$(call scan_case,engine_area,$(SCAN_AREA_ENGINE_CASE),); \
	$(call scan_case,engine_area_broken,$(SCAN_AREA_ENGINE_CASE),$(SCAN_BROKEN_ENGINE)); \
	$(call scan_case,top_area,$(SCAN_AREA_TOP_CASE),); \
	$(call scan_case,top_area_broken,$(SCAN_AREA_TOP_CASE),$(SCAN_BROKEN_TOP)); \
	exit $$failed

# Power of both area runs by kind and unit, beside the survivor count top's
# and the kit-updated engine's, for the recovery by cause
.PHONY: power-breakdown-area
power-breakdown-area:
	@$(CHECK_MAKE) power-breakdown POWER_DIR=$(BUILD)/checks_area/power \
	  POWER_RUNS="engine:$(BUILD)/signoff_engine_area:$(AREA_ENGINE_DIR)/6_final.def \
	  top:$(BUILD)/signoff/srch_top_area:$(AREA_TOP_DIR)/6_final.def \
	  engine:$(BUILD)/signoff_engine_eco:$(BUILD)/engine_eco/6_final.def \
	  top:$(BUILD)/signoff/srch_top_survivor_count:$(SURVIVOR_DIR)/6_final.def"

# Mutants drawn over the top's changed modules (see its configuration); the
# target passes on a PASS, or on a miss that the pending list names
AREA_MUTANTS_DIR := $(BUILD)/signoff/srch_top_area_mutants
AREA_MUTANTS_KEY := srch_top_area_mutants:mutants

.PHONY: area-mutants
area-mutants: $(AREA_SOURCE)/design.json
	@mkdir -p $(AREA_DIR)/logs
	$(SIGNOFF) run signoff/srch_top_area_mutants.toml --only mutants --out $(AREA_MUTANTS_DIR) \
	  | tee $(AREA_DIR)/logs/mutants.log
	@if grep -q '^PASS  mutants' $(AREA_DIR)/logs/mutants.log; then \
	  echo "PASS  mutants of the changed modules"; \
	elif grep -Eq '^(FAIL|OPEN) +mutants' $(AREA_DIR)/logs/mutants.log && \
	  grep -q '^$(AREA_MUTANTS_KEY) ' signoff/pending; then \
	  echo "OPEN  mutants of the changed modules: below the bars, listed in signoff/pending"; \
	else \
	  echo "FAIL  mutants of the changed modules"; exit 1; \
	fi
