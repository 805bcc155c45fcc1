===========================
Totana-PA integration notes
===========================

1. Block
========

Totana-PA is delivered as one hard block, ``totana_pa``, 517.752 um wide and
112.320 um tall (run r19). It contains eight placements of the hardened lane
partition ``pa_lane``, 48.816 x 79.380 um, and eight deskew SRAMs. The PHY
lanes connect on the south edge, each lane's PHY pins at its own lane
partition in PHY lane order 0 to 7. The link interfaces, the register port,
the core clock, ``clk_reg_out``, ``rst_core_n``, ``rst_reg_n`` and the test
ports leave from the north edge, each link's pins above its own link. Every
signal pin is on M5. The block routes signals up to M7, and its supply mesh
is on M8 and M9. The lane partitions route up to M5.

The *Core clock trunk plan* gives the trunk and its gate arrivals, and *Lane
partition pin order* gives every lane pin for the upright and the mirrored
placements. Both are generated from the routed layouts. The ports and the
registers are specified in the *Totana-PA interface specification*.

Each figure below names the run that measured it. Release 1.0 is the
release run r22 (commit ``8e41e20``), whose layouts and hand-off views are
bit-identical to those of run r20, so the figures of r20 hold for it.

Release 1.1 adds a lane-order setting for each link (``LINK_CTRL.lane_swap``,
interface specification section 3.7), for a package or board that crosses a
link's two lanes. It changes only the top's logic, as an ECO on release
1.0's routed layout: the outline, every pin and its order, the lane
placements, the power grid and the place of every release 1.0 cell stay as
they are, so a chip floorplan for release 1.0 takes release 1.1 unchanged.
Its views are built beside release 1.0's (``make eco-handoff``, in
``build/handoff/totana_pa_eco``), and its trunk plan is *Core clock trunk
plan, release 1.1*. Section 9 gives its figures.

2. PHY PLL keep-out
===================

The PHY PLL and its bias sit in a 45 x 60 um keep-out on the south edge
between lanes 1 and 2, from x = 122.696 um to 167.696 um and from the die
edge to y = 60.000 um. The block holds a placement blockage and routing
blockages on M1 to M7 over it, so it contains no cell and no wire below M8.
The top's M8 and M9 supply straps cross it. The channels on either side are
8.00 um and 8.13 um wide (run r19).

3. Power
========

3.1 Bumps
---------

The block is fed from micro-bumps on a 43.2 x 40 um array, VDD and VSS
alternating in a checkerboard. Each bump lands on an M9 strap of its own
rail, and its 16 um pad feeds the strap along its length. The bump centres
follow the M9 straps of the top's grid and move with them. The list that the
IR analysis uses is the top's sign-off configuration (``power.sources``), and
the chip's bumps must land on those points. The lane partitions are fed over
their M5 supply straps, which the top's M6 straps cross every 5.4 um.

3.2 IR drop
-----------

The specification's static IR drop limit of 3% per rail is shared out between
the levels, because their drops add at a lane's cells: 1.0% inside a lane
partition and 2.0% in the top's grid. The following table gives each level's
share and the drops of run r20, with the bumps of section 3.1
as ideal sources and the SRAMs at the 4.7 mW of their typical-only model, so
the SRAM figures are estimates.

=============================== ====== ============== ==============
Drop                            Share  VDD            VSS
=============================== ====== ============== ==============
Lane partition, own grid        1.0%   0.21%          0.19%
Top grid, worst instance        2.0%   1.33%          1.18%
Top grid, at a lane's pins      none   0.81% (lane 6) 0.92% (lane 7)
Both, at a lane's cells         3.0%   1.02%          1.12%
=============================== ====== ============== ==============

The lanes enter the top's analysis as one load each, so the last row adds the
top's drop at the worst lane's pins to the lane's own worst drop. The chip's
own drop up to the bumps is not part of these figures. Within the 3% per rail
it may reach 1.67% on VDD and 1.82% on VSS, taken at the block's worst
points. The split of the top's drop by metal and via level is in run r17.

4. Clocks
=========

4.1 Entries
-----------

The following table gives each clock pin of the block, all on M5.

=============== ========= ====== ============================================== ==========
Clock           Direction Edge   x (um)                                         Period ns
=============== ========= ====== ============================================== ==========
``clk_core``    in        north  258.876                                        0.88889
``clk_reg_out`` out       north  273.996                                        1.77778
``clk_tx``      in        south  118.716, between lane 1 and the keep-out       1.71515
``clk_rx0..7``  in        south  33.948, 89.820, 200.700, 256.572, 314.316,     1.71515
                                 370.188, 427.932, 483.804
=============== ========= ====== ============================================== ==========

4.2 Latency
-----------

The port budgets count from the mean clock arrival at the registers. The
registers that meet the ports are the top's own core-clock registers for the
link interfaces and the lanes' registers for the PHY ports, so the chip must
budget their mean as the clock's latency to the block's pin and clock its side
of the interface that much after the pin. The following table gives the arrival of the rising
edge from each pin, in ps, from the hand-off netlists and parasitics of both
levels timed flat with the 5% derates (run r20). At SS the earliest arrival is
early and the latest late, and the mean is taken midway between the two of
each register. The transition is that of the constraints' driving cell
(BUFx8_ASAP7_75t_R) at the pin, and the chip must deliver an edge at least as
fast.

=================== ========= ============= =========== ======= ========= =========== =======
Clock               Registers Transition SS SS earliest SS mean SS latest FF earliest FF mean
=================== ========= ============= =========== ======= ========= =========== =======
``clk_core``, top   4,979     15.4          107.6       357.3   400.8     68.4        212.6
``clk_core``, all   16,059    15.4          107.6       381.8   435.2     68.4        226.1
``clk_tx``          1,574     39.8          304.4       359.9   394.4     183.9       219.0
``clk_rxN``, each   1,691     15.0          128.4       143.5   158.0     79.4        89.3
=================== ========= ============= =========== ======= ========= =========== =======

The earliest core-clock registers are the gate enable registers, which stand
at the trunk taps by design. The thirteen gate inputs of the trunk arrive
within 8.0 ps of each other at SS and 6.2 ps at FF (r20), against the
specification's 30 ps. Core skew over top and lanes together is 64.3 ps, the
skew of ``clk_tx`` 48.6 ps and that of each ``clk_rxN`` 5.6 ps (r20).

4.3 Core clock
--------------

``clk_core`` (1.125 GHz) comes from the chip PLL. The link interfaces keep
445 ps outside the block on each side, counted from a mean arrival of 357.3 ps
at SS and 212.6 ps at FF. The core clock enters at the midpoint of the
outermost regional gates, and the block's own insertion delay to its latest
register is 435.2 ps at SS, against the specification's 600 ps.

4.4 Register clock
------------------

The register port is timed against ``clk_reg_out``, the register clock
forwarded from a leaf of its own tree. It is ``clk_core`` divided by two on
the block, 562.5 MHz with a 25% duty cycle: it rises on every other rising
edge of ``clk_core`` and is high for one core phase. The rising
edge reaches the pin 422.9 ps (late) and 363.7 ps (early) after the
``clk_core`` pin at SS, and 247.1 ps and 214.5 ps at FF (r20). The register
port keeps 960 ps outside the block on each side, counted from the rising
edge at the ``clk_reg_out`` pin, so the chip's register master must launch
and capture on that edge and bring its own clock latency to the pin into its
budget.

The Liberty view of the top carries ``clk_reg_out`` as a combinational arc
from ``clk_core``, without the division. A chip timed with the view must
define ``clk_reg_out`` as a clock generated on the block's pin from the
``clk_core`` source with edges 1, 2 and 5, as the hand-off check of r19 does.
While both ``rst_core_n`` and ``rst_reg_n`` are asserted, ``clk_reg_out`` runs
at the core rate.

4.5 PHY clocks
--------------

The PHY supplies ``clk_tx`` from its PLL to all eight lanes and one recovered
clock ``clk_rxN`` to each lane. Both are asynchronous to ``clk_core`` and to
each other. The PHY ports keep 600 ps outside the block, counted from the
mean arrival of their own clock at the lane registers: 359.9 ps for
``clk_tx`` and 143.5 ps for each ``clk_rxN`` at SS. The PHY must launch
``phy_rxN_data`` and capture ``phy_txN_data`` with these latencies in its
budget.

5. Resets
=========

Each clock domain has its own active-low reset port. A reset is asserted
asynchronously, may be asserted while its clock is stopped, and is released
through a two-stage synchronizer on the second rising edge of its clock after
the port goes high, so the clock must run at the release. The chip may release
the resets in any order. The following table gives the release of each port.

================ ==================== ====================================================
Port             Released on          After the release
================ ==================== ====================================================
``rst_core_n``   ``clk_core``         every enabled link starts a new burst and
                                      realigns; core registers answer SLVERR for 8
                                      more register clock cycles
``rst_reg_n``    ``clk_reg``          configuration registers at their reset values, so
                                      every link stays disabled until it is enabled
``rst_tx_n``     ``clk_tx``           ``linkK_tx_ready`` rises once both sides of the
                                      transmit buffers are out of reset, and every
                                      enabled link starts a new burst
``rst_rxN_n``    ``clk_rxN``          lane N searches for code-group lock, and its link
                                      realigns at the next marker on both lanes
================ ==================== ====================================================

The register clock divider is reset only while both ``rst_core_n`` and
``rst_reg_n`` are asserted, so ``clk_reg_out`` keeps its period during a
reset of either alone, and divides again from the second core clock edge after
either is released. The interface specification, section 1.2, gives what a
reset of each domain alone does at the ports. In the first cycle after a
reset ends every port follows its normal rules.

At power-up every reset must be asserted. Datapath registers reset
synchronously, so each clock must run while its reset is asserted. The
elastic buffer pointers and the status flops reset asynchronously and clear
without a clock. A chip simulation must give each reset port a falling edge
before the first clock edge, because a port that starts low has no edge and
the simulated flops act on the edge (r14).

6. Test
=======

The block has 31 scan chains on ``scan_in[30:0]`` and ``scan_out[30:0]``.
Chain 3N + c belongs to lane N (c = 0 core, 1 transmit, 2 receive), chains 24
to 27 to the link engines, 28 to the free-running core logic, 29 to the
transmit clock and 30 to the register clock. Chains never cross a clock
domain, so no lockup latch is needed. Their 28,598 cells shifted intact in
the simulation of r16.

The following table gives the test inputs in each mode.

========= =========== ========= ================================ ==============
Mode      test_mode   scan_en   Reset ports                      Clock ports
========= =========== ========= ================================ ==============
func      0           0         free                             as section 4
shift     1           1         held at 1 by the tester          all 100 MHz
========= =========== ========= ================================ ==============

``test_mode`` opens every clock gate, lets the register clock follow the core
clock and takes every reset straight from its port. In shift mode every port
keeps 3,000 ps outside, 30% of the shift period, against the clock of its
chain. A capture cycle with ``test_mode`` high and ``scan_en`` low is covered
by neither mode's constraints.

7. Memories
===========

The eight deskew buffers are the kit's ``fakeregfile_32x46`` behind the
wrapper ``ram_2p_32x46``. Its Liberty view is typical only, so every figure
that rests on it is an estimate: timing through the SRAMs carries a 10%
derate at every corner, the specification's 1.51 mW for each SRAM comes from
its typical clock energy, and the IR analysis of the top counted 4.73 to
4.75 mW for each SRAM (r20). A production memory with its own corners
replaces it behind the wrapper without a change elsewhere, and the SRAM
figures must then be measured again.

8. Hand-off views
=================

``make handoff`` builds both levels from the final databases and writes every
view under ``$(BUILD)/handoff/`` (``build/handoff/`` by default), one folder
for each level. The following table gives the views of a level ``L``
(``pa_lane`` or ``totana_pa``).

============================== ============================ =============================== ====================
View                           Path under ``handoff/``      Corner or mode                  Target
============================== ============================ =============================== ====================
GDS, lane merged into the top  ``L/L.gds``                  none                            ``make handoff``
Abstract                       ``L/L.lef``                  none                            ``make handoff``
Timing view                    ``L/L_ss.lib``               SS, 0.63 V, 100 C, func         ``make handoff``
Timing view                    ``L/L_tt.lib``               TT, 0.70 V, 25 C, func          ``make handoff``
Timing view                    ``L/L_ff.lib``               FF, 0.77 V, 0 C, func           ``make handoff``
Netlist for timing             ``L/L.v``                    no fill, tap or decap cells     ``make handoff``
Netlist for layout             ``L/L_physical.v``           every cell, supply pins joined  ``make handoff``
Parasitics                     ``L/L.spef``                 SS, TT and FF                   ``make handoff``
Constraints                    ``L/L_func.sdc``             func                            ``make handoff``
Constraints                    ``L/L_shift.sdc``            shift                           ``make handoff``
Crossings                      ``L/L_crossings.sdc``        read by both modes              ``make handoff``
Core clock trunk plan          ``totana_pa/trunk_plan.rst`` SS late, FF early               ``make handoff``
Lane partition pin order       ``pa_lane/lane_pins.rst``    none                            ``make handoff``
Readback of the views          ``check/L/``                 func and shift, SS, TT and FF   ``make handoff-check``
============================== ============================ =============================== ====================

``make handoff-docs`` copies the trunk plan and the lane pin order into the
documents. The following notes apply to the views.

* Each timing view is written in a session of its own corner, from the
  functional constraints without their driving cells, so that no arc counts
  a port's driver. The views model the functional mode only, and
  ``test_mode`` and ``scan_en`` have no arcs in them.
* ASAP7 has one set of extraction rules, so one extraction serves all three
  corners, as it does at sign-off, which extracts afresh with the same rules.
* The mode files source the crossings file by its bare name, so they are read
  from their own folder. They also source the sign-off command's SDC helper
  (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which gives each port
  budget its reference: the clock alone before a clock tree exists, and the
  register nearest the mean arrival as ``-reference_pin`` once
  ``clock_tree_built`` is set. A flow without the helper must provide that
  procedure.
* The top's constraints name pins inside the block (the divider gate's
  output for ``clk_reg``) and the SRAM's library cell, so they are read with
  the netlist, not with the timing view.
* ``make handoff-check`` reads each level's netlist, constraints and
  parasitics in a fresh timing session, and its LEF and timing views as one
  cell in a wrapper with the clocks of the functional constraints. It
  requires that every object of the constraints matches, that every loaded
  net is annotated, and that the views' pins, clock pins and arcs agree with
  the netlist's ports. Run r19 records it.
* That readback also lists, without judging them, three kinds of items that
  a stock timer reports as unconstrained and that the sign-off command does
  not count as misses: in shift mode, the lane's 24 ``cfg_*`` inputs, which
  the crossings file bounds with a maximum delay while the shift mode gives
  them no input delay; in the top's functional mode, ``clk_reg_out`` and the
  lanes' reset pins, which the lanes' views carry without a check; and in
  the top's shift mode, 7,461 endpoints behind clock gates whose test enable
  is held at 1, through which this timer passes no clock edge (the sign-off
  command times them). A chip flow that fails on unconstrained endpoints
  must allow for these.

9. Release 1.1
==============

Release 1.1 has release 1.0's outline, pins, pin order, lane placements,
power grid and release 1.0 cells in their places, so the sections above hold
for it. What differs is the top's logic (interface specification, section
3.7) and the following figures, measured on the patched layout in run r25.

=================================== ===================== =====================
Figure                              Release 1.1           Release 1.0
=================================== ===================== =====================
Top cells, own                      33,135                32,798
Core-clock registers of the top     4,991                 4,979
Mean register clock arrival, SS     358.6 ps              357.3 ps
Latest register clock arrival, SS   403.6 ps              400.8 ps
Gate input spread, SS and FF        7.9 ps, 6.1 ps        8.0 ps, 6.2 ps
Top grid IR drop, VDD and VSS       1.31%, 1.17%          1.33%, 1.18%
Top grid at a lane's pins           0.81%, 0.92%          0.81%, 0.92%
Setup and hold slack, top           +26.7 ps, +6.9 ps     +29.7 ps, +6.9 ps
=================================== ===================== =====================

The arrivals and the gate input spread are those of each release's trunk
plan (for release 1.1, Core clock trunk plan, release 1.1, sections 1 and 2);
the drop at a lane's pins is the worst voltage at a lane instance's pins in
the sign-off IR run.

The port budgets and constraints are those of release 1.0: the ECO changed
no constraint file. The new registers sit on the nearest clock leaf of their
region and join the mean arrival that the core-clock port budgets count from,
and the sign-off command's port checks pass with them. Release 1.1's views
are built and read back as release 1.0's are (``make eco-handoff
eco-handoff-check``).

10. Release 1.2
===============

Release 1.2 keeps release 1.1's outline, pins, pin order, lane placements,
power grid and cells in their places, so the sections above hold for it.
What differs is each link's deskew (interface specification, section
3.6.1) and the following figures, measured on the patched layout in run
r28.

=================================== ===================== =====================
Figure                              Release 1.2           Release 1.1
=================================== ===================== =====================
Top cells, own                      33,457                33,135
Core-clock registers of the top     5,067                 4,991
Mean register clock arrival, SS     359.2 ps              358.6 ps
Latest register clock arrival, SS   404.5 ps              403.6 ps
Gate input spread, SS and FF        7.9 ps, 6.3 ps        7.9 ps, 6.1 ps
Top grid IR drop, VDD and VSS       1.31%, 1.18%          1.31%, 1.17%
Top grid at a lane's pins           0.81%, 0.92%          0.81%, 0.92%
Setup and hold slack, top           +25.5 ps, +6.9 ps     +26.7 ps, +6.9 ps
=================================== ===================== =====================

The arrivals and the gate input spread are those of each release's trunk
plan (for release 1.2, Core clock trunk plan, release 1.2, sections 1 and
2). The constraints are those of release 1.0, and the 76 new registers sit
on clock leaves of their link's regional gate. Release 1.2's views are built
and read back as release 1.0's are (``make eco12-handoff
eco12-handoff-check``).

11. Errata
==========

The following table lists the known functional misses of the released
designs, with the case that shows each and the release that fixes it.

==== ================ ===================================================== ==========
ID   Releases         Case                                                  Fixed in
==== ================ ===================================================== ==========
E1   1.0, 1.1         A burst that falls on one lane alone in mid-burst     1.2
                      (a cut wire). The other lane stops at its next
                      marker until its receive buffer overflows. If the
                      wire comes back first, the cut lane's first marker,
                      one alignment sequence later, pairs with the held
                      one, and words that were never sent are delivered
                      until the link next realigns. Interface
                      specification, section 3.6.1; design review,
                      finding L5. Shown by the ``lane_cut`` run of release
                      1.1's bench (``make eco-lane-cut``, which fails).
E2   1.0 to 3.3       A PWR_REQ or PWR_CNF frame lost on the line, for      open
                      example to a cut of one lane, or dropped by a link
                      that is not aligned, as after a ``realign`` command.
                      The power-mode controller has no timeout, so the
                      change does not end, even after the line is back: the
                      requester waits for PWR_CNF, and a responder that has
                      sent it waits with its burst ended. Interface
                      specification, section 3.6.1; design review, finding
                      B7.
E3   1.0 to 2.0       A burst that ends directly after a data word, as a    3.0
                      disable with words queued can end it, loses its last
                      link word at the receiver: the word that a receive
                      lane is still taking in when its burst falls does not
                      reach its buffer. Interface specification, section
                      3.5; design review, findings B9 and F5.
E4   3.0              Four misses at burst boundaries. The last link word   3.1
                      of a burst is lost when the next burst locks a lane
                      while its pair is in the deskew's read register.
                      Bits on the line after a burst can be delivered as a
                      word and set ``code_error`` or ``disparity_error``,
                      since the lane drops its last word only on a code
                      error. A short burst that the late lane misses
                      pairs with the next burst. A burst end at a skew of
                      more than about 40 words with the next burst a few
                      words later can set ``realign``. Interface
                      specification, sections 3.5, 3.6 and 3.6.1; shown by
                      the bench's ``boundaries`` run on release 3.0's
                      sources.
E5   3.1              A short burst at a new skew on a fault-free line      3.2
                      pairs its words on one lane with the next burst's
                      words on the other. Release 3.1 read past a held
                      first word when the other lane's first word came at
                      the skew of the last alignment on first words, and a
                      short burst whose skew is later by about its own
                      length, the gap and the sync pattern meets that test.
                      Release 3.2 removes the rule, so a short burst that
                      one lane misses can again pair with the next burst
                      within the hold time. Interface specification,
                      section 3.6; design review, finding F23. Covered by
                      the bench's ``burst_skew_change`` test in its
                      ``boundaries`` run.
E6   3.0, 3.1         A short cut of the late lane at a large skew, when    3.2
                      the early lane's receive buffer overflows as the link
                      ends its alignment, leaves the link unaligned, and
                      ``marker_error`` and ``realign`` are set once a
                      marker interval until the far end's next burst. The
                      overflow's flush moved the cut lane's read past its
                      new first word, and the lane stopped reading past old
                      words only on reading that word. Interface
                      specification, section 3.6.1; design review, finding
                      F24. Covered by the bench's ``cut_late_skew`` test in
                      its ``boundaries`` run.
E7   3.0 to 3.2       After a loss of lock, a receive reset or a cut of one 3.3
                      lane of an aligned link, the link pairs lane words of
                      two bursts, or aligns later than marker j + 2 and
                      drops the words in between, with no event for the
                      wrong words. The read-past after the fault covered
                      the returning lane's marker j, or the credits of a
                      lane in reset; a returning lane's first word paired
                      with the other lane's first word of the next burst;
                      and a running lane's marker of the ending burst
                      paired with a cut lane's first word of the next
                      burst. Interface specification, sections 3.6 and
                      3.6.1; design review, findings F25 to F27. Covered by
                      the bench's ``returns`` run.
==== ================ ===================================================== ==========

A link whose far end and wiring keep both lanes' bursts together never meets
E1, E6 or E7. No workaround in software was verified for E1 to E7.

12. Release 2.0
===============

Release 2.0 has release 1.2's function, outline, ports, pin shapes, pin
order, keep-out, lane places and SRAM places, so it replaces release 1.2
without a change of the chip's floorplan, and the sections above hold for
it. Its cells are placed and routed anew with fewer buffers (specification,
section 15), and it carries 585 spare cells in 13 groups for metal-only
changes (specification, section 15.4). Errata E2 and E3 stand in release
2.0, since its function is release 1.2's. The following table gives the
figures that differ, from the release run r30.

=================================== ===================== =====================
Figure                              Release 2.0           Release 1.2
=================================== ===================== =====================
Top cells, own, spare cells aside   26,002                33,457
Spare cells                         585                   none
Top cell power at the workload      15.59 mW              17.46 mW
Core-clock registers of the top     5,067                 5,067
Mean register clock arrival, SS     371.0 ps              359.2 ps
Latest register clock arrival, SS   419.8 ps              404.5 ps
Gate input spread, SS and FF        8.3 ps, 6.8 ps        7.9 ps, 6.3 ps
Top grid IR drop, VDD and VSS       1.12%, 1.18%          1.31%, 1.18%
Top grid at a lane's pins           0.80%, 0.92%          0.81%, 0.92%
Setup and hold slack, top           +41.1 ps, +9.3 ps     +25.5 ps, +6.9 ps
=================================== ===================== =====================

The arrivals and the gate input spread are those of the trunk plan of
release 2.0 (Core clock trunk plan, release 2.0, sections 1 and 2). The
port budgets count from the mean arrival, which is 12 ps later than release
1.2's at SS, so the chip clocks its link-side registers that much later
than for release 1.2. The constraints are release 1.0's. Release 2.0's
views are built and read back as release 1.0's are (``make rel20-handoff
rel20-handoff-check``).

The router's cures of nets against switching neighbours were left off in
release 2.0, since no check of the sign-off judges crosstalk (run record
r29). Release 1.2 had them, on the nets into the lanes and the SRAMs and the
wires over them, as a side effect of the router's repairs. Crosstalk is
not analysed for either release; a chip flow that checks signal integrity
should include release 2.0's top.

13. Release 3.0
===============

Release 3.0 repairs eleven functional faults of release 2.0 in the lane
partition and the top (specification, section 16) and adds no function.
The design review, section 5, lists them with their failing cases. It
has release 2.0's outline, ports, pin shapes, pin order, keep-out, lane
places and SRAM places, so it replaces release 2.0 without a change of the
chip's floorplan, and the sections above hold for it. Erratum E3 is fixed
in it, and E2 stands.

The lane partition is hardened again from the repaired RTL with release
1.0's outline and pins, so *Lane partition pin order* holds for it. The top
is laid out anew around it with release 2.0's flow, settings and spare
cells. Every hand-off view of both levels is therefore new: the lane's GDS,
abstract, timing views, netlists and parasitics, and the top's, with its
trunk plan. The lane's abstract keeps release 1.0's outline and pins, and
its timing views change with its logic. The top's crossings file no longer
bounds a path from the register clock into the lanes' ``cfg_*`` pins,
since the lanes take their intervals from each link's copy on the core
clock (constraints, section 6.2). The figures of release 3.0 are those of
run record r34, where the link ports' budgets count from the clock arrival
at ``u_link0.u_pacp.rx_user_data[52]``. Release 3.0's views are built and read back as release 2.0's
are.

What differs at the ports is given in the interface specification: the
ports in reset (section 1.2), the end of a transmit burst (section 3.3),
the last word of a received burst and the comma search (section 3.5), the
alignment across bursts (section 3.6), the PACP receiver (section 4.1) and
the time at which a ``LANE_CFG`` write takes effect (section 5.2).

14. Release 3.1
===============

Release 3.1 repairs erratum E4 in the top's deskew and in the lane
partition (specification, section 17) and adds no function. It has release
3.0's outline, ports, pin shapes, pin order, keep-out, lane places and SRAM
places, so it replaces release 3.0 without a change of the chip's
floorplan, and the sections above hold for it. Erratum E2 stands.

The lane partition is hardened again with release 3.0's outline, core and
pins, so *Lane partition pin order* holds for it, and the top is laid out
anew around it with release 3.0's flow, settings and spare cells. Every
hand-off view of both levels is new, and they are built and read back as
release 3.0's are (``make lane31-handoff rel31-handoff``). The figures of
release 3.1 are those of run record r35, and its trunk plan is *Core clock
trunk plan, release 3.1*.

What differs at the ports is given in the interface specification: the
lane's last word of a burst, whatever the line holds after it (section
3.5), the end of alignment and the first words of a burst that one lane
misses (section 3.6), and the age limit at a burst end on both lanes
(section 3.6.1). A short burst that one lane misses can still pair with the
next burst after a change of skew, or when the early lane misses it
(specification, section 17.4).

15. Release 3.2
===============

Release 3.2 repairs errata E5 and E6 in the top's deskew (specification,
section 18) and adds no function. It has release 3.1's outline, ports, pin
shapes, pin order, keep-out, lane places and SRAM places, so it replaces
release 3.1 without a change of the chip's floorplan, and the sections above
hold for it. Erratum E2 stands.

The lane partition is release 3.1's RTL, hardened again with release 3.1's
settings, so *Lane partition pin order* holds for it, and the top is laid
out anew around it with release 3.1's flow, settings and spare cells. The
hand-off views of both levels are built and read back as release 3.1's are
(``make lane32-handoff rel32-handoff``). The figures of release 3.2 are
those of run record r36, and its trunk plan is *Core clock trunk plan,
release 3.2*.

What differs at the ports is given in the interface specification, sections
3.6 and 3.6.1: each burst can come at its own skew, a short burst that one
lane misses can pair with the next burst within the hold time whichever lane
misses it, and a lane that has lost lock ends its read-past when the buffers
are emptied past its new first word, so a short cut of the late lane at a
large skew aligns as every other cut does.

16. Release 3.3
===============

Release 3.3 repairs erratum E7 in the top's deskew (specification, section
19) and adds no function. It has release 3.2's outline, ports, pin shapes,
pin order, keep-out, lane places and SRAM places, so it replaces release 3.2
without a change of the chip's floorplan, and the sections above hold for
it. Erratum E2 stands.

The lane partition is release 3.1's RTL, hardened again with release 3.2's
settings, so *Lane partition pin order* holds for it, and the top is laid
out anew around it with release 3.2's flow, settings and spare cells, and a
setup repair at global routing that keeps 20 ps in hand. The hand-off views
of both levels are built and read back as release 3.2's are (``make
lane33-handoff rel33-handoff``). The figures of release 3.3 are those of run
record r37, and its trunk plan is *Core clock trunk plan, release 3.3*.

What differs at the ports is given in the interface specification, sections
3.6 and 3.6.1: after a loss of lock or a reset of one lane the link aligns
on that lane's first marker since its lock returned, or drops the rest of
the burst, as section 3.6 gives, and markers of two bursts never pair.
