======================================================
r34: Release 3.0, the lane's core and the release run
======================================================

Run r33 left two misses: the lane's utilization at the floorplan, 57.4%
against the band of 57.5% to 58.5% (design specification, section 10), and
the planted-fault patch without its header. This record gives the change of
the lane's core, the two clock tree changes that flat timing asked for after
it, the checks that now hold the targets, and the release run.

1. Development builds
=====================

The builds of this section ran in the development build folder, with 8
threads, on the working tree of commits ``e93b727`` to ``1819262``. Their
figures are the flow's own reports and ``make measure-rel30``, not sign-off.

**Lane core.** The lane's die, pins and pin order must stay release 1.0's,
since the top's floorplan places the lane where release 1.0's stood; the
lock holds the die's area. The core inside it need not stay. The repaired
lane synthesizes to 12,404 cells (release 1.0: 12,627), and with taps the
cell area at the floorplan is 2,067.6 um2. The planned sizing of section 10
(58%, aspect 1.667, width in steps of 0.432 um) gives a core one width step
narrower than release 1.0's, 46.224 x 77.22 um, which fits inside the same
die with side margins of 1.296 um in place of 1.08 um. The lane's supply
straps on M5 run the core's full height as before, so the top's M6 straps
meet them as they did. The floorplan came out at 57.93%. The lane's flow
gave setup +185.9 ps and hold +8.2 ps at FF (release run r33's lane build:
+190.9 and +8.3 ps). Sign-off's ``frozen`` check on the lane then failed on
one item, ``outline: 1 changes: core (was 1.08 1.08 47.736 78.3, is 1.296
1.08 47.52 78.3)``; the lane's frozen table keeps the outline and names the
core as its one exception, with the reason, and the die stays judged.

**Flat removal at lane 5.** The top laid out around the new lane gave flow
setup +19.7 ps and hold +4.1 ps at FF, and flat timing failed at FF:

::

  Startpoint: u_lane5/u_core_reset.stage2$_DFF_PN0_
  Endpoint: u_lane5/u_rx_buffer.read_select[49]$_DFFE_PP0P_
            (removal check against rising-edge clock clk_core)
  ...
  193.4 ^ clock_delay_07485/Y (BUFx2_ASAP7_75t_L)   lane 5's clk_core pin
  157.4 ^ clkbuf_leaf_1_clock_free2_out/Y           lane 5's clk_core_free pin
         -3.1   slack (VIOLATED)

The lane is timed with its two core clock pins at one time. The top's branch
balance aims each branch at its registers' mean arrival and adds the lane's
clock tree path from its timing view to a lane gate's branch. The new lane's
tree path is 72.9 ps at SS where release r33's lane had 90.4 ps, so the lane
gates' branches got more delay buffers, while each lane's free-running pin
stays where its branch of top registers puts it. Lane 5's gated pin came 36
ps after its free-running pin at FF, and the reset synchronizer's release of
the gated registers lost its removal margin. Run r33 had passed this path by
chance. The tree now brings each lane's free-running pin to within 6 ps of
its gated pin at SS, with delay buffers ahead of that pin alone
(``LANE_PIN_ALIGN``); lanes 2 to 5 took one each. Flat timing then gave
setup +37.5 ps and hold +2.8 ps at FF, which the check as it then stood
passed (it held hold to zero) but which is under the +4 ps target.

**Flat hold at lane 1's scan input.** The path at +2.8 ps ran from
``scan_in[3]`` to ``u_lane1/u_tx_buffer.credit``. Lane 1's gated pin was
driven by the last of nine BUFx2 delay buffers (17.7 ps at FF), and the
lane's root buffer behind it took 25.2 ps where the free-running root took
11.6 ps: the lane's tree ran on a slower input slew than its timing view
assumes, so its registers' clock came later than the view said and the hold
at its inputs read worse flat. A delay buffer that drives a lane's clock pin
is now a BUFx6f (``LANE_PIN_DRIVER``). Flat timing then gave:

::

  mode   corner clocks      setup WNS        TNS   hold WNS        TNS    top setup   top hold
  func   SS     propagated       19.6        0.0       29.4        0.0         19.6       29.4
  func   FF     propagated      194.7        0.0        8.4        0.0        194.7        8.7
  shift  SS     propagated      370.5        0.0       29.4        0.0       1233.2       29.4
  shift  FF     propagated      645.9        0.0        8.4        0.0       1499.7        8.7

The core insertion delay fell from 468.3 to 449.6 ps and the core skew from
74.7 to 62.6 ps. The worst setup path, +19.6 ps, runs from ``link2_rx_ready``
through a 40.8 ps hold buffer at the input to the destripe's skid count; the
worst setup paths moved between the links' destripe registers from build to
build by about 20 ps (+19.7, +39.2 and +22.2 ps at the flow's report).

**Checks.** Two of the project's checks were looser than the targets they
stand for. The floorplan check in CI allowed 1 point around 58%; it now
allows 0.5 points, as section 10 says, and fails run r33's lane (``FAIL
floorplan utilization 0.574 (target 0.58)``). Flat timing held the worst
slacks to zero only; for release 3.0 it now holds setup to +15 ps and hold
to +4 ps, flat and on the top alone, the margins that release 2.0 set. With
``--min-hold 9`` on the figures above it fails (``flat timing: FAIL, func
FF hold, shift FF hold``), and three new cases of its tests fail on the
margins and pass where they are met. The check's first form named a miss
with its margin, which CI's test of the negative setup case did not expect
(commit ``233ed97``); commit ``f4d6073`` names misses as before and gives the
margins on a line of their own. The release run ran the first form, whose
verdicts are the same.

Beside the release run, sign-off's timing and layout groups ran on the
development build of the top (14 checks passed, power and IR among them),
and its timing, layout and decks groups on the lane's, stopped before its
power and IR checks ended to leave the cores to the release run (15 checks
passed). The development builds' GDS of both levels are equal to the
release run's (SHA-256 lane 5afd055c9442c180..., top e841f16f829d7959...).

The runs table's rows for r34 give the lane's development build, the top's
flat timing before and after the pin alignment, and the release run.

2. Release run
==============

A clean clone of commit ``233ed97`` ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` with an empty build folder, from 15:31 to
18:54 UTC on 2026-12-23, 3 h 23 min, with sign-off runs on the development
build for its first 40 minutes and CI for most of the rest. It built the
lane and the top of release 3.0 to GDS with the hand-off views and
pictures, ran the sign-off command on the lane and on the top, then ``make
rel30-places rel30-spares`` and ``make measure-rel30``, and exited with 0.
Its figures are in ``runs/signoff.csv``.

::

  SIGNOFF PASS pa_lane_3_0: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
  PASS  faults       7 of 7 items passed, 3846 s
  SIGNOFF PASS totana_pa_3_0: 30 passed; not applicable: lock, antenna, rebuilt, record
  places: PASS, 8 lanes in place, 0 of 8 SRAMs moved, die equal
  spare cells: PASS, 13 groups, every input tied and every output open
  lane utilization 57.9% at the floorplan, 58% within 0.5 points  pass
  flat timing: pass
  reset: unknown control outputs in 0 of 16 checks in reset, 0 of 512 after release
  measure: pass

The following table gives the release run's figures beside run r33's.

================================ ============ ============
Figure                           r33          r34
================================ ============ ============
Top setup slack, func, SS        +53.9 ps     +21.1 ps
Top hold slack, FF               +5.9 ps      +8.8 ps
Lane setup slack, SS             +204.2 ps    +203.3 ps
Lane hold slack, FF              +8.6 ps      +8.6 ps
Flat timing, setup and hold      +49.2, +5.9  +19.6, +8.4 ps
Lane utilization, floorplan      57.4%        57.9%
Lane core                        3,602.8 um2  3,569.4 um2
Lane placed cells, cell area     13,294,      13,191,
                                 2,137.7 um2  2,134.6 um2
Top placed cells, cell area      31,035,      30,843,
                                 4,745.2 um2  4,751.9 um2
Top power at the workload, TT    97.76 mW     98.22 mW
Lane power at the workload, TT   5.25 mW      5.28 mW
Static IR drop, lane and top     0.22, 1.27%  0.22, 1.28%
Core insertion delay, skew       468.3, 74.7  449.6, 62.6 ps
Trunk gate spread                7.6 ps       8.9 ps
clk_tx skew, each clk_rx skew    32.6, 9.2    47.2, 7.1 ps
Gated core flops                 92.9%        92.9%
SLVT share, lane and top         0.3, 4.1%    0.4, 3.4%
Coverage, top lines and branches 99.3, 98.1%  99.3, 98.1%
Mutants caught, top all, control 90, 90%      90, 90%
Mutants caught, lane             96.7, 80%    96.7, 80%
Planted faults caught, top       6 of 7       7 of 7
================================ ============ ============

The top's setup slack fell from +53.9 to +21.1 ps; the margin is +15 ps. Its
worst paths run from ``linkK_rx_ready`` through the input's hold buffer into
the destripe's skid registers, whose slack moved by about 20 ps between the
development builds with the placement (section 1). The SRAMs drew 4.73 to
4.76 mW each in the IR run (estimates: typical-only model). Scan: 31 chains,
29,610 cells, all intact.

3. Timing of the new logic
==========================

At the lane's sign-off, func mode, SS, the worst paths of the receive clock
end in the comma aligner: ``u_rx_align.previous_data[17]`` to
``u_rx_align.lock`` at +564.1 ps of the 1,715.15 ps period, and the aligned
word into the decoder's error count at +578.2 ps. At the top's sign-off, the
register reset synchronizer reaches the register port's handshakes at
+475.5 ps (``reg_arready``), +521.0 ps (``reg_rvalid``) and +539.6 ps
(``reg_awready``) against their output budgets. The link ports' ready and
valid outputs count their 445 ps budget from the clock arrival at
``u_link0.u_pacp.rx_user_data[52]``; none of their paths is among the worst
paths that the sign-off reports list, and their own slack was not taken out.

4. Open
=======

The lane's surviving mutants are 15, 94, 99, 102 and 108. The top's are 13,
15 and 29 of its 30 mutants and 92 and 94 of its 20 control mutants. None
has a new test yet. CI (``.ci/run`` on a clean clone, with an empty HOME)
passed on commit ``f4d6073`` in 57.6 minutes beside the release run, against
its aim of 20. Findings F12 to F18 of the design review stay open. No check
judges crosstalk.
