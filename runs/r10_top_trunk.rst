==========================================
r10: Core clock trunk and branch balance
==========================================

The top's core clock was built as a planned trunk with trees below it
(``flow/clock_totana_pa.tcl``), then routed to M7 with fill and GDS
(``make top``, 8 threads).

1. Trunk
========

The trunk is found from the thirteen clock gates on ``clk_core``. Its root
stands at the midpoint of the outermost gates, two branch buffers a quarter
of the gate span either side, and four taps an eighth further out, so every
tap is the same trunk length from the root. All trunk cells are fixed in one
row near the north edge. The trunk nets carry a rule of double width and
spacing on M6 and M7 and are limited to those layers.

The following table gives the places along the 454.8 um span of the gates.

=================== ============ ======================================
Cell                x (um)       Drives
=================== ============ ======================================
root                258.8        two branch buffers
branch 0, 1         145.1, 372.5 two taps each
tap 0               88.3         lane gates 0 and 1, link gate 0
tap 1               202.0        lane gates 2 and 3, link gate 1, divider gate
tap 2               315.7        lane gates 4 and 5, link gate 2
tap 3               429.4        lane gates 6 and 7, link gate 3
=================== ============ ======================================

Each gate's enable register hangs on the same tap as its gate. A buffer
beside each tap takes the rest of the free-running logic near it, with the
lanes' ``clk_core_free`` pins, and the tree builder grows trees under these
buffers, under the link and divider gates, and for ``clk_tx`` and each
``clk_rx``. A lane gate drives only its lane's pin, a few microns below.

The SRAMs' read clock pins and the buffer of the forwarded ``clk_reg_out``
are taken off before the trees are built and hung on the nearest leaf of the
register tree afterwards, so that the tree builder does not put them on a
macro tree of their own.

2. Branch balance
=================

The seventeen branches below the trunk differed by 102 ps after the trees
were built, because each tree has its own depth. Each branch is timed by the
mean clock arrival of its registers at the slow corner, a lane by its pin plus
the clock tree path of the lane's timing view (93.4 ps). Early branches got
delay buffers (``BUFx2``) at their root until every mean was within 10 ps of
the latest branch. The following table gives the branch means before and
after.

================================ =========== ===========
Figure (slow corner, placement)  Before      After
================================ =========== ===========
Earliest branch mean (ps)        248.9       341.3
Latest branch mean (ps)          351.1       357.6
Spread of branch means (ps)      102.2       16.3
Delay buffers                    0           73
================================ =========== ===========

3. Routed clock figures
=======================

The following table gives the arrivals of the routed top with extracted
parasitics at the slow corner.

=================================== ====================
Figure                              Value
=================================== ====================
Gate clock inputs                   113.0 to 119.6 ps
Gate input spread                   6.6 ps (5.4 ps at FF)
Link engine registers               312 to 367 ps
Register clock registers            339 to 346 ps
Free-running registers              327 to 346 ps
Lane pins (``clk_core``)            230 to 248 ps
Lane registers, by the lane view    about 323 to 352 ps
=================================== ====================

Core skew over the registers behind the gates and the free-running trees
is then about 55 ps, against the specification's 100 ps, and the latest
register is at about 367 ps, against its 600 ps. The thirteen enable
registers stand on the taps by design and arrive at 113 to 120 ps. A skew
figure that counts them with the rest reads about 254 ps.

4. Results
==========

The following table gives the flow's own figures at each stage.

========== ========== ========== =========== ======== ==========
Stage      WNS (ps)   TNS (ps)   Hold (ps)   Cells    Overflow
========== ========== ========== =========== ======== ==========
3_3_place  +54.8      0.0        +19.3       35,561
4_cts      +0.6       0.0        +5.4        37,376
5_1_grt    +37.6      0.0        +7.5        39,738   2
6_final    +34.1      0.0        +7.0        39,738
========== ========== ========== =========== ======== ==========

Global routing first left 109 tracks of overflow around the link 1 SRAM pair,
in the rows just above and below the SRAMs, whose obstructions close M1 to
M4. M6 and M7 over them now keep their full capacity (layer adjustment 0.05
in place of 0.25), and 2 tracks on 2 gcell edges remain. Detailed routing
ended with no violation. SLVT is 2.7% of the cells. The stages from the tree
to GDS took 4 minutes and at most 1.4 GB.

5. Not checked here
===================

The lanes' registers are timed through their views, so the figures for them
are estimates. Flat timing of both levels is left to the measurement scripts.
