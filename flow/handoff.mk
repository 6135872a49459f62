# Hand-off views of both levels, frozen and after the kit update's ECO, and
# of the layout that the chip takes, with each grade's constraints, in
# build/handoff/LEVEL/VARIANT with a list of the files and their hashes

HANDOFF_DIR := $(BUILD)/handoff

# Folder, database folder, views folder, libraries for the SDCs, environment
HANDOFF_engine_frozen := $(ENGINE_DIR) $(ENGINE_DIR)/views
HANDOFF_engine_eco := $(ENGINE_ECO_DIR) $(ENGINE_ECO_DIR)/views
HANDOFF_top_frozen := $(TOP_DIR) $(TOP_DIR)/views
HANDOFF_top_eco := $(TOP_ECO_DIR) $(TOP_ECO_DIR)/views
HANDOFF_engine_137p5mhz := $(GRADE_ENGINE_DIR) $(GRADE_ENGINE_DIR)/views
HANDOFF_top_137p5mhz := $(GRADE_TOP_DIR) $(GRADE_TOP_DIR)/views
HANDOFF_engine_125mhz := $(HANDOFF_engine_137p5mhz)
HANDOFF_top_125mhz := $(HANDOFF_top_137p5mhz)
HANDOFF_DESIGN_engine := $(ENGINE_TOP)
HANDOFF_DESIGN_top := $(TOP_TOP)
HANDOFF_LIBS_engine_frozen := $(ENGINE_LIBS)
HANDOFF_LIBS_engine_eco := $(ENGINE_LIBS)
HANDOFF_LIBS_top_frozen := $(TOP_LIBS)
HANDOFF_LIBS_top_eco := $(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS) $(ENGINE_ECO_DIR)/views/srch_engine_slow.lib
HANDOFF_LIBS_engine_137p5mhz := $(ENGINE_LIBS)
HANDOFF_LIBS_top_137p5mhz := $(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS) $(GRADE_ENGINE_DIR)/views/srch_engine_slow.lib
HANDOFF_LIBS_engine_125mhz := $(HANDOFF_LIBS_engine_137p5mhz)
HANDOFF_LIBS_top_125mhz := $(HANDOFF_LIBS_top_137p5mhz)
HANDOFF_LEFS_engine := $(PLATFORM_TECH_LEF) $(PLATFORM_STDCELL_LEF) $(SRAM_DIR)/lef/$(ENGINE_MACRO).lef
HANDOFF_LEFS_top := $(TOP_LEFS)

# The grade's constraints, settings and updated technology LEF
HANDOFF_LEFS_engine_137p5mhz := $(GRADE_KIT)/lef/sg13g2_tech.lef $(PLATFORM_STDCELL_LEF) $(SRAM_DIR)/lef/$(ENGINE_MACRO).lef
HANDOFF_LEFS_top_137p5mhz := $(GRADE_KIT)/lef/sg13g2_tech.lef $(PLATFORM_STDCELL_LEF) $(TOP_SRAM_LEFS) \
  $(GRADE_ENGINE_DIR)/views/srch_engine.lef
HANDOFF_SDC_DIR_engine_137p5mhz := constraints/engine_137p5mhz
HANDOFF_SDC_DIR_top_137p5mhz := constraints/top_137p5mhz
HANDOFF_CONFIG_top_137p5mhz := flow/top/config_137p5mhz.tcl
HANDOFF_LEFS_engine_125mhz := $(HANDOFF_LEFS_engine_137p5mhz)
HANDOFF_LEFS_top_125mhz := $(HANDOFF_LEFS_top_137p5mhz)
HANDOFF_SDC_DIR_engine_125mhz := constraints/engine
HANDOFF_SDC_DIR_top_125mhz := constraints/top
HANDOFF_CONFIG_top_125mhz := $(HANDOFF_CONFIG_top_137p5mhz)

HANDOFF_SETS := engine/frozen engine/eco top/frozen top/eco engine/137p5mhz top/137p5mhz \
  engine/125mhz top/125mhz

.PHONY: handoff handoff-frozen handoff-eco handoff-grades
handoff: $(addprefix $(HANDOFF_DIR)/,$(addsuffix /files.txt,$(HANDOFF_SETS)))
handoff-frozen: $(HANDOFF_DIR)/engine/frozen/files.txt $(HANDOFF_DIR)/top/frozen/files.txt
handoff-eco: $(HANDOFF_DIR)/engine/eco/files.txt $(HANDOFF_DIR)/top/eco/files.txt
handoff-grades: $(addprefix $(HANDOFF_DIR)/,$(addsuffix /files.txt,engine/137p5mhz top/137p5mhz engine/125mhz top/125mhz))

$(HANDOFF_DIR)/engine/frozen/files.txt: engine-views engine-gds
$(HANDOFF_DIR)/top/frozen/files.txt: top-views top-gds
$(HANDOFF_DIR)/engine/eco/files.txt: engine-eco
$(HANDOFF_DIR)/top/eco/files.txt: top-eco top-eco-views
$(HANDOFF_DIR)/engine/137p5mhz/files.txt: grade-engine
$(HANDOFF_DIR)/top/137p5mhz/files.txt: grade-top
$(HANDOFF_DIR)/engine/125mhz/files.txt: grade-engine
$(HANDOFF_DIR)/top/125mhz/files.txt: grade-top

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
	  LIB_FILES="$(HANDOFF_LIBS_$(subst /,_,$*))" \
	  LEF_FILES="$(or $(HANDOFF_LEFS_$(subst /,_,$*)),$(HANDOFF_LEFS_$(word 1,$(subst /, ,$*))))" \
	  CONFIG=$(or $(HANDOFF_CONFIG_$(subst /,_,$*)),flow/$(word 1,$(subst /, ,$*))/config.tcl) \
	  BUILD_DIR=$$out/.work ODB_FILE=$$source/6_final.odb \
	  MODE_SDC=$(or $(HANDOFF_SDC_DIR_$(subst /,_,$*)),constraints/$(word 1,$(subst /, ,$*)))/$$mode.sdc \
	  OUT_SDC=$$out/$${design}_$$mode.sdc \
	  $(PNR) flow/common/mode_sdc.tcl > $$out/.sdc_$$mode.log 2>&1 || { tail -n 20 $$out/.sdc_$$mode.log; exit 1; }; \
	done; \
	rm -rf $$out/.work; \
	(cd $$out && sha256sum $$design.* $${design}_* > files.txt); \
	echo "handoff: $$level $$variant, $$(wc -l < $$out/files.txt) files in $$out"
