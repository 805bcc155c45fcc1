==========================================
r15: Whole sign-off run of the lane, passed
==========================================

The routed lane of r12, unchanged, went through a whole sign-off run
(``signoff run signoff/pa_lane.toml -j 8``, 17 minutes) after the testbench
gave every reset an edge at power-up (r14) and the stale pending rows were
removed. The run ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  equiv        5 of 5 items passed, 107 s
    PASS  electrical   13 of 13 items passed, 113 s
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  slack        36 of 36 items passed, 117 s
    PASS  corners      11 of 11 items passed, 119 s
    PASS  crossings    10 of 10 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 137 s
    PASS  routing      5 of 5 items passed, 142 s
    PASS  constrained  19 of 19 items passed, 349 s
    PASS  clocks       28 of 28 items passed, 349 s
    PASS  exceptions   3 of 3 items passed, 349 s
    PASS  sdc          25 of 25 items passed, 349 s
    PASS  coverage     3 of 3 items passed, 502 s
    PASS  bench        17 of 17 items passed, 534 s
    PASS  rtl          5 of 5 items passed, 591 s
    PASS  power        6 of 6 items passed, 653 s
    PASS  ir           2 of 2 items passed, 727 s
    PASS  gatesim      22 of 22 items passed, 864 s
    PASS  drc          3 of 3 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 1021 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pa_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The following table gives the lane's figures from this run.

============================ ============
Figure                       Value
============================ ============
Setup slack, worst mode      +206.2 ps
Hold slack, worst mode       +9.5 ps
Synthesized cells            12,627
Cell area                    2,145.8 um2
Wire length                  58.0 mm
Power (typical, workload)    5.28 mW
Cycles per word (workload)   1.9297
============================ ============

The top's ``levels`` check reads this run. The top itself was not run again,
so its verdict is still the one of r13 with the items of ``signoff/pending``.
