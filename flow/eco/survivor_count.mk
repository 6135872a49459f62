# Survivor count ECO: a functional change on the kit-updated top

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
