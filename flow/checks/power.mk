# Power of each sign-off run by kind and by unit, from its own instance
# power and activity, with the final DEF for clock nets and connections

POWER_DIR ?= $(BUILD)/checks/power
POWER_RUNS := engine:$(BUILD)/signoff_engine:$(ENGINE_DIR)/6_final.def \
  top:$(BUILD)/signoff/srch_top:$(TOP_DIR)/6_final.def \
  engine:$(BUILD)/signoff_engine_eco:$(BUILD)/engine_eco/6_final.def \
  top:$(BUILD)/signoff/srch_top_eco:$(BUILD)/top_eco/6_final.def

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@failed=0; for run in $(POWER_RUNS); do \
	  IFS=: read -r level folder def <<< "$$run"; \
	  name=$$(basename $$folder); \
	  if [ ! -e $$folder/report.json ] || [ ! -e $$def ]; then \
	    echo "FAIL  power breakdown $$name: $$folder/report.json or $$def does not exist yet"; failed=1; continue; fi; \
	  if $(PYTHON) flow/checks/power_breakdown.py --level $$level --run $$folder --def $$def > $(POWER_DIR)/$$name.txt; then \
	    echo "PASS  power breakdown $$name: $$(sed -n 3p $(POWER_DIR)/$$name.txt), in $(POWER_DIR)/$$name.txt"; \
	  else tail -n 1 $(POWER_DIR)/$$name.txt; failed=1; fi; \
	done; exit $$failed
