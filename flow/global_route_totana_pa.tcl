# ==============================================================================
# global_route_totana_pa.tcl : top routing capacity over the SRAMs
# ==============================================================================

# Wires from the release logic to the far side of each SRAM pair crowd the
# rows above and below the SRAMs, whose obstructions close M1 to M4. M6 and
# M7 over them keep their full capacity to take those wires instead.
set_global_routing_layer_adjustment M6-M7 0.05
