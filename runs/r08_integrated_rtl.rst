==========================================
r08: Both levels with the integrated RTL
==========================================

Both levels were rebuilt through detailed placement after the top-level RTL,
the power-mode change that waits for alignment, the marker wait of
``EB_DEPTH - 2`` words, the AND-OR reset bypass and the lane's configuration
input delays landed (``make lane top early-defs picture``, 8 threads).

The following table gives placed timing at SS with scan cells, clock gates,
the 5% derates and the setup uncertainty, on ideal clocks.

=========== ========= ======== ========= ======== =========
Level       WNS (ps)  TNS (ps) Hold (ps) Cells    SLVT
=========== ========= ======== ========= ======== =========
pa_lane     +221.8    0.0      +15.9     14,007   0.1%
totana_pa   +47.0     0.0      +15.3     35,334   3.2%
=========== ========= ======== ========= ======== =========

The top's core clock is the closest: every clock of both levels meets with at
least 47 ps to spare, which is within the 5% (44 ps) of the period that the
trial netlist asks for. The 24 unconstrained lane endpoints of r07, behind
the configuration pins, are gone, and ``make ci-flow`` passes.

Not run: clock trees, routing, the fast corner and every sign-off check past
``--early``.
