===================================
r07: Both levels placed at EB_DEPTH 64
===================================

Clean build of both levels with EB_DEPTH 64, from ``make clean`` through
``make ci-flow lane top early-defs picture`` on 8 threads: 21 s for the
lane through global placement and checks, 76 s for the rest of the lane, its
views, the whole top and the picture.

1. Outline
==========

The lane's synthesized netlist (12,609 cells, 2,055.8 um2 once the scan cells
are counted) at 58% and the planned aspect of 1.667 gives a core of
46.656 x 77.220 um and a die of 48.816 x 79.380 um. The top is then
517.644 x 112.320 um, in place of the planned 549 x 118 um:

==================================================== ==========
Width                                                um
==================================================== ==========
two core margins, two edge channels (1.08 + 8 each)   18.16
eight lanes                                           390.53
six channels between lanes                            48.00
keep-out and its two channels (45 + 2 x 8)            61.00
==================================================== ==========

The height is 1.08 + 5.40 (south strip for port buffers) + 79.38 (lanes) +
25.12 (north strip: SRAM 16.8, two halos of 2, and 4.32 of rows above) +
1.08 = 112.32 um. The north strip is set by the SRAMs, since the top's
3,479 um2 of cells need less. The core clock pin stands at x = 258.83 um, the
midpoint of the outermost lane gates.

2. Placed timing
================

The following table gives placed timing at SS (0.63 V, 100 C) with scan cells,
clock gates, the constraints' 5% derates and 3% setup uncertainty, and ideal
clocks.

=============== ============= ============= ============ ===========
Level           WNS core (ps) TNS (ps)      Hold (ps)    Cells
=============== ============= ============= ============ ===========
pa_lane         +225.9        0.0           +15.7        14,019
totana_pa       +48.6         0.0           +13.9        36,734
=============== ============= ============= ============ ===========

The worst path at the top ends at the PACP receive CRC
(``u_link2.u_pacp.rx_crc[7]``, +48.6 ps): a register, then eight XOR levels
and two AND-OR gates, 773 ps of the 822 ps available. The link stripe's
``level`` counters follow (+51.5 ps). In the lane the worst endpoints are
its core-clock outputs (``sts_rx_burst``, +225.9 ps), and every other clock
has over 480 ps. SLVT is 0.1% of the lane's cells and 3.3% of the top's.

3. Scan
=======

The lane has three chains (core 1,198, transmit 108, receive 1,647 at this
depth) and the top seven (985 for each link engine, 648 free-running, 4 on
``clk_tx``, 522 on the register clock). ``scan_en`` has a buffer tree at
both levels, with at most 24 loads a net.

4. Checks
=========

The stitched netlists of both levels passed the equivalence check (lane 7 s,
top 60 s with the lanes and SRAMs compared at their pins), and both stitched
DEFs passed the floorplan and scan check. The flow checks fail at both
levels on endpoints that the constraints leave untimed (r06). The early
sign-off run on the lane's placed DEF ended SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passed. The same run on
the top's floorplan DEF failed inside the sign-off command (a missing timing
report of its own), so the top's constraints were not judged here.

The picture ``runs/figures/totana_pa.png`` is written by ``make picture``
(``flow/picture.tcl``) from the placed top, with M4 and above hidden.

5. Not checked
==============

Clock trees, routing, extraction and the fast corner are not built yet, so
the hold figures above are not meaningful. The lane's timing views are from
the placed lane with ideal clocks, so the top's paths into and out of the
lanes are estimates.
