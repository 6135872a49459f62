# Survivor count ECO: a functional change on the kit-updated top. Its
# patches serve every later level; its stage is outside make signoff and
# CI, and ran whole at 5a39145.

SURVIVOR_DIR := $(BUILD)/top_survivor_count
SURVIVOR_SOURCE := $(SURVIVOR_DIR)/source
SURVIVOR_PATCHES := $(sort $(wildcard eco/survivor_count/*.patch))

# Copies of rtl/ and tb/ with the ECO's patches applied. The frozen sources
# are never edited, so the build still makes release 1.3's levels.
SURVIVOR_RTL := $(addprefix $(SURVIVOR_SOURCE)/,$(TOP_RTL))
SURVIVOR_BENCH_FILES := $(addprefix $(SURVIVOR_SOURCE)/,tb/srch_tb_pkg.sv tb/srch_top_tb.sv)
SURVIVOR_CASES := $(SURVIVOR_SOURCE)/tests/cases

.PHONY: survivor-source
survivor-source: $(SURVIVOR_SOURCE)/design.json

$(SURVIVOR_DIR)/stamps/source.hash: FORCE
	$(call stamp,$(TOP_RTL) $(wildcard tb/*.sv) tb/bench.f $(SURVIVOR_PATCHES),)

$(SURVIVOR_RTL) $(SURVIVOR_BENCH_FILES) $(SURVIVOR_SOURCE)/bench.f &: $(SURVIVOR_DIR)/stamps/source.hash
	rm -rf $(SURVIVOR_SOURCE)
	mkdir -p $(SURVIVOR_SOURCE)
	cp -r rtl tb $(SURVIVOR_SOURCE)/
	for patch in $(SURVIVOR_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(SURVIVOR_SOURCE) < $$patch; done
	sed -E 's#^(rtl|tb)/#$(SURVIVOR_SOURCE)/\1/#' tb/bench.f > $(SURVIVOR_SOURCE)/bench.f

# The ECO's cases, from the model with the count in every header
$(SURVIVOR_DIR)/stamps/cases.hash: FORCE
	$(call stamp,model/srch_model.py model/gen_cases.py rtl/common/srch_pkg.sv design.json flow/eco/survivor_design.py,)

$(SURVIVOR_SOURCE)/design.json: $(SURVIVOR_DIR)/stamps/cases.hash $(SURVIVOR_RTL) $(SURVIVOR_BENCH_FILES)
	rm -rf $(SURVIVOR_CASES)
	$(PYTHON) model/gen_cases.py --survivors --out $(SURVIVOR_CASES)
	$(PYTHON) flow/eco/survivor_design.py --design design.json --source $(SURVIVOR_SOURCE) --out $@

# Every bench run in the four-state simulator on the patched copy, as make
# bench runs the frozen one
SURVIVOR_BENCH_DIR := $(SURVIVOR_DIR)/bench
SURVIVOR_BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in \
  json.load(open('$(SURVIVOR_SOURCE)/design.json'))['bench']['plusargs']))")

.PHONY: survivor-bench
survivor-bench: $(SURVIVOR_SOURCE)/design.json
	@mkdir -p $(SURVIVOR_BENCH_DIR)
	@failed=0; for run in $(SURVIVOR_BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=//; s/,.*//'); \
	  $(SIM) -f $(SURVIVOR_SOURCE)/bench.f --top srch_top_tb $$(echo $$run | tr ',' ' ') +period_ns=8 \
	    > $(SURVIVOR_BENCH_DIR)/$$name.log 2>&1; \
	  if [ "$$(tail -n 1 $(SURVIVOR_BENCH_DIR)/$$name.log)" = "BENCH PASS" ]; then echo "pass  $$name"; \
	  else echo "FAIL  $$name, see $(SURVIVOR_BENCH_DIR)/$$name.log"; failed=1; fi; \
	done; exit $$failed

# The changed module alone, synthesized from the frozen and the patched RTL
# without the kit update's banned cells; their comparison names the changed
# registers, and the patched netlist gives their fan-in cones
SURVIVOR_MODULE := peak_sort
SURVIVOR_MODULE_DIR := $(SURVIVOR_DIR)/module
SURVIVOR_MODULE_SDC := constraints/eco/peak_sort.sdc
SURVIVOR_MODULE_RTL = rtl/common/srch_pkg.sv rtl/common/srch_clock_gate.sv rtl/top/$(SURVIVOR_MODULE).sv
SURVIVOR_MODULE_ENV = DESIGN=$(SURVIVOR_MODULE) SYNTH_SDC=$(SURVIVOR_MODULE_SDC) SDC_DIR=$(SIGNOFF_SDC_DIR) \
  LIB_FILES=$(STDCELL_LIB_SLOW) LEF_FILES="$(TECH_LEF) $(STDCELL_LEF)" THREADS=$(THREADS) \
  SYNTH_DONT_USE="$(ECO_BANNED_CELLS)"

.PRECIOUS: $(SURVIVOR_MODULE_DIR)/%/stamps/1_synth.hash
$(SURVIVOR_MODULE_DIR)/frozen/stamps/1_synth.hash: FORCE
	$(call stamp,$(SURVIVOR_MODULE_RTL) $(SURVIVOR_MODULE_SDC) $(SYNTH_MODULE_SCRIPT) $(STDCELL_LIB_SLOW),$(TOOL_VERSIONS) \
	  DONT_USE=$(ECO_BANNED_CELLS))

$(SURVIVOR_MODULE_DIR)/patched/stamps/1_synth.hash: $(SURVIVOR_RTL) FORCE
	$(call stamp,$(addprefix $(SURVIVOR_SOURCE)/,$(SURVIVOR_MODULE_RTL)) $(SURVIVOR_MODULE_SDC) $(SYNTH_MODULE_SCRIPT) \
	  $(STDCELL_LIB_SLOW),$(TOOL_VERSIONS) DONT_USE=$(ECO_BANNED_CELLS))

$(SURVIVOR_MODULE_DIR)/frozen/1_synth.v: $(SURVIVOR_MODULE_DIR)/frozen/stamps/1_synth.hash
	$(call logged,$(@D)/logs/1_synth.log,$(SURVIVOR_MODULE_ENV) BUILD_DIR=$(@D) \
	  RTL_FILES="$(SURVIVOR_MODULE_RTL)" $(SYNTH_MODULE))

$(SURVIVOR_MODULE_DIR)/patched/1_synth.v: $(SURVIVOR_MODULE_DIR)/patched/stamps/1_synth.hash
	$(call logged,$(@D)/logs/1_synth.log,$(SURVIVOR_MODULE_ENV) BUILD_DIR=$(@D) \
	  RTL_FILES="$(addprefix $(SURVIVOR_SOURCE)/,$(SURVIVOR_MODULE_RTL))" $(SYNTH_MODULE))

SURVIVOR_MODULE_NETLISTS := $(SURVIVOR_MODULE_DIR)/frozen/1_synth.v $(SURVIVOR_MODULE_DIR)/patched/1_synth.v

$(SURVIVOR_MODULE_DIR)/stamps/plan.hash: $(SURVIVOR_MODULE_NETLISTS) FORCE
	$(call stamp,$(SURVIVOR_MODULE_NETLISTS) tools/changed_registers.sh tools/changed_registers.py \
	  flow/eco/cones.py $(STDCELL_LIB_SLOW),$(TOOL_VERSIONS))

$(SURVIVOR_MODULE_DIR)/changed.txt $(SURVIVOR_MODULE_DIR)/plan.tcl &: $(SURVIVOR_MODULE_DIR)/stamps/plan.hash
	$(call logged,$(SURVIVOR_MODULE_DIR)/logs/changed.log,CHANGED_TOP=$(SURVIVOR_MODULE) \
	  CHANGED_FROM=$(word 1,$(SURVIVOR_MODULE_NETLISTS)) CHANGED_TO=$(word 2,$(SURVIVOR_MODULE_NETLISTS)) \
	  CHANGED_DIR=$(SURVIVOR_MODULE_DIR)/compare CHANGED_LIST=$(SURVIVOR_MODULE_DIR)/changed.txt \
	  LIB_FILES=$(STDCELL_LIB_SLOW) CHANGED_CLOCK=clk THREADS=$(THREADS) $(CHANGED_REGISTERS))
	@head -n 1 $(SURVIVOR_MODULE_DIR)/logs/changed.log
	$(call logged,$(SURVIVOR_MODULE_DIR)/logs/plan.log,$(PYTHON) flow/eco/cones.py \
	  --netlist $(word 2,$(SURVIVOR_MODULE_NETLISTS)) --changes $(SURVIVOR_MODULE_DIR)/changed.txt \
	  --liberty $(STDCELL_LIB_SLOW) --out $(SURVIVOR_MODULE_DIR)/plan.tcl)
	@grep '^cones: [0-9]' $(SURVIVOR_MODULE_DIR)/logs/plan.log

# The whole patched top synthesized as the frozen top is, the reference of
# sign-off's equivalence and netlist simulations for this level
SURVIVOR_TOP_RTL = $(addprefix $(SURVIVOR_SOURCE)/,$(TOP_RTL))

$(SURVIVOR_DIR)/stamps/1_synth.hash: $(SURVIVOR_RTL) $(TOP_ENGINE_VIEWS) FORCE
	$(call stamp,$(SURVIVOR_TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC_ALL) $(TOP_LIBS) \
	  $(TOP_SYNTH_LEFS),$(TOOL_VERSIONS) DESIGN=$(TOP_TOP))

$(SURVIVOR_DIR)/1_synth.v: $(SURVIVOR_DIR)/stamps/1_synth.hash
	$(call logged,$(SURVIVOR_DIR)/logs/1_synth.log,$(TOP_ENV) BUILD_DIR=$(SURVIVOR_DIR) \
	  RTL_FILES="$(SURVIVOR_TOP_RTL)" LEF_FILES="$(TOP_SYNTH_LEFS)" SYNTH_BLACKBOX=srch_engine $(SYNTH))

# The layout stage on the kit-updated top's final database
SURVIVOR_ENV = $(TOP_ECO_ENV) BUILD_DIR=$(SURVIVOR_DIR)
SURVIVOR_SCRIPTS := flow/eco/survivor_count.tcl flow/eco/functional.tcl flow/eco/swap_banned.tcl \
  flow/common/incremental.tcl flow/common/setup.tcl flow/common/extract.tcl

.PHONY: top-survivor-count
top-survivor-count: $(SURVIVOR_DIR)/6_final.gds $(SURVIVOR_DIR)/1_synth.v $(SURVIVOR_SOURCE)/design.json

$(SURVIVOR_DIR)/stamps/6_final.hash: $(TOP_ECO_DIR)/6_final.odb $(SURVIVOR_MODULE_DIR)/plan.tcl FORCE
	$(call stamp,$(TOP_ECO_DIR)/6_final.odb $(SURVIVOR_MODULE_DIR)/plan.tcl $(TOP_DIR)/reports/3_place_scan.rpt \
	  $(TOP_DIR)/1_synth.sdc $(TOP_SDC_ALL) \
	  $(SURVIVOR_SCRIPTS) $(TOP_CONFIG) $(TOP_ECO_LIBS) $(TOP_ECO_LIBS_FAST) $(ECO_KIT),$(TOP_SETTINGS))

$(SURVIVOR_DIR)/6_final.odb $(SURVIVOR_DIR)/6_final.def $(SURVIVOR_DIR)/6_final.v \
  $(SURVIVOR_DIR)/6_final.spef $(SURVIVOR_DIR)/6_final_slow.spef $(SURVIVOR_DIR)/6_final_fast.spef \
  $(SURVIVOR_DIR)/6_final.sdc &: $(SURVIVOR_DIR)/stamps/6_final.hash
	$(call logged,$(SURVIVOR_DIR)/logs/6_final.log,$(SURVIVOR_ENV) START_DB=$(TOP_ECO_DIR)/6_final.odb \
	  ECO_PLAN=$(SURVIVOR_MODULE_DIR)/plan.tcl SCAN_REPORT=$(TOP_DIR)/reports/3_place_scan.rpt \
	  $(PNR) flow/eco/survivor_count.tcl)

$(SURVIVOR_DIR)/stamps/6_gds.hash: $(SURVIVOR_DIR)/6_final.def $(ENGINE_ECO_VIEWS_DIR)/srch_engine.gds \
  $(ENGINE_ECO_VIEWS_DIR)/srch_engine.lef FORCE
	$(call stamp,$(SURVIVOR_DIR)/6_final.def flow/common/gds.py $(TOP_ECO_LEFS) $(TOP_ECO_GDS) \
	  $(PLATFORM_DIR)/sg13g2.map,$(TOOL_VERSIONS))

$(SURVIVOR_DIR)/6_final.gds: $(SURVIVOR_DIR)/stamps/6_gds.hash
	$(call logged,$(SURVIVOR_DIR)/logs/6_gds.log,LEF_FILES="$(TOP_ECO_LEFS)" GDS_FILES="$(TOP_ECO_GDS)" \
	  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map DEF_FILE=$(SURVIVOR_DIR)/6_final.def GDS_FILE=$@ \
	  TOP_CELL=$(TOP_TOP) $(KLAYOUT) -zz -r flow/common/gds.py)

# Views, written as the kit-updated top's are
SURVIVOR_VIEWS_DIR := $(SURVIVOR_DIR)/views
SURVIVOR_VIEW_COPIES := $(addprefix $(SURVIVOR_VIEWS_DIR)/srch_top.,v spef sdc gds)
SURVIVOR_VIEWS := $(SURVIVOR_VIEWS_DIR)/srch_top.lef \
  $(foreach corner,slow typ fast,$(SURVIVOR_VIEWS_DIR)/srch_top_$(corner).lib) $(SURVIVOR_VIEW_COPIES)

.PHONY: top-survivor-count-views
top-survivor-count-views: $(SURVIVOR_VIEWS)

.PRECIOUS: $(SURVIVOR_DIR)/stamps/6_views_%.hash
$(SURVIVOR_DIR)/stamps/6_views_%.hash: $(SURVIVOR_DIR)/6_final.odb $(ENGINE_ECO_VIEWS) FORCE
	$(call stamp,$(SURVIVOR_DIR)/6_final.odb $(SURVIVOR_DIR)/6_final.spef flow/top/views.tcl flow/common/extract.tcl \
	  constraints/top/views.sdc $(TOP_SDC_ALL) $(TOP_COMMON) $(TOP_ECO_VIEW_LIBS_$*),$(TOP_SETTINGS) CORNER=$*)

$(SURVIVOR_VIEWS_DIR)/srch_top.lef: $(SURVIVOR_DIR)/stamps/6_views_abstract.hash
	$(call logged,$(SURVIVOR_DIR)/logs/6_views_abstract.log,$(SURVIVOR_ENV) VIEW_CORNER=abstract $(PNR) flow/top/views.tcl)

$(SURVIVOR_VIEWS_DIR)/srch_top_%.lib: $(SURVIVOR_DIR)/stamps/6_views_%.hash
	$(call logged,$(SURVIVOR_DIR)/logs/6_views_$*.log,$(SURVIVOR_ENV) LIB_FILES="$(TOP_ECO_VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* $(PNR) flow/top/views.tcl)

$(SURVIVOR_VIEW_COPIES): $(SURVIVOR_VIEWS_DIR)/srch_top.%: $(SURVIVOR_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Equivalence of the ECO's final netlist with the patched RTL
.PHONY: equiv-top-survivor-count
equiv-top-survivor-count: $(SURVIVOR_DIR)/6_final.v $(SURVIVOR_RTL)
	$(call logged,$(SURVIVOR_DIR)/logs/equiv.log,EQUIV_TOP=$(TOP_TOP) EQUIV_NETLIST=$(SURVIVOR_DIR)/6_final.v \
	  EQUIV_DIR=$(SURVIVOR_DIR)/equiv RTL_FILES="$(SURVIVOR_TOP_RTL)" LIB_FILES="$(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS)" \
	  EQUIV_BOXES="$(TOP_MACROS) $(ENGINE_TOP)" EQUIV_CLOCKS="core_clk axi_clk smp_clk" $(EQUIV_SCAN) \
	  $(EQUIV_CHECK))
	@tail -n 2 $(SURVIVOR_DIR)/logs/equiv.log | head -n 1

# Checks of this level: the banned cells, the frozen places of the macros
# against the kit-updated top, the route checks of its routed database, the
# top's own checks with the ECO engines, and the scan shift of all 20 chains
.PHONY: check-top-survivor-count checks-top-survivor-count route-checks-top-survivor-count \
  scan-shift-survivor-count

check-top-survivor-count:
	$(call check_needs,$(SURVIVOR_DIR)/6_final.v $(SURVIVOR_DIR)/6_final.def $(TOP_ECO_DIR)/6_final.def,survivor count ECO)
	@failed=0; \
	$(PYTHON) flow/checks/banned_cells.py --banned $(ECO_BANNED_CELLS) -- \
	  $(SURVIVOR_DIR)/6_final.v $(SURVIVOR_DIR)/6_final.def || failed=1; \
	$(PYTHON) flow/checks/frozen_place.py --frozen $(TOP_ECO_DIR)/6_final.def \
	  --eco $(SURVIVOR_DIR)/6_final.def --lef $(ECO_TOP_LEFS) || failed=1; \
	exit $$failed

route-checks-top-survivor-count:
	$(call check_needs,$(SURVIVOR_DIR)/6_final.odb $(SURVIVOR_DIR)/6_final.spef,survivor count route checks)
	$(call logged,$(SURVIVOR_DIR)/logs/route_checks.log,LEVEL=top \
	  CHECK_DB=$(SURVIVOR_DIR)/6_final.odb SPEF_FILE=$(SURVIVOR_DIR)/6_final.spef \
	  MODE_SDCS="func constraints/top/func.sdc shift constraints/top/shift.sdc capture constraints/top/capture.sdc" \
	  SLOW_LIB_FILES="$(TOP_ECO_LIBS)" FAST_LIB_FILES="$(TOP_ECO_LIBS_FAST)" \
	  ROUTE_LOG=$(SURVIVOR_DIR)/logs/6_final.log DRC_REPORT=$(SURVIVOR_DIR)/reports/6_final_markers.rpt \
	  PENDING_FILE=$(ROUTE_CHECKS_PENDING) CHECK_REPORT=$(SURVIVOR_DIR)/reports/route_checks.rpt \
	  $(PNR) $(ROUTE_CHECKS))
	@cat $(SURVIVOR_DIR)/reports/route_checks.rpt

SURVIVOR_CHECK_VARS = CHECK_SET=-survivor-count CHECKS_DIR=$(BUILD)/checks_survivor_count \
  CHECK_ENGINE_DIR=$(BUILD)/engine_eco CHECK_TOP_DIR=$(SURVIVOR_DIR) \
  ENGINE_SIGNOFF_DIR=$(BUILD)/signoff_engine_eco TOP_SIGNOFF_DIR=$(BUILD)/signoff/srch_top_survivor_count \
  CHECK_TECH_LEF=$(BUILD)/kit_eco/sg13g2_tech.lef TOP_SCAN_REPORT=$(SURVIVOR_DIR)/reports/6_survivor_scan.rpt

checks-top-survivor-count:
	@$(CHECK_MAKE) checks-top $(SURVIVOR_CHECK_VARS)

# The ECO's chains are walked again by its own stage, so this level reads
# that stage's report
SCAN_SURVIVOR_CASE = --netlist $(SCAN_DIR)/top_survivor_count/6_final.v --top $(TOP_TOP) \
  --report $(SURVIVOR_DIR)/reports/6_survivor_scan.rpt \
  --block $(ENGINE_TOP) $(SCAN_DIR)/engine_eco/6_final.v $(SCAN_ENGINE_REPORT)

$(SCAN_DIR)/top_survivor_count/6_final.v: FORCE
	$(call check_needs,$(SURVIVOR_DIR)/6_final.odb,scan netlist of the survivor count ECO)
	@mkdir -p $(@D)
	ODB_FILE=$(SURVIVOR_DIR)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/checks/scan_shift.tcl > $(@D)/export.log 2>&1

scan-shift-survivor-count: $(SCAN_DIR)/engine_eco/6_final.v $(SCAN_DIR)/top_survivor_count/6_final.v
	$(call check_needs,$(SCAN_ENGINE_REPORT) $(SURVIVOR_DIR)/reports/6_survivor_scan.rpt,scan shift of the survivor count ECO)
	@failed=0; \
	$(call scan_case,top_survivor_count,$(SCAN_SURVIVOR_CASE),); \
	$(call scan_case,top_survivor_count_broken,$(SCAN_SURVIVOR_CASE),$(SCAN_BROKEN_TOP)); \
	exit $$failed

# Pictures of the ECO's layout with the changed cells highlighted
$(SURVIVOR_DIR)/stamps/6_final_png.hash: $(SURVIVOR_DIR)/6_final.def FORCE
	$(call stamp,$(SURVIVOR_DIR)/6_final.def $(SURVIVOR_DIR)/reports/6_survivor_cells.txt \
	  flow/eco/changed_picture.tcl $(TOP_ECO_LEFS),$(TOOL_VERSIONS) DETAIL="survivor_count_* u_peak_sort.survivors*")

$(SURVIVOR_DIR)/6_final.png $(SURVIVOR_DIR)/6_final_detail.png &: $(SURVIVOR_DIR)/stamps/6_final_png.hash
	$(call logged,$(SURVIVOR_DIR)/logs/6_final_png.log,LEF_FILES="$(TOP_ECO_LEFS)" \
	  DEF_FILE=$(SURVIVOR_DIR)/6_final.def CHANGED_CELLS=$(SURVIVOR_DIR)/reports/6_survivor_cells.txt \
	  IMAGE_FILE=$(SURVIVOR_DIR)/6_final.png DETAIL_FILE=$(SURVIVOR_DIR)/6_final_detail.png \
	  DETAIL_PATTERNS="survivor_count_* u_peak_sort.survivors*" \
	  $(OPENROAD) flow/eco/changed_picture.tcl)

# Mutants drawn over the changed module (see its configuration). The draw
# stays below the bars for reasons that signoff/pending gives, so the target
# passes on a PASS, or on a miss that the pending list names
SURVIVOR_MUTANTS_DIR := $(BUILD)/signoff/srch_top_survivor_count_mutants
SURVIVOR_MUTANTS_KEY := srch_top_survivor_count_mutants:mutants

.PHONY: survivor-mutants
survivor-mutants: $(SURVIVOR_SOURCE)/design.json
	@mkdir -p $(SURVIVOR_DIR)/logs
	$(SIGNOFF) run signoff/srch_top_survivor_count_mutants.toml --only mutants --out $(SURVIVOR_MUTANTS_DIR) \
	  | tee $(SURVIVOR_DIR)/logs/mutants.log
	@if grep -q '^PASS  mutants' $(SURVIVOR_DIR)/logs/mutants.log; then \
	  echo "PASS  mutants of the changed module"; \
	elif grep -Eq '^(FAIL|OPEN) +mutants' $(SURVIVOR_DIR)/logs/mutants.log && \
	  grep -q '^$(SURVIVOR_MUTANTS_KEY) ' signoff/pending; then \
	  echo "OPEN  mutants of the changed module: below the bars, listed in signoff/pending"; \
	else \
	  echo "FAIL  mutants of the changed module"; exit 1; \
	fi
