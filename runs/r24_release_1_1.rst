=======================================================
r24: First release run of release 1.1 (goal missed)
=======================================================

A clean clone of commit ``5249288``, beside the locked limits and with an
empty build folder, ran ``make signoff`` once with the default of eight
threads a layout run: the lane, release 1.0's top and release 1.1's top
(the lane-order ECO of record r23) to GDS with the hand-off views of all
three and the layout pictures, then the sign-off command on the lane
(``-j 8``), release 1.0's top (``-j 4``) and release 1.1's top (``-j 4``),
then ``make measure`` and ``make measure-eco``. The CI command ran at the
same time in another clean clone of the same commit, with an empty
environment and no HOME, and passed in 10.6 minutes.

An earlier start of this run, on commit ``582a7db``, ended when the machine
stopped during release 1.0's sign-off, after the lane's SIGNOFF PASS; it
gave no result and is not counted.

1. Release 1.0 rebuilt
======================

The run rebuilt release 1.0 bit for bit. The GDS files have r22's
checksums, and the ECO's GDS that of the development runs of r23::

    23369106fc9f7ccd52a8284c54858d9b5098e8859a51df328362b1a92473e82d  build/totana_pa/final.gds
    090cb5e0804fbb7cb155a89368cf86765f8f00841187ddbd0c346773054c2efd  build/pa_lane/final.gds
    f7fbb7fa973ed074b2733f8fd9ba663b5eefe134e94869cc64223bf987f79410  build/totana_pa_eco/final.gds

2. Results
==========

The lane and release 1.0's top passed. Release 1.1's top passed 31 checks
and failed one, ``goals``, on its own target for added cells::

    SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS totana_pa: 31 passed; not applicable: frozen, antenna, rebuilt
    FAIL  goals        6 of 7 items passed, 0 s
            fail cells_added: 1447 (at most 1300)
    PASS  faults       6 of 6 items passed, 302 s
    SIGNOFF FAIL totana_pa_eco (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt

Every other frozen figure met its goal: 682 cells removed (at most 800), none
resized or moved, 3,864 nets routed again (at most 4,000). ``make measure``
and ``make measure-eco`` passed every measurement.

3. Cause
========

Of the 1,447 added cells, 743 are copied cone cells (745 were copied; the
repair rebuilt two of them as two other gates), 12 the new registers, 203 +
27 the buffers of the patch stage's design repair (slew, capacitance and
long wires, mostly the two selects' fanout), 459 buffers of its setup repair
and one hold buffer. The estimate of record r23 (section 2) allowed about 150 repair
cells. The patch stage's setup repair, on placement estimates, went in two
steps. Sizing alone (468 cells of the patch resized) took the worst path,
into a new order change register, from -362.9 ps to -1.1 ps, with 12
endpoints still short by a total of 60.6 ps. The buffering step that
followed inserted 470 buffers and removed 20 for the last 1.1 ps of those
endpoints, and the steps after it added a few more.

4. Fix
======

The patch stage now repairs setup by sizing alone (``-skip_buffering``), and
the repair stage on extracted parasitics, which was already there, mends what
is left. A development run of the fixed stages on this run's databases gave
a final-stage setup slack of +19.4 ps (+26.8 ps before), and the sign-off
command's ``frozen``, ``equiv``, ``routing``, ``electrical``, ``slack``,
``corners``, ``parasitics`` and ``clocks`` checks passed on it (``--only``,
in a folder of its own): 1,019 cells added, 682 removed, none resized or
moved, 3,445 nets routed again, setup +26.7 ps and hold +6.9 ps. The goal was
left at 1,300. The release run of the fix is r25.

5. Time
=======

The following table gives the time of each part, from the build folder's
file times.

============================================ ==========
Part                                         Minutes
============================================ ==========
Three layouts to GDS, hand-off views         11.9
Lane sign-off (``-j 8``)                     11.0
Release 1.0 top sign-off (``-j 4``)          48.7
Release 1.1 top sign-off (``-j 4``)          53.4
``make measure``, ``make measure-eco``       7.6
Whole ``make signoff``                       132.8
============================================ ==========
