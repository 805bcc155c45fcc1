# ==============================================================================
# release.mk : hand-off and measurements of each top release
# ==============================================================================

# ------------------------------------------------------------------------------
# Hand-off and measurements of a top release
# ------------------------------------------------------------------------------
# Every release after 1.0 has the same hand-off views, trunk plan, read-back
# and measurements, from its own build folder. A release R names, as R_<name>,
# DIR, SRC, RTL, HANDOFF, TRUNK, MEASURE, CONFIG and TITLE (mk/eco.mk), and
# the lane it places as LANE_HANDOFF, LANE_VIEWS, LANE_RTL and MEASURE_LANE.
define release_handoff
$(1)_LANE_HANDOFF ?= $$(HANDOFF_LANE)
$(1)_LANE_VIEWS   ?= $$(call handoff_views,pa_lane)

$(1)_HANDOFF_VIEWS = $$(addprefix $$($(1)_HANDOFF)/totana_pa,.gds .lef .v _physical.v .spef \
                      $$(foreach corner,$$(CORNERS),_$$(corner).lib) \
                      $$(foreach mode,$$(MODES) crossings,_$$(mode).sdc))

$$($(1)_HANDOFF)/totana_pa.gds: $$($(1)_DIR)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/totana_pa.lef: $$($(1)_DIR)/views/totana_pa.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/totana_pa_%.lib: $$($(1)_DIR)/views/totana_pa_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/totana_pa.spef: $$($(1)_DIR)/6_final.odb
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/final.spef $$@

$$($(1)_HANDOFF)/totana_pa.v $$($(1)_HANDOFF)/totana_pa_physical.v &: $$($(1)_DIR)/6_final.odb flow/handoff_netlist.tcl
	@mkdir -p $$(@D)
	DESIGN=totana_pa BUILD_DIR=$$($(1)_DIR) OUT_DIR=$$($(1)_HANDOFF) \
	  $$(call pnr_run,$$($(1)_DIR)/logs/handoff_netlist.log,flow/handoff_netlist.tcl)

$$($(1)_HANDOFF)/totana_pa_%.sdc: sdc/totana_pa_%.sdc
	@mkdir -p $$(@D)
	sed -E 's|^( *source +)sdc/(totana_pa_crossings\.sdc)|\1\2|' $$< > $$@

# Clock arrivals and the trunk plan of the release's top
$$($(1)_HANDOFF)/arrivals_%.tsv: $$($(1)_LANE_VIEWS) $$($(1)_HANDOFF_VIEWS) \
                               flow/handoff_arrivals.tcl $$(LIBS_SS) $$(LIBS_FF)
	CORNER=$$(call upper,$$*) OUT_FILE=$$@ SDC_DIR=$$($(1)_HANDOFF) SDC_FILE=totana_pa_func.sdc \
	  LANE_NETLIST=$$($(1)_LANE_HANDOFF)/pa_lane.v LANE_SPEF=$$($(1)_LANE_HANDOFF)/pa_lane.spef \
	  TOP_NETLIST=$$($(1)_HANDOFF)/totana_pa.v TOP_SPEF=$$($(1)_HANDOFF)/totana_pa.spef \
	  LIB_FILES="$$(call corner_libs,$$(call upper,$$*)) $$(SRAM_LIB)" \
	  $$(call pnr_run,$$($(1)_HANDOFF)/arrivals_$$*.log,flow/handoff_arrivals.tcl)

$$($(1)_HANDOFF)/trunk_plan.rst: $$($(1)_HANDOFF)/arrivals_ss.tsv $$($(1)_HANDOFF)/arrivals_ff.tsv \
                               $$($(1)_DIR)/6_final.odb scripts/trunk_plan.py
	$$(PYTHON) scripts/trunk_plan.py --def $$($(1)_DIR)/final.def \
	  --lef $$(TECH_LEF) $$(CELL_LEFS) $$(totana_pa_MACRO_LEFS) \
	  --late $$($(1)_HANDOFF)/arrivals_ss.tsv --early $$($(1)_HANDOFF)/arrivals_ff.tsv \
	  --database $$(notdir $$($(1)_DIR))/final.def --target $(1)-handoff-docs \
	  --title "Core clock trunk plan, $$($(1)_TITLE)" --out $$@

.PHONY: $(1)-handoff $(1)-handoff-check $(1)-handoff-docs
$(1)-handoff: $$($(1)_HANDOFF_VIEWS) $$($(1)_HANDOFF)/trunk_plan.rst

# Clock arrivals differ from release to release, so each has a trunk plan of
# its own beside release 1.0's
$(1)-handoff-docs: $$($(1)_HANDOFF)/trunk_plan.rst
	cp $$< $$($(1)_TRUNK)

$(1)-handoff-check: $$(HANDOFF_CHECK)/$$(notdir $$($(1)_HANDOFF))/pass

$$(HANDOFF_CHECK)/$$(notdir $$($(1)_HANDOFF))/pass: $$($(1)_LANE_VIEWS) $$($(1)_HANDOFF_VIEWS) \
                                     scripts/handoff_check.py flow/handoff_check.tcl
	rm -f $$@
	$$(PYTHON) scripts/handoff_check.py --level totana_pa --views $$($(1)_HANDOFF) --out-dir $$(@D) \
	  --lef $$(call check_lefs,totana_pa,$$($(1)_LANE_HANDOFF)) --lib $$(call check_libs,totana_pa,$$($(1)_LANE_HANDOFF))
	touch $$@

# ------------------------------------------------------------------------------
# $($(1)_TITLE): measurements
# ------------------------------------------------------------------------------
# The same measurements as release 1.0's, on the release's database and RTL
$(1)_RESET_RTL = $$(or $$($(1)_LANE_RTL),$$(pa_lane_RTL)) $$(filter-out $$($(1)_SRC)/rtl/common/% $$($(1)_SRC)/rtl/lane/%,$$($(1)_RTL))

.PHONY: measure-$(1)
measure-$(1): $$($(1)_SRC)/patched
	$$(MAKE) --no-print-directory measure MEASURE=$$($(1)_MEASURE) \
	  TOP_DB=$$($(1)_DIR)/final.def TOP_CHAINS=$$($(1)_DIR)/scan/chains.json \
	  POWER_REPORT=$$(BUILD)/signoff/$$($(1)_CONFIG)/power/instances.tsv \
	  RESET_RTL="$$($(1)_RESET_RTL)" $$($(1)_MEASURE_LANE) \
	  $$(if $$($(1)_FLAT_MARGINS),FLAT_MARGINS="$$($(1)_FLAT_MARGINS)")
endef

$(eval $(call release_handoff,eco))
$(eval $(call release_handoff,eco12))
$(eval $(call release_handoff,rel20))

# ------------------------------------------------------------------------------
# Releases with a lane of their own
# ------------------------------------------------------------------------------
# From release 3.0 on, a release hardens the lane again and lays the top out
# around it in release 2.0's place in the chip. $(1) is the release's name
# (rel31), $(2) its lane's (lane31) and $(3) the suffix of its levels (3_1).
# The release sets $(1)_PATCHES, $(1)_TITLE and $(1)_FLAT_MARGINS, and its
# flow files the levels pa_lane_$(3) and totana_pa_$(3) and $(1)_SRC.
define lane_release

# Sources: the frozen RTL and bench with the release's patches in order
$$(eval $$(call patched_sources,$(1)))

# The lane's plan comes with its floorplan
$$(BUILD)/pa_lane_$(3)/floorplan/plan.json: $$(BUILD)/pa_lane_$(3)/1_floorplan.odb
	@test -f $$@

# References of the chip's floorplan: release 2.0's floorplan holds the
# outline, ports, pins and the places of the lanes and SRAMs that its routed
# top kept, and release 1.0's placed lane the lane's outline and pins. Both
# are rebuilt from the frozen sources.
$(1)_TOP_REFERENCE  := $$(BUILD)/totana_pa_2_0/early.def
$(1)_LANE_REFERENCE := $$(LANE_DIR)/early.def

.PHONY: $(1)-references
$(1)-references: $$($(1)_TOP_REFERENCE) $$($(1)_LANE_REFERENCE)

# Layouts and own checks
$(1)_DIR     = $$(BUILD)/totana_pa_$(3)
$(1)_RTL     = $$(totana_pa_$(3)_RTL)
$(1)_HANDOFF = $$(HANDOFF_DIR)/totana_pa_$(3)
$(1)_TRUNK   = doc/trunk_plan_$(3).rst
$(1)_MEASURE = $$(BUILD)/measure_$(3)
$(1)_CONFIG  = totana_pa_$(3)

.PHONY: $(1) $(1)-layouts $(1)-places $(1)-spares
$(1)-layouts: $$(BUILD)/pa_lane_$(3)/final.gds $$($(1)_DIR)/final.gds $(1)-references

$(1): $(1)-layouts $(1)-places $(1)-spares

# Every lane where release 2.0 placed it, and SRAMs that moved reported
$(1)-places: $$($(1)_DIR)/final.gds $$($(1)_TOP_REFERENCE) scripts/check_places.py
	$$(PYTHON) scripts/check_places.py --reference $$($(1)_TOP_REFERENCE) --def $$($(1)_DIR)/final.def

$(1)-spares: $$($(1)_DIR)/final.gds scripts/spare_cells.py
	$$(PYTHON) scripts/spare_cells.py --def $$($(1)_DIR)/final.def --lef $$(CELL_LEFS) $$(totana_pa_$(3)_MACRO_LEFS)

# Hand-off views of the lane: release 1.0's views, under the lane's own names
$(2)_HANDOFF := $$(HANDOFF_DIR)/pa_lane_$(3)
$(2)_HANDOFF_VIEWS := $$(addprefix $$($(2)_HANDOFF)/pa_lane,.gds .lef .v _physical.v .spef \
                        $$(foreach corner,$$(CORNERS),_$$(corner).lib) \
                        $$(foreach mode,$$(MODES) crossings,_$$(mode).sdc))

$$($(2)_HANDOFF)/pa_lane.gds: $$(BUILD)/pa_lane_$(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(2)_HANDOFF)/pa_lane.lef: $$(BUILD)/pa_lane_$(3)/views/pa_lane.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(2)_HANDOFF)/pa_lane_%.lib: $$(BUILD)/pa_lane_$(3)/views/pa_lane_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(2)_HANDOFF)/pa_lane.spef: $$(BUILD)/pa_lane_$(3)/6_final.odb
	@mkdir -p $$(@D)
	cp $$(BUILD)/pa_lane_$(3)/final.spef $$@

$$($(2)_HANDOFF)/pa_lane.v $$($(2)_HANDOFF)/pa_lane_physical.v &: $$(BUILD)/pa_lane_$(3)/6_final.odb \
                                                                  flow/handoff_netlist.tcl
	@mkdir -p $$(@D)
	DESIGN=pa_lane BUILD_DIR=$$(BUILD)/pa_lane_$(3) OUT_DIR=$$($(2)_HANDOFF) \
	  $$(call pnr_run,$$(BUILD)/pa_lane_$(3)/logs/handoff_netlist.log,flow/handoff_netlist.tcl)

$$($(2)_HANDOFF)/pa_lane_%.sdc: sdc/pa_lane_%.sdc
	@mkdir -p $$(@D)
	sed -E 's|^( *source +)sdc/(pa_lane_crossings\.sdc)|\1\2|' $$< > $$@

$$($(2)_HANDOFF)/lane_pins.rst: $$(BUILD)/pa_lane_$(3)/6_final.odb $$($(1)_DIR)/6_final.odb scripts/lane_pins.py
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/lane_pins.py --def $$(BUILD)/pa_lane_$(3)/final.def --top-def $$($(1)_DIR)/final.def \
	  --database pa_lane_$(3)/final.def --out $$@

.PHONY: $(2)-handoff $(2)-handoff-check
$(2)-handoff: $$($(2)_HANDOFF_VIEWS) $$($(2)_HANDOFF)/lane_pins.rst

$(2)-handoff-check: $$(HANDOFF_CHECK)/pa_lane_$(3)/pass

$$(HANDOFF_CHECK)/pa_lane_$(3)/pass: $$($(2)_HANDOFF_VIEWS) scripts/handoff_check.py flow/handoff_check.tcl
	rm -f $$@
	$$(PYTHON) scripts/handoff_check.py --level pa_lane --views $$($(2)_HANDOFF) --out-dir $$(@D) \
	  --lef $$(call check_lefs,pa_lane) --lib $$(call check_libs,pa_lane)
	touch $$@

# Hand-off views, trunk plan and measurements of the top, on the lane's views
$(1)_LANE_HANDOFF = $$($(2)_HANDOFF)
$(1)_LANE_VIEWS   = $$($(2)_HANDOFF_VIEWS)
$(1)_LANE_RTL     = $$(pa_lane_$(3)_RTL)
$(1)_MEASURE_LANE = LANE_BUILD=$$(BUILD)/pa_lane_$(3) LANE_DB=$$(BUILD)/pa_lane_$(3)/final.def

$$(eval $$(call release_handoff,$(1)))

# Layout pictures, the top's die with its spare groups boxed
$(1)_PICTURE      := runs/figures/totana_pa_$(3).png
$(1)_LANE_PICTURE := runs/figures/pa_lane_$(3).png

.PHONY: $(1)-picture
$(1)-picture: $$($(1)_PICTURE) $$($(1)_LANE_PICTURE)

$$($(1)_PICTURE): $$($(1)_DIR)/6_final.odb flow/picture.tcl scripts/mark_picture.py
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$$(TECH_LEF) $$(CELL_LEFS) $$(totana_pa_$(3)_MACRO_LEFS)" \
	  DEF_FILE=$$($(1)_DIR)/final.def PICTURE=$$@ WIDTH=1400 AREA=die \
	  openroad -no_splash -exit flow/picture.tcl > $$($(1)_DIR)/logs/picture.log 2>&1
	$$(PYTHON) scripts/mark_picture.py --png $$@ --def $$($(1)_DIR)/final.def --lef $$(CELL_LEFS) \
	  --out $$@ >> $$($(1)_DIR)/logs/picture.log

$$($(1)_LANE_PICTURE): $$(BUILD)/pa_lane_$(3)/6_final.odb flow/picture.tcl
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$$(TECH_LEF) $$(CELL_LEFS)" \
	  DEF_FILE=$$(BUILD)/pa_lane_$(3)/final.def PICTURE=$$@ WIDTH=500 \
	  openroad -no_splash -exit flow/picture.tcl > $$(BUILD)/pa_lane_$(3)/logs/picture.log 2>&1
endef
