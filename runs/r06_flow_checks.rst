===================================
r06: Flow checks on good and bad input
===================================

The continuous-integration target ``make ci-flow`` takes the lane from RTL
through global placement and chain stitching in about 21 s, then runs the
flow checks (``flow/checks.tcl``), the equivalence check and the floorplan
and scan check (``flow/check_floorplan.py``). Each check was run on the
design as it stands and on inputs broken on purpose.

1. Flow checks
==============

On the committed constraints both levels fail, on endpoints that no
constraint reaches::

    FAULT timing: Warning: There are 24 unconstrained endpoints.
      u_interval_sync.stage1[0]$_DFF_PP0_/D ...      (lane)
    FAULT timing: Warning: There are 25 unconstrained endpoints.
      clk_reg_out, u_lane0/rst_core_n ...            (top)

The lane's ``cfg_*`` ports have a delay bound but no input delay, so the
paths into their synchronizer are never timed. At the top the lanes' reset
pins and ``clk_reg_out`` have no output constraint. These are faults of the
constraints, which the flow reads unchanged, so ``make ci-flow`` fails until
they are given.

The following table gives the broken inputs and what the check reported.

===================================== =============================================================
Broken input                          Report
===================================== =============================================================
SDC line naming ``no_such_port``      ``FAULT constraint: [WARNING STA-0366] port 'no_such_port' not found.``
u_lane1 moved 20 um west, unfixed     ``FAULT macro: u_lane1 is not fixed``, ``u_lane1 overlaps u_lane0``
VDD pin of one cell disconnected      ``FAULT supply: _21964_/VDD is not on a supply net``
===================================== =============================================================

Each ended the run with exit 1.

2. Floorplan and scan check
===========================

On the lane's stitched DEF all 26 items passed: utilization 0.577 against
0.58, 137 pins on their planned edges and in order, pins and grid on M5, three
chains from ``scan_in`` to ``scan_out`` as planned with one clock domain each
and no synchronizer, every scan cell on one chain, and ``scan_en`` reaching
every scan cell. Two broken inputs failed it (exit 1)::

    FAIL  137 pins on their planned edges ['phy_rx_data[0]']       (pin moved north)
    FAIL  signal pins at or below M4 ['cfg_marker_interval[0]', ...] (layer limit M4)

On the top's stitched DEF all 91 items passed, among them the planned place
and orientation of the eight lanes and eight SRAMs, the keep-out with no cell
in it, and seven chains. Not run: a chain cut in the DEF.
