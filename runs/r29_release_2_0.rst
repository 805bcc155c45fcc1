===================================================
r29: Release 2.0, causes of the top's added cells
===================================================

Release 2.0 lays out release 1.2's function again as a drop-in replacement
for release 1.2, with fewer cells, a smaller cell area and less power in the
top's own cells, and with spare cells for metal-only changes. This record
gives the causes that were found on the released databases, the fixes, and
the estimate and goals, which were committed before the first layout run of
release 2.0. Sections 6 and later follow the layout runs.

1. Start
========

Release 1.2's routed top (run r28, commit ``3cccaad``) has 33,457 placed
cells, of which 21,824 are the synthesized netlist of its sources. The
following table gives its cells by the flow step that named them, with
release 1.0's (run r22) beside it, and the power of each class at the
workload from the sign-off run's report by instance (r28). It is written by
``scripts/cell_classes.py``.

================================ ======== ======== ========= =========
Cells                            1.0      1.2      1.0 mW    1.2 mW
================================ ======== ======== ========= =========
placement and setup buffers         5,517    5,463     2.057     1.942
hold buffers                        2,443    2,444     0.418     0.418
slew and capacitance buffers        1,701    1,846     0.293     0.260
port buffers                          807      807     0.380     0.380
fanout and wire-length buffers        433      462     0.060     0.065
clock tree                            531      531     5.081     5.137
rebuilt gates                         396      392     0.053     0.049
patch cells (releases 1.1, 1.2)         0      938     0.000     0.325
registers                           5,001    5,089     7.229     7.436
clock gates                            21       21     0.120     0.120
synthesized logic                  15,948   15,464     1.396     1.330
placed cells                       32,798   33,457    17.087    17.462
================================ ======== ======== ========= =========

Of the 17.46 mW, 12.57 mW are the registers' clock pins and the clock
tree, and 3.07 mW are buffers of the five buffer classes. Leakage is
0.025 mW of the top's own cells at the typical corner that the power
figure is taken at, so the threshold-voltage mix has no power to give
back; SLVT stays where setup repair puts it.

2. Causes
=========

The causes were found on release 1.2's routed database and on release
1.0's stage databases, which hold the same top logic without the patches.
Three stages were run again on copies of release 1.0's databases, each with
one setting changed, to confirm a cause (runs D1 to D3 below). None of
these is a layout of release 2.0.

2.1 Placement buffers
---------------------

All 5,287 ``rebuffer`` cells of release 1.0's placement were added by the
timing-driven global placement itself: its log gives a repair area of
647 um2 (16% of the cell area) kept in the netlist, while the worst slack
after placement was +37 ps. The synthesized netlist has no buffer. Traced
from their drivers, 2,294 of these buffers sit on 2,182 nets of under
50 um and under 25 loads, where no limit asks for one, and the rest on
longer or wider nets and on nets into the lanes and SRAMs. Removing only
the short-net buffers from the placed database cost 96 ps of worst slack
and left 43 limit violations, so they were bought for timing on paths
that later repair closes by sizing.

Run D1 placed release 1.0's netlist again with the placer's own repair
passes undone (``-keep_resize_below_overflow 0``), then stitched the chains
and ran the place stage unchanged. Port buffers, electrical repair and
setup repair then added 2,999 cells in place of 6,052, setup met with
+72.6 ps (release 1.0: +79.6 ps at the same stage), and the movable cell
area was 3,802 um2 against 4,063 um2.

2.2 Hold buffers
----------------

The following table gives release 1.2's hold buffers by the pin at the end
of their chain (``scripts/cell_classes.py --sinks hold``), with the clock
arrivals at FF of one path of each of the three largest groups.

====================================== ======= ====== ==========================
Endpoint                               Buffers Chains Clock arrivals at FF
====================================== ======= ====== ==========================
link input registers (``user_data``)       535    141 capture 237 ps, reference
                                                      197 ps
lane receive inputs (``phy_rx_data``)      512    168 lane pin 14.6 ps, lane hold
                                                      18.3 ps
gates ahead of several endpoints           395    342
register block                             251    100
deskew input registers (``in_word``)       206    151 launch 151 ps at the lane
                                                      pin, capture 227 ps
PACP transmit registers                    176    115
other link registers                       141     85
destripe registers                         104     89
SRAM inputs                                 87     71
other lane inputs and ports                 37     17
====================================== ======= ====== ==========================

Three causes make these cells.

1. The router's hold repair also pads ends that already meet the margin.
   At release 1.0's global route 42 ends were under the 5 ps margin, and
   the repair added 1,160 buffers. Run D3 repeated that stage with the
   padding off: 40 buffers, and the worst hold slack 5.5 ps. A deskew input
   register shows the result: 41 ps of hold slack at FF behind its buffers,
   31 ps without any.
2. The minimum input delay of 0 of the link inputs counts from the mean
   core-clock arrival (197 ps at FF), but each link's gated branch holds
   three or four delay buffers from the branch balance, which aims every
   branch at the latest, the lanes' internal registers. A link input
   register is clocked at 237 ps, so 53 ps of hold (uncertainty 10 ps,
   library 3 ps) against a 25 ps path asks for about 28 ps of buffers.
3. A lane's receive inputs need 18.3 ps of hold at the pin (the lane's
   internal receive-clock tree against its capture register, from its
   timing view) on top of the 10 ps uncertainty, and the port's minimum
   delay of 0 counts from the recovered clock's arrival at that same pin.
   About 30 ps of delay is needed on each of 160 inputs. The lane is
   locked, and moving the clock's arrival at the pin moves the reference
   with it, so this cause stands; only the delay per cell could change,
   and the platform bars its delay cells.

2.3 Slew and capacitance buffers
--------------------------------

At release 1.0's global route the router's electrical repair found 774
long wires and 1,874 nets "into or over blocks that need sharper edges",
and added 1,866 buffers. The SRAM model reads slews at 20 and 80% where
the cells read them at 10 and 90%, and of the 1,846 such buffers of
release 1.2, 36% stand within 5 um of an SRAM against 16% of all cells.
Run D2 repeated the stage with the router's coupling estimate off, and the
same 1,874 nets came up (1,676 buffers), so the cause is the nets into and
over the SRAMs, not crosstalk. The SRAM pairs stand in the north strip with
their pins facing the release logic between them (specification,
section 10), and the strip's height is fixed by the outline, so this cause
stands.

2.4 Ports, fanout and the clock tree
------------------------------------

Each port has a buffer of its own (807). The sign-off's check of port
buffers fails any input that meets logic directly (run r13), so these stay.
Fanout and wire-length buffers (433) come from electrical repair on nets
over the fanout limit of 24 and on long wires; they grow a little once the
placer no longer buffers ahead of them (D1: 595). The clock tree (531 cells, 5.14 mW) has
196 leaf buffers, 177 of them BUFx12f at 1.05 pJ a transition, where a
BUFx6f takes 0.53 pJ and half the input load; a leaf drives 20 to 36
registers within a few microns, and the registers' clock-pin energy is
flat from 10 to 80 ps of slew. The 90 delay buffers of the branch balance
draw 0.15 mW.

3. Fixes
========

Each fix is a setting of ``flow/totana_pa_2_0.mk``, which the released tops
leave off, so release 1.0 rebuilds through the same scripts bit for bit.

============================== ===========================================
Setting                        Change
============================== ===========================================
``PLACEMENT_REPAIR=0``         global placement undoes its own buffering and
                               sizing passes; the place stage's repairs
                               buffer for limits and timing only (D1)
``HOLD_REPAIR``                hold repair at the tree and at global route
                               mends the ends that miss the margin and pads
                               no others (D3); the hook stands in tools/
hold margin 8 ps               the top and flat timing must keep 4 ps at FF,
                               and padding no longer adds slack beyond the
                               margin
``CLOCK_BUFFERS``              the tree builder takes BUFx4, BUFx6f and
                               BUFx8, not BUFx12f
``SPARE_CELLS=2``              spare groups after the chains are stitched
============================== ===========================================

The lane-input hold (cause 3 of section 2.2), the SRAM nets of section 2.3
and the port buffers stand, for the reasons given there. The link input
registers' late leaf (cause 2 of section 2.2) is left to the hold repair
in this estimate: scheduling those registers ahead of the branch would
take delay buffers off the link branches, and with them core skew and the
lane-to-deskew setup margin, which the next attempt would have to show.

4. Estimate and goals
=====================

The estimate starts from run D1's placed cells (24,290), adds release
1.2's 523 further synthesized cells, and then the stages behind placement.
Power is estimated per class from release 1.2's power per cell of that
class.

================================ ========= ========= ========= =========
Cells                            1.2       Estimate  1.2 mW    Estimate
================================ ========= ========= ========= =========
placement and setup buffers          5,463       360     1.942     0.13
hold buffers                         2,444     1,100     0.418     0.19
slew and capacitance buffers         1,846     3,000     0.260     0.51
port buffers                           807       810     0.380     0.38
fanout and wire-length buffers         462       600     0.065     0.08
clock tree                             531       560     5.137     4.60
registers, gates and logic          27,904    21,850    10.261    11.31
placed cells, spare cells aside     33,457    28,280    17.462    15.20
================================ ========= ========= ========= =========

Release 1.2's patch cells become synthesized logic in release 2.0, so the
last class row holds them on both sides. The spare cells come on top
(section 5). The cell area is estimated at 4,290 um2 against 4,618 um2:
run D1's 3,802 um2 at placement, release 1.2's 109 um2 of patch logic, and
about 330 um2 of clock tree, hold and slew buffers behind placement.

The goals of ``signoff/totana_pa_2_0.toml`` follow from this estimate with
margin and from the aims of the release.

==================================== ============ ===========================
Figure                               Goal         Basis
==================================== ============ ===========================
``placed_cells``                     29,542       33,457 less 4,500, plus the
                                                  585 spare cells
``cell_area_um2``                    4,450        estimate 4,290
``power_mw - macro_power_mw``        15.71        release 1.2's 17.46 mW less
                                                  10%; estimate 15.20
==================================== ============ ===========================

The power goal rests mostly on the buffers that leave (1.8 mW). The clock
tree's share (0.5 mW) is the least certain part: without it the estimate
is 15.7 mW, at the goal.

5. Spare cells
==============

Thirteen spare groups go in after the chains are stitched: one beside each
link's power-mode controller and one beside its deskew, one beside the
register block, and four along the north strip. With two base groups each,
a group holds 10 scan flops, 28 gates (NAND2, NOR2, XOR2, XNOR2, inverters,
AO22 as a multiplexer, AO21, AOI21, AOI22, OAI21) and 7 tie cells, 585
cells in all (130 flops, 364 gates, 91 ties). A link's two groups then hold
20 flops and 56 gates, enough for a 16-bit counter with its compare and
control. They count in ``placed_cells`` and are named ``spare_*``, so every
table of this record gives them apart.

6. Layout attempts
==================

Each attempt is a whole layout of release 2.0 from synthesis to GDS in a
development build folder, about five minutes; the settings carry over from
one attempt to the next unless the row says otherwise. Cells are the top's
own, spare cells aside, by ``scripts/cell_classes.py``. Setup is the flow's
final report at SS. Hold at FF is the flow's final report for attempts a
and b, and from attempt c on a one-corner timing run on the extracted
routes, which reads as the sign-off does (attempt c: -0.4 ps there, -1.4 ps
in the sign-off run, +5.1 ps in the flow's report). Power is the top's own
cells at the workload, from the sign-off command's power check.

======= ============================================= ======== ========= ========= ==========
Attempt Change                                        Cells    Setup ps  Hold ps   Power mW
======= ============================================= ======== ========= ========= ==========
a       settings of section 3                         31,583   +40.6     +4.5
b       setup repair behind the tree on failing        31,631   +22.1     +6.7
        paths alone; hold margin 10 ps
c       noise cures off                               26,409   +40.2     -0.4      15.67
d       port reference on estimated wires; 25 ps at   26,393   +74.9     +2.1
        the lanes' core and transmit clock pins
e       hold repair on the routed database, hook      26,400   +31.5     +3.1
f       one delay buffer on each end under the        26,502   +73.8     +10.0
        margin on the extracted routes
g       power recovery at global route (dropped)      26,478   +73.0     +10.0     15.74
h       placement setup repair without buffering      26,379   +64.6     +10.0     15.72
        (``-skip_buffering``; it still buffered)
i       placement setup repair by sizing, pin and     26,002   +35.7     +10.2     15.59
        Vt swaps (``-sequence``); recovery dropped
======= ============================================= ======== ========= ========= ==========

Attempt a showed the next two causes. Behind the clock tree, setup repair
found six failing ends and added 3,378 buffers to paths that met, for the
slack that it keeps in hand; with the repair held to the failing paths
(b) those buffers went, but electrical repair at global route then cured
4,732 nets "into or over blocks" with 5,023 buffers. These are the router's
noise cures against switching neighbours (D2 had ruled out the coupling
estimate), which no check of the sign-off asks for; with them off (c) that
stage added 26 buffers. Attempt c's sign-off run passed every check up to
the planted faults but hold, where two lane scan inputs missed by 1.4 ps.
Two causes lay behind that. The flow's stages read the constraints before
any wires, so the register that port budgets count from was picked on bare
clock arrivals and stood up to 13 ps from the one that sign-off picks on
extracted wires (d fixes the pick on estimated wires, and the routed stage
on extracted ones). And flat timing reads the lanes' scan inputs up to
12 ps worse than the lanes' timing views (measure-flat: -12.0 ps), which
the 25 ps at the lanes' clock pins covers. The router's hold repair on the
routed database worked on placement estimates and left ends at 3 ps (e);
one delay buffer ahead of each end under the margin on the extracted routes
(f) left none under 10 ps. At placement, setup repair took the worst slack
from -383 ps to +51 ps by sizing alone and then added 596 to 647 buffers for
2 ps more (c to h); restricted to sizing and swaps (i) it reached +47 ps
with none. Power recovery at global route (g) gave nothing at the
workload and was dropped.

Attempt i is the layout of release 2.0 that the release run rebuilds from
the committed flow.
