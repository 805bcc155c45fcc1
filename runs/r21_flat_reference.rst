==============================================
r21: Flat timing against the top's port budget
==============================================

Flat timing failed in the release run r20 by 1.8 ps (func, SS) on the
``link2_rx_ready`` and ``link3_rx_ready`` inputs, while the top's own timing
of the same paths passed. This record gives the cause, the change to the
measurement and its result on the databases of r20.

1. Cause
========

The constraints count every core-clock port budget from the register nearest
the mean clock arrival at the registers that the timing session sees
(Constraints, section 3). In the top's own timing, as in its sign-off, the
lanes are Liberty views, so that register is one of the top's 4,979
core-clock registers (mean 357.3 ps at SS in r20). That is the budget the
integration notes give the chip (Integration notes, section 4.2). Flat, the
same constraints also see the lanes' 11,080 core-clock registers, the mean
moves to 381.8 ps, and the reference becomes a lane register. The failing
path shows it: the external delay of 445 ps counted from the reference's
late arrival at 414.8 ps in the flat run, and from 385.1 ps in the top's own
run, 29.7 ps apart. The data path and the capture clock were the same in
both.

So the flat run applied a budget that no one is given: a check across the
hierarchy must time the top's ports against the top's own constraints and
differ from the top's own timing only where the lanes' netlists differ from
their views.

2. Change
=========

``scripts/measure_timing.tcl`` now writes the constraints as read
(``NAME.read.sdc``) in every run with a built clock tree. The run of the top
alone writes the core-clock reference that its constraints chose
(``NAME.reference``); the flat run of the same mode and corner reads it,
removes every core-clock port delay that its own constraints set from a
register, and sets each again, with the same value, from the top's
reference. Budgets of other clocks stay as the constraints set them: the PHY
ports count from the lanes' registers at both levels of the contract
(Integration notes, section 4.5). Both runs print the reference and the flat
run the number of budgets moved; ``measure_flat.py`` fails a run whose flat
reference differs from the top's, or that moved none.

Bad inputs, each seen to fail:

- ``tests/cases/flat_reference/``: a flat summary with a lane register as
  reference; ``measure_flat.py`` ends ``flat timing: FAIL, func SS
  reference``. ``tests/test_measure_flat.py`` runs it, the older setup case,
  a summary with no budget moved and one with a run missing, and the same
  inputs mended, which pass.
- The flat run given a top reference of ``none`` while its constraints set
  644 budgets from a register stops with ``core budgets: the top alone has
  reference 'none', the flat run 644 budgets`` (exit 1).

3. Result
=========

``make measure-flat`` on the databases of r20 (the main checkout's build of
the same layouts, identical final DEF of both levels), before and after:

======= ====== ================ ================ ==================================================
Mode    Corner Setup WNS, ps    Hold WNS, ps     Core-clock reference, after
======= ====== ================ ================ ==================================================
func    SS     -1.8 -> 27.9     23.8 -> 23.8     ``u_link3.u_deskew.g_lane[0].u_ram.u_ram/rclk``
func    FF     186.8 -> 202.2   2.6 -> 4.0       ``u_link2.u_deskew.read_ptr[1][1]$_SDFFE_PP0P_/CLK``
shift   SS     353.0 -> 353.0   23.8 -> 23.8     as func SS
shift   FF     633.6 -> 633.6   2.6 -> 4.0       as func FF
======= ====== ================ ================ ==================================================

Each flat run moved 644 budgets. Flat setup at SS now equals the top's own
(+27.9 ps on the same ``link3_rx_ready`` path), and the worst flat hold at FF
moved from the ``link0_rx_data[18]`` output (+2.6 ps; a later reference
tightens output hold) to the ``scan_in[0]`` input into lane 0 (+4.0 ps). The
lanes' own paths are unchanged, since their budgets did not move.

Not run here: the sign-off command, which this change does not touch; the
whole ``make signoff`` that judges it from a clean checkout follows.
