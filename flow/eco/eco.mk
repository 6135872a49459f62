# Kit update ECO of both levels, on their frozen final databases

# The updated kit files come from the kit-update target
KIT_ECO_DIR ?= $(BUILD)/kit_eco
ECO_TECH_LEF ?= $(KIT_ECO_DIR)/sg13g2_tech.lef
ECO_RULES ?= $(KIT_ECO_DIR)/IHP_rcx_patterns.rules
ECO_SET_RC ?= $(KIT_ECO_DIR)/setRC.tcl
ECO_KIT := $(ECO_TECH_LEF) $(ECO_RULES) $(ECO_SET_RC)
ECO_SCRIPTS := flow/eco/swap_banned.tcl flow/common/incremental.tcl flow/common/setup.tcl flow/common/extract.tcl \
  flow/top/clock_trim.tcl flow/top/clock_link.tcl
ECO_ENV = ECO_RULES=$(ECO_RULES) ECO_SET_RC=$(ECO_SET_RC)

# Engine
ENGINE_ECO_DIR := $(BUILD)/engine_eco
ENGINE_ECO_ENV = $(ENGINE_ENV) BUILD_DIR=$(ENGINE_ECO_DIR) FAST_LIB_FILES="$(ENGINE_LIBS_FAST)" $(ECO_ENV)
ENGINE_ECO_LEFS := $(ECO_TECH_LEF) $(PLATFORM_STDCELL_LEF) $(SRAM_DIR)/lef/$(ENGINE_MACRO).lef

.PHONY: engine-eco top-eco eco equiv-engine-eco equiv-top-eco
eco: engine-eco top-eco

$(ENGINE_ECO_DIR)/stamps/6_final.hash: $(ENGINE_DIR)/6_final.odb $(ECO_KIT) FORCE
	$(call stamp,$(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/1_synth.sdc $(ENGINE_SDC_ALL) flow/eco/engine.tcl \
	  $(ECO_SCRIPTS) $(ENGINE_LIBS) $(ENGINE_LIBS_FAST) $(ECO_KIT),$(ENGINE_SETTINGS) $(call settings_through,$(ENGINE_CONFIG),Final))

$(ENGINE_ECO_DIR)/6_final.odb $(ENGINE_ECO_DIR)/6_final.def $(ENGINE_ECO_DIR)/6_final.v \
  $(ENGINE_ECO_DIR)/6_final.spef $(ENGINE_ECO_DIR)/6_final_slow.spef $(ENGINE_ECO_DIR)/6_final_fast.spef \
  $(ENGINE_ECO_DIR)/6_final.sdc &: $(ENGINE_ECO_DIR)/stamps/6_final.hash
	$(call logged,$(ENGINE_ECO_DIR)/logs/6_final.log,$(ENGINE_ECO_ENV) FROZEN_DB=$(ENGINE_DIR)/6_final.odb \
	  $(PNR) flow/eco/engine.tcl)

$(ENGINE_ECO_DIR)/stamps/6_gds.hash: $(ENGINE_ECO_DIR)/6_final.def FORCE
	$(call stamp,$(ENGINE_ECO_DIR)/6_final.def flow/common/gds.py $(ENGINE_ECO_LEFS) $(ENGINE_GDS) \
	  $(PLATFORM_DIR)/sg13g2.map,$(TOOL_VERSIONS))

$(ENGINE_ECO_DIR)/6_final.gds: $(ENGINE_ECO_DIR)/stamps/6_gds.hash
	$(call logged,$(ENGINE_ECO_DIR)/logs/6_gds.log,LEF_FILES="$(ENGINE_ECO_LEFS)" GDS_FILES="$(ENGINE_GDS)" \
	  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map DEF_FILE=$(ENGINE_ECO_DIR)/6_final.def GDS_FILE=$@ \
	  TOP_CELL=$(ENGINE_TOP) $(KLAYOUT) -zz -r flow/common/gds.py)

# Views of the ECO engine, written as the frozen engine's are
ENGINE_ECO_VIEWS_DIR := $(ENGINE_ECO_DIR)/views
ENGINE_ECO_VIEW_COPIES := $(addprefix $(ENGINE_ECO_VIEWS_DIR)/srch_engine.,v spef sdc gds)
ENGINE_ECO_VIEWS := $(ENGINE_ECO_VIEWS_DIR)/srch_engine.lef \
  $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_ECO_VIEWS_DIR)/srch_engine_$(corner).lib) $(ENGINE_ECO_VIEW_COPIES)

engine-eco: $(ENGINE_ECO_VIEWS)

$(ENGINE_ECO_DIR)/stamps/6_abstract.hash: $(ENGINE_ECO_DIR)/6_final.odb FORCE
	$(call stamp,$(ENGINE_ECO_DIR)/6_final.odb flow/engine/abstract.tcl $(ENGINE_COMMON),$(ENGINE_SETTINGS))

$(ENGINE_ECO_VIEWS_DIR)/srch_engine.lef: $(ENGINE_ECO_DIR)/stamps/6_abstract.hash
	$(call logged,$(ENGINE_ECO_DIR)/logs/6_abstract.log,$(ENGINE_ECO_ENV) $(PNR) flow/engine/abstract.tcl)

ENGINE_ECO_VIEW_AFTER_typ := $(ENGINE_ECO_VIEWS_DIR)/srch_engine_slow.lib
ENGINE_ECO_VIEW_AFTER_fast := $(ENGINE_ECO_VIEWS_DIR)/srch_engine_slow.lib
$(ENGINE_ECO_DIR)/stamps/6_views_typ.hash $(ENGINE_ECO_DIR)/stamps/6_views_fast.hash: \
  $(ENGINE_ECO_VIEWS_DIR)/srch_engine_slow.lib

.PRECIOUS: $(ENGINE_ECO_DIR)/stamps/6_views_%.hash
$(ENGINE_ECO_DIR)/stamps/6_views_%.hash: $(ENGINE_ECO_DIR)/6_final.odb FORCE
	$(call stamp,$(ENGINE_ECO_DIR)/6_final.odb $(ENGINE_ECO_DIR)/6_final.spef flow/engine/views.tcl flow/common/extract.tcl \
	  $(ENGINE_SDC_ALL) $(ENGINE_COMMON) $(ENGINE_VIEW_LIBS_$*) $(ENGINE_ECO_VIEW_AFTER_$*), \
	  $(ENGINE_SETTINGS) CORNER=$*)

$(ENGINE_ECO_VIEWS_DIR)/srch_engine_%.lib: $(ENGINE_ECO_DIR)/stamps/6_views_%.hash
	$(call logged,$(ENGINE_ECO_DIR)/logs/6_views_$*.log,$(ENGINE_ECO_ENV) LIB_FILES="$(ENGINE_VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* $(PNR) flow/engine/views.tcl)

$(ENGINE_ECO_VIEW_COPIES): $(ENGINE_ECO_VIEWS_DIR)/srch_engine.%: $(ENGINE_ECO_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Layout views of the ECO engine, which the ECO top's stage reads, on the
# platform's via values as the frozen engine's
ENGINE_ECO_LAYOUT_VIEWS_DIR := $(ENGINE_ECO_DIR)/views_layout
$(ENGINE_ECO_DIR)/stamps/6_layout_views_fast.hash: $(ENGINE_ECO_LAYOUT_VIEWS_DIR)/srch_engine_slow.lib

.PRECIOUS: $(ENGINE_ECO_DIR)/stamps/6_layout_views_%.hash
$(ENGINE_ECO_DIR)/stamps/6_layout_views_%.hash: $(ENGINE_ECO_DIR)/6_final.odb FORCE
	$(call stamp,$(ENGINE_ECO_DIR)/6_final.odb $(ENGINE_ECO_DIR)/6_layout.spef flow/engine/views.tcl flow/common/extract.tcl \
	  $(ENGINE_SDC_ALL) $(ENGINE_COMMON) $(ENGINE_VIEW_LIBS_$*) $(ENGINE_ECO_LAYOUT_VIEW_AFTER_$*), \
	  $(ENGINE_SETTINGS) CORNER=$*)

ENGINE_ECO_LAYOUT_VIEW_AFTER_fast := $(ENGINE_ECO_LAYOUT_VIEWS_DIR)/srch_engine_slow.lib
$(ENGINE_ECO_LAYOUT_VIEWS_DIR)/srch_engine_%.lib: $(ENGINE_ECO_DIR)/stamps/6_layout_views_%.hash
	$(call logged,$(ENGINE_ECO_DIR)/logs/6_layout_views_$*.log,$(ENGINE_ECO_ENV) LIB_FILES="$(ENGINE_VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* VIEW_SET=layout $(PNR) flow/engine/views.tcl)

# Top, with the ECO engine's timing views in place of the frozen ones
TOP_ECO_DIR := $(BUILD)/top_eco
TOP_ECO_ENGINE_LIB := $(ENGINE_ECO_LAYOUT_VIEWS_DIR)/srch_engine_slow.lib
TOP_ECO_ENGINE_LIB_FAST := $(ENGINE_ECO_LAYOUT_VIEWS_DIR)/srch_engine_fast.lib
TOP_ECO_LIBS := $(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS) $(TOP_ECO_ENGINE_LIB)
TOP_ECO_LIBS_FAST := $(STDCELL_LIB_FAST) $(TOP_SRAM_LIBS_FAST) $(TOP_ECO_ENGINE_LIB_FAST)
TOP_ECO_ENV = $(TOP_ENV) BUILD_DIR=$(TOP_ECO_DIR) LIB_FILES="$(TOP_ECO_LIBS)" FAST_LIB_FILES="$(TOP_ECO_LIBS_FAST)" \
  $(ECO_ENV)
TOP_ECO_LEFS := $(ECO_TECH_LEF) $(PLATFORM_STDCELL_LEF) $(TOP_SRAM_LEFS) $(ENGINE_ECO_VIEWS_DIR)/srch_engine.lef
TOP_ECO_GDS := $(filter-out $(TOP_ENGINE_GDS),$(TOP_GDS)) $(ENGINE_ECO_VIEWS_DIR)/srch_engine.gds

top-eco: $(TOP_ECO_DIR)/6_final.gds

$(TOP_ECO_DIR)/stamps/6_final.hash: $(TOP_DIR)/6_final.odb $(TOP_ECO_ENGINE_LIB) $(TOP_ECO_ENGINE_LIB_FAST) $(ECO_KIT) FORCE
	$(call stamp,$(TOP_DIR)/6_final.odb $(TOP_DIR)/1_synth.sdc $(TOP_SDC_ALL) flow/eco/top.tcl \
	  $(ECO_SCRIPTS) $(TOP_CONFIG) $(TOP_ECO_LIBS) $(TOP_ECO_LIBS_FAST) $(ECO_KIT),$(TOP_SETTINGS))

$(TOP_ECO_DIR)/6_final.odb $(TOP_ECO_DIR)/6_final.def $(TOP_ECO_DIR)/6_final.v \
  $(TOP_ECO_DIR)/6_final.spef $(TOP_ECO_DIR)/6_final_slow.spef $(TOP_ECO_DIR)/6_final_fast.spef \
  $(TOP_ECO_DIR)/6_final.sdc &: $(TOP_ECO_DIR)/stamps/6_final.hash
	$(call logged,$(TOP_ECO_DIR)/logs/6_final.log,$(TOP_ECO_ENV) FROZEN_DB=$(TOP_DIR)/6_final.odb \
	  $(PNR) flow/eco/top.tcl)

$(TOP_ECO_DIR)/stamps/6_gds.hash: $(TOP_ECO_DIR)/6_final.def $(ENGINE_ECO_VIEWS_DIR)/srch_engine.gds \
  $(ENGINE_ECO_VIEWS_DIR)/srch_engine.lef FORCE
	$(call stamp,$(TOP_ECO_DIR)/6_final.def flow/common/gds.py $(TOP_ECO_LEFS) $(TOP_ECO_GDS) \
	  $(PLATFORM_DIR)/sg13g2.map,$(TOOL_VERSIONS))

$(TOP_ECO_DIR)/6_final.gds: $(TOP_ECO_DIR)/stamps/6_gds.hash
	$(call logged,$(TOP_ECO_DIR)/logs/6_gds.log,LEF_FILES="$(TOP_ECO_LEFS)" GDS_FILES="$(TOP_ECO_GDS)" \
	  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map DEF_FILE=$(TOP_ECO_DIR)/6_final.def GDS_FILE=$@ \
	  TOP_CELL=$(TOP_TOP) $(KLAYOUT) -zz -r flow/common/gds.py)

# Equivalence of the ECO netlists with the unchanged RTL, as for the frozen levels
equiv-engine-eco: $(ENGINE_ECO_DIR)/6_final.v
	$(call logged,$(ENGINE_ECO_DIR)/logs/equiv.log,EQUIV_TOP=$(ENGINE_TOP) EQUIV_NETLIST=$(ENGINE_ECO_DIR)/6_final.v \
	  EQUIV_DIR=$(ENGINE_ECO_DIR)/equiv RTL_FILES="$(ENGINE_RTL)" LIB_FILES="$(ENGINE_LIBS)" \
	  EQUIV_BOXES="$(ENGINE_MACRO)" EQUIV_CLOCKS=clk $(EQUIV_SCAN) $(EQUIV_CHECK))
	@tail -n 2 $(ENGINE_ECO_DIR)/logs/equiv.log | head -n 1

equiv-top-eco: $(TOP_ECO_DIR)/6_final.v
	$(call logged,$(TOP_ECO_DIR)/logs/equiv.log,EQUIV_TOP=$(TOP_TOP) EQUIV_NETLIST=$(TOP_ECO_DIR)/6_final.v \
	  EQUIV_DIR=$(TOP_ECO_DIR)/equiv RTL_FILES="$(TOP_RTL)" LIB_FILES="$(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS)" \
	  EQUIV_BOXES="$(TOP_MACROS) $(ENGINE_TOP)" EQUIV_CLOCKS="core_clk axi_clk smp_clk" $(EQUIV_SCAN) \
	  $(EQUIV_CHECK))
	@tail -n 2 $(TOP_ECO_DIR)/logs/equiv.log | head -n 1

# Views of the ECO top, written as the frozen top's are, with the ECO
# engine's timing views
TOP_ECO_VIEWS_DIR := $(TOP_ECO_DIR)/views
TOP_ECO_VIEW_LIBS_slow := $(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS) $(ENGINE_ECO_VIEWS_DIR)/srch_engine_slow.lib
TOP_ECO_VIEW_LIBS_typ := $(STDCELL_LIB_TYP) \
  $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) $(ENGINE_ECO_VIEWS_DIR)/srch_engine_typ.lib
TOP_ECO_VIEW_LIBS_fast := $(STDCELL_LIB_FAST) $(TOP_SRAM_LIBS_FAST) $(ENGINE_ECO_VIEWS_DIR)/srch_engine_fast.lib
TOP_ECO_VIEW_COPIES := $(addprefix $(TOP_ECO_VIEWS_DIR)/srch_top.,v spef sdc gds)
TOP_ECO_VIEWS := $(TOP_ECO_VIEWS_DIR)/srch_top.lef \
  $(foreach corner,slow typ fast,$(TOP_ECO_VIEWS_DIR)/srch_top_$(corner).lib) $(TOP_ECO_VIEW_COPIES)

.PHONY: top-eco-views
top-eco-views: $(TOP_ECO_VIEWS)

.PRECIOUS: $(TOP_ECO_DIR)/stamps/6_views_%.hash
$(TOP_ECO_DIR)/stamps/6_views_%.hash: $(TOP_ECO_DIR)/6_final.odb $(ENGINE_ECO_VIEWS) FORCE
	$(call stamp,$(TOP_ECO_DIR)/6_final.odb $(TOP_ECO_DIR)/6_final.spef flow/top/views.tcl flow/common/extract.tcl \
	  constraints/top/views.sdc $(TOP_SDC_ALL) $(TOP_COMMON) $(TOP_ECO_VIEW_LIBS_$*),$(TOP_SETTINGS) CORNER=$*)

$(TOP_ECO_VIEWS_DIR)/srch_top.lef: $(TOP_ECO_DIR)/stamps/6_views_abstract.hash
	$(call logged,$(TOP_ECO_DIR)/logs/6_views_abstract.log,$(TOP_ECO_ENV) VIEW_CORNER=abstract $(PNR) flow/top/views.tcl)

$(TOP_ECO_VIEWS_DIR)/srch_top_%.lib: $(TOP_ECO_DIR)/stamps/6_views_%.hash
	$(call logged,$(TOP_ECO_DIR)/logs/6_views_$*.log,$(TOP_ECO_ENV) LIB_FILES="$(TOP_ECO_VIEW_LIBS_$*)" \
	  VIEW_CORNER=$* $(PNR) flow/top/views.tcl)

$(TOP_ECO_VIEW_COPIES): $(TOP_ECO_VIEWS_DIR)/srch_top.%: $(TOP_ECO_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@
