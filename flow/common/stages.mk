# Content stamps and logged runs, shared by every level

# A stage depends on its stamp, never on its sources' dates. The stamp is a
# manifest of the stage's settings and the hashes of its input files, and is
# rewritten only when that manifest changes, so a fresh clone redoes nothing
# and an edit redoes exactly the stages below it.
# Use as the recipe of a stamp: $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach word,$(2),'$(word)'); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; \
	else echo "$(notdir $@): inputs changed"; \
	  if [ -f $@ ]; then diff $@ $@.new | grep '^>' | cut -c1-120 | head -n 8 || true; fi; \
	  mv -f $@.new $@; fi
endef

# Runs a command with its output in a log, and notes the run time at the end.
# Use in a recipe: $(call logged,LOG,COMMAND)
define logged
	@mkdir -p $(dir $(1))
	@echo "[$(notdir $(basename $(1)))] log in $(1)"
	@start=$$(date +%s); \
	$(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "failed, see $(1)"; exit 1; }; \
	echo "run time: $$(( $$(date +%s) - start )) s" >> $(1); \
	tail -n 1 $(1)
endef

# Hash of a settings file from its start to the end of the stage section
# headed "## SECTION", so that a stage is redone for its own settings and
# those upstream of it, never for a later stage's.
# Use as a word of a stamp: $(call settings_through,FILE,SECTION)
settings_through = $(2)-settings=$(shell awk '/^## /{if (found) exit; if ($$0 == "## $(2)") found = 1} {print}' \
  $(1) | sha256sum | cut -c1-16)

.PHONY: FORCE
FORCE:
