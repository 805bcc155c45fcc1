==================================================
r37: Release 3.3, deskew after a fault on one lane
==================================================

Tests at the ports of release 3.2 against the interface specification found
that, after a fault on one lane of an aligned link (a loss of lock, a reset
of one receive lane or a cut), the link paired lane words of two bursts or
aligned later than the documents allow, with no event for the wrong words
(design review, findings F25 to F27; integration notes, erratum E7).
Releases 3.0 to 3.2 share the fault. Release 3.3 mends it in
``link_deskew``. This record gives the causes, the tests, the development
build and the release run.

1. Causes and mends
===================

Release 3.3 is release 3.2's sources with two further patches,
``eco/repairs_3_3_rtl.patch`` and ``eco/repairs_3_3_tb.patch``, applied to a
copy under ``build/rel33/src`` (``make rel33-src``). The lane partition's
RTL is release 3.1's.

**F25.** The flush for a lost stream loads each lane's read-past count with
its credited and flying words and four more. A lane that has lost lock sends
no word until its lock returns, so the four fell on its first words after
the return, marker j among them; in the shortest input lane 6's count stood
at 1 when it read j, and lane 6 held nothing until the next burst's first
word, which then paired with lane 7's j. For a lane in reset the count took
credits that the reset drops, 47 words in the shortest input, so the lane
read past j, the rest of the burst and the next burst's first word. In
release 3.3 a lane in reset counts nothing, and the count ends at the first
word credited since the lock returned, which is a marker whatever the count
(specification, section 19.2).

**F26 and F27.** A first word held by a lane that locked again inside the
other lane's running burst paired with the other lane's next first word
within the hold time, although that lane had kept lock through the burst
and its lock had since fallen at the burst end, so the pair always joined
two bursts. A marker of the ending burst that the running lane held paired
with the cut lane's first word of the next burst whenever it came within
the age limit, which cannot tell the two apart. Release 3.3 records the
skew of each alignment and the first lock fall of each lane after it, and
classes a lane's first word after its lock returns as of the aligned burst
or of a later one; markers of two classes never pair (specification,
sections 19.3 and 19.4).

Three further changes came from the sweeps of the new tests on the first
version of the repair, each seen as a failing case:

* The skew was first measured as the cycles that the early lane held its
  marker alone, which a lane's backlog at the release shortens: a release
  at 47 words of skew recorded 0 cycles, and fault-free burst ends that
  followed lost the next burst. It is now the difference of the words that
  the lanes hold behind their markers.
* A first word that a lane still held when a newer one was credited took
  the newer word's class, and a fault-free short burst at a new skew lost
  its first word. The held word now keeps its class.
* With the early lane cut through the burst end at 45 to 56 words of skew,
  its first word of the next burst reached the link while it was still
  aligned, met a data word as a marker mismatch and lost the next burst.
  Such a word, waiting and credited after a sync pattern, now ends the
  alignment as a burst end does. In the same runs the marker wait counted
  the running lane's reads past its ended burst and the words that it held
  before the early lane's waiting word, and set ``marker_error``; the wait
  now counts neither.

A first attempt counted the other lane's received words in the wait in
place of its discards. It failed ``lane_cut``: a marker mismatch then came
later, the read-past after it swallowed marker j + 1, and the link aligned
on j + 3 against the bound of j + 2. It was not kept.

2. Tests
========

The four new tests are written from the interface specification and make up
the bench's eighth run, ``returns``. Each runs its cases on the four links at
once, with the faulty lane even on two links and odd on the others, links 1
and 2 (links 0 and 3 in ``cut_end_early``) in swapped lane order, skews of
12, 23, 34, 45 and 56 words, and the shortest input of its kind. Each was
run with the simulator on release 3.2's sources with release 3.3's bench,
and on release 3.3's sources at seeds 1 to 3.

==================== ===================================================== ================== =====
Test                 Cases                                                 Release 3.2        3.3
==================== ===================================================== ================== =====
``return_lock_lost`` 241: five invalid words on the early or the late      fail: the early    pass
                     lane, marker j to burst end 1 to 30 words, M = 170    lane's cases with
                     to 360, gaps of 3 to 11 words                         six or more words
                                                                           after j
``return_rx_reset``  241: a receive reset of 54 words on either lane, the  fail: every early  pass
                     same sweep, the next burst 12 or 100 words later      lane's case
``return_cut_late``  401: cuts of 213 words or more of the late or the     fail, 191 cases    pass
                     early lane, back 8 to 40 words before marker j,
                     burst end 1 to 12 words after j, gaps of 5 and 78
``cut_end_early``    241: cuts of the early or the late lane through the   fail, 81 cases     pass
                     burst end, marker i 23 to 120 words before the end,
                     gaps of 3 to 40, a quarter with S = 272
==================== ===================================================== ================== =====

On release 3.2's sources the run gave 7,402 errors. Some lines of the four
shortest inputs:

::

  ERROR 109470.165 ns: link3, lock lost on lane 6, early by 41 words, M = 266, ...: 7 words delivered with one symbol, first word 539
  ERROR 251906.787 ns: link0, receive reset on lane 1, early by 44 words, M = 360, ...: 0 of 40 words after marker j delivered
  ERROR 251906.787 ns: link0, receive reset on lane 1, early by 44 words, M = 360, ...: 60 of 60 words of the next burst dropped
  link2, cut on lane 5, late by 33 words, M = 359 ...: 5 words delivered with one symbol, first word 1436
  link3, cut through the burst end on lane 7, early by 52 words, M = 173, S = 272 ...: 60 words delivered with one symbol, first word 434

On release 3.3's sources the same inputs gave:

::

  97438.150 ns: link3: 7 of 7 words after marker j delivered, events 015
  200763.612 ns: link0: 40 of 40 words after marker j delivered, events 001
  413873.212 ns: link2: 0 of 4 words after marker j delivered, events 001

and the cut through the burst end dropped the ended burst and delivered the
next burst whole. Over the run, the words after marker j were delivered in
69 of 241, 69 of 241 and 80 of 401 cases of the first three tests and
dropped in the others, as the documents allow. The late lane's cases of
``return_lock_lost`` pass on both releases. The seven earlier runs and
``lane_cut`` pass on release 3.3's sources at seeds 1 to 3 with the
simulator. The ``returns`` run simulates 521 us; with the sign-off
command's simulator the bench's eight runs took 71 s together in CI,
against 26.8 s for release 3.2's seven.

Each case checks that both symbols of a word share their fate, that no
symbol arrives alone on ``rx_data``, that no word arrives that was never
sent or from between the fault and the marker aligned on, that the next
burst arrives whole, and the events. Where the outcome may be either
alignment on marker j or the rest of the burst dropped, a design that
always drops would pass that case; up to the skew and 20 words before a
loss of lock or a reset may be lost without a check that the loss was
needed; events are read once a case; ``rx_ready`` stays high and cuts fall
between lane words. These are listed weaknesses of the tests.

3. Development build
====================

Release 3.3's lane and top were built in the development build folder with
8 threads. The lane's DEF, netlist and GDS came out byte for byte as run
r36's lane. With release 3.2's top settings the sign-off timing group gave
setup +1.0 ps and hold +8.7 ps: the worst paths ran from
``link2_rx_ready`` through the input's hold buffer into the destripe's skid
registers, which move by about 20 ps with the placement (run record r34),
against the top's margin of +15 ps. A setup margin of 20 ps at global
routing gave setup +6.5 ps, with a second hold buffer on the same input
path, and hold +2.3 ps at an SRAM's write data in link 3, which the routed
hold repair had left above its 10 ps margin on its own estimate. Release
3.3's top therefore keeps 20 ps at global routing and adds two steps to the
routed ECO stage, both on extracted routes: a setup repair that sizes cells
and swaps threshold voltages in place on paths under 20 ps (7 cells) and the
hold repair at 16 ps (363 buffers, most at the lanes' receive data pins).
The sign-off timing group then gave setup +20.6 ps and hold +9.7 ps, and
flat timing:

::

  mode   corner clocks      setup WNS        TNS   hold WNS        TNS    top setup   top hold
  func   SS     propagated       19.5        0.0       25.3        0.0         19.5       25.3
  func   FF     propagated      199.1        0.0        6.7        0.0        199.1        6.7

A first attempt at the ECO's setup step extracted the routes after the
level's own changes, whose new nets have no routes, and stopped
(``RCX-0577``); the step now comes ahead of them.

4. Release run
==============

A clean clone of commit ``3cc7116`` ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` with an empty build folder, from 23:19
UTC on 2026-12-25 to 04:01 UTC on 2026-12-26, 4 h 42 min, with CI beside it
from 23:19 to 00:36. It built the lane and the top of release 3.3 to GDS
with the hand-off views and pictures, ran the sign-off command on the lane
and on the top, then ``make rel33-places rel33-spares`` and ``make
measure-rel33``, and exited with 0. Its figures are in
``runs/signoff.csv``. The lane's DEF, netlist and GDS came out byte for
byte as run r36's (GDS md5 ``880afee8...128011c20``), and the top's timing
gave the development build's figures.

::

  SIGNOFF PASS pa_lane_3_3: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
  PASS  faults       7 of 7 items passed, 5497 s
  SIGNOFF PASS totana_pa_3_3: 30 passed; not applicable: lock, antenna, rebuilt, record
  places: PASS, 8 lanes in place, 0 of 8 SRAMs moved, die equal
  spare cells: PASS, 13 groups, every input tied and every output open
  measure: pass

``make lane33-handoff-check rel33-handoff-check``, run afterwards in the
release run's build folder (1 min 19 s), read the views of both levels back
cleanly (``handoff check: pass``).

The run took 4 h 42 min against run r36's 2 h 40 min. The simulator's
conversions of the larger bench set the time: the top's bench check passed
after 85 minutes beside the other checks' conversions, and the seven planted
faults' conversions, which started once those had ended, after 92 more.

Release 3.3's bench holds release 3.2's ``cut_late_skew`` with the sweep
that commit ``eb2073c`` added after run r36, which no whole sign-off had
judged before; it passed in this run's bench, coverage, mutant and
gate-level checks.

The following table gives the release run's figures beside run r36's.

================================ ============ ============
Figure                           r36          r37
================================ ============ ============
Top setup slack, func, SS        +28.4 ps     +20.6 ps
Top hold slack, FF               +8.1 ps      +9.7 ps
Lane setup slack, SS             +196.9 ps    +196.9 ps
Lane hold slack, FF              +8.5 ps      +8.5 ps
Flat timing, setup and hold      +28.0, +8.3  +19.5, +6.7 ps
Top synthesized cells            27,044       28,774
Top placed cells, cell area      32,096,      34,275,
                                 4,806.9 um2  5,083.5 um2
Top power at the workload, TT    97.93 mW     98.74 mW
Static IR drop, lane and top     0.22, 1.41%  0.22, 1.34%
Core insertion delay, skew       438.2, 62.6  439.3, 69.2 ps
Core-clock flops behind a gate   92.9%        93.0% of 17,259
SLVT share, top                  4.6%         5.2%
Scan cells in 31 chains          29,634       29,870
Coverage, top lines and branches 99.3, 98.1%  99.3, 98.0%
Mutants caught, top all, control 90, 85%      90, 90%
Mutants caught, lane             96.7, 80%    96.7, 80%
Planted faults caught, top       7 of 7       7 of 7
================================ ============ ============

The top's surviving mutants are 13, 15 and 29 of its 30 mutants and 92 and
95 of its 20 control mutants, the lane's 15 of 30 and 93, 97, 100 and 105 of
20. The mutants are drawn from the RTL, so the top's numbers name other
mutants than in run r36. Control mutant 95 of the top holds
``u_link1.u_deskew``'s credit condition of the first-word marks at 1, so
the mark slot of the next credit is written with 0 in every cycle without
a credit. That slot is free while fewer than 64 words are credited, and the
next credit writes it again, so the mutant differs from the design only
with a full receive buffer whose oldest word is a burst's first word; no
test of the bench makes that case.

5. Not run or open
==================

* The surviving mutants of section 4 have no new test; control mutant 95
  of the top needs a full receive buffer at a burst start.
* Where the outcome may be either alignment on marker j or the rest of the
  burst dropped, the new tests accept both, so a design that always drops
  would pass those cases (section 2).
* A short burst that one lane misses entirely can still pair with the next
  burst within the hold time, the documented outcome (interface
  specification, section 3.6); the reference model's random runs met one
  such pairing after a cut through a burst start (models document, section
  1.3).
* The reference model does not model the end of alignment on a later
  burst's first word (specification, section 19.4) nor the read-past count
  after a flush; its faults are placed accordingly (models document,
  section 1.3).
* CI on a clean clone of ``3cc7116`` passed in 77 minutes beside the
  release run, against 51 minutes for release 3.2 and the aim of 20: the
  bench's eight runs take 71 s with the sign-off command's simulator, and
  its ``mutants`` and ``coverage`` checks run the bench many times.
* Crosstalk is not checked, and erratum E2 stands.
