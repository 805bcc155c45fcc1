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
