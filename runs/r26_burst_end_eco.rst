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

The first layout run (attempt a, section 4) and the versions after it also
showed that reusing a routed net only where a truth table proves it equal
leaves the cones of large support, such as the flush and the advances,
to be copied whole. For release 1.2 the cone comparison also proves such
nets with the SAT miter before it reuses them (``--prove-reuse``). Release
1.1's patch was made without it and keeps it: with the option the same
comparison copies 726 cells for release 1.1 instead of 745, so release 1.1
is built without it, and its patch stays byte for byte as released.

4. Attempts
===========

The change went through ten versions before its layout was signed off.
Each was compared against the goals, the later ones were laid out, and each
was checked against the design review's cases (design review, section 4)
with the review's simulations of link 3.

========= ========= ========= ======== ====================================================
Version   Registers Endpoints Copied   Result
========= ========= ========= ======== ====================================================
a         28        28        248      laid out; every layout, timing and frozen check and
                                       the goals passed; the review found B1 and B2
b         36        --        --       5 of the first 54 of B1's cases still mismatched
c         44        196       1,107    every B1 case passed; far over the goal
d         36        36        554      over the goal
e         8         36        448      388 with proved reuse
f         8         32        312      laid out; setup missed by 49 ps at SS; 3 of the
                                       72 cases of the review's first list mismatched
g         16        32        285      laid out; setup missed by 98 ps at SS
h         16        32        275      lock gate; not laid out
i         20        12        171      the patch stage stopped: its repair resized
                                       released cells
j         76        12        197      released
========= ========= ========= ======== ====================================================

a. **Own words while the other lane has no lock** (commit ``53cd757``). The
   first version counted the running lane's own words in the wait while the
   other lane had no lock, and set ``realign`` after 64 words of one lane's
   burst alone. Its layout passed every layout and timing check of the
   sign-off command, with 28 registers, 248 copied cells and 126 removed,
   and 577 nets routed again. The review then found two serious cases. In
   B1 the count stopped at the cut lane's lock, a few words before its
   marker arrived, and a marker that had waited in the running lane's
   receive buffer during the end of alignment was older than the count
   showed. In B2 a lane that held a marker when its own lock fell kept it
   across its absence.
b. **Count until the first word.** Counting until the cut lane's first word,
   and dropping a relocked lane's held words, left 5 of the first 54 of B1's
   cases failing, all with a marker that had sat in the receive buffer
   before the wait began.
c. **Words behind the marker.** Bounding the wait by the words that stand
   behind the held marker, from the deskew buffer to the receive buffer's
   credits, passed every case of B1. As a register of its own feeding the
   timeout, it entered the flush, whose cone reaches 49 endpoints of each
   link, and the patch grew to 1,107 copied cells.
d. **Through the wait count.** Loading the wait count past its limit when
   the marker is too old keeps the flush's function: 554 cells, still over
   the goal with the line-fault count.
e. **Without the line-fault count.** The 64-word event alone took 28
   registers and about 120 cells, and was dropped.
f. **Proved reuse.** An event at the end of alignment with one lane in lock
   took 54 cells of its own and was dropped too. With large-support nets
   proved before reuse, the patch held 8 registers and 312 copied cells.
   Its layout missed setup at the slow corner, from the SRAM read data
   through the select of the two lanes' counts to the wait count::

       fail setup/func/SS: -0.049246 ns (at least 0),
         u_link3.u_deskew.g_lane[0].u_ram.u_ram/rdata_out[41] to
         u_link3.u_deskew.wait_count[4]$_SDFFE_PP0P_/D; 7 of 11439 endpoints miss

   The review's cases also still mismatched when both lanes were cut
   apart and the lane that held a marker was the later to lock again.
g. **Registered age.** Each lane's age flag became a register fed by its own
   counts. The layout missed setup by 98 ps, from the write pointer through
   the sum to the flag. The new flags stood 80 to 110 um from their logic,
   pulled towards the middle of the die by the reset tree's root net, on
   which the copied gates place themselves::

       fail setup/func/SS: -0.098066 ns (at least 0),
         u_link3.u_deskew.write_ptr[1][1]$_SDFFE_PP0P_/QN to
         u_link3.u_deskew.aged[1]$_SDFF_PP0_/D; 24 of 11455 endpoints miss

h. **Lock gate.** A lane without lock marks its read word as not fresh, so it
   reads past a held marker as soon as its lock falls, whichever lane locks
   again first. This settled the remaining cases of B2.
i. **Read past instead of a timeout.** A marker that is too old is now read
   past through the fresh flags, which are next to the count, and the wait
   count of release 1.1 stays as it was: 20 registers, 12 changed
   endpoints, 171 copied cells. The patch stage's placement estimate still
   missed by 755 ps, and its setup repair resized 30 released cells, which
   the stage refuses. Placing the copied cells without nets whose placed
   cells spread over more than 60 um (``PLACE_NET_SPAN``, release 1.2
   only) brought the estimate to -61 ps.
j. **Registered word counts.** The sum of each lane's counts is registered
   before the comparison (14 registers a link, bit 0 is not needed). The
   patch holds 76 registers and 197 copied cells, and the routed layout met
   setup and hold at every corner. This is the released version.

5. Checks of the released version
=================================

Before the release run, version j was checked on the development build as
follows. Run r27 repeats the sign-off from a clean checkout.

* Sign-off command, layout and timing checks: frozen 7 of 7, goals met
  (343 cells added, 21 removed, none resized or moved, 1,226 nets routed
  again), setup +25.5 ps at func SS and hold +6.9 ps at func FF, DRC, LVS,
  IR drop, equivalence and the RTL check passed. The release run's GDS of
  release 1.2 equals this build's (sha256 ``6361259373e639e1...``).
* Sign-off command, function checks: bench 24 of 24, coverage, mutants
  (28 of 30 and 19 of 20; survivors 2, 14 and 92 in the lane RTL, the one
  mutant drawn in the new logic caught) passed. The planted fault with the
  drop disabled failed ``lane_order_cut`` with 46 errors and ``lane_cut``
  with 583 in the simulator.
* The bench's twelve runs other than ``lane_order_cut`` gave the same logs,
  line for line, on releases 1.1 and 1.2 in the simulator, so a burst end
  and start within the skew window behave as in release 1.1.
* ``lane_cut`` alone in the simulator passed in 3.8 s; the longest time from
  the cut lane's lock to the first word was 546.6 ns, against a bound of
  639.1 ns at M = 120 without skip words. On release 1.1's RTL it failed
  with 583 errors.
* The design review's simulations of link 3 on the released RTL: 231
  settings of one-lane cuts with up to 125 cut phases each, and 436 listed
  cases, delivered no word that was never sent and no pair of two link
  words. The listed cases that failed are the power-mode changes whose
  PWR frame met a cut (32, finding B7) and 8 where the harness read
  ``LINK_STATUS`` just after ``pm_done`` while a cut had begun after it.
* ``make measure`` on the development database passed every measurement.
  All 76 new registers are scan flops on the chains (28,710 cells) and are
  clocked through their link's regional gate (19 for each link).
