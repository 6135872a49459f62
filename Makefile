# Plainsong-SRCH build: make engine, make lint, make cases

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

.DEFAULT_GOAL := all

BUILD := build

# build/ is normally a link into a cache that the user makes
ifeq ($(wildcard $(BUILD)/.),)
  ifeq ($(shell test -L $(BUILD) && echo link),link)
    $(error $(BUILD) is a link to a missing folder)
  endif
  $(shell mkdir -p $(BUILD))
endif

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STDCELL_VERILOG := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SRAM_DIR := $(KIT)/sg13g2_sram

# Layout reads the platform's LEFs, as sign-off does: its technology LEF has
# no generated TopVia1 rule, so no grid via can name one
PLATFORM_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
PLATFORM_STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Sign-off procedures that the SDCs source
SIGNOFF_SDC_DIR ?= /opt/signoff

export PDK_ROOT FLOW_HOME

include tools/tools.mk
include flow/common/stages.mk
include flow/engine/engine.mk
-include flow/top/top.mk
-include flow/checks/checks.mk
-include flow/checks/route.mk
-include flow/checks/scan.mk
-include flow/checks/power.mk
-include flow/eco/kit.mk
-include flow/eco/eco.mk
-include flow/eco/survivor_count.mk
-include flow/eco/area.mk
-include flow/checks/eco_checks.mk
-include flow/grade/grade.mk
-include flow/handoff.mk

.PHONY: all lint cases clean ci
all: engine top

# Each level adds its own lint and clean rules to these
lint:
clean:

cases:
	$(PYTHON) model/gen_cases.py

# Every bench run in the four-state simulator, with the plusargs that the
# design description lists; a run passes when its last line is BENCH PASS
BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=//; s/,.*//'); \
	  $(SIM) -f tb/bench.f --top srch_top_tb $$(echo $$run | tr ',' ' ') +period_ns=8 > $(BENCH_DIR)/$$name.log 2>&1; \
	  if [ "$$(tail -n 1 $(BENCH_DIR)/$$name.log)" = "BENCH PASS" ]; then echo "pass  $$name"; \
	  else echo "FAIL  $$name, see $(BENCH_DIR)/$$name.log"; failed=1; fi; \
	done; exit $$failed

# Sign-off: the frozen levels rebuilt to GDS, the kit update's ECO on each
# frozen final database, and the layout that the chip takes at both grades,
# the command run on each of the eight in turn (each engine first, into a
# folder of its own, since a top's run reads its report and rewrites
# build/signoff/srch_engine), then the project's own scripts. Each step runs
# even when one before it fails, and the target fails if any did; a level
# counts only with SIGNOFF PASS, not OPEN. The survivor count and area ECOs'
# stages stay in flow/eco, outside this run.
.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) engine-views engine-gds top-gds top-views || failed=1; \
	$(MAKE) kit-update engine-eco top-eco top-eco-views || failed=1; \
	$(MAKE) grade-source grade-engine grade-top || failed=1; \
	for run in "srch_engine $(BUILD)/signoff_engine" "srch_top $(BUILD)/signoff/srch_top" \
	  "srch_engine_eco $(BUILD)/signoff_engine_eco" "srch_top_eco $(BUILD)/signoff/srch_top_eco" \
	  "srch_engine_137p5mhz $(GRADE_ENGINE_SIGNOFF_DIR)" "srch_top_137p5mhz $(GRADE_TOP_SIGNOFF_DIR)" \
	  "srch_engine_125mhz $(GRADE_125_ENGINE_SIGNOFF_DIR)" "srch_top_125mhz $(GRADE_125_TOP_SIGNOFF_DIR)"; do \
	  set -- $$run; \
	  $(SIGNOFF) run signoff/$$1.toml --out $$2 | tee $(BUILD)/signoff_$$1.log || true; \
	  tail -n 1 $(BUILD)/signoff_$$1.log | grep -q '^SIGNOFF PASS' || failed=1; \
	done; \
	for target in route-checks-engine route-checks-top equiv-engine equiv-top equiv-engine-eco equiv-top-eco \
	  scan-shift scan-shift-final scan-shift-eco checks-engine checks-top checks-engine-eco checks-top-eco power-breakdown \
	  check-engine-eco check-top-eco eco-checks-selftest kit-update-selftest \
	  grade-bench grade-route-checks grade-equiv grade-banned grade-checks grade-checks-125mhz grade-scan-shift \
	  grade-power-breakdown; do \
	  $(MAKE) $$target || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "make signoff: FAIL, see the messages above"; exit 1; fi; \
	echo "make signoff: every level and every script passed"

# Continuous integration: the model's self-tests, the function checks and mutants of
# both frozen levels, the frozen flow at full size through detailed routing,
# the placed floorplan against its targets, the early sign-off of both
# layouts, the routed databases' checks and the equivalence of each level's
# last netlist, then the kit update's ECO at both levels with its
# banned-cell and place checks and the equivalence of both ECO netlists, and
# the scan shift of the final layouts, frozen and ECO; then the layout that
# the chip takes, with the patched RTL: the bench at both grades' periods,
# its function checks at both grades, the engine through routing and the top
# through placement without the banned cells, the placed floorplan, the
# early sign-off of both placed layouts, the engine's route checks, no
# banned cell, and the equivalence of the final engine and the placed top.
# The top's tree, routing and trim are left to make signoff.
SIGNOFF ?= signoff
CI_DIR := $(BUILD)/ci

ci:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) bench
	$(SIGNOFF) run signoff/srch_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/engine-function
	$(SIGNOFF) run signoff/srch_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top-function
	$(MAKE) engine-views top-final
	$(MAKE) check-floorplan
	$(SIGNOFF) run signoff/srch_engine.toml --early $(BUILD)/engine/3_place.def --out $(CI_DIR)/engine-early
	$(SIGNOFF) run signoff/srch_top.toml --early $(BUILD)/top/3_place.def --out $(CI_DIR)/top-early
	$(MAKE) route-checks-engine route-checks-top
	$(MAKE) equiv-engine equiv-top
	$(MAKE) kit-update kit-update-selftest engine-eco top-eco
	$(MAKE) check-engine-eco check-top-eco eco-checks-selftest
	$(MAKE) equiv-engine-eco equiv-top-eco
	$(MAKE) scan-shift-final scan-shift-eco
	$(MAKE) grade-source grade-bench
	$(SIGNOFF) run signoff/srch_top_137p5mhz.toml --only lock,design,bench --out $(CI_DIR)/grade-function
	$(SIGNOFF) run signoff/srch_top_125mhz.toml --only lock,design,bench --out $(CI_DIR)/grade-125mhz-function
	$(MAKE) grade-engine grade-top-place
	$(MAKE) grade-flow-check-floorplan
	$(SIGNOFF) run signoff/srch_engine_137p5mhz.toml --early $(GRADE_ENGINE_DIR)/3_place.def --out $(CI_DIR)/grade-engine-early
	$(SIGNOFF) run signoff/srch_top_137p5mhz.toml --early $(GRADE_TOP_DIR)/3_place.def --out $(CI_DIR)/grade-top-early
	$(MAKE) grade-flow-route-checks-engine
	$(MAKE) grade-placed-checks
