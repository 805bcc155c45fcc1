=====================================
r33: Release 3.0, the release run
=====================================

A clean clone of commit ``03ffb87`` ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` with an empty build folder. It ran from
07:53 to 10:46 UTC on 2026-12-23, 2 h 53 min, with CI running beside it for
its first hour. The run built the lane and the top of release 3.0 to GDS
with the hand-off views and pictures. It then ran the sign-off command on
the lane and on the top, then ``make rel30-places rel30-spares`` and
``make measure-rel30``. Its figures are in ``runs/signoff.csv``.

1. Verdicts
===========

::

  SIGNOFF PASS pa_lane_3_0: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
  ERROR faults       6 of 7 items passed, 2364 s
          error burst_end_disabled_3_0: tests/faults/burst_end_disabled_3_0.patch must say in its first lines that it is a deliberate test bug
  SIGNOFF FAIL totana_pa_3_0 (not signed off): 29 passed; failed: faults; not applicable: lock, antenna, rebuilt, record
  places: PASS, 8 lanes in place, 0 of 8 SRAMs moved, die equal
  spare cells: PASS, 13 groups, every input tied and every output open
  floorplan: FAIL, 1 figures out of range
  flat timing: pass
  sram power: pass, every SRAM at least 1.5 mW
  measure: FAIL in measure-floorplan

The top's six other planted faults were caught. The seventh, release 3.0's
form of the burst-end fault, was refused before it ran because its patch
lacked the header that names it a deliberate test bug. The header was added
afterwards, and the top's sign-off has not been run again. The floorplan
miss is the lane's utilization, 57.4% at the floorplan against the band of
57.5% to 58.5% (specification, section 10). The lane keeps release 1.0's
core so that the chip's floorplan stays as it is. Both misses stand in
``signoff/pending``.

2. Figures
==========

The following table gives release 3.0's figures from this run beside release
2.0's from run r30.

================================ ============ ============
Figure                           Release 2.0  Release 3.0
================================ ============ ============
Top setup slack, func, SS        +41.1 ps     +53.9 ps
Top hold slack, FF               +9.3 ps      +5.9 ps
Lane setup slack, SS             +200.4 ps    +204.2 ps
Lane hold slack, FF              +4.3 ps      +8.6 ps
Flat timing, setup and hold      +35.2, +7.9  +49.2, +5.9 ps
Top placed cells                 26,587       31,035
Top cell area                    4,050.6 um2  4,745.2 um2
Top power at the workload, TT    95.61 mW     97.76 mW
Lane power at the workload, TT   5.28 mW      5.25 mW
Static IR drop, top              1.18%        1.27%
Core insertion delay, skew       453.8, 76.4  468.3, 74.7 ps
Coverage, top lines and branches 98.5, 97.4%  99.3, 98.1%
Mutants caught, top all, control 93.3, 95%    90, 90%
Mutants caught, lane             100, 85%     96.7, 80%
================================ ============ ============

The top's cells grew with the repairs' logic and the interval copies of
specification, section 16.8. Its hold buffers fell from 1,791 to 1,474
(``scripts/cell_classes.py`` on the routed top).

3. Open
=======

The lane's surviving mutants are 15, 94, 99, 102 and 108. The top's CI run on
the same commit lists 13, 15, 29, 92 and 94 among its own. None has a new
test yet. CI on commit ``03ffb87`` passed in 59.9 minutes against its aim of
20, because of the bench's conversion time (run record r32, section 3). No
check judges crosstalk.
