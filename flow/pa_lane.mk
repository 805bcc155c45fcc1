# ==============================================================================
# pa_lane.mk : lane partition settings by stage
# ==============================================================================

pa_lane_RTL          = $(RTL_COMMON) $(sort $(wildcard rtl/lane/*_pkg.sv)) \
                       $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
pa_lane_SDC          = sdc/pa_lane_func.sdc
pa_lane_SDC_SOURCES  = sdc/pa_lane_crossings.sdc
pa_lane_CLOCKS       = clk_core clk_core_free clk_tx clk_rx

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
pa_lane_BLACKBOXES   =
pa_lane_MACRO_LIBS   =
pa_lane_MACRO_LEFS   =
pa_lane_MACRO_LIBS_FF =

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Core height over width as planned (90 x 54 um), 58% of the core in cells
# with scan flops and taps counted.
pa_lane_LEVEL        = lane
pa_lane_PLAN_INPUTS  =
pa_lane_FLOORPLAN    = --utilization 0.58 --aspect 1.667 --width-step 0.432 \
                       --margin 1.08 1.08 --pin-layer M5 --pin-margin 2.0

# Flops without a scan twin are found by cell, so no name is needed here.
pa_lane_KEEP_PLAIN   =
pa_lane_EARLY_ODB    = 3_3_place.odb

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
pa_lane_MIN_LAYER    = M2
pa_lane_MAX_LAYER    = M5
pa_lane_SUPPLY_LAYER = M5

# ------------------------------------------------------------------------------
# Scan chains: core, transmit, receive
# ------------------------------------------------------------------------------
pa_lane_CHAINS       = --chain 0:clk_core,clk_core_free --chain 1:clk_tx --chain 2:clk_rx

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
pa_lane_DENSITY      = 0.66
pa_lane_PADDING      = 1

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------
# Hold margin at the fast corner over the constraints' 10 ps, for the few ps
# that flat timing of the placed lanes reads worse than the lane alone
pa_lane_HOLD_MARGIN  = 8
pa_lane_CLOCK_INPUTS =

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# Pin shapes are drawn metal too, for the top's wires that end on them
pa_lane_BLOCK_GDS    =
pa_lane_EMPTY_CELLS  = ^$$
pa_lane_PINS_DRAWN   = 1
