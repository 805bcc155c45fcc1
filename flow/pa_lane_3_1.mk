# ==============================================================================
# pa_lane_3_1.mk : release 3.1 lane, settings over release 3.0's lane
# ==============================================================================

# The lane is hardened again from release 3.1's RTL with release 3.0's
# settings: release 1.0's die and pins, and release 3.0's core.
rel31_SRC          := $(BUILD)/rel31/src
pa_lane_3_1_DESIGN  = pa_lane
pa_lane_3_1_RTL     = $(addprefix $(rel31_SRC)/,$(pa_lane_RTL))

$(foreach name,SDC SDC_SOURCES CLOCKS BLACKBOXES MACRO_LIBS MACRO_LEFS MACRO_LIBS_FF LEVEL \
    PLAN_INPUTS KEEP_PLAIN EARLY_ODB MIN_LAYER MAX_LAYER SUPPLY_LAYER CHAINS DENSITY PADDING \
    HOLD_MARGIN CLOCK_INPUTS BLOCK_GDS EMPTY_CELLS PINS_DRAWN FLOORPLAN, \
  $(eval pa_lane_3_1_$(name) = $$(pa_lane_3_0_$(name))))

$(BUILD)/pa_lane_3_1/stamps/synth: $(rel31_SRC)/patched
