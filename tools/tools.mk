# Tool names, versions and options for every level of the flow

THREADS ?= 4

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
OPENROAD_EXE ?= openroad
PYTHON ?= python3

# Synthesis runs tools/synth.tcl, which takes its inputs from the environment
# (see tools/README.rst); the level's rule sets them on the command line.
SYNTH = $(SYNTH_EXE) tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# Place and route takes OpenROAD's command line and Tcl.
PNR = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# The open OpenROAD, for what the router can't do (pictures)
OPENROAD = QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -no_init -no_splash -exit -threads $(THREADS)

# RTL lint: hand-written rules, with port-only models of the kit's cells
LINT = $(SYNTH_EXE) lint --rules chip --no-guesses --empty-blackboxes
LINT_OURS = --ours
LINT_TOP = --top

SIM = $(SIM_EXE) sim
EQUIV = $(EQUIV_EXE)

# Equivalence of a level's last netlist with its RTL: tools/equiv.sh writes
# the reference and the job file and runs the proof; the level's rule sets
# its environment (see tools/README.rst).
EQUIV_CHECK = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) tools/equiv.sh

# Each tool's version joins every stage's input hash, so a tool update
# redoes the stages that it runs.
TOOL_VERSIONS := $(shell for t in "$(SYNTH_EXE) --version" "$(PNR_EXE) --version" "$(OPENROAD_EXE) -version"; do \
  $$t 2>/dev/null | head -1 | tr -c 'A-Za-z0-9._=\n-' '_'; done)

# Registers whose next state differs between two netlists of one module:
# tools/changed_registers.sh runs the equivalence checker with registers
# paired by name and lists the differing and unpaired ones (see
# tools/README.rst)
CHANGED_REGISTERS = EQUIV_EXE=$(EQUIV_EXE) PYTHON=$(PYTHON) tools/changed_registers.sh

# One module alone for a functional ECO (tools/synth_module.tcl)
SYNTH_MODULE = $(SYNTH_EXE) tools/synth_module.tcl
SYNTH_MODULE_SCRIPT = tools/synth_module.tcl
