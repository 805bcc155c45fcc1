====================================
r28: Release 1.2, release run
====================================

Run r28 is ``make signoff`` from a clean clone of commit ``3cccaad`` with an
empty build folder. It rebuilt the lane, release 1.0's top and the ECOs of
releases 1.1 and 1.2 to GDS with the hand-off views and pictures, compared
the released GDS with their checksums, ran the sign-off command on the lane
and then on release 1.0's top and release 1.2's top side by side, and ran
the measurements of both signed tops. It repeats run r27 with the sign-off
record corrected (record r27). The change, its estimate and its attempts
are in record r26.

1. Released layouts
===================

The lane, release 1.0's top and release 1.1's top came out bit for bit as
released (``make released-check``)::

    build/pa_lane/final.gds: OK
    build/totana_pa/final.gds: OK
    build/totana_pa_eco/final.gds: OK

Release 1.1 was not signed again; its GDS equals r25's. Release 1.2's GDS
equals r27's and the development build's of record r26 (sha256
``6361259373e639e1...``).

2. Sign-off
===========

All three ended SIGNOFF PASS::

    SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS totana_pa: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 21 changes
            note: clock_tree: frozen.except allows 76 changes
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  mutants      2 of 2 items passed, 2298 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 805 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS totana_pa_1_2: 32 passed; not applicable: antenna, rebuilt

The longest time from the cut lane's lock to the first word in the bench's
``lane_order_cut`` run was 334.6 ns, against a bound of 639.1 ns at M = 120
without skip words.

Release 1.2's bench ran its twelve runs, the last of them
``lane_order_cut``: release 1.1's lane-order sequence and then the
``lane_cut`` cases of interface specification section 3.6.1. Coverage was
98.5% of lines and 97.4% of branches; 28 of 30 mutants were caught (93.3%)
and 19 of 20 control mutants (95%), with survivors 2, 14 and 92 in the lane
RTL, as in release 1.1. The ``faults`` check judged seven planted faults,
the disabled drop (``tests/faults/burst_end_disabled.patch``) among them.

3. Release 1.1 against release 1.2
==================================

The following table gives the two tops' figures. Release 1.1's come from
run r25, release 1.2's from this run's sign-off reports. Slack is the worst
over all endpoints of the mode and corner.

================================== ============ ============
Figure                             Release 1.1  Release 1.2
================================== ============ ============
Placed cells, top's own            33,135       33,457
Synthesized cells                  21,714       21,824
Registers                          5,013        5,089
Cell area                          4,563.6 um2  4,618.0 um2
Wire length                        264,057 um   269,456 um
Setup slack, func, SS              +26.7 ps     +25.5 ps
Setup slack, func, TT              +145.9 ps    +145.9 ps
Setup slack, func, FF              +207.4 ps    +206.9 ps
Setup slack, shift, SS             +1,011.8 ps  +1,010.4 ps
Setup slack, shift, TT             +1,256.1 ps  +1,255.5 ps
Setup slack, shift, FF             +1,388.7 ps  +1,388.2 ps
Hold slack, func, SS               +22.6 ps     +22.6 ps
Hold slack, func, TT               +12.5 ps     +12.5 ps
Hold slack, func, FF               +6.9 ps      +6.9 ps
Hold slack, shift, SS              +22.6 ps     +22.6 ps
Hold slack, shift, TT              +12.5 ps     +12.5 ps
Hold slack, shift, FF              +6.9 ps      +6.9 ps
Static IR drop, VDD                1.31%        1.31%
Static IR drop, VSS                1.17%        1.18%
Top grid at a lane's pins, VDD     0.81%        0.81%
Top grid at a lane's pins, VSS     0.92%        0.92%
Power, workload at TT              97.3 mW      97.5 mW
DRC violations, judged rules       0            0
Router violations                  0            0
Cycles per link word, workload     1.9297       1.9297
================================== ============ ============

The frozen figures against release 1.1's routed database, with the goals
set from the estimate of record r26, section 2:

================ ======== ========
Figure           Goal     Measured
================ ======== ========
cells_added      450      343
cells_removed    250      21
cells_resized    0        0
cells_moved      0        0
nets_rerouted    1,600    1,226
================ ======== ========

The patch added 197 copied cells, 76 registers and 70 buffers and repair
cells. All 76 registers are scan flops on the chains of their region and
are clocked through their link's regional gate, 19 on each link.

4. Paths through the new logic
==============================

The worst setup path of release 1.2 is release 1.1's, from a deskew SRAM's
read data through the receive swap into the pair register (+25.5 ps). The
worst paths into the new registers and the fresh flags, timed flat at SS
with the hand-off netlists and parasitics of both levels:

=========================================== ========
Endpoint                                    Slack
=========================================== ========
``u_link1.u_deskew.g_lane[1].words[6]``     +62.3 ps
``u_link1.u_deskew.fresh[0]``               +89.2 ps
``u_link3.u_deskew.evt_realign``            +116.6 ps
``u_link3.u_deskew.aged_any``               +456.6 ps
``u_link1.u_deskew.quiet[1]``               +598.1 ps
=========================================== ========

The word count's path runs from the deskew's write pointer through the
pointer difference, the words in flight and the credits into its register.
The release loop from the SRAM read data to the read enables is unchanged.

5. Measurements
===============

``make measure`` (release 1.0) and ``make measure-eco12`` (release 1.2)
passed every measurement. Release 1.2's figures, as the README's targets table gives
them: core insertion delay 435.5 ps, core skew 62.5 ps, gate input spread
7.9 ps at SS and 6.3 ps at FF (trunk plan), 93.3% of 16,147 core-clock flops
behind a regional gate, SLVT 3.5% of the top's cells, flat timing setup
+18.4 ps (func SS) and hold +4.8 ps (func FF), SRAM power 4.73 to 4.77 mW,
31 chains with 28,710 cells shifted intact, and no unknown control output
in 512 checks after reset. ``make handoff-check`` on this build read the
views of the lane and the three tops back cleanly.

6. Time and memory
==================

The run started at 01:30. The build to GDS with the hand-off views and
pictures took about 17 minutes, while the CI command ran on the same
machine, and the lane's sign-off 5 minutes. Release 1.0's and release 1.2's
tops then ran side by side from 01:51 to 02:48, DRC taking 36 minutes of
release 1.2's run, and the measurements followed. The whole target took
1 h 20 min. Used memory on the machine, sampled every 10 s, peaked at
23.1 GB of 47 GB, and the largest single process held 7.8 GB, so the two
tops' sign-off runs fit side by side.
