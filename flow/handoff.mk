# Hand-off views of both levels, frozen and after the kit update's ECO, and
# of the top after the survivor count ECO, in build/handoff/LEVEL/VARIANT
# with a list of the files and their hashes

HANDOFF_DIR := $(BUILD)/handoff

# Folder, database folder, views folder, libraries for the SDCs, environment
HANDOFF_engine_frozen := $(ENGINE_DIR) $(ENGINE_DIR)/views
HANDOFF_engine_eco := $(ENGINE_ECO_DIR) $(ENGINE_ECO_DIR)/views
HANDOFF_top_frozen := $(TOP_DIR) $(TOP_DIR)/views
HANDOFF_top_eco := $(TOP_ECO_DIR) $(TOP_ECO_DIR)/views
HANDOFF_top_survivor_count := $(SURVIVOR_DIR) $(SURVIVOR_DIR)/views
HANDOFF_DESIGN_engine := $(ENGINE_TOP)
HANDOFF_DESIGN_top := $(TOP_TOP)
HANDOFF_LIBS_engine_frozen := $(ENGINE_LIBS)
HANDOFF_LIBS_engine_eco := $(ENGINE_LIBS)
HANDOFF_LIBS_top_frozen := $(TOP_LIBS)
HANDOFF_LIBS_top_eco := $(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS) $(ENGINE_ECO_DIR)/views/srch_engine_slow.lib
HANDOFF_LIBS_top_survivor_count := $(HANDOFF_LIBS_top_eco)
HANDOFF_LEFS_engine := $(PLATFORM_TECH_LEF) $(PLATFORM_STDCELL_LEF) $(SRAM_DIR)/lef/$(ENGINE_MACRO).lef
HANDOFF_LEFS_top := $(TOP_LEFS)

HANDOFF_SETS := engine/frozen engine/eco top/frozen top/eco top/survivor_count

.PHONY: handoff handoff-frozen handoff-eco handoff-survivor-count
handoff: $(addprefix $(HANDOFF_DIR)/,$(addsuffix /files.txt,$(HANDOFF_SETS)))
handoff-frozen: $(HANDOFF_DIR)/engine/frozen/files.txt $(HANDOFF_DIR)/top/frozen/files.txt
handoff-eco: $(HANDOFF_DIR)/engine/eco/files.txt $(HANDOFF_DIR)/top/eco/files.txt
handoff-survivor-count: $(HANDOFF_DIR)/top/survivor_count/files.txt

$(HANDOFF_DIR)/engine/frozen/files.txt: engine-views engine-gds
$(HANDOFF_DIR)/top/frozen/files.txt: top-views top-gds
$(HANDOFF_DIR)/engine/eco/files.txt: engine-eco
$(HANDOFF_DIR)/top/eco/files.txt: top-eco top-eco-views
$(HANDOFF_DIR)/top/survivor_count/files.txt: top-survivor-count top-survivor-count-views

# Every view is copied under the design's name; the SDCs of both modes are
# written from the final database with the tree built, so that they read
# without the constraint procedures
$(HANDOFF_DIR)/%/files.txt: FORCE
	@level=$(word 1,$(subst /, ,$*)); variant=$(word 2,$(subst /, ,$*)); \
	set -- $(HANDOFF_$(subst /,_,$*)); source=$$1; views=$$2; \
	design=$(HANDOFF_DESIGN_$(word 1,$(subst /, ,$*))); out=$(@D); \
	rm -rf $$out; mkdir -p $$out; \
	cp $$source/6_final.odb $$out/$$design.odb; \
	cp $$source/6_final.v $$out/$$design.v; \
	cp $$views/$$design.lef $$out/$$design.lef; \
	cp $$views/$$design.gds $$out/$$design.gds; \
	for corner in slow typ fast; do cp $$views/$${design}_$$corner.lib $$out/$${design}_$$corner.lib; done; \
	cp $$source/6_final_slow.spef $$out/$${design}_slow.spef; \
	cp $$source/6_final.spef $$out/$${design}_typ.spef; \
	cp $$source/6_final_fast.spef $$out/$${design}_fast.spef; \
	for mode in func shift capture; do \
	  LIB_FILES="$(HANDOFF_LIBS_$(subst /,_,$*))" LEF_FILES="$(HANDOFF_LEFS_$(word 1,$(subst /, ,$*)))" \
	  CONFIG=flow/$$level/config.tcl BUILD_DIR=$$out/.work ODB_FILE=$$source/6_final.odb \
	  MODE_SDC=constraints/$$level/$$mode.sdc OUT_SDC=$$out/$${design}_$$mode.sdc \
	  $(PNR) flow/common/mode_sdc.tcl > $$out/.sdc_$$mode.log 2>&1 || { tail -n 20 $$out/.sdc_$$mode.log; exit 1; }; \
	done; \
	rm -rf $$out/.work; \
	(cd $$out && sha256sum $$design.* $${design}_* > files.txt); \
	echo "handoff: $$level $$variant, $$(wc -l < $$out/files.txt) files in $$out"
