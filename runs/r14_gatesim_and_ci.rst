=================================================
r14: Gate-level runs and CI from a clean clone
=================================================

1. Gate-level runs
==================

In r12 and r13 the netlist runs from random start states stopped on RTL
assertions before any reset had acted: at time 0 on the ``link_stripe``
level check (lane runs, link engines as RTL) and at 1 ns on the
``lane_pointer`` one-bit-step check (top runs, lanes as RTL). A reset port
that starts low has no falling edge, so the asynchronous resets only acted at
the first clock edge, and the RTL checks saw random state in that cycle. The
testbench now gives every reset a falling edge 1 ps into the run, before any
clock edge.

``signoff run ... --only gatesim`` on the same layouts then ended::

    pa_lane:   FAIL  gatesim  22 of 23 items passed, 642 s
               fail pending/*: nothing fails under the pending row pa_lane:gatesim:*
    totana_pa: FAIL  gatesim  22 of 23 items passed, 442 s
               fail pending/*: nothing fails under the pending row totana_pa:gatesim:*

Every netlist run passes at both levels, and both rows were removed.

2. CI from a clean clone
========================

``.ci/run`` in a fresh clone, with an empty HOME and the machine's
environment, took 15 minutes (76 minutes of CPU). The model tests, the bench,
coverage and mutants at both levels (top open on mutants, as listed), the
lane through global placement with the equivalence and floorplan checks and
the lane's early run passed. The top's early run stopped::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: corner TT: there is no file build/pa_lane/views/pa_lane_tt.lib

The top's configuration names the lane's timing views, which only the full
lane build writes. The early runs now depend on the lane's views, which adds
the lane's back end (about 2.5 minutes on 8 threads) to CI.
