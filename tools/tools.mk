# ============================================================================
# tools.mk
# Tool commands and their standard options
# ============================================================================

THREADS      ?= 8

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, one OpenROAD Tcl stage a call
PNR          := laypnr
PNR_CMD       = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
PNR_HOOKS    := tools/pnr_hooks.tcl
export PNR_HOOKS

# Simulation
SIM          := poppy
SIM_CMD       = $(SIM) sim

# Four-state run of a testbench with kit models: TOP SOURCE_LIST INCLUDE_DIR [+ARGS]
SIM_RUN      := tools/sim_run.sh

# Equivalence
EQUIV        := eqcheck
EQUIV_CMD     = $(EQUIV) --config

# Pictures, by the open placer's viewer
VIEW         := openroad
VIEW_CMD      = QT_QPA_PLATFORM=offscreen $(VIEW) -no_init -no_splash -exit -threads $(THREADS)

# Equivalence of a layout netlist against the RTL: NETLIST WORK_DIR RTL_FILES
EQUIV_HOOK   := tools/equiv.sh

# Gate-level testbench run with its activity dump: VCD LOG SOURCES PLUSARGS
ACTIVITY_HOOK := tools/activity.sh
