# ==============================================================================
# Makefile : synthesis, floorplan, power grid, scan and placement
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

include tools/tools.mk

PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM    := $(FLOW_HOME)/platforms/asap7
BUILD       := build
STAMP        = $(PYTHON) scripts/stamp.py
export THREADS

.PHONY: all lane top views handoff signoff ci-flow early-defs picture lane-depths clean FORCE
all: lane top

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Plain copies of the slow, fast and typical cells, Vt order LVT, RVT, SLVT
LIB_DIR     := $(BUILD)/lib
VT_LIST     := LVT RVT SLVT
CELL_KINDS  := INVBUF SIMPLE AO OA SEQ
corner_libs  = $(foreach vt,$(VT_LIST),$(foreach kind,$(CELL_KINDS),$(LIB_DIR)/$(kind)_$(vt)_$(1).lib))
LIBS_SS     := $(call corner_libs,SS)
LIBS_FF     := $(call corner_libs,FF)
LIBS_TT     := $(call corner_libs,TT)
lib_source   = $(firstword $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(1)_nldm_*.lib*)))

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	src="$(call lib_source,$*)"; test -n "$$src"; \
	case "$$src" in *.gz) gunzip -c "$$src" ;; *) cat "$$src" ;; esac > $@.tmp
	mv $@.tmp $@

TECH_LEF    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS   := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS    := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT     ?= klayout
SRAM        := fakeregfile_32x46
SRAM_LIB    := $(PLATFORM)/lib/NLDM/$(SRAM).lib
SRAM_LEF    := $(PLATFORM)/lef/$(SRAM).lef
SDC_HELPER  := /opt/signoff

# No scan twin: DFFHQx4, DFFLQx4. Scan cells come in after the floorplan.
# The rest follows the platform, which bars the weakest drives for pin access.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
LEAK_PRICE  ?= 0.04
MAX_FANOUT  := 24

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_COMMON  := rtl/common/pa_pkg.sv $(filter-out %/pa_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

include flow/pa_lane.mk
include flow/totana_pa.mk
include flow/totana_pa_2_0.mk
include flow/pa_lane_3_0.mk
include flow/totana_pa_3_0.mk
include flow/pa_lane_3_1.mk
include flow/totana_pa_3_1.mk
include flow/pa_lane_3_2.mk
include flow/totana_pa_3_2.mk
include flow/pa_lane_3_3.mk
include flow/totana_pa_3_3.mk

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------
# $(1) is the level, and $(1)_DESIGN its module where the two differ. Each
# stage has a stamp that hashes the content of its
# inputs, the stamp of the stage before and its settings.
define level

$(1)_DESIGN ?= $(1)
$(1)_DIR   := $(BUILD)/$(1)
$(1)_STAMP := $(BUILD)/$(1)/stamps

$(1)_ENV = DESIGN=$$($(1)_DESIGN) PLATFORM=$(PLATFORM) BUILD_DIR=$(BUILD)/$(1) \
           LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)" \
           LIB_FILES="$(LIBS_SS) $$($(1)_MACRO_LIBS)" \
           SDC_FILE=$$($(1)_SDC) \
           MIN_LAYER=$$($(1)_MIN_LAYER) MAX_LAYER=$$($(1)_MAX_LAYER) \
           SUPPLY_LAYER=$$($(1)_SUPPLY_LAYER) \
           DENSITY=$$($(1)_DENSITY) PADDING=$$($(1)_PADDING) MAX_FANOUT=$(MAX_FANOUT) \
           DONT_USE="$(DONT_USE)"$$(if $$($(1)_SETTINGS), $$($(1)_SETTINGS))

# Synthesis
$$($(1)_STAMP)/synth: $$($(1)_MACRO_LIBS) FORCE
	@$$(STAMP) $$@ $$($(1)_RTL) $$($(1)_SDC) $$($(1)_SDC_SOURCES) tools/synth.tcl \
	  $$($(1)_MACRO_LIBS) --text "$(LIBS_SS) $(DONT_USE) $(LEAK_PRICE) $$($(1)_BLACKBOXES)"

$$($(1)_DIR)/synth.v: $$($(1)_STAMP)/synth $(LIBS_SS) $$($(1)_MACRO_LIBS)
	@mkdir -p $$($(1)_DIR)/synth
	@echo "synthesis of $(1)"
	TOP=$$($(1)_DESIGN) SYNTH_DIR=$$($(1)_DIR)/synth THREADS=$(THREADS) \
	  LIB_FILES="$(LIBS_SS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	  DONT_USE="$(DONT_USE)" LEAK_PRICE=$(LEAK_PRICE) \
	  BLACKBOXES="$$($(1)_BLACKBOXES)" RTL_FILES="$$($(1)_RTL)" \
	  SDC_FILES="$$($(1)_SDC)" SDC_HELPER_DIR=$(SDC_HELPER) \
	  $$(call synth_run,$$($(1)_DIR)/synth/synth.log)
	mv $$($(1)_DIR)/synth/$$($(1)_DESIGN).v $$@

# Floorplan: outline, pins, scan cells and taps
$$($(1)_STAMP)/floorplan: $$($(1)_DIR)/synth.v $$($(1)_PLAN_INPUTS) FORCE
	@$$(STAMP) $$@ --skip "$(SYNTH_STAMP_LINE)" $$($(1)_DIR)/synth.v $$($(1)_PLAN_INPUTS) \
	  $$($(1)_SDC) $$($(1)_SDC_SOURCES) flow/floorplan.py flow/lefdef.py \
	  flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl \
	  --text "$$($(1)_FLOORPLAN) $$($(1)_KEEP_PLAIN) $$(subst ",,$$($(1)_ENV))"

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_STAMP)/floorplan
	@mkdir -p $$($(1)_DIR)/floorplan $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	$(PYTHON) flow/floorplan.py $$($(1)_LEVEL) --top $$($(1)_DESIGN) --netlist $$($(1)_DIR)/synth.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) --out-dir $$($(1)_DIR)/floorplan \
	  --keep-plain $$($(1)_KEEP_PLAIN) $$($(1)_FLOORPLAN)
	$$($(1)_ENV) NETLIST=$$($(1)_DIR)/synth.v KEEP_PLAIN="$$($(1)_KEEP_PLAIN)" \
	  $$(call pnr_run,$$($(1)_DIR)/logs/1_floorplan.log,flow/floorplan.tcl)

# Power grid
$$($(1)_STAMP)/pdn: $$($(1)_STAMP)/floorplan FORCE
	@$$(STAMP) $$@ $$< flow/pdn.tcl flow/pdn_$$($(1)_DESIGN).tcl

$$($(1)_DIR)/2_pdn.odb: $$($(1)_STAMP)/pdn $$($(1)_DIR)/1_floorplan.odb
	$$($(1)_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/2_pdn.log,flow/pdn.tcl)

# Global placement, timing driven
$$($(1)_STAMP)/global: $$($(1)_STAMP)/pdn FORCE
	@$$(STAMP) $$@ $$< flow/global_place.tcl $$($(1)_HOOKS) --text "$$(subst ",,$$($(1)_ENV))"

$$($(1)_DIR)/3_1_global.odb: $$($(1)_STAMP)/global $$($(1)_DIR)/2_pdn.odb
	$$($(1)_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/3_1_global.log,flow/global_place.tcl)

# Scan chains stitched by location
$$($(1)_STAMP)/scan: $$($(1)_STAMP)/global FORCE
	@$$(STAMP) $$@ $$< flow/scan_chains.py flow/scan_stitch.tcl --text "$$($(1)_CHAINS)"

$$($(1)_DIR)/3_2_scan.odb: $$($(1)_STAMP)/scan $$($(1)_DIR)/3_1_global.odb
	$(PYTHON) flow/scan_chains.py --def $$($(1)_DIR)/3_1_global.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) \
	  --out-dir $$($(1)_DIR)/scan $$($(1)_CHAINS)
	$$($(1)_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/3_2_scan.log,flow/scan_stitch.tcl)

# Repair and detailed placement
$$($(1)_STAMP)/place: $$($(1)_STAMP)/scan FORCE
	@$$(STAMP) $$@ $$< flow/place.tcl flow/report.tcl $$($(1)_PLACE_FILES)

$$($(1)_DIR)/3_3_place.odb: $$($(1)_STAMP)/place $$($(1)_DIR)/3_2_scan.odb
	$$($(1)_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/3_3_place.log,flow/place.tcl)

# From the clock tree on, both corners are loaded for repair
$(1)_LATE_ENV = $$($(1)_ENV) FAST_LIB_FILES="$(LIBS_FF) $$($(1)_MACRO_LIBS_FF)" \
                HOLD_MARGIN=$$($(1)_HOLD_MARGIN)
$(1)_LATE_TEXT = $$(subst ",,$$($(1)_LATE_ENV))

# Clock trees and repair behind them
$$($(1)_STAMP)/cts: $$($(1)_STAMP)/place $$($(1)_MACRO_LIBS_FF) FORCE
	@$$(STAMP) $$@ $$< flow/setup.tcl flow/cts.tcl flow/clock_$$($(1)_DESIGN).tcl flow/report.tcl $$($(1)_HOOKS) \
	  $$($(1)_SDC) $$($(1)_SDC_SOURCES) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LIBS_FF) $$($(1)_CLOCK_INPUTS) \
	  --text "$$($(1)_LATE_TEXT)"

$$($(1)_DIR)/4_cts.odb: $$($(1)_STAMP)/cts $$($(1)_DIR)/3_3_place.odb $(LIBS_FF) $$($(1)_MACRO_LIBS_FF)
	$$($(1)_LATE_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/4_cts.log,flow/cts.tcl)

# Global routing and repair on its wires
$$($(1)_STAMP)/grt: $$($(1)_STAMP)/cts FORCE
	@$$(STAMP) $$@ $$< flow/global_route.tcl $$(wildcard flow/global_route_$$($(1)_DESIGN).tcl) $$($(1)_HOOKS)

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_STAMP)/grt $$($(1)_DIR)/4_cts.odb
	$$($(1)_LATE_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/5_1_grt.log,flow/global_route.tcl)

# Detailed routing
$$($(1)_STAMP)/route: $$($(1)_STAMP)/grt FORCE
	@$$(STAMP) $$@ $$< flow/detail_route.tcl

$$($(1)_DIR)/5_2_route.odb: $$($(1)_STAMP)/route $$($(1)_DIR)/5_1_grt.odb
	$$($(1)_LATE_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/5_2_route.log,flow/detail_route.tcl)

# Scripted changes on the routed database, where the level has them
$(1)_ECO    = $$(wildcard flow/eco_$$($(1)_DESIGN).tcl)
$(1)_ROUTED = $$(if $$($(1)_ECO),5_3_eco.odb,5_2_route.odb)

$$($(1)_STAMP)/eco: $$($(1)_STAMP)/route FORCE
	@$$(STAMP) $$@ $$< flow/eco.tcl $$($(1)_ECO)

$$($(1)_DIR)/5_3_eco.odb: $$($(1)_STAMP)/eco $$($(1)_DIR)/5_2_route.odb
	$$($(1)_LATE_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/5_3_eco.log,flow/eco.tcl)

# Fill, final database, DEF, netlist and parasitics
$$($(1)_STAMP)/final: $$($(1)_STAMP)/$$(if $$($(1)_ECO),eco,route) FORCE
	@$$(STAMP) $$@ $$< flow/final.tcl --text "$$($(1)_ROUTED)"

$$($(1)_DIR)/6_final.odb: $$($(1)_STAMP)/final $$($(1)_DIR)/$$($(1)_ROUTED)
	$$($(1)_LATE_ENV) ROUTED_ODB=$$($(1)_ROUTED) \
	  $$(call pnr_run,$$($(1)_DIR)/logs/6_final.log,flow/final.tcl)

# GDS, merged from the cells' and blocks' streams
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/6_final.odb flow/stream.py $$($(1)_BLOCK_GDS)
	$(KLAYOUT) -zz -r flow/stream.py -rd design=$$($(1)_DESIGN) -rd def=$$($(1)_DIR)/final.def \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd blocks="$$($(1)_BLOCK_GDS)" -rd allow_empty='$$($(1)_EMPTY_CELLS)' \
	  -rd pins_drawn=$$($(1)_PINS_DRAWN) -rd out=$$@.tmp > $$($(1)_DIR)/logs/final_gds.log 2>&1 \
	  || { tail -5 $$($(1)_DIR)/logs/final_gds.log; exit 1; }
	mv $$@.tmp $$@

# Hand-off views: abstract LEF and one Liberty view for each corner
$(1)_VIEWS = $(BUILD)/$(1)/views

$$($(1)_STAMP)/views: $$($(1)_STAMP)/final FORCE
	@$$(STAMP) $$@ $$< flow/abstract.tcl $$($(1)_SDC) $$($(1)_SDC_SOURCES)

$$($(1)_VIEWS)/abstract.sdc: $$($(1)_STAMP)/views
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$($(1)_SDC) > $$@

$$($(1)_VIEWS)/$$($(1)_DESIGN).lef: $$($(1)_STAMP)/views $$($(1)_DIR)/6_final.odb
	$$($(1)_ENV) CORNER=none OUT_DIR=$$($(1)_VIEWS) \
	  $$(call pnr_run,$$($(1)_DIR)/logs/abstract_lef.log,flow/abstract.tcl)

$$($(1)_VIEWS)/$$($(1)_DESIGN)_%.lib: $$($(1)_STAMP)/views $$($(1)_DIR)/6_final.odb $$($(1)_VIEWS)/abstract.sdc \
                           $(LIBS_SS) $(LIBS_FF) $(LIBS_TT) \
                           $$($(1)_MACRO_LIBS_ss) $$($(1)_MACRO_LIBS_ff) $$($(1)_MACRO_LIBS_tt)
	$$($(1)_ENV) CORNER=$$* OUT_DIR=$$($(1)_VIEWS) VIEW_SDC=$$($(1)_VIEWS)/abstract.sdc \
	  CORNER_LIBS="$$(call corner_libs,$$(shell echo $$* | tr a-z A-Z)) $$($(1)_MACRO_LIBS_$$*)" \
	  $$(call pnr_run,$$($(1)_DIR)/logs/abstract_$$*.log,flow/abstract.tcl)

$(1)_HANDOFF = $$($(1)_DIR)/final.gds $$($(1)_VIEWS)/$$($(1)_DESIGN).lef \
               $$(foreach c,ss ff tt,$$($(1)_VIEWS)/$$($(1)_DESIGN)_$$(c).lib)

# Flow checks: endpoints, constraints, macros and supplies
$$($(1)_DIR)/reports/checks.ok: $$($(1)_STAMP)/scan flow/checks.tcl $$($(1)_DIR)/3_2_scan.odb
	rm -f $$@
	$$($(1)_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/checks.log,flow/checks.tcl)
	touch $$@

# Floorplan and scan targets
$$($(1)_DIR)/reports/floorplan.ok: $$($(1)_STAMP)/scan flow/check_floorplan.py $$($(1)_DIR)/3_2_scan.odb
	rm -f $$@
	$(PYTHON) flow/check_floorplan.py --def $$($(1)_DIR)/3_2_scan.def \
	  --plan $$($(1)_DIR)/floorplan/plan.json --chains $$($(1)_DIR)/scan/chains.json \
	  --lef $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) \
	  --max-layer $$($(1)_MAX_LAYER) --supply-layer $$($(1)_SUPPLY_LAYER)
	touch $$@

# Equivalence of the stitched netlist and the RTL
$$($(1)_DIR)/equiv/pass: $$($(1)_STAMP)/scan tools/equiv.sh scripts/drop_ports.py $$($(1)_DIR)/3_2_scan.odb
	rm -f $$@
	TOP=$$($(1)_DESIGN) RTL_FILES="$$($(1)_RTL)" LIB_FILES="$(LIBS_SS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	  BLACKBOXES="$$($(1)_BLACKBOXES)" CLOCKS="$$($(1)_CLOCKS)" THREADS=$(THREADS) \
	  $$(call equiv_run,$$($(1)_DIR)/equiv,$$($(1)_DIR)/3_2_scan.v,$$($(1)_DIR)/synth/stages)
	touch $$@

# DEF for the early sign-off run
$$($(1)_DIR)/early.def: $$($(1)_DIR)/$$($(1)_EARLY_ODB)
	$$($(1)_ENV) IN_DB=$$< OUT_DEF=$$@ \
	  $$(call pnr_run,$$($(1)_DIR)/logs/early_def.log,flow/write_def.tcl)

endef

$(eval $(call level,pa_lane))
$(eval $(call level,totana_pa))
$(eval $(call level,totana_pa_2_0))
$(eval $(call level,pa_lane_3_0))
$(eval $(call level,totana_pa_3_0))
$(eval $(call level,pa_lane_3_1))
$(eval $(call level,totana_pa_3_1))
$(eval $(call level,pa_lane_3_2))
$(eval $(call level,totana_pa_3_2))
$(eval $(call level,pa_lane_3_3))
$(eval $(call level,totana_pa_3_3))

# ------------------------------------------------------------------------------
# Lane partition
# ------------------------------------------------------------------------------
LANE_DIR    := $(BUILD)/pa_lane
LANE_VIEWS  := $(LANE_DIR)/views

# The lane's plan comes with its floorplan
$(LANE_DIR)/floorplan/plan.json: $(LANE_DIR)/1_floorplan.odb
	@test -f $@

# Routed lane to GDS, with the views that the top is built on
lane: $(pa_lane_HANDOFF)
views: $(pa_lane_HANDOFF)

# Cell counts at each elastic buffer depth, from copies of the package
LANE_DEPTHS ?= 32 40 48 56 64
lane-depths: $(foreach d,$(LANE_DEPTHS),$(BUILD)/flow/depth/$(d)/pa_lane.v)
	$(PYTHON) scripts/count_cells.py $(foreach d,$(LANE_DEPTHS),$(BUILD)/flow/depth/$(d)/pa_lane.v) \
	  | tee $(BUILD)/flow/depth/counts.txt

$(BUILD)/flow/depth/%/pa_lane.v: $(pa_lane_RTL) $(pa_lane_SDC) tools/synth.tcl $(LIBS_SS)
	@mkdir -p $(@D)
	sed -E 's/(EB_DEPTH *= *)[0-9]+/\1$*/' rtl/common/pa_pkg.sv > $(@D)/pa_pkg.sv
	TOP=pa_lane SYNTH_DIR=$(@D) THREADS=$(THREADS) LIB_FILES="$(LIBS_SS)" MACRO_LIBS= \
	  DONT_USE="$(DONT_USE)" LEAK_PRICE=$(LEAK_PRICE) BLACKBOXES= \
	  RTL_FILES="$(@D)/pa_pkg.sv $(filter-out rtl/common/pa_pkg.sv,$(pa_lane_RTL))" \
	  SDC_FILES="$(pa_lane_SDC)" SDC_HELPER_DIR=$(SDC_HELPER) \
	  $(call synth_run,$(@D)/synth.log)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
TOP_DIR     := $(BUILD)/totana_pa

top: $(totana_pa_HANDOFF)

# ------------------------------------------------------------------------------
# Hand-off and sign-off
# ------------------------------------------------------------------------------
HANDOFF_DIR := $(BUILD)/handoff
MODES       := func shift
CORNERS     := ss tt ff
upper        = $(shell echo $(1) | tr a-z A-Z)

.PHONY: handoff-check handoff-docs

# Views of one level under plain names. The netlists and the parasitics come
# from the final database, the rest from the flow's own products.
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _physical.v .spef \
                  $(foreach corner,$(CORNERS),_$(corner).lib) \
                  $(foreach mode,$(MODES) crossings,_$(mode).sdc))

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $$($(1)_DIR)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $$($(1)_VIEWS)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $$($(1)_VIEWS)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# Extracted from the final database in the session that wrote it
$(HANDOFF_DIR)/$(1)/$(1).spef: $$($(1)_DIR)/6_final.odb
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/final.spef $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v &: $$($(1)_DIR)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D)
	DESIGN=$(1) BUILD_DIR=$$($(1)_DIR) OUT_DIR=$(HANDOFF_DIR)/$(1) \
	  $$(call pnr_run,$$($(1)_DIR)/logs/handoff_netlist.log,flow/handoff_netlist.tcl)

# The mode files read the crossings file beside them
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: sdc/$(1)_%.sdc
	@mkdir -p $$(@D)
	sed -E 's|^( *source +)sdc/($(1)_crossings\.sdc)|\1\2|' $$< > $$@
endef

$(eval $(call handoff_level,pa_lane))
$(eval $(call handoff_level,totana_pa))

# Clock entries and gate arrivals at one corner, both levels flat from their
# hand-off netlists and parasitics
HANDOFF_TOP  := $(HANDOFF_DIR)/totana_pa
HANDOFF_LANE := $(HANDOFF_DIR)/pa_lane

$(HANDOFF_TOP)/arrivals_%.tsv: $(call handoff_views,pa_lane) $(call handoff_views,totana_pa) \
                               flow/handoff_arrivals.tcl $(LIBS_SS) $(LIBS_FF)
	CORNER=$(call upper,$*) OUT_FILE=$@ SDC_DIR=$(HANDOFF_TOP) SDC_FILE=totana_pa_func.sdc \
	  LANE_NETLIST=$(HANDOFF_LANE)/pa_lane.v LANE_SPEF=$(HANDOFF_LANE)/pa_lane.spef \
	  TOP_NETLIST=$(HANDOFF_TOP)/totana_pa.v TOP_SPEF=$(HANDOFF_TOP)/totana_pa.spef \
	  LIB_FILES="$(call corner_libs,$(call upper,$*)) $(SRAM_LIB)" \
	  $(call pnr_run,$(HANDOFF_TOP)/arrivals_$*.log,flow/handoff_arrivals.tcl)

# Trunk plan and lane pin order, read from the routed databases
$(HANDOFF_TOP)/trunk_plan.rst: $(HANDOFF_TOP)/arrivals_ss.tsv $(HANDOFF_TOP)/arrivals_ff.tsv \
                               $(TOP_DIR)/6_final.odb scripts/trunk_plan.py
	$(PYTHON) scripts/trunk_plan.py --def $(TOP_DIR)/final.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(totana_pa_MACRO_LEFS) \
	  --late $(HANDOFF_TOP)/arrivals_ss.tsv --early $(HANDOFF_TOP)/arrivals_ff.tsv \
	  --database totana_pa/final.def --out $@

$(HANDOFF_LANE)/lane_pins.rst: $(LANE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb scripts/lane_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/lane_pins.py --def $(LANE_DIR)/final.def --top-def $(TOP_DIR)/final.def \
	  --database pa_lane/final.def --out $@

HANDOFF_DOCS := $(HANDOFF_TOP)/trunk_plan.rst $(HANDOFF_LANE)/lane_pins.rst

handoff: $(call handoff_views,pa_lane) $(call handoff_views,totana_pa) $(HANDOFF_DOCS) eco-handoff eco12-handoff \
         rel20-handoff

# The generated documents are committed with their generators
handoff-docs: $(HANDOFF_DOCS) eco-handoff-docs eco12-handoff-docs rel20-handoff-docs
	cp $(HANDOFF_TOP)/trunk_plan.rst doc/trunk_plan.rst
	cp $(HANDOFF_LANE)/lane_pins.rst doc/lane_pins.rst

# Each level's views read back in fresh timing sessions: the netlist with its
# constraints and parasitics, then the abstract and timing views as one cell
HANDOFF_CHECK := $(HANDOFF_DIR)/check
check_lefs     = $(TECH_LEF) $(CELL_LEFS) $(if $(filter totana_pa,$(1)),$(SRAM_LEF) $(or $(2),$(HANDOFF_LANE))/pa_lane.lef)
check_libs     = $(LIBS_SS) $(if $(filter totana_pa,$(1)),$(SRAM_LIB) $(or $(2),$(HANDOFF_LANE))/pa_lane_ss.lib)

handoff-check: $(HANDOFF_CHECK)/pa_lane/pass $(HANDOFF_CHECK)/totana_pa/pass eco-handoff-check eco12-handoff-check \
               rel20-handoff-check

$(HANDOFF_CHECK)/%/pass: $(call handoff_views,pa_lane) $(call handoff_views,totana_pa) \
                         scripts/handoff_check.py flow/handoff_check.tcl
	rm -f $@
	$(PYTHON) scripts/handoff_check.py --level $* --views $(HANDOFF_DIR)/$* --out-dir $(@D) \
	  --lef $(call check_lefs,$*) --lib $(call check_libs,$*)
	touch $@

# Release 3.3 from a clean build to GDS: the lane, the top around it, their
# hand-off views and pictures, and the references of the chip's floorplan
# (release 1.0's lane and release 2.0's floorplan). Then the sign-off runs,
# the lane first, since the top's run reads its verdict, then release 3.3's
# own checks and measurements. The earlier releases are rebuilt and signed at
# their own commits (README).
SIGNOFF_JOBS ?= 8
LANE_SIGNOFF_JOBS ?= 8
LAYOUT_JOBS ?= 3
# --record here writes the runs' figures into runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff-logs

# A failing check does not stop the others; the target fails at the end.
signoff:
	$(MAKE) clean
	$(MAKE) -j $(LAYOUT_JOBS) rel33-layouts lane33-handoff rel33-handoff rel33-picture
	@status=0; mkdir -p $(SIGNOFF_LOGS); \
	$(SIGNOFF) run signoff/pa_lane_3_3.toml -j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/totana_pa_3_3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) rel33-places rel33-spares || status=1; \
	$(MAKE) measure-rel33 || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The lane from RTL through global placement and stitched chains, the flow
# checks, equivalence with the RTL, then the floorplan and scan targets.
ci-flow: $(LANE33_DIR)/reports/checks.ok $(LANE33_DIR)/equiv/pass $(LANE33_DIR)/reports/floorplan.ok

early-defs: $(LANE33_DIR)/early.def $(BUILD)/totana_pa_3_3/early.def

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
PICTURE      := runs/figures/totana_pa.png
LANE_PICTURE := runs/figures/pa_lane.png
ECO_PICTURE  := runs/figures/totana_pa_eco.png

ECO12_PICTURE := runs/figures/totana_pa_1_2.png
REL20_PICTURE := runs/figures/totana_pa_2_0.png

picture: $(PICTURE) $(LANE_PICTURE) $(ECO_PICTURE) $(ECO12_PICTURE) $(REL20_PICTURE)

# The die alone, so that the spare cell groups can be boxed from the DEF
$(REL20_PICTURE): $(BUILD)/totana_pa_2_0/6_final.odb flow/picture.tcl scripts/mark_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(totana_pa_2_0_MACRO_LEFS)" \
	  DEF_FILE=$(BUILD)/totana_pa_2_0/final.def PICTURE=$@ WIDTH=1400 AREA=die \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/totana_pa_2_0/logs/picture.log 2>&1
	$(PYTHON) scripts/mark_picture.py --png $@ --def $(BUILD)/totana_pa_2_0/final.def --lef $(CELL_LEFS) \
	  --out $@ >> $(BUILD)/totana_pa_2_0/logs/picture.log

$(ECO12_PICTURE): $(BUILD)/totana_pa_1_2/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(totana_pa_MACRO_LEFS)" \
	  DEF_FILE=$(BUILD)/totana_pa_1_2/final.def PICTURE=$@ WIDTH=1400 \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/totana_pa_1_2/logs/picture.log 2>&1

$(ECO_PICTURE): $(BUILD)/totana_pa_eco/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(totana_pa_MACRO_LEFS)" \
	  DEF_FILE=$(BUILD)/totana_pa_eco/final.def PICTURE=$@ WIDTH=1400 \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/totana_pa_eco/logs/picture.log 2>&1

$(PICTURE): $(TOP_DIR)/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(totana_pa_MACRO_LEFS)" \
	  DEF_FILE=$(TOP_DIR)/final.def PICTURE=$@ WIDTH=1400 \
	  openroad -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

$(LANE_PICTURE): $(LANE_DIR)/6_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	  DEF_FILE=$(LANE_DIR)/final.def PICTURE=$@ WIDTH=500 \
	  openroad -no_splash -exit flow/picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The model's tests, the bench with its mutants at both levels, the lane
# through global placement with its checks, and the early sign-off runs.
CI_DIR      := $(BUILD)/ci
SIGNOFF     := signoff

CI_BENCH_JOBS ?= 8
CI_NICE       := nice -n 10

# The patched sources come first. Then the benches and the flow run side by
# side, and the lane's bench yields to the top's, which takes longest; CI
# fails when either fails, once both have ended.
.PHONY: ci ci-model ci-bench ci-early model
ci: ci-model
	$(MAKE) --no-print-directory rel33-src
	status=0; \
	$(MAKE) --no-print-directory ci-bench & bench=$$!; \
	$(MAKE) --no-print-directory ci-flow ci-early || status=1; \
	wait $$bench || status=1; \
	exit $$status

ci-model:
	$(PYTHON) -m pytest -q tests
	$(SIGNOFF) validate signoff/pa_lane_3_3.toml
	$(SIGNOFF) validate signoff/totana_pa_3_3.toml

# Release 3.3's bench on the top, and on the lane for its coverage and mutants
.PHONY: ci-bench-top ci-bench-lane
ci-bench:
	$(MAKE) -j 2 ci-bench-top ci-bench-lane

ci-bench-top: rel33-src
	$(SIGNOFF) run signoff/totana_pa_3_3.toml --only lock,design,bench,coverage,mutants -j $(CI_BENCH_JOBS) \
	  --out $(CI_DIR)/totana_pa_3_3

ci-bench-lane: rel33-src
	$(CI_NICE) $(SIGNOFF) run signoff/pa_lane_3_3.toml --only lock,design,coverage,mutants --out $(CI_DIR)/pa_lane_3_3

# The top's early run reads the lane's timing views, so the lane is built first
ci-early: early-defs $(pa_lane_3_3_HANDOFF)
	$(SIGNOFF) run signoff/pa_lane_3_3.toml --early $(LANE33_DIR)/early.def --out $(CI_DIR)/pa_lane_3_3.early
	$(SIGNOFF) run signoff/totana_pa_3_3.toml --early $(BUILD)/totana_pa_3_3/early.def --out $(CI_DIR)/totana_pa_3_3.early

include mk/model.mk

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------
versions:
	@$(tool_versions)

print-%:
	@echo $($*)

# A script of one's own on a level's databases, as in
# make pnr-totana_pa SCRIPT=path/to/script.tcl
pnr-%: FORCE
	$($*_LATE_ENV) $(PNR) -threads $(THREADS) -no_splash -exit $(SCRIPT)

clean:
	rm -rf $(BUILD)/pa_lane $(BUILD)/totana_pa $(BUILD)/totana_pa_eco $(BUILD)/eco \
	  $(BUILD)/totana_pa_1_2 $(BUILD)/eco12 $(BUILD)/totana_pa_2_0 \
	  $(BUILD)/rel30 $(BUILD)/pa_lane_3_0 $(BUILD)/totana_pa_3_0 \
	  $(BUILD)/rel31 $(BUILD)/pa_lane_3_1 $(BUILD)/totana_pa_3_1 \
  $(BUILD)/rel32 $(BUILD)/pa_lane_3_2 $(BUILD)/totana_pa_3_2 \
  $(BUILD)/rel33 $(BUILD)/pa_lane_3_3 $(BUILD)/totana_pa_3_3 \
	  $(BUILD)/flow/depth $(BUILD)/handoff

FORCE:

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------
include mk/measure.mk
include mk/eco.mk
include mk/release.mk
include mk/release_3_0.mk
include mk/release_3_1.mk
include mk/release_3_2.mk
include mk/release_3_3.mk
