============================================
r27: Release 1.2, first release run
============================================

Run r27 is ``make signoff`` from a clean clone of commit ``1e93dc6`` with an
empty build folder. It rebuilt the lane, release 1.0's top and the ECOs of
releases 1.1 and 1.2, and ran the sign-off command on the lane and then on
release 1.0's top and release 1.2's top side by side. Every check passed but
one item of release 1.2's ``record`` check, so release 1.2 was not signed
off by this run. Run r28 repeats the whole target from the commit that
corrects the record (record r28).

1. Released layouts
===================

The lane, release 1.0's top and release 1.1's top came out bit for bit as
released (``make released-check``)::

    build/pa_lane/final.gds: OK
    build/totana_pa/final.gds: OK
    build/totana_pa_eco/final.gds: OK

Release 1.1 was not signed again. Release 1.2's GDS equals that of the
development build of record r26 (sha256 ``6361259373e639e1...``).

2. Sign-off
===========

::

    SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS totana_pa: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 879 s
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 97.483, recorded as 55.389 (within 1.11)
    SIGNOFF FAIL totana_pa_1_2 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

The recorded power of release 1.2 came from the development build of
record r26, which had no sign-off run of the lane. The top's power then
counts the eight lanes as nothing: its macro power was 37.9 mW there and
80.0 mW in this run, where each lane's own run gives 5.26 mW. The figure of
this run, 97.483 mW, agrees with release 1.1's 97.3 mW. The record was
corrected to it (commit ``3cccaad``); no design or flow file changed.

``make measure`` (release 1.0) and ``make measure-eco12`` (release 1.2)
passed every measurement, and ``make handoff-check``, run on this build
after the sign-off, read the views of the lane and the three tops back
cleanly.

3. Time and memory
==================

The build to GDS with the hand-off views and pictures took 14 minutes
(00:12 to 00:26), the lane's sign-off 5 minutes, and the two tops side by
side 58 minutes, of which DRC took 39 minutes of release 1.2's run. The
measurements followed. Used memory on the whole machine, sampled every 10 s,
peaked at 22.6 GB with both tops' sign-off running, half of the machine's
47 GB, so the two runs fit side by side.
