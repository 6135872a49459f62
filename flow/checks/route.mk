# Checks of each level's routed database, for CI

ROUTE_CHECKS := flow/checks/route_checks.tcl
ROUTE_CHECKS_PENDING := signoff/pending

.PHONY: route-checks route-checks-engine route-checks-top
route-checks: route-checks-engine route-checks-top

# The engine is routed on demand
route-checks-engine: $(ENGINE_DIR)/5_route.odb
	$(call logged,$(ENGINE_DIR)/logs/route_checks.log,LEVEL=engine \
	  CHECK_DB=$(ENGINE_DIR)/5_route.odb SPEF_FILE=$(ENGINE_DIR)/5_route.spef \
	  MODE_SDCS="func $(ENGINE_SDC_DIR)/func.sdc shift $(ENGINE_SDC_DIR)/shift.sdc capture $(ENGINE_SDC_DIR)/capture.sdc" \
	  SLOW_LIB_FILES="$(ENGINE_LIBS)" FAST_LIB_FILES="$(ENGINE_LIBS_FAST)" \
	  ROUTE_LOG=$(ENGINE_DIR)/logs/5_route.log DRC_REPORT=$(ENGINE_DIR)/reports/5_route_markers.rpt \
	  PENDING_FILE=$(ROUTE_CHECKS_PENDING) CHECK_REPORT=$(ENGINE_DIR)/reports/route_checks.rpt \
	  $(PNR) $(ROUTE_CHECKS))
	@cat $(ENGINE_DIR)/reports/route_checks.rpt

# The top is routed on demand too. Its last routed database is the clock
# trim's, whose incremental route the final stage takes.
TOP_ROUTE_LIBS_SLOW := $(TOP_LIBS)
TOP_ROUTE_LIBS_FAST := $(TOP_LIBS_FAST)

route-checks-top: $(TOP_DIR)/5_2_trim.odb
	$(call logged,$(TOP_DIR)/logs/route_checks.log,LEVEL=top \
	  CHECK_DB=$(TOP_DIR)/5_2_trim.odb SPEF_FILE=$(TOP_DIR)/5_2_trim_route.spef \
	  MODE_SDCS="func $(TOP_SDC_DIR)/func.sdc shift $(TOP_SDC_DIR)/shift.sdc capture $(TOP_SDC_DIR)/capture.sdc" \
	  SLOW_LIB_FILES="$(TOP_ROUTE_LIBS_SLOW)" FAST_LIB_FILES="$(TOP_ROUTE_LIBS_FAST)" \
	  ROUTE_LOG=$(TOP_DIR)/logs/5_2_trim.log DRC_REPORT=$(TOP_DIR)/reports/5_2_trim_markers.rpt \
	  PENDING_FILE=$(ROUTE_CHECKS_PENDING) CHECK_REPORT=$(TOP_DIR)/reports/route_checks.rpt \
	  $(PNR) $(ROUTE_CHECKS))
	@cat $(TOP_DIR)/reports/route_checks.rpt

# Equivalence of each level's last netlist with its RTL. The proof holds
# scan_en and test_mode at 0, because the scan twins and the reset bypass
# differ from the RTL's flip-flops, and takes scan_out off both designs,
# which the RTL ties low until the chains are stitched.
EQUIV_WALL_S ?= 3600
EQUIV_SCAN = EQUIV_CONSTANTS="scan_en test_mode" EQUIV_REMOVED=scan_out EQUIV_WALL_S=$(EQUIV_WALL_S) THREADS=$(THREADS)

.PHONY: equiv equiv-engine equiv-top
equiv: equiv-engine equiv-top

equiv-engine: $(ENGINE_DIR)/6_final.v
	$(call logged,$(ENGINE_DIR)/logs/equiv.log,EQUIV_TOP=$(ENGINE_TOP) EQUIV_NETLIST=$(ENGINE_DIR)/6_final.v \
	  EQUIV_DIR=$(ENGINE_DIR)/equiv RTL_FILES="$(ENGINE_RTL)" LIB_FILES="$(ENGINE_LIBS)" \
	  EQUIV_BOXES="$(ENGINE_MACRO)" EQUIV_CLOCKS=clk $(EQUIV_SCAN) $(EQUIV_CHECK))
	@tail -n 2 $(ENGINE_DIR)/logs/equiv.log | head -n 1

# The engines are compared at their pins, as their own proof covers them.
TOP_EQUIV_NETLIST ?= $(TOP_DIR)/6_final.v

equiv-top: $(TOP_EQUIV_NETLIST)
	$(call logged,$(TOP_DIR)/logs/equiv.log,EQUIV_TOP=$(TOP_TOP) EQUIV_NETLIST=$(TOP_EQUIV_NETLIST) \
	  EQUIV_DIR=$(TOP_DIR)/equiv RTL_FILES="$(TOP_RTL)" LIB_FILES="$(STDCELL_LIB_SLOW) $(TOP_SRAM_LIBS)" \
	  EQUIV_BOXES="$(TOP_MACROS) $(ENGINE_TOP)" EQUIV_CLOCKS="core_clk axi_clk smp_clk" $(EQUIV_SCAN) \
	  $(EQUIV_CHECK))
	@tail -n 2 $(TOP_DIR)/logs/equiv.log | head -n 1
