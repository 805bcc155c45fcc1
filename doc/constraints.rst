=====================
Timing constraints
=====================

Totana-PA is timed at two levels. The lane partition ``pa_lane`` is signed off
on its own and then placed eight times in ``totana_pa``, where it is timed by
the views of its layout. Each level has one constraint file for each mode and
one file of clock-domain crossings that both modes read.

The following table lists the files. Paths are given from the repository root,
which is where every tool reads them.

============================ ===========================================
File                         Contents
============================ ===========================================
sdc/pa_lane_func.sdc         lane, functional mode at HS-G4B
sdc/pa_lane_shift.sdc        lane, scan shift
sdc/pa_lane_crossings.sdc    lane crossings, read by both lane modes
sdc/totana_pa_func.sdc       top, functional mode at HS-G4B
sdc/totana_pa_shift.sdc      top, scan shift
sdc/totana_pa_crossings.sdc  top crossings, read by both top modes
============================ ===========================================

All times in the constraints are in picoseconds and all loads in femtofarads.

1. Clocks
=========

1.1 Functional mode
-------------------

The following table gives the clocks of the top level. Setup uncertainty is 3%
of the period, rounded up, and hold uncertainty is 10 ps for every clock.

============ ====================================== =========== ========== =========
Clock        Source                                 Period (ps) Setup (ps) Hold (ps)
============ ====================================== =========== ========== =========
clk_core     port ``clk_core``                      888.89      26.67      10
clk_reg      ``u_clock_divider.u_gate.u_icg/GCLK``  1777.78     53.34      10
clk_reg_out  port ``clk_reg_out``                   1777.78     53.34      10
clk_tx       port ``clk_tx``                        1715.15     51.46      10
clk_rx0..7   ports ``clk_rx0`` to ``clk_rx7``       1715.15     51.46      10
============ ====================================== =========== ========== =========

``clk_reg`` is a generated clock on the output pin of the divider's clock gate
cell, with edges 1, 2 and 5 of ``clk_core``. Its rising edges are rising edges
of the core clock and it is high for 444.44 ps. The clock is defined on the
leaf pin because sign-off reads the layout flat. ``clk_reg_out`` is generated
on its output port from ``clk_reg`` and is the reference of the register port.
The regional gates need no clocks of their own, since the gated clocks
propagate from ``clk_core``.

The lane has the clocks ``clk_core`` (the gated lane clock), ``clk_core_free``
(the free-running trunk), ``clk_tx`` and ``clk_rx``, with the periods and
uncertainties of the table. ``clk_core`` and ``clk_core_free`` come from one
trunk, so they are timed together and the sign-off configuration declares them
related.

1.2 Scan shift
--------------

Every clock port runs at 10,000 ps in shift mode. The register clock is then
generated with a division of one, because ``test_mode`` holds the divider gate
open. Setup uncertainty is 300 ps and hold uncertainty 10 ps.

2. Modes
========

The following table gives the case analysis of each mode. The resets are held
released in shift mode because every asynchronous-reset flop is off the chains.

========= =========== ========= ===========================
Mode      test_mode   scan_en   Reset ports
========= =========== ========= ===========================
func      0           0         free, asynchronous
shift     1           1         1
========= =========== ========= ===========================

3. Port budgets
===============

Every budget counts from the mean clock arrival at the registers of its clock.
The constraints take the reference from ``at_mean_arrival``, which gives the
clock alone before the clock tree is built and adds the register nearest the
mean as ``-reference_pin`` after it. At the top these are the top's own
registers, since the lanes are timed by their views; timed flat, the same
constraints would also count the lanes' registers and move the core-clock
reference about 25 ps later, so the project's flat timing sets its
core-clock budgets from the top's reference (record r21). The register port
is the exception. It is timed against the forwarded clock ``clk_reg_out``,
and its data counts from that port. Every minimum delay is 0 ps.

3.1 Top level
-------------

The following table gives the functional budgets of the top. Each is the time
allowed outside the block, for input and output alike.

=================================== ============ ==========
Ports                               Clock        Outside
=================================== ============ ==========
``linkK_*``                         clk_core     445 ps
``reg_*``                           clk_reg_out  960 ps
``phy_txN_*``                       clk_tx       600 ps
``phy_rxN_*``                       clk_rxN      600 ps
``scan_in``, ``scan_out`` bit C     chain clock  50% of period
=================================== ============ ==========

Chains 3N to 3N+2 are lane N's core, transmit and receive chains, on
``clk_core``, ``clk_tx`` and ``clk_rxN``. Chains 24 to 28 run on ``clk_core``,
chain 29 on ``clk_tx`` and chain 30 on ``clk_reg``. With ``scan_en`` low the
chains carry nothing, so half of the chain clock's period is left outside.

3.2 Lane partition
------------------

The lane's budgets follow from the top's. A PHY pin keeps the top's 600 ps
outside plus 50 ps for the top wiring between the lane and the top's port,
650 ps in all. Every core-clock pin between the lane and its link engine is
registered on both sides, and the period is split with 55% outside the lane.
The following table gives the resulting figures.

============================================== ============== ========= ========
Pins                                           Clock          Outside   Inside
============================================== ============== ========= ========
``phy_tx_*``, ``phy_rx_*``                     clk_tx, clk_rx 650.00 ps 1065.15 ps
``lane_rx_*``, ``lane_tx_data``, ``valid``     clk_core       488.89 ps 400.00 ps
``sts_*``                                      clk_core_free  488.89 ps 400.00 ps
``lane_tx_burst``                              clk_tx         943.33 ps 771.82 ps
``scan_in``, ``scan_out`` bit C                chain clock    50%       50%
============================================== ============== ========= ========

The configuration pins ``cfg_*`` and the reset pins are asynchronous and have
no budget. Section 6 gives their bounds.

3.3 Scan shift
--------------

In shift mode every port keeps 3000 ps outside, 30% of the shift period,
against the clock of its interface or its chain.

4. Drivers and loads
====================

The following table gives the drivers and loads at both levels.

============== ====================== =======
Ports          Driving cell           Load
============== ====================== =======
clock inputs   BUFx8_ASAP7_75t_R      
other inputs   BUFx4_ASAP7_75t_R      
outputs                               10 fF
============== ====================== =======

A data input is driven by a mid-size buffer (BUFx4), as it is when it comes
from the output register of a neighbouring block. Clock inputs get the
strongest cell the specification allows (drive 8), so that the clock edge at
the port is sharp. The 10 fF load is the input of such a buffer (about 0.5 fF)
at the end of about 55 um of wiring at 0.17 fF/um, which covers the run from a
lane's north edge to its link engine and from the top's edge to the next block.
The lane's timing views are written from a copy of the functional constraints
without the driving cells, because a view would otherwise count the port's
driver into every arc.

5. Derates
==========

Every cell and net is derated by 5% both ways (0.95 early, 1.05 late) for
on-chip variation. The deskew SRAM ``fakeregfile_32x46`` has a typical view
only, so its library cell is derated by 10% both ways, and timing figures that
rest on it are estimates.

6. Crossings and exceptions
===========================

Every crossing between unrelated clocks is bounded with ``set_max_delay
-ignore_clock_latency``, and its hold check is cut. No path is cut for setup,
and there is no clock group or multicycle path. The longest bound is one
transmit period, 1715.15 ps, which is the specification's limit.

6.1 Gray pointers
-----------------

The four elastic buffer pointers of a lane are bounded to 888.89 ps, the
shorter of the two periods, in whichever direction they cross. A core-side
pointer steps every 888.89 ps. With a bound of one transmit period, two of its
steps could be on the way at once, and a sample taken between them would decode
a count one word too high. The bound is set on the first stage of each pointer
synchronizer, which takes precedence over the bound of its clock pair.

6.2 Other crossings
-------------------

Every other crossing is bounded to one period of its destination clock. The
following table lists them.

========= ============================= ======================= ========== =======================================================
Level     From                          To                      Bound (ps) Crossing
========= ============================= ======================= ========== =======================================================
pa_lane   clk_rx                        clk_core, clk_core_free 888.89     receive buffer words, write side state, status
pa_lane   clk_tx                        clk_core, clk_core_free 888.89     transmit read side state, burst status
pa_lane   clk_core, clk_core_free       clk_tx                  1715.15    transmit buffer words, core side state
pa_lane   clk_core, clk_core_free       clk_rx                  1715.15    core side state
pa_lane   ``cfg_*`` pins                clk_tx                  1715.15    skip and marker intervals, changed only between bursts
pa_lane   ``rst_core_n``                clk_core_free           888.89     reset synchronizer
pa_lane   ``rst_tx_n``, ``rst_rx_n``    clk_tx, clk_rx          1715.15    reset synchronizers
totana_pa clk_core                      clk_tx                  1715.15    burst request and interval copy of each link
totana_pa ``rst_core_n``, ``rst_reg_n`` clk_core, clk_reg       888.89     reset synchronizers, divider reset
totana_pa ``rst_tx_n``, ``rst_rxN_n``   clk_tx, lanes           1715.15    reset synchronizers here and in the lanes
========= ============================= ======================= ========== =======================================================

A buffer word is written at least one write cycle before the write pointer
moves, and it is read no earlier than two read cycles after the pointer's
first synchronizer stage has taken it. One destination period therefore bounds
the words safely. ``rst_reg_n`` also reaches the divider's reset synchronizer
on the core clock, so it takes the core period.

Each link's copy of the skip and marker intervals stands on the
free-running core clock and drives the ``cfg_*`` pins of both its lanes,
where each bit is synchronized onto ``clk_tx`` alone. The copy changes only
between the link's bursts, 10 core cycles away from its burst request on
either side. That margin holds with the one-period bound of the request and
of the copy (specification, section 6.4), so both lanes of a link read the
same values for a whole burst.

7. Sign-off configuration
=========================

7.1 Flow products
-----------------

The following table lists the files that sign-off reads from the flow. The
lane's views are written from its layout, one corner in each session.

========== ============================ =================================================
Level      Item                         Path
========== ============================ =================================================
pa_lane    synthesized netlist          build/pa_lane/synth.v
pa_lane    routed layout                build/pa_lane/final.def
pa_lane    GDS                          build/pa_lane/final.gds
pa_lane    abstract and timing views    build/pa_lane/views/pa_lane.lef, pa_lane_{ss,tt,ff}.lib
totana_pa  synthesized netlist          build/totana_pa/synth.v
totana_pa  routed layout                build/totana_pa/final.def
totana_pa  GDS                          build/totana_pa/final.gds
========== ============================ =================================================

7.2 Crossing schemes
--------------------

The following table gives the scheme under which each crossing is checked in
the netlist.

========== =============================================== ================
Level      Sources                                         Scheme
========== =============================================== ================
pa_lane    reset ports (functional mode)                   reset
pa_lane    synchronized resets clearing the other side     reset
pa_lane    receive reset clearing the event edge detectors other
pa_lane    Gray pointers                                   synchroniser
pa_lane    buffer side up flags, status levels, toggles    synchroniser
pa_lane    ``cfg_*`` pins                                  synchroniser
pa_lane    elastic buffer words                            qualified
totana_pa  reset ports into the lanes                      other
totana_pa  ``rst_core_n``, ``rst_reg_n``, ``rst_tx_n``     reset
totana_pa  burst request of each link                      synchroniser
totana_pa  interval copy of each link                      static
========== =============================================== ================

A synchronized reset clears the other side's synchronizers only where it
also resets their sources: the core reset those of the core-side up flags
and pointers, the transmit reset those of the transmit read side and the
burst flag, and the receive reset those of the receive write side, the lock
and burst flags and the event toggles. Their inputs hold the reset value at
that moment, so the release changes no flop. The event synchronizers and
their edge detectors clear with the receive reset alone. The core reset
holds only the event pulses low, and the detectors keep following the
toggles through it, since it does not reset the toggles. The core reset
also clears the core-side synchronizers of the lock and burst levels, which
run on its own clock, so that is no crossing of resets.

7.3 Scan
--------

Scan flops are swapped in after the floorplan and the chains are stitched
after placement. The equivalence and gate-level checks hold ``scan_en`` at 0,
and ``scan_in`` and ``scan_out`` are listed as rewired ports.

7.4 Power
---------

Power is taken from the testbench's workload run (``+test=workload``). The top
is fed from micro-bumps on a 43.2 x 40 um array, the usual pitch class of
micro-bumps, with VDD and VSS alternating in a checkerboard. Each bump lands
on an M9 strap of its own rail. The M9 straps run in VSS and VDD pairs every
21.6 um, VSS at x = 5.08 + 21.6 k um and VDD at x = 7.68 + 21.6 k um, and the
bump rows lie at y = 16.16, 56.16 and 96.16 um. That gives 18 bumps for each
rail on the 517.6 x 112.3 um die. The positions follow the M9 straps and must
move with them. The lane is fed over its M5 supply pins, because the top's M6
straps cross every one of them at a 5.4 um pitch.
