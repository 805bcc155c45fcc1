====================================================
r25: Release 1.1, sign-off run from a clean checkout
====================================================

A clean clone of commit ``56ef6f1``, beside the locked limits and with an
empty build folder, ran ``make signoff`` once with the default of eight
threads a layout run: the lane, release 1.0's top and release 1.1's top
(the lane-order ECO on release 1.0's routed top, records r23 and r24) to GDS
with the hand-off views of all three (``make handoff``) and the layout
pictures; then the sign-off command on the lane (``-j 8``), on release 1.0's
top (``-j 4``) and on release 1.1's top (``-j 4``), one after the other;
then ``make measure`` and ``make measure-eco``. ``make handoff-check
handoff-docs`` followed on the same databases. The CI command ran at the
same time in another clean clone of the same commit, with an empty
environment and no HOME, and passed in 12.2 minutes.

The commit differs from r24's (``5249288``) only in the ECO's patch stage,
which now repairs setup by sizing alone (record r24, section 4).

1. Release 1.0 rebuilt
======================

Release 1.0's RTL, testbench and scripts are those of commit ``8e41e20``
(``rtl/`` and ``tb/`` are locked). The run rebuilt release 1.0's layouts bit
for bit: the GDS files have r22's checksums. Release 1.1's GDS equals that of
the development run of the fixed patch stage in r24::

    23369106fc9f7ccd52a8284c54858d9b5098e8859a51df328362b1a92473e82d  build/totana_pa/final.gds
    090cb5e0804fbb7cb155a89368cf86765f8f00841187ddbd0c346773054c2efd  build/pa_lane/final.gds
    c3c0d56d9679cb6886f7fc40b2301dbf9bb96dc3f0c00f3ba0300dfc27e517b5  build/totana_pa_eco/final.gds

2. Sign-off
===========

All three ended SIGNOFF PASS. Release 1.1's top passed the frozen table and
every goal, and its ``faults`` check judged all six planted faults, the
lane-order one included::

    SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS totana_pa: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  frozen       7 of 7 items passed, 158 s
            note: placement: frozen.except allows 682 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  drc          3 of 3 items passed, 2766 s
    PASS  mutants      2 of 2 items passed, 2900 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 338 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS totana_pa_eco: 32 passed; not applicable: antenna, rebuilt

Coverage of the patched bench on release 1.1 was 98.5% of lines and 97.4% of
branches; 28 of 30 mutants were caught (93.3%) and 19 of 20 control mutants
(95%). The survivors, 2, 14 and 92, lie in the lane's RTL, which the change
does not touch, and are release 1.0's (record r18). Release 1.0's figures
equal r22's: coverage 98.2% and 97.1%, mutants 27 of 30 and 19 of 20, with
survivors 2, 14, 31 and 92.

3. Release 1.0 against release 1.1
==================================

The following table gives the two tops' figures from this run's sign-off
reports. Slack is the worst over all endpoints of the mode and corner; the
placed cells are the top's own, without the lanes'.

================================== ============ ============
Figure                             Release 1.0  Release 1.1
================================== ============ ============
Placed cells, top's own            32,798       33,135
Synthesized cells                  21,301       21,714
Registers                          5,001        5,013
Cell area                          4,509.2 um2  4,563.6 um2
Wire length                        242,835 um   264,057 um
Setup slack, func, SS              +29.7 ps     +26.7 ps
Setup slack, func, TT              +145.8 ps    +145.9 ps
Setup slack, func, FF              +207.9 ps    +207.4 ps
Setup slack, shift, SS             +1,016.2 ps  +1,011.8 ps
Setup slack, shift, TT             +1,259.5 ps  +1,256.1 ps
Setup slack, shift, FF             +1,391.0 ps  +1,388.7 ps
Hold slack, func, SS               +22.6 ps     +22.6 ps
Hold slack, func, TT               +12.5 ps     +12.5 ps
Hold slack, func, FF               +6.9 ps      +6.9 ps
Hold slack, shift, SS              +22.6 ps     +22.6 ps
Hold slack, shift, TT              +12.5 ps     +12.5 ps
Hold slack, shift, FF              +6.9 ps      +6.9 ps
Static IR drop, VDD                1.33%        1.31%
Static IR drop, VSS                1.18%        1.17%
Top grid at a lane's pins, VDD     0.81%        0.81%
Top grid at a lane's pins, VSS     0.92%        0.92%
Power, workload at TT              97.1 mW      97.3 mW
DRC violations, judged rules       0            0
Router violations                  0            0
Cycles per link word, workload     1.9297       1.9297
================================== ============ ============

The drop at a lane's pins is the worst voltage at a lane instance's pins in
each sign-off IR run's voltage report (lane 6 on VDD, lane 7 on VSS). The
lane's own drop is 0.21% (VDD) and 0.19% (VSS), so the sum at a lane's cells
stays 1.02% and 1.12% in both releases. The worst setup path of release 1.1
runs from a deskew SRAM's read data through the new receive swap into the
pair register (``u_link1.u_deskew.pair_word[0][5]``, +26.7 ps).

4. Frozen figures
=================

The sign-off command's frozen figures against release 1.0's routed top,
with the goals of the ECO's configuration (set from the estimate in record
r23, section 2, and not changed since)::

    PASS  goals        7 of 7 items passed
            cells_added      1019 (at most 1300)
            cells_removed     682 (at most 800)
            cells_resized       0 (at most 0)
            cells_moved         0 (at most 0)
            nets_rerouted    3445 (at most 4000)

The 1,019 added cells are 745 copied cone cells, 12 new scan registers (four
``cfg_lane_swap`` bits, four order registers, four order change registers),
217 slew and capacitance buffers and 27 long-wire buffers of the patch
stage's design repair, and 18 buffers of its setup repair. The 682 removed
cells are the old cones' gates that drove nothing after the patch. Ports,
pins, pin order, outline, the placement of every unchanged cell and the
clock tree are unchanged, apart from the 682 removed cells and the 12 new
clock sinks that the frozen table lists.

5. Measurements
===============

``make measure`` (release 1.0) passed with r22's figures. ``make
measure-eco`` passed every measurement on release 1.1::

    core insertion delay      435.5     600  pass
    core skew                  63.7     100  pass
    trunk gate spread           7.9      30  pass
    clk_tx skew                48.6      80  pass    1574 registers
    clk_rx0 skew                5.6      80  pass    1691 registers
    share behind a regional gate 93.2% of 16071 core-clock flops (at least 90%)
    totana_pa     33135    9.0%   87.7%    3.3%
    vt: pass, SLVT at most 25% of cells at every level
    sram power: pass, every SRAM at least 1.5 mW
    mode   corner clocks      setup WNS        TNS   hold WNS        TNS    top setup   top hold
    func   SS     propagated       19.4        0.0       23.8        0.0         19.4       23.8
    func   FF     propagated      201.6        0.0        4.5        0.0        201.6        6.8
    shift  SS     propagated      353.0        0.0       23.8        0.0        987.3       23.8
    shift  FF     propagated      633.6        0.0        4.5        0.0       1381.6        6.8
    flat timing: pass
    scan: 31 chains, 28634 cells, longest 1647
    scan shift: 31 chains, 1711 shift cycles
    reset: unknown control outputs in 0 of 16 checks in reset, 0 of 512 after release
    measure: pass

The scan chains hold the 12 new registers (28,634 cells against release
1.0's 28,622), and the gated share counts them (16,071 core-clock flops
against 16,059). The eight order and order change registers stand behind
their link's regional gate (4,104 gated flops in the top against 4,096).
The four ``cfg_lane_swap`` bits are register block flops on the register
clock, which the divider makes and no regional gate follows, as the register
block's other flops are (895 free flops in the top against 891): the
register port must answer while the links' gates are closed. The flat setup
figure (+19.4 ps) is the project's own timing of both levels' netlists and
parasitics together, with the flow's extraction; sign-off reads +26.7 ps.
The SRAM power figures rest on the typical-only model, as in release 1.0.

6. Hand-off views
=================

``make handoff`` wrote release 1.1's views beside release 1.0's, and ``make
handoff-check`` read the views of all three back and passed (``handoff
check: pass`` for the lane and both tops). Release 1.1's LEF equals release
1.0's byte for byte, since ports, pins and outline are frozen. Checksums of
release 1.1's views::

    c3c0d56d9679cb6886f7fc40b2301dbf9bb96dc3f0c00f3ba0300dfc27e517b5  totana_pa_eco/totana_pa.gds
    d1bdaff33c6c83457ee32821509fb2373501a5964b94a0bead15297addb0828b  totana_pa_eco/totana_pa.lef
    9b6254ba9ace3827cefdfadd75586e02ca1924465ba4556e9e1b971cf67879fa  totana_pa_eco/totana_pa.v
    f9a6472b992ae5132e3e6355315e2d38bbcfabb0fd9a61a17f54424912d2eb55  totana_pa_eco/totana_pa_physical.v
    b59d7316a1197c8b38cb1f0c64dbcaa6d76531021b66078e348b3cfb6889758b  totana_pa_eco/totana_pa_ss.lib
    ebc7a7cf4b2a3497d9429326c623cf338b1c3e734de6b539f4c5b84dd3547021  totana_pa_eco/totana_pa_tt.lib
    3225e80c3db48aa099064c0b541debf9d9773e9de65699eb50fdfb13e556f9f6  totana_pa_eco/totana_pa_ff.lib
    6d6b5efaca9d86da4f652b80e915bd071095c3344bb8cd517454c000883d538c  totana_pa_eco/totana_pa.spef

``make handoff-docs`` wrote release 1.0's trunk plan and the lane pin order
equal to the committed ones. Release 1.1's trunk plan changed against the one
committed from the development runs of r23 by at most 0.2 ps (latest SS
arrival 403.6 ps, gate input spread 7.9 ps at SS and 6.1 ps at FF), and was
committed from this run.

7. Time
=======

The following table gives the time of each part, from the build folder's
file times.

============================================ ==========
Part                                         Minutes
============================================ ==========
Three layouts to GDS, hand-off views         13.3
Lane sign-off (``-j 8``)                     11.0
Release 1.0 top sign-off (``-j 4``)          45.0
Release 1.1 top sign-off (``-j 4``)          54.0
``make measure``, ``make measure-eco``       7.6
Whole ``make signoff``                       131.1
============================================ ==========

The CI run shared the machine during the build of the layouts.

8. Attempts
===========

The patch stages' failed attempts, from the first cone comparison to a clean
patch, are in record r23, section 3. Two release runs came before this one:

* A run of commit ``582a7db`` ended when the machine stopped during release
  1.0's sign-off, after the lane's SIGNOFF PASS. It gave no result.
* Run r24, of commit ``5249288``, passed on the lane and on release 1.0's top
  and failed release 1.1's goal on added cells (1,447, at most 1,300), since
  the patch stage's setup repair had added 459 buffers for the last 1.1 ps of
  a dozen endpoints. The goal was left as it stood; the stage was changed.

9. Not run
==========

``signoff/pending`` is empty. Not checked, as in release 1.0: the lanes are
timed at the top by their Liberty views, so flat timing is the project's own
measurement; IR drop is static, and the SRAM figures rest on a typical-only
model, so SRAM power, IR drop and SRAM timing are estimates; the constraint
items that a stock timer lists as unconstrained (integration notes, section
8) are not judged.

Open: design review finding L5, a burst that ends on one lane alone, which
neither release handles as the interface specification (section 3.6)
requires. The patched bench's ``lane_cut`` run fails (34 errors) and stays
out of the sign-off runs as a listed miss (``make eco-lane-cut``). The
sign-off figures recorded in ``runs/signoff.csv`` for release 1.1 come from
the development runs of r23; this run's figures lie within the ``record``
check's 2% of them.
