# ==============================================================================
# totana_pa_2_0.mk : release 2.0 top, settings over the top's
# ==============================================================================

# Release 2.0 lays out release 1.2's sources anew with the top's flow. Every
# setting of the top carries over; the ones below are the changes.
totana_pa_2_0_DESIGN   = totana_pa
totana_pa_2_0_RTL      = $(eco12_RTL)

$(foreach name,SDC SDC_SOURCES CLOCKS BLACKBOXES MACRO_LIBS MACRO_LEFS MACRO_LIBS_FF \
    MACRO_LIBS_ss MACRO_LIBS_ff MACRO_LIBS_tt LEVEL PLAN_INPUTS FLOORPLAN KEEP_PLAIN \
    EARLY_ODB MIN_LAYER MAX_LAYER SUPPLY_LAYER CHAINS DENSITY PADDING HOLD_MARGIN \
    CLOCK_INPUTS BLOCK_GDS EMPTY_CELLS PINS_DRAWN, \
  $(eval totana_pa_2_0_$(name) = $$(totana_pa_$(name))))

# The patched sources exist before synthesis reads them
$(BUILD)/totana_pa_2_0/stamps/synth: $(BUILD)/eco12/src/patched

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Global placement leaves the netlist alone, and the repairs behind it buffer
# only for limits (runs/r29): setup repair at placement sizes and adds no
# buffers, since sizing alone closed the clock there. Spare cells go in
# after the chains are stitched.
totana_pa_2_0_PLACE_FILES = flow/spare_cells.tcl

# ------------------------------------------------------------------------------
# Clock trees and hold repair
# ------------------------------------------------------------------------------
# Hold repair mends the ends that miss the margin and pads no others, so the
# margin itself carries what the top and flat timing must keep at FF; the
# lanes' scan inputs, which read worse flat, take more (flow/setup.tcl). Port
# budgets pick their reference register on estimated or extracted wires, and
# a last hold repair runs on the extracted routes. Leaf buffers stay
# at BUFx8 and below, at half the energy of a BUFx12f.
totana_pa_2_0_HOOKS       = $(PNR_HOLD_REPAIR) $(PNR_SETUP_REPAIR) $(PNR_SETTINGS)
totana_pa_2_0_HOLD_MARGIN = 10
totana_pa_2_0_CLOCK_CELLS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L

totana_pa_2_0_SETTINGS = PLACEMENT_REPAIR=0 SPARE_CELLS=2 HOLD_REPAIR=$(PNR_HOLD_REPAIR) \
                         SETUP_REPAIR=$(PNR_SETUP_REPAIR) ROUTER_SETTINGS=$(PNR_SETTINGS) \
                         CLOCK_BUFFERS="$(totana_pa_2_0_CLOCK_CELLS)" \
                         WIRED_REFERENCE=1 LANE_HOLD_UNCERTAINTY=25 ROUTED_HOLD_REPAIR=1 \
                         PLACE_SETUP_OPTIONS="-sequence sizeup,swap,vt_swap"

# ------------------------------------------------------------------------------
# Hand-off, measurements and own checks
# ------------------------------------------------------------------------------
rel20_DIR     = $(BUILD)/totana_pa_2_0
rel20_SRC     = $(eco12_SRC)
rel20_RTL     = $(eco12_RTL)
rel20_HANDOFF = $(HANDOFF_DIR)/totana_pa_2_0
rel20_TRUNK   = doc/trunk_plan_2_0.rst
rel20_MEASURE = $(BUILD)/measure_2_0
rel20_CONFIG  = totana_pa_2_0
rel20_TITLE   = release 2.0

.PHONY: rel20 rel20-places rel20-spares
rel20: $(rel20_DIR)/final.gds rel20-places rel20-spares

# The lanes stand where release 1.2 placed them; moved SRAMs are reported
rel20-places: $(rel20_DIR)/final.gds $(BUILD)/totana_pa_1_2/final.gds scripts/check_places.py
	$(PYTHON) scripts/check_places.py --reference $(BUILD)/totana_pa_1_2/final.def \
	  --def $(rel20_DIR)/final.def

rel20-spares: $(rel20_DIR)/final.gds scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py --def $(rel20_DIR)/final.def --lef $(CELL_LEFS) $(totana_pa_MACRO_LEFS)
