# ==============================================================================
# totana_pa_3_1.mk : release 3.1 top, settings over release 3.0's
# ==============================================================================

# Release 3.1 lays out its RTL with release 3.0's flow around the release
# 3.1 lane. The lane's views and GDS replace release 3.0's; every setting,
# the routed changes of release 3.0 included, is release 3.0's.
LANE31_DIR            := $(BUILD)/pa_lane_3_1
LANE31_VIEWS          := $(LANE31_DIR)/views
lane31                 = $(subst $(BUILD)/pa_lane/,$(LANE31_DIR)/,$(1))

totana_pa_3_1_DESIGN   = totana_pa
totana_pa_3_1_RTL      = $(addprefix $(rel31_SRC)/,$(totana_pa_RTL) $(ECO_RTL_ADDS))

$(foreach name,SDC SDC_SOURCES CLOCKS BLACKBOXES LEVEL KEEP_PLAIN EARLY_ODB MIN_LAYER MAX_LAYER \
    SUPPLY_LAYER CHAINS DENSITY PADDING HOLD_MARGIN EMPTY_CELLS PINS_DRAWN PLACE_FILES HOOKS \
    CLOCK_CELLS SETTINGS, \
  $(eval totana_pa_3_1_$(name) = $$(totana_pa_3_0_$(name))))

$(foreach name,MACRO_LIBS MACRO_LEFS MACRO_LIBS_FF MACRO_LIBS_ss MACRO_LIBS_ff MACRO_LIBS_tt \
    PLAN_INPUTS FLOORPLAN CLOCK_INPUTS BLOCK_GDS, \
  $(eval totana_pa_3_1_$(name) = $$(call lane31,$$(totana_pa_$(name)))))

$(BUILD)/totana_pa_3_1/stamps/synth: $(rel31_SRC)/patched
