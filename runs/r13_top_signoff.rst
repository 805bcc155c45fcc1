==========================================
r13: Whole sign-off run of the top
==========================================

The routed top (``make lane top``, with the lane of r12) went through a
timing run (``--only slack,clocks,electrical``, 22 minutes) and then a whole
run (``signoff run signoff/totana_pa.toml -j 4 --record``, 82 minutes,
most of it in DRC and the mutants).

1. Timing run
=============

The timing run on the first routed top failed on two clock items and one
port::

    fail port_skew/func/SS/clk_core: 0.2111 ns (at most 0.044444),
         u_lane_gate0.enable_q$_SDFF_PP1_/CLK at 0.1239, mean 0.335
    fail slew/func/TT: 63.064 ps (at most 60),
         u_link0.u_deskew.read_ptr[0][3]$_SDFFE_PP0P_/CLK; 44 of 4857 pins over
    fail port_buffers: 1 ports meet logic with no buffer or pad between: link1_rx_ready

The causes and fixes were these.

* The enable register of lane gate 0 ended scan chain 28, so it was a port
  register, and it stands on a trunk tap a tree earlier than the rest. Chain
  ordering now keeps the fixed enable registers off both ends of a chain.
* Each SRAM read clock pin (25 fF) was hung on a leaf of the register tree
  and slowed that leaf's registers. Each now gets a buffer of its own, a copy
  of the nearest leaf buffer fed from the same net.
* Setup repair at placement had taken out the buffer of ``link1_rx_ready``.
  A scripted change on the routed database (``flow/eco_totana_pa.tcl``) puts
  a buffer back on every input that switches and meets logic directly.

The first whole run then stopped in yosys on the netlist, because the SRAM
clock buffer and its net had the same name, and LVS found the mirrored lanes
misplaced, because the GDS merge read the lane's LEF by a path relative to
the DEF and made an empty stand-in. Both were fixed, and the lane cells in the
top's GDS now hold the same shapes as the lane's own GDS.

2. Whole run
============

The whole run ended::

    PASS  equiv        6 of 6 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 540 s
    PASS  slack        42 of 42 items passed, 1034 s
    PASS  routing      5 of 5 items passed, 1510 s
    PASS  macros       11 of 11 items passed, 1519 s
    PASS  power        12 of 12 items passed, 1986 s
    PASS  clocks       22 of 22 items passed, 2260 s
    FAIL  ir           0 of 2 items passed, 2349 s
            fail drop/VDD: 7.0223 % (at most 2), 49.2 mV at u_link2.u_deskew.g_lane[0].u_ram.u_ram
            fail drop/VSS: 7.0916 % (at most 2), 49.6 mV at u_link2.u_deskew.g_lane[1].u_ram.u_ram
    FAIL  gatesim      0 of 22 items passed, 2490 s
    PASS  drc          3 of 3 items passed, 4152 s
    FAIL  mutants      1 of 2 items passed, 4342 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    FAIL  levels       0 of 1 items passed, 0 s
            fail pa_lane: no run of its own has judged this GDS
    SIGNOFF FAIL totana_pa (not signed off): 24 passed; failed: mutants, gatesim,
            structure, crossings, ir, levels

The crossings check failed only on a pending row under which nothing failed
any more, and structure on the two unread low address bits of each register
port channel. The levels check ran in the first second, while the lane's own
last run was still going, and found no report. Run alone afterwards
(``--only levels``) it read the lane's verdict, FAIL on a stale pending row of
its mutants. Every other miss is listed in the pending file with its figure.

The following table gives the top's figures at sign-off.

============================ ============
Figure                       Value
============================ ============
Setup slack, SS              +16.2 ps
Hold slack, FF               +7.3 ps
Setup slack, FF              +205.0 ps
Power (typical, workload)    54.6 mW
Wire length                  240.5 mm
Cells (final)                41,463
SLVT share                   2.9%
Gate clock input spread      6.5 ps (SS), 5.5 ps (FF)
Latest core register         about 401 ps
Core skew, gates' enable
registers aside              about 57 ps
============================ ============

3. IR drop
==========

The run fed each rail at one 1.6 um square of M9 strap a bump, and the drop
reached 7.0% at the SRAMs, against the top's share of 2.0%. The check's own
script was then run again on the same layout with each bump feeding its strap
over the 16 um of its pad, and with the M5 straps of the top at half their
pitch. The following table gives the worst drop of each case.

================================== ============ ============
Case                               Worst drop   Std cells
================================== ============ ============
One point a bump (the whole run)   7.02%        6.3%
Each bump over its pad             3.79%        3.0%
Pads, M5 straps at 2.7 um          3.70%        2.8%
================================== ============ ============

The bumps now feed their straps over the pad in the configuration. Even
within 10 um of a bump the mean drop is 5.3 mV, so what remains lies in the
lower grid, worst at the SRAMs' M4 supply pins and the dense link logic
between each pair. Denser M5 straps alone gain little. The next grid must
strengthen the SRAMs' own straps and the M6 and M7 straps over the north
strip. The top keeps its grid of this run.

4. Not checked here
===================

The lanes are timed by their views, not flat. The gate-level runs stop on an
RTL assertion (signoff/pending), so no netlist of the top has run a whole
test yet.
