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

.PHONY: all lane top ci-flow early-defs picture lane-depths clean FORCE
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

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------
# $(1) is the design. Each stage has a stamp that hashes the content of its
# inputs, the stamp of the stage before and its settings.
define level

$(1)_DIR   := $(BUILD)/$(1)
$(1)_STAMP := $(BUILD)/$(1)/stamps

$(1)_ENV = DESIGN=$(1) PLATFORM=$(PLATFORM) BUILD_DIR=$(BUILD)/$(1) \
           LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)" \
           LIB_FILES="$(LIBS_SS) $$($(1)_MACRO_LIBS)" \
           SDC_FILE=$$($(1)_SDC) \
           MIN_LAYER=$$($(1)_MIN_LAYER) MAX_LAYER=$$($(1)_MAX_LAYER) \
           SUPPLY_LAYER=$$($(1)_SUPPLY_LAYER) \
           DENSITY=$$($(1)_DENSITY) PADDING=$$($(1)_PADDING) MAX_FANOUT=$(MAX_FANOUT) \
           DONT_USE="$(DONT_USE)"

# Synthesis
$$($(1)_STAMP)/synth: $$($(1)_MACRO_LIBS) FORCE
	@$$(STAMP) $$@ $$($(1)_RTL) $$($(1)_SDC) $$($(1)_SDC_SOURCES) tools/synth.tcl \
	  $$($(1)_MACRO_LIBS) --text "$(LIBS_SS) $(DONT_USE) $(LEAK_PRICE) $$($(1)_BLACKBOXES)"

$$($(1)_DIR)/synth.v: $$($(1)_STAMP)/synth $(LIBS_SS) $$($(1)_MACRO_LIBS)
	@mkdir -p $$($(1)_DIR)/synth
	@echo "synthesis of $(1)"
	TOP=$(1) SYNTH_DIR=$$($(1)_DIR)/synth THREADS=$(THREADS) \
	  LIB_FILES="$(LIBS_SS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	  DONT_USE="$(DONT_USE)" LEAK_PRICE=$(LEAK_PRICE) \
	  BLACKBOXES="$$($(1)_BLACKBOXES)" RTL_FILES="$$($(1)_RTL)" \
	  SDC_FILES="$$($(1)_SDC)" SDC_HELPER_DIR=$(SDC_HELPER) \
	  $$(call synth_run,$$($(1)_DIR)/synth/synth.log)
	mv $$($(1)_DIR)/synth/$(1).v $$@

# Floorplan: outline, pins, scan cells and taps
$$($(1)_STAMP)/floorplan: $$($(1)_DIR)/synth.v $$($(1)_PLAN_INPUTS) FORCE
	@$$(STAMP) $$@ --skip "$(SYNTH_STAMP_LINE)" $$($(1)_DIR)/synth.v $$($(1)_PLAN_INPUTS) \
	  $$($(1)_SDC) $$($(1)_SDC_SOURCES) flow/floorplan.py flow/lefdef.py \
	  flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl \
	  --text "$$($(1)_FLOORPLAN) $$($(1)_KEEP_PLAIN) $$(subst ",,$$($(1)_ENV))"

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_STAMP)/floorplan
	@mkdir -p $$($(1)_DIR)/floorplan $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	$(PYTHON) flow/floorplan.py $$($(1)_LEVEL) --top $(1) --netlist $$($(1)_DIR)/synth.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) --out-dir $$($(1)_DIR)/floorplan \
	  --keep-plain $$($(1)_KEEP_PLAIN) $$($(1)_FLOORPLAN)
	$$($(1)_ENV) NETLIST=$$($(1)_DIR)/synth.v KEEP_PLAIN="$$($(1)_KEEP_PLAIN)" \
	  $$(call pnr_run,$$($(1)_DIR)/logs/1_floorplan.log,flow/floorplan.tcl)

# Power grid
$$($(1)_STAMP)/pdn: $$($(1)_STAMP)/floorplan FORCE
	@$$(STAMP) $$@ $$< flow/pdn.tcl flow/pdn_$(1).tcl

$$($(1)_DIR)/2_pdn.odb: $$($(1)_STAMP)/pdn $$($(1)_DIR)/1_floorplan.odb
	$$($(1)_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/2_pdn.log,flow/pdn.tcl)

# Global placement, timing driven
$$($(1)_STAMP)/global: $$($(1)_STAMP)/pdn FORCE
	@$$(STAMP) $$@ $$< flow/global_place.tcl --text "$$(subst ",,$$($(1)_ENV))"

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
	@$$(STAMP) $$@ $$< flow/place.tcl flow/report.tcl

$$($(1)_DIR)/3_3_place.odb: $$($(1)_STAMP)/place $$($(1)_DIR)/3_2_scan.odb
	$$($(1)_ENV) $$(call pnr_run,$$($(1)_DIR)/logs/3_3_place.log,flow/place.tcl)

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
	TOP=$(1) RTL_FILES="$$($(1)_RTL)" LIB_FILES="$(LIBS_SS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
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

# ------------------------------------------------------------------------------
# Lane partition
# ------------------------------------------------------------------------------
LANE_DIR    := $(BUILD)/pa_lane
LANE_VIEWS  := $(LANE_DIR)/views

lane: $(LANE_DIR)/3_3_place.odb $(LANE_VIEWS)/pa_lane.lef \
      $(foreach c,ss ff tt,$(LANE_VIEWS)/pa_lane_$(c).lib)

# Views for the top, each corner in a session of its own, from constraints
# without set_driving_cell, which would count the port's driver into every arc.
$(LANE_DIR)/views/abstract.sdc: $(pa_lane_STAMP)/views
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(pa_lane_SDC) > $@

$(pa_lane_STAMP)/views: $(pa_lane_STAMP)/place FORCE
	@$(STAMP) $@ $< flow/abstract.tcl $(pa_lane_SDC) $(pa_lane_SDC_SOURCES)

$(LANE_VIEWS)/pa_lane.lef: $(pa_lane_STAMP)/views $(LANE_DIR)/3_3_place.odb
	$(pa_lane_ENV) CORNER=none OUT_DIR=$(LANE_VIEWS) \
	  $(call pnr_run,$(LANE_DIR)/logs/abstract_lef.log,flow/abstract.tcl)

$(LANE_VIEWS)/pa_lane_%.lib: $(pa_lane_STAMP)/views $(LANE_DIR)/3_3_place.odb $(LANE_VIEWS)/abstract.sdc $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	$(pa_lane_ENV) CORNER=$* OUT_DIR=$(LANE_VIEWS) VIEW_SDC=$(LANE_VIEWS)/abstract.sdc \
	  CORNER_LIBS="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
	  $(call pnr_run,$(LANE_DIR)/logs/abstract_$*.log,flow/abstract.tcl)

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

top: $(TOP_DIR)/3_3_place.odb

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The lane from RTL through global placement and stitched chains, the flow
# checks, equivalence with the RTL, then the floorplan and scan targets.
ci-flow: $(LANE_DIR)/reports/checks.ok $(LANE_DIR)/equiv/pass $(LANE_DIR)/reports/floorplan.ok

early-defs: $(LANE_DIR)/early.def $(TOP_DIR)/early.def

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
PICTURE     := runs/figures/totana_pa.png

picture: $(PICTURE)

$(PICTURE): $(TOP_DIR)/3_3_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(totana_pa_MACRO_LEFS)" \
	  DEF_FILE=$(TOP_DIR)/3_3_place.def PICTURE=$@ openroad -no_splash -exit flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The model's tests, the bench with its mutants at both levels, the lane
# through global placement with its checks, and the early sign-off runs.
CI_DIR      := $(BUILD)/ci
SIGNOFF     := signoff

.PHONY: ci ci-model ci-bench ci-early model
ci: ci-model ci-bench ci-flow ci-early

ci-model:
	$(PYTHON) -m pytest -q tests

ci-bench:
	$(SIGNOFF) run signoff/totana_pa.toml --only lock,design,bench,mutants --out $(CI_DIR)/totana_pa
	$(SIGNOFF) run signoff/pa_lane.toml --only lock,design,mutants --out $(CI_DIR)/pa_lane

ci-early: early-defs
	$(SIGNOFF) run signoff/pa_lane.toml --early $(LANE_DIR)/early.def --out $(CI_DIR)/pa_lane.early
	$(SIGNOFF) run signoff/totana_pa.toml --early $(TOP_DIR)/early.def --out $(CI_DIR)/totana_pa.early

include mk/model.mk

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------
versions:
	@$(tool_versions)

print-%:
	@echo $($*)

clean:
	rm -rf $(BUILD)/pa_lane $(BUILD)/totana_pa $(BUILD)/flow/depth

FORCE:
