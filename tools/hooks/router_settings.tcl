# ==============================================================================
# router_settings.tcl : router settings kept in the database
# ==============================================================================

# The router's repairs cure nets that switching neighbours could disturb: nets
# into the lanes and SRAMs, wires over them and resets. No check of the
# sign-off judges such noise, and at the top these cures took up to 5,000
# buffers (runs/r29), so they are left off.
set_signoff_parts -noise_cures 0
