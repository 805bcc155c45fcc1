# ==============================================================================
# totana_pa.mk : top settings by stage
# ==============================================================================

totana_pa_RTL          = $(RTL_COMMON) rtl/lane/pa_lane.sv $(sort $(wildcard rtl/link/*.sv)) \
                         $(sort $(wildcard rtl/top/*.sv))
totana_pa_SDC          = sdc/totana_pa_func.sdc
totana_pa_SDC_SOURCES  = sdc/totana_pa_crossings.sdc
totana_pa_CLOCKS       = clk_core clk_tx $(foreach n,0 1 2 3 4 5 6 7,clk_rx$(n))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The lane is a hardened block, timed by the view of the placed partition.
totana_pa_BLACKBOXES   = pa_lane
totana_pa_MACRO_LIBS   = $(BUILD)/pa_lane/views/pa_lane_ss.lib $(SRAM_LIB)
totana_pa_MACRO_LEFS   = $(BUILD)/pa_lane/views/pa_lane.lef $(SRAM_LEF)
totana_pa_MACRO_LIBS_FF = $(BUILD)/pa_lane/views/pa_lane_ff.lib $(SRAM_LIB)
totana_pa_MACRO_LIBS_ss = $(totana_pa_MACRO_LIBS)
totana_pa_MACRO_LIBS_ff = $(totana_pa_MACRO_LIBS_FF)
totana_pa_MACRO_LIBS_tt = $(BUILD)/pa_lane/views/pa_lane_tt.lib $(SRAM_LIB)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
totana_pa_LEVEL        = top
totana_pa_PLAN_INPUTS  = $(BUILD)/pa_lane/floorplan/plan.json $(BUILD)/pa_lane/views/pa_lane.lef
totana_pa_FLOORPLAN    = --lane-plan $(BUILD)/pa_lane/floorplan/plan.json
totana_pa_KEEP_PLAIN   =
totana_pa_EARLY_ODB    = 1_floorplan.odb

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
totana_pa_MIN_LAYER    = M2
totana_pa_MAX_LAYER    = M7
totana_pa_SUPPLY_LAYER = M9

# ------------------------------------------------------------------------------
# Scan chains: link engines, free-running core, transmit clock, registers
# ------------------------------------------------------------------------------
totana_pa_CHAINS       = $(foreach k,0 1 2 3,--chain $(shell echo $$((24 + $(k)))):clk_core:u_link_gate$(k)*) \
                         --chain 28:clk_core:none --chain 29:clk_tx \
                         --chain 30:clk_core:u_clock_divider*

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
totana_pa_DENSITY      = 0.62
totana_pa_PADDING      = 1

# ------------------------------------------------------------------------------
# Clock trunk, trees and routing
# ------------------------------------------------------------------------------
totana_pa_HOLD_MARGIN  = 5
totana_pa_CLOCK_INPUTS = $(BUILD)/pa_lane/views/pa_lane_ss.lib

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The lane's stream goes in whole. The SRAM model has no layout.
totana_pa_BLOCK_GDS    = $(BUILD)/pa_lane/final.gds
totana_pa_EMPTY_CELLS  = ^fakeregfile_
totana_pa_PINS_DRAWN   = 0
