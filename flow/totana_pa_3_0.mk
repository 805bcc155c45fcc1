# ==============================================================================
# totana_pa_3_0.mk : release 3.0 top, settings over release 2.0's
# ==============================================================================

# Release 3.0 lays out its RTL with release 2.0's flow around the release
# 3.0 lane. The lane's views and GDS replace release 1.0's.
LANE30_DIR            := $(BUILD)/pa_lane_3_0
LANE30_VIEWS          := $(LANE30_DIR)/views
lane30                 = $(subst $(BUILD)/pa_lane/,$(LANE30_DIR)/,$(1))

totana_pa_3_0_DESIGN   = totana_pa
totana_pa_3_0_RTL      = $(addprefix $(rel30_SRC)/,$(totana_pa_RTL) $(ECO_RTL_ADDS))

$(foreach name,SDC SDC_SOURCES CLOCKS BLACKBOXES LEVEL KEEP_PLAIN EARLY_ODB MIN_LAYER MAX_LAYER \
    SUPPLY_LAYER CHAINS DENSITY PADDING HOLD_MARGIN EMPTY_CELLS PINS_DRAWN PLACE_FILES HOOKS \
    CLOCK_CELLS, \
  $(eval totana_pa_3_0_$(name) = $$(totana_pa_2_0_$(name))))

$(foreach name,MACRO_LIBS MACRO_LEFS MACRO_LIBS_FF MACRO_LIBS_ss MACRO_LIBS_ff MACRO_LIBS_tt \
    PLAN_INPUTS FLOORPLAN CLOCK_INPUTS BLOCK_GDS, \
  $(eval totana_pa_3_0_$(name) = $$(call lane30,$$(totana_pa_$(name)))))

# ------------------------------------------------------------------------------
# Routed changes
# ------------------------------------------------------------------------------
# Release 2.0's settings, and a buffer on each long net of a logic gate,
# which sign-off's extracted slew finds over its limit (the link ports' reset
# gate, 232 um on an INVx2). The hold repair on extracted routes takes the
# lanes' hold uncertainty too, since flat timing otherwise finds a lane's
# scan input 5.9 ps short of hold at FF. Each lane's free-running core clock
# pin is aligned with its gated one, since flat timing otherwise finds the
# lane's reset release 3.1 ps short of removal at FF.
totana_pa_3_0_SETTINGS = $(totana_pa_2_0_SETTINGS) LONG_NET_BUFFER=120 ROUTED_LANE_HOLD=1 LANE_PIN_ALIGN=1 \
                         LANE_PIN_DRIVER=BUFx6f_ASAP7_75t_L

$(BUILD)/totana_pa_3_0/stamps/synth: $(rel30_SRC)/patched
