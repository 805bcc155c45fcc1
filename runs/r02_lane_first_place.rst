====================================
r02: First placement of the lane
====================================

The first lane RTL (EB_DEPTH 48, 10,090 cells) went through the whole flow to
detailed placement on a 43.6 x 70.7 um outline at 58% utilization.

Placed timing at SS with scan cells and the constraints' derates and
uncertainty met every clock with ideal clocks:

=============== ==========
Clock           WNS (ps)
=============== ==========
clk_core        +145.1
clk_core_free   +186.1
clk_tx          +535.2
clk_rx          +513.4
=============== ==========

Two faults of the flow showed in this run and were fixed before r07:

* ``scan_en`` reached all 2,296 scan cells from its port with no buffer. The
  port is held by case analysis in the functional mode, so its slew is never
  timed and ``repair_design`` saw nothing to mend. A fanout limit of 24 for
  the repair and its ``-case_ports`` option now build a tree (131 buffers in
  r07, at most 24 loads a net).
* The port buffers came out as ``HB1xp67`` because the router was not given
  the cells that synthesis bars. It now reads the same list.

Vt mix: 99% RVT, 0.7% LVT, no SLVT. The lane has room to spare, and
synthesis prices leakage, so it took the slower cells.
