# srch_engine partition: synthesis to placement

ENGINE_DIR := $(BUILD)/engine
ENGINE_TOP := srch_engine

ENGINE_RTL ?= $(addprefix rtl/common/,srch_pkg.sv srch_clock_gate.sv srch_reset_sync.sv \
  srch_sync.sv srch_sram_1p.sv) $(sort $(wildcard rtl/engine/*.sv))

ENGINE_MACRO := RM_IHPSG13_1P_256x32_c2_bm_bist
ENGINE_LIBS := $(STDCELL_LIB_SLOW) $(SRAM_DIR)/lib/$(ENGINE_MACRO)_slow_1p08V_125C.lib
ENGINE_SYNTH_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_DIR)/lef/$(ENGINE_MACRO).lef
ENGINE_LEFS := $(PLATFORM_TECH_LEF) $(PLATFORM_STDCELL_LEF) $(SRAM_DIR)/lef/$(ENGINE_MACRO).lef
ENGINE_MODELS := $(STDCELL_VERILOG) $(SRAM_DIR)/verilog/$(ENGINE_MACRO).v

# A speed grade names its own constraints folder, and the 125 MHz files
# that its own ones read
ENGINE_SDC_DIR ?= constraints/engine
ENGINE_SDC_EXTRA ?=
ENGINE_SDC := $(ENGINE_SDC_DIR)/func.sdc
ENGINE_SDC_ALL := $(ENGINE_SDC) $(ENGINE_SDC_DIR)/shift.sdc $(ENGINE_SDC_DIR)/views.sdc \
  constraints/engine/engine.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl $(ENGINE_SDC_EXTRA)
ENGINE_CONFIG ?= flow/engine/config.tcl
ENGINE_COMMON := flow/common/setup.tcl

# What every tool run of this level reads from its environment
ENGINE_ENV = LEVEL=engine DESIGN=$(ENGINE_TOP) BUILD_DIR=$(ENGINE_DIR) \
  RTL_FILES="$(ENGINE_RTL)" SDC_FILE=$(ENGINE_DIR)/1_synth.sdc SYNTH_SDC=$(ENGINE_SDC) \
  SDC_DIR=$(SIGNOFF_SDC_DIR) \
  LIB_FILES="$(ENGINE_LIBS)" LEF_FILES="$(ENGINE_LEFS)" \
  MACROS="$(ENGINE_MACRO)" CONFIG=$(ENGINE_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

ENGINE_SETTINGS = $(TOOL_VERSIONS) THREADS=$(THREADS) DESIGN=$(ENGINE_TOP)

.PHONY: engine engine-synth engine-floorplan engine-place engine-abstract engine-lint engine-clean
engine: engine-place engine-abstract
engine-synth: $(ENGINE_DIR)/1_synth.v
engine-floorplan: $(ENGINE_DIR)/2_2_pdn.odb
engine-place: $(ENGINE_DIR)/3_place.def $(ENGINE_DIR)/3_place.png
engine-abstract: $(ENGINE_DIR)/views/srch_engine.lef

lint: engine-lint
engine-lint:
	@mkdir -p $(ENGINE_DIR)/lint
	$(PYTHON) flow/common/cell_stubs.py $(ENGINE_DIR)/lint/cells.v $(ENGINE_MODELS)
	$(call logged,$(ENGINE_DIR)/logs/lint.log,$(LINT) $(LINT_TOP) $(ENGINE_TOP) \
	  $(LINT_OURS) $(ENGINE_DIR)/lint/cells.v $(ENGINE_RTL))

clean: engine-clean
engine-clean:
	rm -rf $(ENGINE_DIR)

# Synthesis, which does not depend on the thread count
$(ENGINE_DIR)/stamps/1_synth.hash: FORCE
	$(call stamp,$(ENGINE_RTL) $(SYNTH_SCRIPT) $(ENGINE_SDC_ALL) $(ENGINE_LIBS) $(ENGINE_SYNTH_LEFS),$(TOOL_VERSIONS) DESIGN=$(ENGINE_TOP))

$(ENGINE_DIR)/1_synth.v $(ENGINE_DIR)/1_synth.sdc &: $(ENGINE_DIR)/stamps/1_synth.hash
	$(call logged,$(ENGINE_DIR)/logs/1_synth.log,$(ENGINE_ENV) LEF_FILES="$(ENGINE_SYNTH_LEFS)" $(SYNTH))
	cp $(ENGINE_SDC) $(ENGINE_DIR)/1_synth.sdc

# Floorplan, macros and pins
$(ENGINE_DIR)/stamps/2_floorplan.hash: $(ENGINE_DIR)/1_synth.v FORCE
	$(call stamp,$(ENGINE_DIR)/1_synth.v $(ENGINE_DIR)/1_synth.sdc $(ENGINE_SDC_ALL) \
	  flow/engine/floorplan.tcl flow/engine/pins.tcl $(ENGINE_COMMON) $(ENGINE_LIBS) $(ENGINE_LEFS), \
	  $(ENGINE_SETTINGS) $(call settings_through,$(ENGINE_CONFIG),Floorplan))

$(ENGINE_DIR)/2_floorplan.odb: $(ENGINE_DIR)/stamps/2_floorplan.hash
	$(call logged,$(ENGINE_DIR)/logs/2_floorplan.log,$(ENGINE_ENV) $(PNR) flow/engine/floorplan.tcl)

# Scan flip-flops, before the grid
$(ENGINE_DIR)/stamps/2_1_scan.hash: $(ENGINE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(ENGINE_DIR)/2_floorplan.odb flow/common/scan_swap.tcl $(ENGINE_COMMON) $(ENGINE_LIBS), \
	  $(ENGINE_SETTINGS) $(call settings_through,$(ENGINE_CONFIG),Scan))

$(ENGINE_DIR)/2_1_scan.odb: $(ENGINE_DIR)/stamps/2_1_scan.hash
	$(call logged,$(ENGINE_DIR)/logs/2_1_scan.log,$(ENGINE_ENV) $(PNR) flow/common/scan_swap.tcl)

# Power grid
$(ENGINE_DIR)/stamps/2_2_pdn.hash: $(ENGINE_DIR)/2_1_scan.odb FORCE
	$(call stamp,$(ENGINE_DIR)/2_1_scan.odb flow/engine/pdn.tcl $(ENGINE_COMMON) $(ENGINE_LIBS), \
	  $(ENGINE_SETTINGS) MACROS=$(ENGINE_MACRO) $(call settings_through,$(ENGINE_CONFIG),Grid))

$(ENGINE_DIR)/2_2_pdn.odb: $(ENGINE_DIR)/stamps/2_2_pdn.hash
	$(call logged,$(ENGINE_DIR)/logs/2_2_pdn.log,$(ENGINE_ENV) $(PNR) flow/engine/pdn.tcl)

# Placement and its repairs
$(ENGINE_DIR)/stamps/3_place.hash: $(ENGINE_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$(ENGINE_DIR)/2_2_pdn.odb $(ENGINE_DIR)/1_synth.sdc $(ENGINE_SDC_ALL) flow/engine/place.tcl \
	  flow/common/scan_stitch.tcl flow/common/reports.tcl $(ENGINE_COMMON) $(ENGINE_LIBS) $(PLATFORM_DIR)/setRC.tcl, \
	  $(ENGINE_SETTINGS) $(call settings_through,$(ENGINE_CONFIG),Placement))

$(ENGINE_DIR)/3_place.odb $(ENGINE_DIR)/3_place.def &: $(ENGINE_DIR)/stamps/3_place.hash
	$(call logged,$(ENGINE_DIR)/logs/3_place.log,$(ENGINE_ENV) $(PNR) flow/engine/place.tcl)

# Picture of the placed partition
$(ENGINE_DIR)/stamps/3_place_png.hash: $(ENGINE_DIR)/3_place.def FORCE
	$(call stamp,$(ENGINE_DIR)/3_place.def flow/common/picture.tcl $(ENGINE_LEFS),$(TOOL_VERSIONS))

$(ENGINE_DIR)/3_place.png: $(ENGINE_DIR)/stamps/3_place_png.hash
	$(call logged,$(ENGINE_DIR)/logs/3_place_png.log,LEF_FILES="$(ENGINE_LEFS)" \
	  DEF_FILE=$(ENGINE_DIR)/3_place.def IMAGE_FILE=$@ $(OPENROAD) flow/common/picture.tcl)

# Clock tree and the repairs behind it, at the slow and fast corners
ENGINE_LIBS_FAST := $(STDCELL_LIB_FAST) $(SRAM_DIR)/lib/$(ENGINE_MACRO)_fast_1p32V_m55C.lib

.PHONY: engine-cts engine-route
engine-cts: $(ENGINE_DIR)/4_cts.odb
engine-route: $(ENGINE_DIR)/5_route.def

$(ENGINE_DIR)/stamps/4_cts.hash: $(ENGINE_DIR)/3_place.odb FORCE
	$(call stamp,$(ENGINE_DIR)/3_place.odb $(ENGINE_DIR)/1_synth.sdc $(ENGINE_SDC_ALL) flow/engine/cts.tcl \
	  flow/common/reports.tcl $(ENGINE_COMMON) $(ENGINE_LIBS) $(ENGINE_LIBS_FAST) $(PLATFORM_DIR)/setRC.tcl, \
	  $(ENGINE_SETTINGS) $(call settings_through,$(ENGINE_CONFIG),Clock tree))

$(ENGINE_DIR)/4_cts.odb: $(ENGINE_DIR)/stamps/4_cts.hash
	$(call logged,$(ENGINE_DIR)/logs/4_cts.log,$(ENGINE_ENV) FAST_LIB_FILES="$(ENGINE_LIBS_FAST)" \
	  $(PNR) flow/engine/cts.tcl)

# Hold repair in scan shift, whose scan paths the functional constraints hold still
$(ENGINE_DIR)/stamps/4_1_shift_hold.hash: $(ENGINE_DIR)/4_cts.odb FORCE
	$(call stamp,$(ENGINE_DIR)/4_cts.odb $(ENGINE_SDC_ALL) flow/common/shift_hold.tcl \
	  $(ENGINE_COMMON) $(ENGINE_LIBS) $(ENGINE_LIBS_FAST) $(PLATFORM_DIR)/setRC.tcl, \
	  $(ENGINE_SETTINGS) $(call settings_through,$(ENGINE_CONFIG),Clock tree))

$(ENGINE_DIR)/4_1_shift_hold.odb: $(ENGINE_DIR)/stamps/4_1_shift_hold.hash
	$(call logged,$(ENGINE_DIR)/logs/4_1_shift_hold.log,$(ENGINE_ENV) FAST_LIB_FILES="$(ENGINE_LIBS_FAST)" \
	  SHIFT_SDC_FILE=$(ENGINE_SDC_DIR)/shift.sdc $(PNR) flow/common/shift_hold.tcl)

# Global and detailed routing
$(ENGINE_DIR)/stamps/5_route.hash: $(ENGINE_DIR)/4_1_shift_hold.odb FORCE
	$(call stamp,$(ENGINE_DIR)/4_1_shift_hold.odb $(ENGINE_DIR)/1_synth.sdc $(ENGINE_SDC_ALL) flow/engine/route.tcl \
	  $(ENGINE_COMMON) flow/common/extract.tcl $(ENGINE_LIBS) $(ENGINE_LIBS_FAST) $(PLATFORM_DIR)/setRC.tcl, \
	  $(ENGINE_SETTINGS) $(call settings_through,$(ENGINE_CONFIG),Routing))

$(ENGINE_DIR)/5_route.odb $(ENGINE_DIR)/5_route.def &: $(ENGINE_DIR)/stamps/5_route.hash
	$(call logged,$(ENGINE_DIR)/logs/5_route.log,$(ENGINE_ENV) FAST_LIB_FILES="$(ENGINE_LIBS_FAST)" \
	  $(PNR) flow/engine/route.tcl)

# Filler cells and the final database, with its netlist, parasitics and constraints
.PHONY: engine-final engine-gds
engine-final: $(ENGINE_DIR)/6_final.def
engine-gds: $(ENGINE_DIR)/6_final.gds

$(ENGINE_DIR)/stamps/6_final.hash: $(ENGINE_DIR)/5_route.odb FORCE
	$(call stamp,$(ENGINE_DIR)/5_route.odb $(ENGINE_DIR)/1_synth.sdc $(ENGINE_SDC_ALL) flow/engine/final.tcl \
	  $(ENGINE_COMMON) flow/common/extract.tcl $(ENGINE_LIBS) $(ENGINE_LIBS_FAST) $(PLATFORM_DIR)/rcx_patterns.rules, \
	  $(ENGINE_SETTINGS) $(call settings_through,$(ENGINE_CONFIG),Final))

$(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/6_final.def $(ENGINE_DIR)/6_final.v $(ENGINE_DIR)/6_final.spef \
  $(ENGINE_DIR)/6_final_slow.spef $(ENGINE_DIR)/6_final_fast.spef $(ENGINE_DIR)/6_final.sdc &: $(ENGINE_DIR)/stamps/6_final.hash
	$(call logged,$(ENGINE_DIR)/logs/6_final.log,$(ENGINE_ENV) FAST_LIB_FILES="$(ENGINE_LIBS_FAST)" \
	  $(PNR) flow/engine/final.tcl)

# Layout of the final DEF, with the kit's cell and bank layouts merged in
KLAYOUT ?= klayout
ENGINE_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(ENGINE_MACRO).gds

$(ENGINE_DIR)/stamps/6_gds.hash: $(ENGINE_DIR)/6_final.def FORCE
	$(call stamp,$(ENGINE_DIR)/6_final.def flow/common/gds.py $(ENGINE_LEFS) $(ENGINE_GDS) \
	  $(PLATFORM_DIR)/sg13g2.map,$(TOOL_VERSIONS))

$(ENGINE_DIR)/6_final.gds: $(ENGINE_DIR)/stamps/6_gds.hash
	$(call logged,$(ENGINE_DIR)/logs/6_gds.log,LEF_FILES="$(ENGINE_LEFS)" GDS_FILES="$(ENGINE_GDS)" \
	  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map DEF_FILE=$(ENGINE_DIR)/6_final.def GDS_FILE=$@ \
	  TOP_CELL=$(ENGINE_TOP) $(KLAYOUT) -zz -r flow/common/gds.py)

# Hand-off views of the final partition, gathered in one folder: the
# abstract and a Liberty view for each corner, which the top reads, and the
# netlist, parasitics, constraints and layout
ENGINE_VIEWS_DIR := $(ENGINE_DIR)/views
ENGINE_VIEW_CORNERS := slow typ fast
ENGINE_VIEW_LIBS_slow := $(ENGINE_LIBS)
ENGINE_VIEW_LIBS_typ := $(STDCELL_LIB_TYP) $(SRAM_DIR)/lib/$(ENGINE_MACRO)_typ_1p20V_25C.lib
ENGINE_VIEW_LIBS_fast := $(ENGINE_LIBS_FAST)
ENGINE_VIEW_COPIES := $(addprefix $(ENGINE_VIEWS_DIR)/srch_engine.,v spef sdc gds)
ENGINE_VIEWS := $(ENGINE_VIEWS_DIR)/srch_engine.lef \
  $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_VIEWS_DIR)/srch_engine_$(corner).lib) $(ENGINE_VIEW_COPIES)

.PHONY: engine-views
engine-views: $(ENGINE_VIEWS)

$(ENGINE_DIR)/stamps/6_abstract.hash: $(ENGINE_DIR)/6_final.odb FORCE
	$(call stamp,$(ENGINE_DIR)/6_final.odb flow/engine/abstract.tcl $(ENGINE_COMMON),$(ENGINE_SETTINGS))

$(ENGINE_VIEWS_DIR)/srch_engine.lef: $(ENGINE_DIR)/stamps/6_abstract.hash
	$(call logged,$(ENGINE_DIR)/logs/6_abstract.log,$(ENGINE_ENV) $(PNR) flow/engine/abstract.tcl)

# Each corner is written in a session of its own. The typical and fast
# views are compared with the slow one, so they follow it.
ENGINE_VIEW_AFTER_typ := $(ENGINE_VIEWS_DIR)/srch_engine_slow.lib
ENGINE_VIEW_AFTER_fast := $(ENGINE_VIEWS_DIR)/srch_engine_slow.lib
$(ENGINE_DIR)/stamps/6_views_typ.hash $(ENGINE_DIR)/stamps/6_views_fast.hash: $(ENGINE_VIEWS_DIR)/srch_engine_slow.lib

.PRECIOUS: $(ENGINE_DIR)/stamps/6_views_%.hash
$(ENGINE_DIR)/stamps/6_views_%.hash: $(ENGINE_DIR)/6_final.odb FORCE
	$(call stamp,$(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/6_final.spef flow/engine/views.tcl flow/common/extract.tcl $(ENGINE_SDC_ALL) \
	  $(ENGINE_COMMON) $(ENGINE_VIEW_LIBS_$*) $(ENGINE_VIEW_AFTER_$*),$(ENGINE_SETTINGS) CORNER=$*)

$(ENGINE_VIEWS_DIR)/srch_engine_%.lib: $(ENGINE_DIR)/stamps/6_views_%.hash
	$(call logged,$(ENGINE_DIR)/logs/6_views_$*.log,$(ENGINE_ENV) LIB_FILES="$(ENGINE_VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* $(PNR) flow/engine/views.tcl)

$(ENGINE_VIEW_COPIES): $(ENGINE_VIEWS_DIR)/srch_engine.%: $(ENGINE_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Layout views, which the top's flow reads: the slow and fast corners on
# the parasitics at the level's own via values. The frozen engine's are
# those that the frozen top was built on; at the layout of both grades they
# equal the hand-off views.
ENGINE_LAYOUT_VIEWS_DIR := $(ENGINE_DIR)/views_layout
$(ENGINE_DIR)/stamps/6_layout_views_fast.hash: $(ENGINE_LAYOUT_VIEWS_DIR)/srch_engine_slow.lib

.PRECIOUS: $(ENGINE_DIR)/stamps/6_layout_views_%.hash
$(ENGINE_DIR)/stamps/6_layout_views_%.hash: $(ENGINE_DIR)/6_final.odb FORCE
	$(call stamp,$(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/6_layout.spef flow/engine/views.tcl flow/common/extract.tcl \
	  $(ENGINE_SDC_ALL) $(ENGINE_COMMON) $(ENGINE_VIEW_LIBS_$*) $(ENGINE_LAYOUT_VIEW_AFTER_$*),$(ENGINE_SETTINGS) CORNER=$*)

ENGINE_LAYOUT_VIEW_AFTER_fast := $(ENGINE_LAYOUT_VIEWS_DIR)/srch_engine_slow.lib
$(ENGINE_LAYOUT_VIEWS_DIR)/srch_engine_%.lib: $(ENGINE_DIR)/stamps/6_layout_views_%.hash
	$(call logged,$(ENGINE_DIR)/logs/6_layout_views_$*.log,$(ENGINE_ENV) LIB_FILES="$(ENGINE_VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* VIEW_SET=layout $(PNR) flow/engine/views.tcl)
