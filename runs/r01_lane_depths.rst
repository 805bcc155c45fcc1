====================================
r01: Lane size at each buffer depth
====================================

The lane partition was synthesized at five even elastic buffer depths from
copies of the package (``make lane-depths``), with the SS libraries of the
three Vt flavours, all registers kept and no scan cells yet. The plan sizes
the partition at about 20,000 cells.

The following table gives the counts.

========= ======= ==========
EB_DEPTH  Cells   Registers
========= ======= ==========
32         7,831   1,901
40         9,016   2,260
48        10,319   2,596
56        11,504   2,932
64        12,557   3,268
========= ======= ==========

Each step of eight entries adds about 1,180 cells, of which 336 are
registers (23 receive and 18 transmit bits an entry, with their read
multiplexers). The largest accepted depth, 64, comes nearest the plan and
was set. The partition is then 37% under the planned 20,000 cells. No function
was added to make up the difference, so the outline was sized from these
figures (r07).

The synthesis log at 64 reads::

    Note: [FLOW-040] 12557 cells, 3268 of them registers, area 1842.3;
    the clock of 1715 ps is met with 52 ps to spare, at clk_rx

Not checked here: whether each depth's netlist is equal to its RTL. Only the
depth that was set goes through the equivalence check (r03).
