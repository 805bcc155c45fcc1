# ==============================================================================
# measure.mk : the project's own measurements of both levels
# ==============================================================================

MEASURE        := $(BUILD)/measure
LANE_BUILD     ?= $(BUILD)/pa_lane
lane_build      = $(subst $(BUILD)/pa_lane/,$(LANE_BUILD)/,$(1))
MEASURE_LEFS    = $(TECH_LEF) $(CELL_LEFS) $(call lane_build,$(totana_pa_MACRO_LEFS))
MEASURE_RUNS   := func_SS func_FF shift_SS shift_FF
POWER_REPORT   ?= $(BUILD)/signoff/totana_pa/power/instances.tsv

# A clock net with more registers than this has no tree below it
MAX_LEAF       := 64

# Latest database of a level: the final DEF, else the last saved stage
measure_db      = $(or $(wildcard $(BUILD)/$(1)/final.def),$(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.odb))))
LANE_DB        ?= $(call measure_db,pa_lane)
TOP_DB         ?= $(call measure_db,totana_pa)

MEASURE_TARGETS := measure-clocks measure-gating measure-vt measure-floorplan measure-sram-power \
                   measure-flat measure-scan measure-reset measure-reset-netlist

.PHONY: measure $(MEASURE_TARGETS)

# Every measurement runs, and the target fails if any one failed
measure:
	@failed=""; \
	for target in $(MEASURE_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: FAIL in$$failed"; exit 1; fi; \
	echo "measure: pass"

# ------------------------------------------------------------------------------
# Netlist, DEF and parasitics of each level
# ------------------------------------------------------------------------------
# The databases are read as they stand and never named as prerequisites, so
# a measurement cannot start a flow stage. The export reruns only when the
# database or the script is newer than its last result.
define measure_export
$(MEASURE)/$(1)/netlist.v: scripts/measure_export.tcl FORCE
	@test -n "$(2)" || { echo "measure: no database of $(1)"; exit 1; }
	@if [ -f $$@ ] && [ $$@ -nt $(2) ] && [ $$@ -nt scripts/measure_export.tcl ] && \
	    grep -qx "database  $(2)" $$(@D)/source.txt; then exit 0; fi; \
	mkdir -p $$(@D); echo "export of $(2)"; \
	DESIGN=$(1) DATABASE=$(2) OUT_DIR=$$(@D) PLATFORM=$(PLATFORM) \
	  LEF_FILES="$(3)" LIB_FILES="$(4)" \
	  $$(call pnr_run,$$(@D)/export.log,scripts/measure_export.tcl)
endef

$(eval $(call measure_export,pa_lane,$(LANE_DB),$(TECH_LEF) $(CELL_LEFS),$(LIBS_SS)))
$(eval $(call measure_export,totana_pa,$(TOP_DB),$(MEASURE_LEFS),$(LIBS_SS) $(call lane_build,$(totana_pa_MACRO_LIBS))))

LANE_LAYOUT    := $(MEASURE)/pa_lane/layout.def
TOP_LAYOUT     := $(MEASURE)/totana_pa/layout.def
$(LANE_LAYOUT): $(MEASURE)/pa_lane/netlist.v
$(TOP_LAYOUT): $(MEASURE)/totana_pa/netlist.v

# ------------------------------------------------------------------------------
# Timing runs: both levels flat, and the top with the lane's views
# ------------------------------------------------------------------------------
run_mode   = $(word 1,$(subst _, ,$(1)))
run_corner = $(word 2,$(subst _, ,$(1)))
view_lib   = $(LANE_BUILD)/views/pa_lane_$(subst S,s,$(subst F,f,$(1))).lib

# The flat run counts the core-clock budgets from the reference that the run
# of the top alone writes (scripts/measure_timing.tcl).
$(MEASURE)/flat/%.txt: $(MEASURE)/pa_lane/netlist.v $(MEASURE)/totana_pa/netlist.v scripts/measure_timing.tcl \
                       $(MEASURE)/top/%.txt
	@mkdir -p $(@D)
	MODE=$(call run_mode,$*) CORNER=$(call run_corner,$*) OUT_DIR=$(@D) TOP_REFERENCE=$(MEASURE)/top/$*.reference \
	  SDC_FILE=sdc/totana_pa_$(call run_mode,$*).sdc MAX_LEAF=$(MAX_LEAF) \
	  CLOCKS=$(if $(filter func_SS,$*),1,0) \
	  LIB_FILES="$(call corner_libs,$(call run_corner,$*)) $(SRAM_LIB)" \
	  LANE_NETLIST=$(MEASURE)/pa_lane/netlist.v LANE_SPEF=$(MEASURE)/pa_lane/parasitics.spef \
	  TOP_NETLIST=$(MEASURE)/totana_pa/netlist.v TOP_SPEF=$(MEASURE)/totana_pa/parasitics.spef \
	  $(call pnr_run,$(@D)/$*.log,scripts/measure_timing.tcl)

$(MEASURE)/top/%.txt: $(MEASURE)/totana_pa/netlist.v scripts/measure_timing.tcl
	@mkdir -p $(@D)
	MODE=$(call run_mode,$*) CORNER=$(call run_corner,$*) OUT_DIR=$(@D) \
	  SDC_FILE=sdc/totana_pa_$(call run_mode,$*).sdc MAX_LEAF=$(MAX_LEAF) CLOCKS=0 \
	  LIB_FILES="$(call corner_libs,$(call run_corner,$*)) $(SRAM_LIB) $(call view_lib,$(call run_corner,$*))" \
	  LANE_NETLIST= LANE_SPEF= \
	  TOP_NETLIST=$(MEASURE)/totana_pa/netlist.v TOP_SPEF=$(MEASURE)/totana_pa/parasitics.spef \
	  $(call pnr_run,$(@D)/$*.log,scripts/measure_timing.tcl)

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
measure-clocks: $(MEASURE)/flat/func_SS.txt
	$(PYTHON) scripts/measure_clocks.py --summary $< --arrivals $(MEASURE)/flat/func_SS.arrivals.tsv

# FLAT_MARGINS, where a release sets it, holds the worst slacks to margins
FLAT_MARGINS ?=
measure-flat: $(foreach run,$(MEASURE_RUNS),$(MEASURE)/flat/$(run).txt $(MEASURE)/top/$(run).txt)
	$(PYTHON) scripts/measure_flat.py --flat $(MEASURE)/flat --top $(MEASURE)/top $(FLAT_MARGINS)

measure-gating: $(LANE_LAYOUT) $(TOP_LAYOUT)
	$(PYTHON) scripts/measure_gating.py --lane-def $(LANE_LAYOUT) --top-def $(TOP_LAYOUT) --lef $(MEASURE_LEFS)

measure-vt: $(LANE_LAYOUT) $(TOP_LAYOUT)
	$(PYTHON) scripts/measure_vt.py --def pa_lane=$(LANE_LAYOUT) totana_pa=$(TOP_LAYOUT)

measure-floorplan: $(LANE_LAYOUT) $(TOP_LAYOUT)
	$(PYTHON) scripts/measure_floorplan.py --lane-plan $(LANE_BUILD)/floorplan/plan.json \
	  --lane-def $(LANE_LAYOUT) --top-def $(TOP_LAYOUT) --lef $(MEASURE_LEFS)

measure-sram-power:
	$(PYTHON) scripts/measure_sram_power.py --report $(POWER_REPORT)

# ------------------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------------------
KIT_MODELS     := $(foreach kind,AO INVBUF OA SIMPLE,$(PLATFORM)/verilog/stdcell/asap7sc7p5t_$(kind)_RVT_TT_201020.v) \
                  $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PLATFORM)/verilog/stdcell/empty.v
CELL_MODELS    := $(MEASURE)/cells/cells.v
SRAM_MODEL     := tb/models/fakeregfile_32x46.sv
NETLISTS       := $(MEASURE)/pa_lane/netlist.v $(MEASURE)/totana_pa/netlist.v
LANE_CHAINS    ?= $(LANE_BUILD)/scan/chains.json
TOP_CHAINS     ?= $(BUILD)/totana_pa/scan/chains.json

$(CELL_MODELS): scripts/measure_cell_models.py
	$(PYTHON) scripts/measure_cell_models.py --models $(KIT_MODELS) --out $@

measure-scan: $(CELL_MODELS) $(NETLISTS)
	$(PYTHON) scripts/measure_scan.py --lane-chains $(LANE_CHAINS) --top-chains $(TOP_CHAINS) \
	  --out $(MEASURE)/scan/chains.svh
	$(call sim_run,$(MEASURE)/scan/sim.log,scan_shift_tb,$(MEASURE)/scan,$(sim_netlist) \
	  $(CELL_MODELS) $(SRAM_MODEL) $(NETLISTS) tests/scan/scan_shift_tb.sv) || status=$$?; \
	grep -E '^(chain|scan)|ERROR' $(MEASURE)/scan/sim.log || tail -n 20 $(MEASURE)/scan/sim.log; \
	exit $${status:-0}

# The whole RTL of both levels. RESET_CASE puts a file of tests/cases in
# place of the RTL file of the same name.
RESET_RTL       = $(pa_lane_RTL) $(filter-out $(pa_lane_RTL),$(totana_pa_RTL))
RESET_CASE     ?=
RESET_FILES     = $(foreach file,$(RESET_RTL),$(if $(filter $(notdir $(file)),$(notdir $(RESET_CASE))),$(RESET_CASE),$(file)))

measure-reset: $(CELL_MODELS)
	@mkdir -p $(MEASURE)/reset
	$(call sim_run,$(MEASURE)/reset/rtl.log,reset_tb,,$(CELL_MODELS) $(SRAM_MODEL) \
	  $(RESET_FILES) tests/reset/reset_tb.sv) || status=$$?; \
	grep -E '^ .* ns |^reset|ERROR' $(MEASURE)/reset/rtl.log || tail -n 20 $(MEASURE)/reset/rtl.log; \
	exit $${status:-0}

measure-reset-netlist: $(CELL_MODELS) $(NETLISTS)
	@mkdir -p $(MEASURE)/reset
	$(call sim_run,$(MEASURE)/reset/netlist.log,reset_tb,,$(sim_netlist) $(CELL_MODELS) $(SRAM_MODEL) \
	  $(NETLISTS) tests/reset/reset_tb.sv) || status=$$?; \
	grep -E '^ .* ns |^reset|ERROR' $(MEASURE)/reset/netlist.log || tail -n 20 $(MEASURE)/reset/netlist.log; \
	exit $${status:-0}
