=====================================
r20: Sign-off run from a clean checkout
=====================================

A clean clone of commit ``b1019de``, beside the locked limits and with an
empty build folder, ran ``make signoff`` once: both levels from synthesis to
GDS with their hand-off views and pictures, the sign-off command on the lane
and then on the top (``-j 4`` each), then ``make measure``. ``make
handoff-check handoff-docs`` followed on the same databases. The CI command
ran at the same time in another clean clone and passed in 17 minutes.

1. Results
==========

Both levels ended SIGNOFF PASS::

    SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  ir           2 of 2 items passed, 1806 s
    PASS  gatesim      22 of 22 items passed, 2611 s
    PASS  drc          3 of 3 items passed, 3760 s
    PASS  mutants      2 of 2 items passed, 3965 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS totana_pa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make measure`` passed every measurement but flat timing::

    core insertion delay      435.2     600  pass
    core skew                  64.3     100  pass
    trunk gate spread           8.0      30  pass
    clk_tx skew                48.6      80  pass    1574 registers
    share behind a regional gate 93.3% of 16059 core-clock flops (at least 90%)
    vt: pass, SLVT at most 25% of cells at every level
    lane utilization 57.7% at the floorplan, 58% within 0.5 points  pass
    sram power: pass, every SRAM at least 1.5 mW
    mode   corner clocks      setup WNS        TNS   hold WNS        TNS    top setup   top hold
    func   SS     propagated       -1.8       -7.4       23.8        0.0         27.9       23.8
    func   FF     propagated      186.8        0.0        2.6        0.0        202.2        6.8
    flat timing: FAIL, func SS setup
    scan shift: 31 chains, 1711 shift cycles
    reset: unknown control outputs in 0 of 16 checks in reset, 0 of 512 after release
    measure: FAIL in measure-flat

``make handoff-check`` passed at both levels, and the regenerated trunk plan
and lane pin order were committed from this run.

2. Flat timing miss
===================

The three failing paths start at the ``link2_rx_ready`` and
``link3_rx_ready`` inputs and end at destripe registers of the top. The
top's own timing of the same paths passes (+29.7 ps in the sign-off run,
+27.9 ps top-only in the same measurement). The difference is the reference
of the port budget. The constraints set the link ports' delays from the mean
clock arrival at the registers. In the top's own timing the lanes are cells,
so the mean is that of the top's 4,979 core-clock registers (357.3 ps at SS);
flat, it is taken over all 16,059 core-clock registers with the lanes'
(381.8 ps), so the input budget is 24.5 ps tighter. The integration notes
define the budget from the top's own registers, the ones that meet the link
ports, so the flat run reads the ports more tightly than the specification
asks; the run before the lanes' views were rebuilt (r17) passed flat at
+20.7 ps. The miss stays in ``signoff/pending`` until either the flat
measurement takes the budget from the same registers as the top or those
input paths gain slack.

3. Time
=======

The following table gives the time of each part.

============================== ==========
Part                           Minutes
============================== ==========
Both levels to GDS, hand-off   10.5
Lane sign-off                  38.8
Top sign-off                   70.0
make measure                   2.0
Whole ``make signoff``         121.3
============================== ==========

The lane's run took twice its usual 20 minutes because the CI run shared the
machine for its first 17 minutes.

4. Not run
==========

The planted faults are not listed in the top's configuration since commit
``8567db2``, so the check ``faults`` had nothing to judge in this run. No
ECO stage was needed. The release was not marked, since flat timing failed.
