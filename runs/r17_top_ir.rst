=================================
r17: Static IR drop of the top
=================================

The top's IR check failed at 3.79% on VDD (and 4.27% on VSS) in its last
run on the r13 layout, with each bump feeding its strap over its 16 um pad,
against the top's 2.0% share of the specification's 3% per rail. The worst
points were SRAMs in the north strip.

1. Diagnosis
============

``scripts/ir_split.py`` rebuilds the solver's own resistor network from the
IR check's output (``ir/NET.current.csv`` and the check's generated script)
and the layout's shapes, solves it again and splits the drop from the bump
down to a chosen instance by metal and via level. On the r13 layout it
matched the check within 0.7% at the worst instance of each net
(26.55 mV against 26.45 mV on VDD), and its split adds up to that drop.

The following table gives the split at the worst SRAM (VDD) and the worst
standard cell (VSS), in mV.

========== ============ ============
Level      SRAM, VDD    Cell, VSS
========== ============ ============
M1 to V3   0.04         2.15
M4, V4     2.88         0.16
M5, V5     2.34         1.05
M6         6.93         9.29
V6         1.21         0.31
M7         3.77         6.39
V7, V8     0.34         0.52
M8         4.10         4.40
M9         4.85         0.24
Total      26.45        24.51
========== ============ ============

Two causes stood out. The M8 and M9 mesh, 1.6 um straps every 21.6 um, took a
third of the SRAM's drop and up to two thirds of a cell's on VDD, and its last
M8 strap ended at y = 94.9 um, below every worst point. At the SRAMs, most of
the rest was on M6, because most SRAMs had no M7 strap above them: each
SRAM's 6.8 mA left over nine M5-to-M6 vias and ran sideways on M6 to the
nearest M7 strap. More V7 and V8 cuts would have saved 0.3 mV at most.

2. Fixes
========

Both fixes are in ``flow/pdn_totana_pa.tcl``. No signal is routed above M7,
so the first costs no routing track:

* M8 runs 2.0 um straps (its maximum width) at a 6.0 um pitch, and M9 runs
  4.0 um straps at a 10.8 um pitch. Each M9 pair still lies under its rail's
  bumps, and every point of ``power.sources`` lies on a strap of its own
  rail.
* Each SRAM gets its own grid: M5 straps at a 1.08 um pitch over its M4
  supply pins, M6 straps at 2.16 um and M7 straps at 2.7 um, joined to the M8
  mesh.

Each candidate was judged on ``--only power,ir`` on the routed top. The
following table gives the results.

====================================== ========= ========= ====================================
Grid                                   VDD       VSS       Run
====================================== ========= ========= ====================================
r13 grid, bumps over their pads        3.79%     4.27%     r13 layout
M8 and M9 mesh                         2.22%     2.30%     ``so_ir_A``
Mesh and SRAM straps, lanes at 0 mW    1.21%     1.06%     ``so_ir_B``, before the lane's run
Mesh and SRAM straps                   1.25%     1.10%     ``so_ir_C``, lanes at 5.262 mW each
====================================== ========= ========= ====================================

In the last run the worst VDD point is a cell at (234.2, 95.3) um, 8.76 mV,
with M9 its largest share (3.0 mV); the worst VSS point is the link 2 SRAM
of lane 1, 7.70 mV, with M8 and M9 at 4.0 mV together and the SRAM's own M4
pins at 1.3 mV. The total power of that run is 96.7 mW, the eight SRAMs at
4.7 mW each from their typical-only model, so the figures are estimates.

The new grid passed DRC (``--only drc``, 36 minutes), setup and hold in
both modes at SS and FF (+29.8 ps and +4.9 ps, ``--only slack,clocks,electrical``)
and flat timing (setup +20.7 ps, hold +6.6 ps, ``make measure-flat``).

3. Both levels
==============

The lane's own IR check (whole lane run after the RTL change of T2, fed over
its M5 pins) gave 0.21% on VDD and 0.19% on VSS. In the top's last run the
lanes' supply pins sit at most 5.64 mV (VDD, lane 6) and 6.47 mV (VSS,
lane 7) below the supply, so the worst sum at a lane's cells is 7.1 mV (1.02%)
on VDD and 7.8 mV (1.12%) on VSS, within the 3% per rail.

4. Not checked
==============

The drop was analysed statically only. The lanes enter the top's analysis as
one load each, so the sum above adds the two levels' worst figures rather
than solving them together.
