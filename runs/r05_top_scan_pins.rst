===================================
r05: Top timing and chain pins
===================================

The first placed top missed the core clock by 26.3 ps on one endpoint::

    Startpoint: u_lane7 (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: scan_out[21] (output port clocked by clk_core)
      u_lane7/scan_out[0] (pa_lane)      168.7
      8 x rebuffer  (BUFx6f_ASAP7_75t_SL) ...
      output7235/Y (BUFx6f_ASAP7_75t_SL)  443.4
                                   slack  -26.3 (VIOLATED)

All 62 chain ports sat in one group above the keep-out, so lane 7's chain
output crossed 300 um of the die. The top's functional constraints time the
chain outputs, and the lane's model gives the path its clock-to-output. The
floorplan now places each lane's six chain ports directly above that lane's
own, as it does for the PHY pins below the lanes. The link pins around them
keep to free tracks.

=============================== ========== ==========
Figure                          Before     After
=============================== ========== ==========
WNS clk_core (ps)               -26.3      +50.3
TNS (ps)                        -26.3        0.0
worst functional endpoint (ps)  +27.9      +50.3
=============================== ========== ==========

The functional paths behind it are the link stripe's ``level`` counters,
which the RTL owns (r07).
