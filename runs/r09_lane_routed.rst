==========================================
r09: Lane clock trees, routing and GDS
==========================================

The lane partition was taken from detailed placement through clock trees,
global and detailed routing to M5, fill and GDS (``make lane``, 8 threads).
From the clock tree on, each stage loads the slow and the fast corner, reads
the constraints again with the tree built, and repairs hold at the fast
corner with an 8 ps margin over the constraints' 10 ps uncertainty.

1. Clock trees
==============

The four clocks get their own trees from their ports, with clock buffers from
the LVT library and wires priced on M5. The skew bound of the tree builder is
20 ps, and the finished trees are kept out of setup repair, which would
otherwise retune them for useful skew.

The following table gives the routed trees at the slow corner, as the final
report reads them with extracted parasitics.

=============== ========= =============== =============
Clock           Sinks     Latency (ps)    Skew (ps)
=============== ========= =============== =============
clk_core        1,358     85 to 107       21
clk_core_free   24        30 to 37        7
clk_tx          195       86 to 105       19
clk_rx          1,691     88 to 109       21
=============== ========= =============== =============

Each lane clock is well within the 80 ps that the specification allows.

2. Routing and fill
===================

Global routing ended with no overflow (24.5% of the M2 to M5 tracks used),
and detailed routing with no violation. Filler cells of all three Vt
flavours fill every row. A first run with the RVT fillers alone stopped::

    [ERROR DPL-0050] No fillers found for LVTN.

3. Results
==========

The following table gives the flow's own figures at each stage, slow corner
for setup and fast corner for hold.

========== ========== ========== =========== ========
Stage      WNS (ps)   TNS (ps)   Hold (ps)   Cells
========== ========== ========== =========== ========
3_3_place  +193.3     0.0        +15.8       14,182
4_cts      +167.2     0.0        +8.3        14,272
5_1_grt    +173.3     0.0        +8.2        14,274
6_final    +184.4     0.0        +8.7        14,274
========== ========== ========== =========== ========

SLVT is 0.1% of the cells. The stages from the tree to GDS took 70 s and
under 0.8 GB.

The first extracted report read no wires, because the extraction reaches the
timer only through SPEF. The final stage now writes ``final.spef`` and reads
it back before it reports.

The GDS is streamed by KLayout with the platform's layer map, the cells kept
as instances, and the block's pin shapes copied onto drawn metal, so that a
wire of the top that ends on a pin overlaps drawn metal.

4. Not checked here
===================

Timing with the top's real clock arrival at the lane pins is left to the
top's runs. The lane's hand-off views are written from this database, one
corner a session, so every timing figure of the top that crosses a lane
boundary rests on them.
