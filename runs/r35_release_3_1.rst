==================================================
r35: Release 3.1, repairs at burst boundaries
==================================================

Tests at the ports of release 3.0 against the interface specification found
four faults at burst boundaries, three in the top's deskew and one in the
lane partition (design review, findings F19 to F22; integration notes,
erratum E4). Release 3.1 mends them in both levels. This record gives the
causes, the tests, the development build and the release run.

1. Causes and mends
===================

Release 3.1 is release 3.0's sources with two further patches,
``eco/repairs_3_1_rtl.patch`` and ``eco/repairs_3_1_tb.patch``, applied to a
copy under ``build/rel31/src`` (``make rel31-src``). The following table
gives the mends by unit (design specification, section 17).

=================== ================================================ ========
Unit                Mend                                             Finding
=================== ================================================ ========
``link_deskew``     the idle end of alignment waits while the read   F19
                    data register holds a pair
``lane_rx_align``,  code groups paired into words as the line does;  F20
``lane_rx_decode``  of the last word only words that arrived whole
                    with the burst flag high
``link_deskew``     each lane's first-word age and the skew of the   F21
                    last alignment on first words; a held first word
                    gives way to its lane's newer one at that skew
``link_deskew``     the age limit counts a lane's words only once    F22
                    its read has left its own ended burst
=================== ================================================ ========

**F19.** The idle end of alignment fired as soon as no pair was left in the
two lanes' buffers and in flight. When a lane's lock returned on the next
burst while the last pair was on its way, the pair moved into the read
data register, the counts fell to zero, and the flush of that same cycle
kept it from the destripe register. The last link word of the burst was
lost whenever the next burst followed within a few words.

**F20.** The lane kept lock while the older PHY word of its aligned word
showed the burst, and dropped the last word only when its first code group
held a code error, as an idle line gives. With other bits on the line after
the burst, the word made of those bits went on as a lane word, and its code
groups raised ``disparity_error``. A burst ends after a whole lane word, so
the lane's own pairing of code groups tells which code groups of its last
word belong to the burst.

**F21.** A first word that a lane holds as its marker stays held for 124
cycles after its lock falls, and the other lane's first word released it
whatever burst it belonged to. A short burst that the late lane missed left
the early lane's first word held until the late lane's first word of the
next burst came. The first-word timing alone cannot tell that case from a
burst shorter than the skew on both lanes, so the link keeps the skew of
its last alignment on first words and compares the other lane's first word
with the held lane's newer one.

**F22.** While the other lane is quiet, a lane reads past its words beyond
60. At a normal burst end with lane 2K+1 early by 47 words, lane 2K lost
its lock while lane 2K+1 still held 31 words of the old burst to be paired
and 33 of its new one, and ``realign`` was set.

2. Tests
========

The four tests are written from the specification and form the bench's
seventh run, ``boundaries``. Each was run with the simulator on release
3.0's sources with release 3.1's bench, and on release 3.1's sources. The
six earlier runs passed on both.

==================== ====================================================== ================= =====
Test                 Case                                                   Release 3.0       3.1
==================== ====================================================== ================= =====
``burst_next_word``  32 bursts that end after a data word, next burst 3     fail, 13 errors:  pass
                     to 10 idle words later, skews 0 to 56 words, eight     last word lost,
                     with ``rx_ready`` low for 64 cycles near the end       ``realign``
``burst_line_noise`` 12 bursts on each link with random bits between        fail, 11 errors:  pass
                     bursts, random bit offsets, skews 0 to 40 words        never-sent words,
                                                                            ``disparity_error``
``burst_missed``     bursts of 8 to 40 words that lane 2K+1 misses, skews   fail, 338 errors: pass
                     0, 9, 22 and 40 words, gaps of 2 to 12 words           mismatched words
``burst_end_skew``   eight bursts of 20 to 800 words on each link, lane     fail, 3 errors:   pass
                     2K+1 early by 47 words, M = 280, legal ``rx_ready``    ``realign``
                     low runs
==================== ====================================================== ================= =====

Some lines of the runs on release 3.0's sources:

::

  burst_next_word   ERROR 2530.670 ns: link1 receive port: symbol 014b9 where 0a3db was expected, 2 symbols lost
  burst_line_noise  ERROR 1738.669 ns: link1 receive port: symbol 05647 that was never sent
  burst_line_noise  ERROR 4042.477 ns: read 20c: unexpected events 008
  burst_missed      ERROR 1812.447 ns: link1 receive port: symbol 072ae where 082e7 was expected, 22 symbols lost
  burst_missed      ERROR 1814.224 ns: link1 receive port: symbol 06cac that was never sent, 090e1 expected
  burst_end_skew    ERROR 5730.479 ns: read 20c: unexpected events 001

The new tests also passed with seeds 2 to 6, as did ``burst_short`` and
``burst_last_word``. The seven planted faults of the top's configuration
each still fail the bench with release 3.1's patches. The new run simulates
25.8 us, 7.8% more than the 332.7 us of the six runs before it.

3. Development build
====================

Release 3.1's lane and top were built once in the development build folder
from commit ``3548ac7``'s sources and settings, with 8 threads, before the
release run. The lane's RTL grew by the decoder's pairing registers, and
its utilization at the floorplan came out at 58.1%, within the band. The
flow gave the lane setup +181.4 ps and hold +8.1 ps at FF, and the top
setup +28.0 ps and hold +8.0 ps (release run r34's top: +21.1 and +8.8 ps
at sign-off). The sign-off command's timing group passed on both levels:
lane setup +196.9 ps and hold +8.5 ps. ``make measure-rel31`` then gave
flat timing with setup +27.0 ps (func SS) and hold +8.7 ps (FF) and passed
every measurement but the SRAM power, which reads the sign-off power report
that only a whole sign-off run writes:

::

  mode   corner clocks      setup WNS        TNS   hold WNS        TNS    top setup   top hold
  func   SS     propagated       27.0        0.0       29.0        0.0         27.0       29.0
  func   FF     propagated      196.7        0.0        8.7        0.0        196.7        9.1
  core insertion delay      424.6     600  pass
  core skew                  51.9     100  pass
  lane utilization 58.1% at the floorplan, 58% within 0.5 points  pass

4. First release run
====================

A clean clone of commit ``3548ac7`` ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from 23:00 UTC on 2026-12-23, with CI
and two development sign-off runs beside it for its first hour. The lane's
layout and its timing, layout and equivalence checks passed, and then its
bench group failed:

::

  ERROR bench        0 of 1 items passed, 3662 s
          error run: verilator had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR coverage     1 of 2 items passed, 3666 s
  ERROR gatesim      0 of 2 items passed, 3668 s
  SIGNOFF FAIL pa_lane_3_1 (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir

The power and IR checks read the bench's activity, so they failed with it.
The run was stopped there; its row in the runs table has no figures. The simulator's conversion of release 3.0's
bench took 25 to 40 minutes on one core (run record r32, section 3), and
release 3.1's seventh run and the machine's load took it past the hour.
Release 3.0's scripted far end built every line word in functions that the
simulator copies into each caller, with four calls of the code group
encoder in each copy. Release 3.1's far end queues the code group values
instead, and the line model encodes each word as it leaves, so the encoder
has one caller. Every run of the bench gave the same log as before, line
for line. One conversion of each bench on a partly loaded machine took:

=============================================== =============
Bench                                           Conversion
=============================================== =============
release 3.1, far end as in release 3.0          over 5,100 s, stopped
release 3.1, encoder at the line model          1,850 s
=============================================== =============

The sign-off configurations of release 3.1 set ``patience = 6``, so each
time-out is twice that of the first run. Both conversions ran on one core
each beside the second release run's checks, so their times are not those
of an idle machine.

5. Release run
==============

A clean clone of commit ``2f32c1e`` ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` with an empty build folder, from 00:39
to 03:24 UTC on 2026-12-24, 2 h 45 min, with CI beside it from 00:46 to
01:32. It built the lane and the top of release 3.1 to GDS with the
hand-off views and pictures, ran the sign-off command on the lane and on
the top, then ``make rel31-places rel31-spares`` and ``make measure-rel31``,
and exited with 0. Its figures are in ``runs/signoff.csv``. The layout
came out as in the development build: flat timing gave the same table to
the tenth of a picosecond.

::

  SIGNOFF PASS pa_lane_3_1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
  PASS  faults       7 of 7 items passed, 2283 s
  SIGNOFF PASS totana_pa_3_1: 30 passed; not applicable: lock, antenna, rebuilt, record
  places: PASS, 8 lanes in place, 0 of 8 SRAMs moved, die equal
  spare cells: PASS, 13 groups, every input tied and every output open
  lane utilization 58.1% at the floorplan, 58% within 0.5 points  pass
  flat timing: pass
  reset: unknown control outputs in 0 of 16 checks in reset, 0 of 512 after release
  measure: pass

The bench's seven runs took 35.9 s together on the top and 41.8 s on the
lane, which the sign-off command notes as over its aim of 40 s. The
following table gives the release run's figures beside run r34's.

================================ ============ ============
Figure                           r34          r35
================================ ============ ============
Top setup slack, func, SS        +21.1 ps     +34.7 ps
Top hold slack, FF               +8.8 ps      +9.3 ps
Lane setup slack, SS             +203.3 ps    +196.9 ps
Lane hold slack, FF              +8.6 ps      +8.5 ps
Flat timing, setup and hold      +19.6, +8.4  +27.0, +8.7 ps
Lane utilization, floorplan      57.9%        58.1%
Lane synthesized cells           12,404       12,384
Lane placed cells, cell area     13,191,      13,343,
                                 2,134.6 um2  2,146.5 um2
Top synthesized cells            25,902       27,162
Top placed cells, cell area      30,843,      32,006,
                                 4,751.9 um2  4,860.3 um2
Top power at the workload, TT    98.22 mW     97.97 mW
Lane power at the workload, TT   5.28 mW      5.27 mW
Static IR drop, lane and top     0.22, 1.28%  0.22, 1.25%
Core insertion delay, skew       449.6, 62.6  424.6, 51.9 ps
Trunk gate spread                8.9 ps       9.1 ps
clk_tx skew, each clk_rx skew    47.2, 7.1    16.9, 4.7 ps
Gated core flops                 92.9%        93.0%
SLVT share, lane and top         0.4, 3.4%    0.3, 4.3%
Coverage, top lines and branches 99.3, 98.1%  99.3, 98.0%
Mutants caught, top all, control 90, 90%      90, 90%
Mutants caught, lane             96.7, 80%    96.7, 80%
Planted faults caught, top       7 of 7       7 of 7
================================ ============ ============

The top's synthesis grew by 1,260 cells, about 315 for each link: the two
first-word age counters, the skew register and the two 10-bit comparisons
of each link's deskew. The lane's pairing registers took the place of
release 3.0's last-word drop with fewer cells in all. The top's worst setup
path at SS kept its +15 ps margin by 19.7 ps.

``make lane31-handoff-check rel31-handoff-check``, run afterwards in the
release run's build folder (1 min 14 s), read the views of both levels
back cleanly (``handoff check: pass``).

CI (``.ci/run`` on a clean clone of ``2f32c1e`` with an empty HOME and an
empty environment) passed in 45.5 minutes beside this run. The lane's
surviving mutants are 15, 93, 97, 100 and 105, the top's 13, 15 and 29 of
its 30 mutants and 92 and 94 of its 20 control mutants; none has a new
test.

6. Not run or open
==================

* The missed-burst rule rests on the skew of the last alignment on first
  words. A short burst that the early lane misses, or that one lane misses
  right after a change of skew, can still pair with the next burst. No
  test sends either case (design review, finding F12).
* The bench's seven runs take 41.8 s on the lane against the aim of 40 s,
  and the simulator's conversion of the bench still takes about 30
  minutes.
* Crosstalk is not checked, and erratum E2 stands.
