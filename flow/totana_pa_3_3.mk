# ==============================================================================
# totana_pa_3_3.mk : release 3.3 top, settings over release 3.2's
# ==============================================================================

# Release 3.3 lays out its RTL with release 3.2's flow, which is release
# 3.0's, around the release 3.3 lane. Every setting, the routed changes of
# release 3.0 included, is release 3.2's.
LANE33_DIR            := $(BUILD)/pa_lane_3_3
LANE33_VIEWS          := $(LANE33_DIR)/views
lane33                 = $(subst $(BUILD)/pa_lane/,$(LANE33_DIR)/,$(1))

totana_pa_3_3_DESIGN   = totana_pa
totana_pa_3_3_RTL      = $(addprefix $(rel33_SRC)/,$(totana_pa_RTL) $(ECO_RTL_ADDS))

$(foreach name,SDC SDC_SOURCES CLOCKS BLACKBOXES LEVEL KEEP_PLAIN EARLY_ODB MIN_LAYER MAX_LAYER \
    SUPPLY_LAYER CHAINS DENSITY PADDING HOLD_MARGIN EMPTY_CELLS PINS_DRAWN PLACE_FILES HOOKS \
    CLOCK_CELLS, \
  $(eval totana_pa_3_3_$(name) = $$(totana_pa_3_2_$(name))))

$(foreach name,MACRO_LIBS MACRO_LEFS MACRO_LIBS_FF MACRO_LIBS_ss MACRO_LIBS_ff MACRO_LIBS_tt \
    PLAN_INPUTS FLOORPLAN CLOCK_INPUTS BLOCK_GDS, \
  $(eval totana_pa_3_3_$(name) = $$(call lane33,$$(totana_pa_$(name)))))

# Setup repair at global routing keeps 20 ps in hand, and the routed ECO
# sizes the cells of paths under 20 ps of setup slack and buffers hold
# under 16 ps, both on extracted routes. With release 3.2's settings the
# worst paths of the development build, from linkK_rx_ready through the
# input's hold buffer into the destripe's skid registers, came out at +1.0
# ps in the sign-off slack check against the top's margin of +15 ps, and
# with the margin at global routing alone at +6.5 ps, with an SRAM's write
# data at +2.3 ps of hold against +4 ps.
totana_pa_3_3_SETTINGS = $(totana_pa_3_2_SETTINGS) ROUTE_SETUP_MARGIN=20 ROUTED_SETUP_MARGIN=20 \
                         ROUTED_HOLD_MARGIN=16

$(BUILD)/totana_pa_3_3/stamps/synth: $(rel33_SRC)/patched
