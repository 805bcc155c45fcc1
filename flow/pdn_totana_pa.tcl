# ==============================================================================
# pdn_totana_pa.tcl : top rails, M6/M7 straps and the M8/M9 mesh
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails, straps and mesh
# ------------------------------------------------------------------------------
# The M6 and M7 straps cross the lanes. The M9 mesh is the block's supply pin,
# fed from bumps above it. The rails run along M2 like the M6 straps, so M5
# straps between the lanes' outlines carry them up. No signal is routed above
# M7, so M8 runs at its widest and densest and M9 is twice as dense and 4 um
# wide, since the bumps' current spreading on them made a third to two thirds
# of the drop. Each M9 pair still lies under its rail's bumps of the
# 43.2 x 40 um array.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 4.0   -spacing 1.0   -pitch 10.8 -offset 2.8

# Default via arrays break the spacing rules above M5: V6 cuts need 45 nm,
# and the M8 to M9 arrays need a wider pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# Their supply pins are M5 straps, reached from the M6 straps above.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pa_lane \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# Supply pins run along M4, and each SRAM draws nearly as much as a lane.
# Its own M5, M6 and M7 straps carry that current straight up to the M8 mesh,
# which the top grid's M6 straps alone could not.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -orient {R0 MY} -halo {2 2 2 2}

add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7  -offset 0.5

add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}
