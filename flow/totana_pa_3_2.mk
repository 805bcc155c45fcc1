# ==============================================================================
# totana_pa_3_2.mk : release 3.2 top, settings over release 3.1's
# ==============================================================================

# Release 3.2 lays out its RTL with release 3.1's flow, which is release
# 3.0's, around the release 3.2 lane. Every setting, the routed changes of
# release 3.0 included, is release 3.1's.
LANE32_DIR            := $(BUILD)/pa_lane_3_2
LANE32_VIEWS          := $(LANE32_DIR)/views
lane32                 = $(subst $(BUILD)/pa_lane/,$(LANE32_DIR)/,$(1))

totana_pa_3_2_DESIGN   = totana_pa
totana_pa_3_2_RTL      = $(addprefix $(rel32_SRC)/,$(totana_pa_RTL) $(ECO_RTL_ADDS))

$(foreach name,SDC SDC_SOURCES CLOCKS BLACKBOXES LEVEL KEEP_PLAIN EARLY_ODB MIN_LAYER MAX_LAYER \
    SUPPLY_LAYER CHAINS DENSITY PADDING HOLD_MARGIN EMPTY_CELLS PINS_DRAWN PLACE_FILES HOOKS \
    CLOCK_CELLS SETTINGS, \
  $(eval totana_pa_3_2_$(name) = $$(totana_pa_3_1_$(name))))

$(foreach name,MACRO_LIBS MACRO_LEFS MACRO_LIBS_FF MACRO_LIBS_ss MACRO_LIBS_ff MACRO_LIBS_tt \
    PLAN_INPUTS FLOORPLAN CLOCK_INPUTS BLOCK_GDS, \
  $(eval totana_pa_3_2_$(name) = $$(call lane32,$$(totana_pa_$(name)))))

$(BUILD)/totana_pa_3_2/stamps/synth: $(rel32_SRC)/patched
