=======================================
r19: Hand-off views built and read back
=======================================

Both levels were built from commit ``ded7d70`` with the hand-off rules, in a
build folder of their own, and their hand-off views were read back into fresh
timing sessions::

    make BUILD=/var/cache/h8-build THREADS=4 lane top handoff handoff-check

The lane took 1.5 minutes from synthesis to its views, the top 4 minutes, the
hand-off with its flat arrival runs 5 minutes and the readback 3 minutes. The
trunk's gate spread at SS came out at 7.2 ps, as in r16, and every clock
figure of the integration notes comes from this run. A second build from an
empty folder (``make clean``, then ``make handoff``) took 10 minutes and gave
the same trunk plan.

1. Readback
===========

The readback runs in OpenROAD's own timer rather than the router that wrote
the views, so that a second tool reads them. Each level gets two kinds of
session. The first reads the hand-off netlist with the kit's slow cells (at
the top also the SRAM and the lane's hand-off views), then each mode's
constraints from the hand-off folder and the SPEF. The second reads the
abstract LEF and one corner's timing view as a cell, instantiated in a
wrapper whose ports are those of the hand-off netlist, with the clocks of the
functional constraints at the wrapper's ports. ``clk_reg_out`` is created
there as a clock generated from ``clk_core`` with edges 1, 2 and 5, which the
check derives from the waveforms of the functional constraints. The check
fails on any warning or error of a session, on a loaded net without
parasitics, and on any difference between the netlist's ports and the views'
pins, directions, clock pins or arcs.

The top passed::

    pass  func: no warning or error in the session (0)
    pass  func: every loaded net annotated from the SPEF (172 drivers without a load have no wire) []
    pass  clk_reg_out: generated on a port, edges of clk_core port clock
    pass  ss: LEF pins equal the 825 netlist ports (missing [], extra [], direction [])
    pass  ss: Liberty clock pins equal the clock ports of the constraints (only Liberty [], only constraints [])
    pass  ss: 1639 arcs between ports, checks and launches on clock pins []
    pass  ss: clk_reg_out has an arc from clk_core, its master's port
    note  ports without an arc in the view: scan_en test_mode reg_araddr[0] reg_araddr[1] reg_awaddr[0] reg_awaddr[1]
    handoff check: pass, totana_pa

The lane passed the same items at all three corners with 137 ports and 251
arcs. The ports without an arc are held by case analysis in the functional
mode, or are the register port's unread address bits.

The floorplan measurement read the same databases and the lane's floorplan::

    lane utilization 57.7% at the floorplan, 58% within 0.5 points  pass
    lane utilization 60.1% routed (2166.7 of 3602.8 um2, trees and repair included)
    u_lane1 to keep-out      8.00  pass
    keep-out to u_lane2      8.13  pass

2. Bad input
============

A copy of the top's SS view with the clock pin ``clk_tx`` renamed to
``clk_tx_in``, pin and related pins alike, was given in place of the hand-off
view::

    python3 scripts/handoff_check.py --level totana_pa ... --view ss=bad/totana_pa_ss.lib

The check failed on four items::

    FAIL  ss: no warning or error in the session (3)
          [WARNING STA-0201] .../wrapper.v line 102, instance u_block port clk_tx not found.
          [WARNING ORD-2001] LEF macro totana_pa pin clk_tx missing from liberty cell.
    FAIL  ss: Liberty pins equal the 825 netlist ports (missing ['clk_tx'], extra ['clk_tx_in'], direction [])
    FAIL  ss: Liberty clock pins equal the clock ports of the constraints (only Liberty ['clk_tx_in'], only constraints ['clk_tx'])
    FAIL  ss: every port clock reaches its pin of the cell ['clk_tx:clk_tx']
    handoff check: FAIL, 4 items of totana_pa

The following table gives both runs.

================================ ========== ========================
Input                            Result     Items failed
================================ ========== ========================
Hand-off views of r19            pass       none
SS view with ``clk_tx`` renamed  FAIL       4, all at SS
================================ ========== ========================

3. Not checked
==============

The sessions report gaps in the constraints without judging them, since
sign-off judges the constraints. In shift mode the lane's 24 ``cfg_*``
synchronizer inputs are unconstrained, because the crossings file bounds the
``cfg_*`` ports with a maximum delay and the shift mode gives them no input
delay. The top's functional mode lists ``clk_reg_out`` and the lanes' reset
pins, which the lane's views time with no check. The top's shift mode lists
7,461 endpoints behind clock gates whose test enable is held at 1, which pass
no edge in this timer.

Not checked here: the physical netlists, which were written but not read
back; the GDS against the LEF; the values of the timing views against flat
timing, which r16 covers; and each kit Liberty file's own 30 warnings on
timing groups of output ports. The SPEF is the flow's one extraction, read
for all three corners.
