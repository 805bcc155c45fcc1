# ==============================================================================
# tools.mk : tool commands and their options
# ==============================================================================

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------
SYNTH     := gatesyn
PNR       := laypnr
EQUIV     := eqcheck
SIM       := poppy

THREADS   ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The script reads its settings from the environment that the Makefile exports.
synth_run = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# Text of the netlist header that changes with the build of the program.
# Content stamps drop it, so a rebuilt program alone does not rerun layout.
SYNTH_STAMP_LINE := generated-by:

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
# The log holds the whole output; on a failure its last lines are shown.
pnr_run = $(PNR) -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null || { tail -5 $(1); exit 1; }

# Hold repair of the ends that miss the margin alone, and setup repair of the
# failing paths alone behind the tree, for levels that set them
PNR_HOLD_REPAIR  := tools/hooks/hold_repair.tcl
PNR_SETUP_REPAIR := tools/hooks/setup_repair.tcl

# Settings of the router that levels may add to every stage
PNR_SETTINGS     := tools/hooks/router_settings.tcl

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# Arguments: job folder, netlist, synthesis stages. The design comes from the
# environment (TOP, RTL_FILES, LIB_FILES, MACRO_LIBS, BLACKBOXES, CLOCKS).
equiv_run = tools/equiv.sh $(1) $(2) $(3)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Arguments: log, top module, include folders, sources. The run exits 1 on an
# error of the testbench. A netlist adds sim_netlist, which leaves the cells'
# timing out, so it runs from unknown values with zero delays.
sim_run     = $(SIM) sim --threads $(THREADS) --seed 1 --top $(2) $(addprefix -I ,$(3)) $(4) > $(1) 2>&1
sim_netlist := -nospecify

# ------------------------------------------------------------------------------
# Version record
# ------------------------------------------------------------------------------
tool_versions = { $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version; $(SIM) --version; } 2>&1
