==========================================
r26: Burst-end ECO on release 1.1's top
==========================================

Release 1.2 changes the deskew's marker wait and adds a line-fault event so
that a burst that ends on one lane alone never delivers a mismatched word
(interface specification, section 3.6.1; design review, finding L5). It is
laid out as an ECO on release 1.1's routed top. This record covers the
estimate, which was committed before the first layout run of the patch, and
the patch stages up to the layout that the release run signs off.

1. Start
========

The patch starts from release 1.1's routed database before fill
(``build/totana_pa_eco/5_5_repair.odb``) and its netlist, as ``make eco``
builds them, and writes only under ``build/totana_pa_1_2``. The frozen
sources and release 1.1's patches are not edited: release 1.2's RTL and
bench are the further patches ``eco/burst_end_rtl.patch`` and
``eco/burst_end_tb.patch``, applied after release 1.1's to a copy under
``build/eco12/src``.

The patch stage of release 1.1 is now one template for every release
(``mk/eco.mk``, ``flow/eco_patch.tcl``), with the start database, the
patches and a name prefix for new cells as its inputs. The same template
rebuilt release 1.1 (section 3).

2. Estimate and goals
=====================

The cone comparison of release 1.2's synthesized netlist with release
1.1's routed netlist gave 28 new registers (the line-fault word counts, 7
bits on each link) and 28 endpoints whose cones changed: bits 0 to 5 of each
link's marker wait count and each link's realign event register. Bit 6 of
the wait count is reached only through the timeout, whose cone did not
change. The copied cones hold 248 cells, and 149 nets of the routed top are
reused. The goals of ``signoff/totana_pa_1_2.toml`` rest on this estimate:

================ ======== ==================================================
Figure           Goal     Estimate
================ ======== ==================================================
cells_added      450      276 copied cells and registers, up to 100 buffers
                          and repair cells (release 1.1 added 35% to its
                          copied cones), margin
cells_removed    250      about four gates of the old cone for each of the
                          28 changed endpoints, margin
cells_resized    0        every cell of release 1.1 held
cells_moved      0        every cell of release 1.1 held
nets_rerouted    1,600    about five nets for each new cell (release 1.1:
                          3,445 for 757), the clock and scan nets of the 28
                          new registers, margin
================ ======== ==================================================

3. Cone comparison
==================

The first comparison of the release 1.2 netlist found 12 changed endpoints
instead of 28. The wait count's bits above 0 or 2 change only when the
other lane's discard and the own arrival come together with no flush, a
term that needs about a dozen anchors at one value, and the 16,384 random
values never reached it. Endpoints whose support exceeds the 20 inputs of a
truth table were kept on equal values alone. Such endpoints now go to a SAT
solver as a miter of both cones, and are kept only when it proves them
equal. With that, 28 endpoints changed. The comparison gives the same patch
for release 1.1 as before, byte for byte, so release 1.1's cones were
complete.

The first synthesis of the change also renamed the wait count registers,
because the count lost its enable, and the comparison refused the patch as
removing registers. The RTL keeps the enable (the count moves only on a
discard or an own arrival), and the registers keep their names.
