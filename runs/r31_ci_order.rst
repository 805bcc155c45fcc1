==================================================
r31: CI on a Python without pytest, and its length
==================================================

1. Python for the tests
=======================

CI on commit ``1f2cc6d`` stopped after 3 s with ``missing Python package:
pytest``. The ``python3`` that its path named first was another installation
than the system's Python, and the distribution's ``python3-pytest`` package,
which ``.ci/run`` installs where pytest is missing, serves only the system's
Python. ``.ci/run`` now runs the tests on the first Python that has pytest:
the one named by ``PYTHON``, ``python3`` on the path, then
``/usr/bin/python3``. It still fails when none has it. On this machine, with
the shell's path, the package was installed and the tests ran on
``/usr/bin/python3`` (Python 3.13.5), 223 passed.

2. Length
=========

With the Python fixed (commit ``8d52bb3``), CI from a clean clone with an
empty HOME took 25.2 minutes on this machine (15 cores, 228 minutes of CPU),
against an aim of about 20. Release 1.2's bench decides the length. The
simulator's conversion of it runs on one core, and the bench's build log
reads::

    totana_pa      Walltime  19.557 s  (cvt  18.024)  cpu  18.010 s
    totana_pa_eco  Walltime 121.273 s  (cvt 117.734)  cpu  86.174 s
    totana_pa_1_2  Walltime 698.017 s  (cvt 695.533)  cpu 497.970 s

Release 1.2's bench, coverage and mutants ended 20 minutes after the start,
and the lane's flow and the early runs (5 minutes) only began then. The
bench and its patches are locked, so the order was changed instead. The
flow and the early runs now go beside the four benches (commit
``86ae5a6``), release 1.2's run has 8 cores pinned, and the other three
benches run at a lower priority (commit ``004e6f9``). No check left CI.

The following table gives the runs, each from a clean clone with an empty
HOME and an empty environment.

======== ======================== ========== ====================================
Commit   Order                    CI time    Release 1.2 bench conversion
======== ======================== ========== ====================================
8d52bb3  benches, then flow       25.2 min   698 s (498 s of CPU)
86ae5a6  side by side             20.9 min   not read
004e6f9  side by side, priority   18.7 min   507 s (503 s of CPU)
4750e27  side by side, priority   18.8 min   not read
======== ======================== ========== ====================================

The earlier machine took 12.0 to 12.4 minutes in the old order, so the
machine sets much of the figure. In the run of ``004e6f9``, release 1.2's
sign-off run took 1,100 s of the 18.7 minutes, which leaves CI little room
below 20 minutes on this kind of machine.
