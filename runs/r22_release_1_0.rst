=================================================
r22: Release 1.0, sign-off run from a clean checkout
=================================================

A clean clone of commit ``8e41e20``, beside the locked limits and with an
empty build folder, ran ``make signoff`` once: both levels from synthesis to
GDS with their hand-off views (``make handoff``) and pictures, the sign-off
command on the lane (``-j 8``) and then on the top (``-j 4``), then ``make
measure``. ``make handoff-check handoff-docs`` followed on the same
databases. The CI command ran at the same time in another clean clone, of
commit ``5699b76`` (the same design and flow with two document edits), and
passed in 17.6 minutes.

The commit differs from r20's (``b1019de``) in the testbench (review
findings T1 and T2 tests, the per-lane wire gap), in the top's sign-off
configuration (the five planted faults listed again), in the flat timing
measurement (record r21) and in the lane's sign-off jobs. None of these is
an input of the layout: both levels' final DEF and GDS and every hand-off
view (LEF, Liberty at SS, TT and FF, both netlists) came out bit-identical to
r20's.

1. Results
==========

Both levels ended SIGNOFF PASS, and the top's ``faults`` check judged all
five planted faults::

    SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4187 s
    PASS  mutants      2 of 2 items passed, 4398 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 346 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS totana_pa: 31 passed; not applicable: frozen, antenna, rebuilt

``make measure`` passed every measurement::

    core insertion delay      435.2     600  pass
    core skew                  64.3     100  pass
    trunk gate spread           8.0      30  pass
    clk_tx skew                48.6      80  pass    1574 registers
    share behind a regional gate 93.3% of 16059 core-clock flops (at least 90%)
    vt: pass, SLVT at most 25% of cells at every level
    lane utilization 57.7% at the floorplan, 58% within 0.5 points  pass
    sram power: pass, every SRAM at least 1.5 mW
    mode   corner clocks      setup WNS        TNS   hold WNS        TNS    top setup   top hold
    func   SS     propagated       27.9        0.0       23.8        0.0         27.9       23.8
    func   FF     propagated      202.2        0.0        4.0        0.0        202.2        6.8
    shift  SS     propagated      353.0        0.0       23.8        0.0        995.5       23.8
    shift  FF     propagated      633.6        0.0        4.0        0.0       1384.0        6.8
    flat timing: pass
    scan shift: 31 chains, 1711 shift cycles
    reset: unknown control outputs in 0 of 16 checks in reset, 0 of 512 after release
    measure: pass

The sign-off figures equal r20's: setup +200.4 ps (lane) and +29.7 ps (top),
hold +4.3 ps and +6.9 ps, IR drop 0.21%/0.19% (lane) and 1.33%/1.18% (top),
coverage 98.9%/98.7% (lane) and 98.2%/97.1% (top), mutants 30 of 30 and 17
of 20 (lane), 27 of 30 and 19 of 20 (top). ``make handoff-check`` passed at
both levels, and ``make handoff-docs`` wrote a trunk plan and a lane pin
order equal to the committed ones.

2. Comparison with the README
=============================

Every figure of the README's targets table was compared with this run's
sign-off report and ``make measure`` output. They agree, apart from the
flat timing row, which r21 changed (setup -1.8 -> +27.9 ps, hold +2.6 ->
+4.0 ps); the README now names this run and its commit for every figure.

3. Time
=======

The following table gives the time of each part, from the build folder's
file times.

============================== ==========
Part                           Minutes
============================== ==========
Both levels to GDS, hand-off   10.4
Lane sign-off (``-j 8``)       23.0
Top sign-off (``-j 4``)        79.2
make measure                   6.2
Whole ``make signoff``         118.8
============================== ==========

The CI run shared the machine during the lane's sign-off and the first part
of the top's.

4. Not run
==========

No ECO stage was needed. ``signoff/pending`` is empty.

Not checked: the lanes are timed at the top by their Liberty views, so flat
timing is the project's own measurement; IR drop is static, and the SRAM
figures rest on a typical-only model, so SRAM power, IR drop and SRAM timing
are estimates; the four surviving top mutants (2, 14, 31 and 92, r18) change
no port that the specification defines; the constraint items that a stock
timer lists as unconstrained (Integration notes, section 8) are not judged.
