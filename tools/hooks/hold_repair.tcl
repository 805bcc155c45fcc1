# ==============================================================================
# hold_repair.tcl : hold repair of the ends that miss the margin
# ==============================================================================

# The router's hold repair also pads ends that already meet the margin, which
# took over a thousand buffers at the top's global route (runs/r29).
# -hold_missed_only keeps it to the ends that miss.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
