# ==============================================================================
# pa_lane_3_0.mk : release 3.0 lane, settings over the lane's
# ==============================================================================

# The lane is hardened again from release 3.0's RTL with release 1.0's
# outline, so its pins come out where the top's floorplan expects them.
# Every other setting is the lane's.
rel30_SRC          := $(BUILD)/rel30/src
pa_lane_3_0_DESIGN  = pa_lane
pa_lane_3_0_RTL     = $(addprefix $(rel30_SRC)/,$(pa_lane_RTL))

$(foreach name,SDC SDC_SOURCES CLOCKS BLACKBOXES MACRO_LIBS MACRO_LEFS MACRO_LIBS_FF LEVEL \
    PLAN_INPUTS KEEP_PLAIN EARLY_ODB MIN_LAYER MAX_LAYER SUPPLY_LAYER CHAINS DENSITY PADDING \
    HOLD_MARGIN CLOCK_INPUTS BLOCK_GDS EMPTY_CELLS PINS_DRAWN, \
  $(eval pa_lane_3_0_$(name) = $$(pa_lane_$(name))))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Release 1.0's die, 48.816 x 79.380 um, so the top's floorplan and the
# lane's pins stay. The repaired lane has fewer cells, so its core is one
# width step narrower than release 1.0's (46.224 instead of 46.656 um, the
# side margins 1.296 instead of 1.08 um) to keep 58% utilization
# (specification, section 10); the supply straps run across the core's full
# height as before, so the top's straps meet them as they did.
pa_lane_3_0_FLOORPLAN = $(pa_lane_FLOORPLAN) --core-size 46.224 77.22 --margin 1.296 1.08

$(BUILD)/pa_lane_3_0/stamps/synth: $(rel30_SRC)/patched
