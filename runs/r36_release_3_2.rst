==================================================
r36: Release 3.2, deskew repairs
==================================================

Tests at the ports of release 3.1 against the interface specification found
two faults of the top's deskew: a fault-free short burst at a new skew
paired with the next burst, and a short cut of the late lane at a large
skew left the link unaligned until the far end's next burst (design review,
findings F23 and F24; integration notes, errata E5 and E6). Release 3.2
mends both in ``link_deskew``. This record gives the causes, the tests, the
development build and the release run.

1. Causes and mends
===================

Release 3.2 is release 3.1's sources with two further patches,
``eco/repairs_3_2_rtl.patch`` and ``eco/repairs_3_2_tb.patch``, applied to a
copy under ``build/rel32/src`` (``make rel32-src``). The lane partition's
RTL is release 3.1's.

**F23.** Release 3.1 kept the skew of the last alignment on first words and
read past a held first word when the other lane's first word came at that
skew after the held lane's newer first word. The skew can change from one
burst to the next. A short burst whose skew is later than the last by about
its own length, the gap and the sync pattern gives the same lane words as a
short burst that one lane missed, so the held first word, the other lane's
true partner, was read past, and the link paired the two bursts with no
event. Release 3.2 removes the rule with its registers, 27 in each link's
deskew: each lane's first-word age counter, the kept skew with its flags
and the two newer-first-word flags. A held first word pairs with the other
lane's first word within its hold time, as in release 3.0, which is also
the documented outcome for a short burst that one lane misses (interface
specification, section 3.6).

**F24.** A lane that has lost lock reads past its words until its read
reaches the first word credited since its lock returned. With the late lane
cut for a few words at 50 to 56 words of skew, the early lane's receive
buffer overflowed as the link ended its alignment, and the overflow's flush
moved the late lane's read to the write side, past its new first word. The
read-past then never ended, the late lane read past every marker, and the
early lane's wait at its marker set ``marker_error`` and ``realign`` once a
marker interval until the far end's next burst. In release 3.2 the read-past
also ends on a discard that moves the read beyond the first word credited
since the lock returned (specification, section 18.3).

2. Tests
========

The two new tests are written from the interface specification and run in
the bench's ``boundaries`` run after its four earlier tests. Each was run
with the simulator on release 3.1's sources with release 3.2's bench, and
on release 3.2's sources.

===================== ==================================================== ================== =====
Test                  Case                                                 Release 3.1        3.2
===================== ==================================================== ================== =====
``burst_skew_change`` 17 fault-free cases: a 120-word burst at 0 to 8      fail, 435 errors:  pass
                      words of skew, a short burst of 8 to 16 words at a   words of two
                      new skew, gaps of 2 to 6 idle words, the next burst  bursts paired
``cut_late_skew``     28 cuts of 2 to 12 words of the late lane at 50 to   fail, 26 errors:   pass
                      56 words of skew, M = 162, and M = 293 with S = 140  no word after the
                                                                           cut
===================== ==================================================== ================== =====

Some lines of the run on release 3.1's sources:

::

  burst_skew_change ERROR 30213.371 ns: link0 receive port: symbol 0b37f where 0d2a5 was expected, 18 symbols lost
  cut_late_skew     ERROR 44672.750 ns: link1, 4-word cut at 50 words of skew: no symbol delivered after the cut at 41494.6 ns
  cut_late_skew     ERROR 44690.278 ns: link2: delivered 0 of 200 symbols in 3000 ns

``burst_missed`` keeps its 16 cases of release 3.1 and is judged with the
documented outcome: where the missing lane's next first word comes more
than 68 words after the held one, the short burst must be dropped with the
bursts around it whole and no event; at 68 words or less the two bursts may
pair, with ``realign`` and ``marker_error``, the burst before must arrive
whole and a further burst must arrive whole with no event. On release 3.2,
11 cases paired (at 19 to 61 words) and five were dropped (at 67 to 101
words). The bench allows the pairing within the hold time and does not
require it, so a design that dropped those short bursts would also pass. The bench's scoreboard takes a window for this in which words that
may be lost can pair across bursts.

``cut_late_skew`` is judged by the bench's cut rules of the interface
specification, section 3.6.1. Where the cut lane locks again just as the
running lane's buffer overflows, the overflow can drop both lanes before
the cut lane's marker meets a data word, so the rules now take
``rx_overflow`` in place of the marker mismatch's ``marker_error`` where an
overflow is allowed. On release 3.2 every cut aligned on marker j + 1 with
``realign`` and ``rx_overflow``, some also with ``marker_error``, at most
540 ns after the cut lane's lock against a bound of 855 ns (M = 162) and
1,545 ns (M = 293). On release 3.1 the failures lie in narrow bands of
where the cut ends against the next alignment sequence: 16 of 252 and 37
of 198 cut positions in two grids, and the test takes 11 cases from these
bands.

The seven runs passed on release 3.2's sources with the simulator. After
the release run ``cut_late_skew`` gained 36 more cuts (section 5). The
``boundaries`` run simulates 47.5 us, against 25.8 us in release 3.1.

3. Development build
====================

Release 3.2's lane and top were built once in the development build folder
from the sources of commit ``f1c6e0c`` without the bench patch, with 8
threads. The lane's DEF, netlist and GDS came out byte for byte as run
r35's release 3.1 lane. The top's sign-off timing group gave setup +28.4
ps and hold +8.1 ps, and flat timing gave setup +28.0 ps (func SS) and hold
+8.3 ps (FF):

::

  mode   corner clocks      setup WNS        TNS   hold WNS        TNS    top setup   top hold
  func   SS     propagated       28.0        0.0       28.5        0.0         28.0       28.5
  func   FF     propagated      197.7        0.0        8.3        0.0        197.7        8.3

4. Release run
==============

A clean clone of commit ``09f1a0d`` ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` with an empty build folder, from 06:10
to 08:50 UTC on 2026-12-24, 2 h 40 min, with CI beside it from 06:11 to
07:02. It built the lane and the top of release 3.2 to GDS with the
hand-off views and pictures, ran the sign-off command on the lane and on
the top, then ``make rel32-places rel32-spares`` and ``make measure-rel32``,
and exited with 0. Its figures are in ``runs/signoff.csv``. The lane's DEF,
netlist and GDS came out byte for byte as run r35's (GDS md5
``880afee8...128011c20``), and the top's flat timing gave the development
build's table to the tenth of a picosecond.

::

  SIGNOFF PASS pa_lane_3_2: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
  PASS  faults       7 of 7 items passed, 2145 s
  SIGNOFF PASS totana_pa_3_2: 30 passed; not applicable: lock, antenna, rebuilt, record
  places: PASS, 8 lanes in place, 0 of 8 SRAMs moved, die equal
  spare cells: PASS, 13 groups, every input tied and every output open
  lane utilization 58.1% at the floorplan, 58% within 0.5 points  pass
  flat timing: pass
  reset: unknown control outputs in 0 of 16 checks in reset, 0 of 512 after release
  measure: pass

The bench's seven runs took 26.8 s together on the top and 30.5 s on the
lane. The following table gives the release run's figures beside run
r35's.

================================ ============ ============
Figure                           r35          r36
================================ ============ ============
Top setup slack, func, SS        +34.7 ps     +28.4 ps
Top hold slack, FF               +9.3 ps      +8.1 ps
Lane setup slack, SS             +196.9 ps    +196.9 ps
Lane hold slack, FF              +8.5 ps      +8.5 ps
Flat timing, setup and hold      +27.0, +8.7  +28.0, +8.3 ps
Top synthesized cells            27,162       27,044
Top placed cells, cell area      32,006,      32,096,
                                 4,860.3 um2  4,806.9 um2
Top power at the workload, TT    97.97 mW     97.93 mW
Static IR drop, lane and top     0.22, 1.25%  0.22, 1.41%
Core insertion delay, skew       424.6, 51.9  438.2, 62.6 ps
Trunk gate spread                9.1 ps       9.2 ps
clk_tx skew, each clk_rx skew    16.9, 4.7    34.2, 4.7 ps
Gated core flops                 93.0%        92.9%
SLVT share, lane and top         0.3, 4.3%    0.3, 4.6%
Coverage, top lines and branches 99.3, 98.0%  99.3, 98.1%
Mutants caught, top all, control 90, 90%      90, 85%
Mutants caught, lane             96.7, 80%    96.7, 80%
Planted faults caught, top       7 of 7       7 of 7
================================ ============ ============

The top's synthesis lost 118 cells: the 108 registers of the first-word
skew rule and its comparisons went, and each lane's discard comparison
came in. The top's worst setup path at SS keeps its +15 ps margin by 13.4
ps.

``make lane32-handoff-check rel32-handoff-check``, run afterwards in the
release run's build folder (54 s), read the views of both levels back
cleanly (``handoff check: pass``). CI (``.ci/run`` on a clean clone of
``09f1a0d`` with an empty HOME and an empty environment) passed in 51
minutes beside this run.

The top's surviving mutants are 13, 15 and 29 of its 30 mutants and 92, 94
and 95 of its 20 control mutants. Mutant 95 holds the new discard
comparison of link 3's even lane at 0 ('first_ahead < discard_ahead' stuck
at 0, ``u_link3.u_deskew.g_lane[0].first_dropped``). With the simulator
that this record's tests used, a copy of release 3.2 with that condition
held at 0 in every link fails ``cut_late_skew`` on every link, link 3
included, but under the sign-off command's simulator the ``boundaries`` run
passed with mutant 95: the cut positions of link 3's cases lie outside the
narrow band in which the overflow moves the read past the new first word.

5. Better test for mutant 95
============================

After the release run, ``cut_late_skew`` gained a sweep: each link's late
lane is cut for 4 words with the cut's end at data index 148 to 156 of the
marker interval (M = 162), nine rounds on all four links at once, so that
every link's cut lane locks again as its running lane's buffer overflows,
wherever the wire phases put that point. The bench was built with the
sign-off command's simulator as the sign-off command builds it, once as it
stands and once with link 3's even-lane discard comparison forced to 0,
and the ``boundaries`` run was repeated with the sign-off command's seed and
random reset:

==================================== ============ ============================
Build                                Result       Lines
==================================== ============ ============================
release 3.2 with the sweep           BENCH PASS   0 errors, 58 us in 3.5 s
mutant 95 forced, with the sweep     BENCH FAIL   15 errors, 12 on link 3
==================================== ============ ============================

::

  ERROR 45348.751 ns: link3: LINK_STATUS 0000103e, not 00000001 under 00000001 after 3000 ns
  ERROR 48348.949 ns: link3: delivered 0 of 200 symbols in 3000 ns

With the project's simulator the sweep passes on release 3.2 at seeds 1 to
3, and the forced mutant fails it at each. The sweep is in
``eco/repairs_3_2_tb.patch`` from the commit after this record's first
version; CI on a clean clone of commit ``eb2073c`` passed in 43 minutes, and
its sign-off ``mutants`` check of the top caught 18 of 20 control mutants,
mutant 95 among them (survivors 92 and 94). No whole sign-off run has
judged the changed bench.

6. Not run or open
==================

* Mutant 95 of the top's control mutants survived run r36 (section 4).
  The sweep of section 5 catches it in CI's ``mutants`` check; no whole
  sign-off run has judged the changed bench.
* The other surviving mutants (lane 15, 93, 97, 100 and 105; top 13, 15,
  29, 92 and 94) have no new test.
* A short burst that one lane misses entirely can pair with the next burst
  within the hold time, the documented outcome (interface specification,
  section 3.6). The bench judges ``burst_missed`` cases near the hold limit
  as open, and within the hold time it allows the pairing without
  requiring it.
* On release 3.1 the ``cut_late_skew`` failures lie in bands two or three
  data indices wide, which move with the wire phases, so the test's power
  to tell the fault rests on where those bands fall in a given simulator.
* Crosstalk is not checked, and erratum E2 stands.
