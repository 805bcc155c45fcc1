# ==============================================================================
# pa_lane_3_3.mk : release 3.3 lane, settings over release 3.2's lane
# ==============================================================================

# Release 3.3 repairs the top alone, so its lane RTL is release 3.2's, which
# is release 3.1's. The lane is hardened again from release 3.3's sources
# with release 3.2's settings, and comes out as release 3.2's lane.
rel33_SRC          := $(BUILD)/rel33/src
pa_lane_3_3_DESIGN  = pa_lane
pa_lane_3_3_RTL     = $(addprefix $(rel33_SRC)/,$(pa_lane_RTL))

$(foreach name,SDC SDC_SOURCES CLOCKS BLACKBOXES MACRO_LIBS MACRO_LEFS MACRO_LIBS_FF LEVEL \
    PLAN_INPUTS KEEP_PLAIN EARLY_ODB MIN_LAYER MAX_LAYER SUPPLY_LAYER CHAINS DENSITY PADDING \
    HOLD_MARGIN CLOCK_INPUTS BLOCK_GDS EMPTY_CELLS PINS_DRAWN FLOORPLAN, \
  $(eval pa_lane_3_3_$(name) = $$(pa_lane_3_2_$(name))))

$(BUILD)/pa_lane_3_3/stamps/synth: $(rel33_SRC)/patched
