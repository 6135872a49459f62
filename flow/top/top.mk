# srch_top: synthesis to GDS, with the engines as hardened blocks

TOP_DIR := $(BUILD)/top
TOP_TOP := srch_top

TOP_RTL ?= rtl/common/srch_pkg.sv \
  $(filter-out rtl/common/srch_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/engine/*.sv))

TOP_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_SRAM_LIBS := $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TOP_SRAM_LEFS := $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# The engine's abstract and timing views come from its own flow, which
# makes them on demand from the final partition. The flow reads the layout
# views; the hand-off views feed the top's own views, sign-off and checks.
TOP_ENGINE_LEF ?= $(BUILD)/engine/views/srch_engine.lef
TOP_ENGINE_LIB ?= $(BUILD)/engine/views_layout/srch_engine_slow.lib
TOP_ENGINE_VIEWS := $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB)
# The engine's chain lengths, which the top's chains through it add to,
# written by the engine's placement
TOP_ENGINE_SCAN_REPORT ?= $(BUILD)/engine/reports/3_place_scan.rpt
$(BUILD)/engine/reports/3_place_scan.rpt: $(BUILD)/engine/3_place.odb ;

TOP_LIBS := $(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS) $(TOP_ENGINE_LIB)
TOP_ENGINE_LIB_FAST ?= $(BUILD)/engine/views_layout/srch_engine_fast.lib
TOP_SRAM_LIBS_FAST := $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
TOP_LIBS_FAST := $(STDCELL_LIB_FAST) $(TOP_SRAM_LIBS_FAST) $(TOP_ENGINE_LIB_FAST)
TOP_SYNTH_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(TOP_SRAM_LEFS)
# The engine's abstract gives each input's gate area on the layer by which
# the engine's own wiring reaches the gate (Metal3), so the antenna check
# leaves out a Metal2 wire on the pin, which sign-off counts: two nets into
# the engines broke the rule at sign-off with ratios of 445 and 541 while
# the flow found none. The layout reads a copy that gives the gate area on
# every layer, and its check then finds what sign-off finds.
TOP_LAYOUT_ENGINE_LEF := $(TOP_DIR)/srch_engine_gates.lef
$(TOP_LAYOUT_ENGINE_LEF): $(TOP_ENGINE_LEF)
	@mkdir -p $(@D)
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [^ ]+ ;/\1 ;/' $< > $@

# Layout reads the platform's technology LEF, as sign-off does
TOP_LEFS := $(PLATFORM_TECH_LEF) $(PLATFORM_STDCELL_LEF) $(TOP_SRAM_LEFS) $(TOP_LAYOUT_ENGINE_LEF)

TOP_SDC_DIR ?= constraints/top
TOP_SDC := $(TOP_SDC_DIR)/func.sdc
TOP_SDC_ALL := $(TOP_SDC) $(TOP_SDC_DIR)/shift.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl
TOP_CONFIG ?= flow/top/config.tcl
TOP_CTS_SCRIPT ?= flow/top/cts.tcl
TOP_COMMON := flow/common/setup.tcl flow/top/repair.tcl

TOP_ENV = LEVEL=top DESIGN=$(TOP_TOP) BUILD_DIR=$(TOP_DIR) \
  RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_DIR)/1_synth.sdc SYNTH_SDC=$(TOP_SDC) \
  SDC_DIR=$(SIGNOFF_SDC_DIR) \
  LIB_FILES="$(TOP_LIBS)" LEF_FILES="$(TOP_LEFS)" \
  CONFIG=$(TOP_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  SCAN_BLOCK_REPORT=$(TOP_ENGINE_SCAN_REPORT)

TOP_SETTINGS = $(TOOL_VERSIONS) THREADS=$(THREADS) DESIGN=$(TOP_TOP)

.PHONY: top top-synth top-floorplan top-place top-congestion top-cts top-route top-final top-gds top-clean \
  check-floorplan
top: top-place
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.png
top-congestion: $(TOP_DIR)/reports/3_congestion.rpt

clean: top-clean
top-clean:
	rm -rf $(TOP_DIR)

# Synthesis
$(TOP_DIR)/stamps/1_synth.hash: $(TOP_ENGINE_VIEWS) FORCE
	$(call stamp,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC_ALL) $(TOP_LIBS) \
	  $(TOP_SYNTH_LEFS),$(TOOL_VERSIONS) DESIGN=$(TOP_TOP))

$(TOP_DIR)/1_synth.v $(TOP_DIR)/1_synth.sdc &: $(TOP_DIR)/stamps/1_synth.hash
	$(call logged,$(TOP_DIR)/logs/1_synth.log,$(TOP_ENV) LEF_FILES="$(TOP_SYNTH_LEFS)" \
	  SYNTH_BLACKBOX=srch_engine $(SYNTH))
	cp $(TOP_SDC) $(TOP_DIR)/1_synth.sdc

# Floorplan, macros and pins
$(TOP_DIR)/stamps/2_floorplan.hash: $(TOP_DIR)/1_synth.v $(TOP_ENGINE_VIEWS) $(TOP_LAYOUT_ENGINE_LEF) FORCE
	$(call stamp,$(TOP_DIR)/1_synth.v $(TOP_DIR)/1_synth.sdc $(TOP_SDC_ALL) \
	  flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl $(TOP_CONFIG) $(TOP_COMMON) \
	  $(TOP_LIBS) $(TOP_LEFS),$(TOP_SETTINGS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/2_floorplan.hash
	$(call logged,$(TOP_DIR)/logs/2_floorplan.log,$(TOP_ENV) $(PNR) flow/top/floorplan.tcl)

# Scan flip-flops, before the grid
$(TOP_DIR)/stamps/2_1_scan.hash: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_DIR)/2_floorplan.odb flow/common/scan_swap.tcl \
	  $(TOP_CONFIG) $(TOP_COMMON) $(TOP_LIBS),$(TOP_SETTINGS))

$(TOP_DIR)/2_1_scan.odb: $(TOP_DIR)/stamps/2_1_scan.hash
	$(call logged,$(TOP_DIR)/logs/2_1_scan.log,$(TOP_ENV) $(PNR) flow/common/scan_swap.tcl)

# Power grid
$(TOP_DIR)/stamps/2_2_pdn.hash: $(TOP_DIR)/2_1_scan.odb FORCE
	$(call stamp,$(TOP_DIR)/2_1_scan.odb flow/top/pdn.tcl $(TOP_CONFIG) $(TOP_COMMON) \
	  $(TOP_LIBS),$(TOP_SETTINGS))

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/stamps/2_2_pdn.hash
	$(call logged,$(TOP_DIR)/logs/2_2_pdn.log,$(TOP_ENV) $(PNR) flow/top/pdn.tcl)

# Placement, repairs and reports
$(TOP_DIR)/stamps/3_place.hash: $(TOP_DIR)/2_2_pdn.odb $(TOP_ENGINE_SCAN_REPORT) FORCE
	$(call stamp,$(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/1_synth.sdc $(TOP_SDC_ALL) flow/top/place.tcl flow/common/scan_stitch.tcl flow/common/reports.tcl \
	  $(TOP_ENGINE_SCAN_REPORT) \
	  $(TOP_CONFIG) $(TOP_COMMON) $(TOP_LIBS) $(PLATFORM_DIR)/setRC.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: $(TOP_DIR)/stamps/3_place.hash
	$(call logged,$(TOP_DIR)/logs/3_place.log,$(TOP_ENV) $(PNR) flow/top/place.tcl)

# Global route of the placed top, for its congestion by area; the database
# is not kept
$(TOP_DIR)/stamps/3_congestion.hash: $(TOP_DIR)/3_place.odb FORCE
	$(call stamp,$(TOP_DIR)/3_place.odb flow/top/congestion.tcl $(TOP_CONFIG) $(TOP_COMMON) \
	  $(TOP_LIBS),$(TOP_SETTINGS))

$(TOP_DIR)/reports/3_congestion.rpt: $(TOP_DIR)/stamps/3_congestion.hash
	$(call logged,$(TOP_DIR)/logs/3_congestion.log,$(TOP_ENV) $(PNR) flow/top/congestion.tcl)

# Picture of the placed top
$(TOP_DIR)/stamps/3_place_png.hash: $(TOP_DIR)/3_place.def FORCE
	$(call stamp,$(TOP_DIR)/3_place.def flow/common/picture.tcl $(TOP_LEFS),$(TOOL_VERSIONS))

$(TOP_DIR)/3_place.png: $(TOP_DIR)/stamps/3_place_png.hash
	$(call logged,$(TOP_DIR)/logs/3_place_png.log,LEF_FILES="$(TOP_LEFS)" \
	  DEF_FILE=$(TOP_DIR)/3_place.def IMAGE_FILE=$@ $(OPENROAD) flow/common/picture.tcl)

# Floorplan and scan targets of both placed levels
ENGINE_CHECK_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
check-floorplan:
	$(PYTHON) flow/checks/floorplan.py --level engine --def $(BUILD)/engine/3_place.def \
	  --config $(ENGINE_CONFIG) --lef $(ENGINE_CHECK_LEFS) --liberty $(STDCELL_LIB_SLOW)
	$(PYTHON) flow/checks/floorplan.py --level top --def $(TOP_DIR)/3_place.def \
	  --config $(TOP_CONFIG) --engine-config $(ENGINE_CONFIG) --lef $(TOP_LEFS) \
	  --liberty $(STDCELL_LIB_SLOW)

# Clock trees and their repairs
.PHONY: top-cts top-route top-final top-gds
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.def
top-final: $(TOP_DIR)/6_final.def
top-gds: $(TOP_DIR)/6_final.gds

$(TOP_DIR)/stamps/4_cts.hash: $(TOP_DIR)/3_place.odb $(TOP_ENGINE_LIB_FAST) FORCE
	$(call stamp,$(TOP_DIR)/3_place.odb $(TOP_DIR)/1_synth.sdc $(TOP_SDC_ALL) $(TOP_CTS_SCRIPT) flow/top/clock_link.tcl \
	  $(TOP_CONFIG) $(TOP_COMMON) $(TOP_LIBS) $(TOP_LIBS_FAST) $(PLATFORM_DIR)/setRC.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/4_cts.hash
	$(call logged,$(TOP_DIR)/logs/4_cts.log,$(TOP_ENV) FAST_LIB_FILES="$(TOP_LIBS_FAST)" \
	  $(PNR) $(TOP_CTS_SCRIPT))

# Hold repair in scan shift, whose scan paths the functional constraints hold still
$(TOP_DIR)/stamps/4_1_shift_hold.hash: $(TOP_DIR)/4_cts.odb FORCE
	$(call stamp,$(TOP_DIR)/4_cts.odb $(TOP_SDC_ALL) flow/common/shift_hold.tcl \
	  $(TOP_CONFIG) $(TOP_COMMON) $(TOP_LIBS) $(TOP_LIBS_FAST) $(PLATFORM_DIR)/setRC.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/4_1_shift_hold.odb: $(TOP_DIR)/stamps/4_1_shift_hold.hash
	$(call logged,$(TOP_DIR)/logs/4_1_shift_hold.log,$(TOP_ENV) FAST_LIB_FILES="$(TOP_LIBS_FAST)" \
	  SHIFT_SDC_FILE=$(TOP_SDC_DIR)/shift.sdc $(PNR) flow/common/shift_hold.tcl)

# Antenna diodes at the engines, global and detailed routing
$(TOP_DIR)/stamps/5_route.hash: $(TOP_DIR)/4_1_shift_hold.odb FORCE
	$(call stamp,$(TOP_DIR)/4_1_shift_hold.odb $(TOP_DIR)/1_synth.sdc $(TOP_SDC_ALL) flow/top/route.tcl \
	  flow/common/block_antennas.tcl flow/common/extract.tcl flow/common/port_buffers.tcl $(TOP_CONFIG) $(TOP_COMMON) $(TOP_LIBS) $(TOP_LIBS_FAST) \
	  $(PLATFORM_DIR)/setRC.tcl,$(TOP_SETTINGS))

$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.def &: $(TOP_DIR)/stamps/5_route.hash
	$(call logged,$(TOP_DIR)/logs/5_route.log,$(TOP_ENV) FAST_LIB_FILES="$(TOP_LIBS_FAST)" \
	  $(PNR) flow/top/route.tcl)

# Clock trim on the routed top's extraction
$(TOP_DIR)/stamps/5_2_trim.hash: $(TOP_DIR)/5_route.odb FORCE
	$(call stamp,$(TOP_DIR)/5_route.odb $(TOP_DIR)/1_synth.sdc flow/top/trim.tcl flow/top/clock_trim.tcl \
	  flow/top/clock_link.tcl flow/common/incremental.tcl flow/common/extract.tcl $(TOP_CONFIG) $(TOP_COMMON) \
	  $(TOP_LIBS) $(TOP_LIBS_FAST) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(TOP_SETTINGS))

$(TOP_DIR)/5_2_trim.odb: $(TOP_DIR)/stamps/5_2_trim.hash
	$(call logged,$(TOP_DIR)/logs/5_2_trim.log,$(TOP_ENV) FAST_LIB_FILES="$(TOP_LIBS_FAST)" \
	  $(PNR) flow/top/trim.tcl)

# Filler cells and the final database
$(TOP_DIR)/stamps/6_final.hash: $(TOP_DIR)/5_2_trim.odb FORCE
	$(call stamp,$(TOP_DIR)/5_2_trim.odb $(TOP_DIR)/1_synth.sdc flow/top/final.tcl $(TOP_CONFIG) \
	  $(TOP_COMMON) flow/common/extract.tcl $(TOP_LIBS) $(TOP_LIBS_FAST) $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules,$(TOP_SETTINGS))

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef \
  $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_fast.spef $(TOP_DIR)/6_final.sdc &: $(TOP_DIR)/stamps/6_final.hash
	$(call logged,$(TOP_DIR)/logs/6_final.log,$(TOP_ENV) FAST_LIB_FILES="$(TOP_LIBS_FAST)" \
	  $(PNR) flow/top/final.tcl)

# Layout of the final DEF, with the kit's cell and SRAM layouts and the
# engine's own GDS merged in
TOP_ENGINE_GDS ?= $(BUILD)/engine/views/srch_engine.gds
TOP_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(TOP_ENGINE_GDS)

$(TOP_DIR)/stamps/6_gds.hash: $(TOP_DIR)/6_final.def $(TOP_ENGINE_GDS) FORCE
	$(call stamp,$(TOP_DIR)/6_final.def flow/common/gds.py $(TOP_LEFS) $(TOP_GDS) \
	  $(PLATFORM_DIR)/sg13g2.map,$(TOOL_VERSIONS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/6_gds.hash
	$(call logged,$(TOP_DIR)/logs/6_gds.log,LEF_FILES="$(TOP_LEFS)" GDS_FILES="$(TOP_GDS)" \
	  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map DEF_FILE=$(TOP_DIR)/6_final.def GDS_FILE=$@ \
	  TOP_CELL=$(TOP_TOP) $(KLAYOUT) -zz -r flow/common/gds.py)

# Picture of the final top, 1,000 pixels wide for the README
$(TOP_DIR)/stamps/6_final_png.hash: $(TOP_DIR)/6_final.def FORCE
	$(call stamp,$(TOP_DIR)/6_final.def flow/common/picture.tcl $(TOP_LEFS),$(TOOL_VERSIONS) IMAGE_WIDTH=1000)

$(TOP_DIR)/6_final.png: $(TOP_DIR)/stamps/6_final_png.hash
	$(call logged,$(TOP_DIR)/logs/6_final_png.log,LEF_FILES="$(TOP_LEFS)" IMAGE_WIDTH=1000 \
	  DEF_FILE=$(TOP_DIR)/6_final.def IMAGE_FILE=$@ $(OPENROAD) flow/common/picture.tcl)

# Hand-off views of the final top, gathered in one folder: the abstract, a
# Liberty view for each corner written in a session of its own, and the
# netlist, parasitics, constraints and layout
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_VIEW_LIBS_slow := $(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS) $(BUILD)/engine/views/srch_engine_slow.lib
TOP_VIEW_LIBS_typ := $(STDCELL_LIB_TYP) \
  $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) $(BUILD)/engine/views/srch_engine_typ.lib
TOP_VIEW_LIBS_fast := $(STDCELL_LIB_FAST) $(TOP_SRAM_LIBS_FAST) $(BUILD)/engine/views/srch_engine_fast.lib
TOP_VIEW_COPIES := $(addprefix $(TOP_VIEWS_DIR)/srch_top.,v spef sdc gds)
TOP_VIEWS := $(TOP_VIEWS_DIR)/srch_top.lef $(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/srch_top_$(corner).lib) \
  $(TOP_VIEW_COPIES)

.PHONY: top-views
top-views: $(TOP_VIEWS)

.PRECIOUS: $(TOP_DIR)/stamps/6_views_%.hash
$(TOP_DIR)/stamps/6_views_%.hash: $(TOP_DIR)/6_final.odb $(ENGINE_VIEWS) FORCE
	$(call stamp,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef flow/top/views.tcl flow/common/extract.tcl constraints/top/views.sdc \
	  $(TOP_SDC_ALL) $(TOP_COMMON) $(TOP_VIEW_LIBS_$*),$(TOP_SETTINGS) CORNER=$*)

$(TOP_VIEWS_DIR)/srch_top.lef: $(TOP_DIR)/stamps/6_views_abstract.hash
	$(call logged,$(TOP_DIR)/logs/6_views_abstract.log,$(TOP_ENV) VIEW_CORNER=abstract $(PNR) flow/top/views.tcl)

$(TOP_VIEWS_DIR)/srch_top_%.lib: $(TOP_DIR)/stamps/6_views_%.hash
	$(call logged,$(TOP_DIR)/logs/6_views_$*.log,$(TOP_ENV) LIB_FILES="$(TOP_VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* $(PNR) flow/top/views.tcl)

$(TOP_VIEW_COPIES): $(TOP_VIEWS_DIR)/srch_top.%: $(TOP_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@
