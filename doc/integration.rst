===========================
Totana-PA integration notes
===========================

1. Deliverables
===============

Totana-PA is delivered as one hard block, ``totana_pa``, which contains eight
placements of the hardened lane partition ``pa_lane``. ``make handoff``
writes the following views into ``build/handoff/`` from a clean checkout.

================= ==============================================================
View              Content
================= ==============================================================
GDS               ``totana_pa`` with the lane partition merged; the SRAM cells
                  are the kit's abstract register files
LEF               abstract of ``totana_pa``; abstract of ``pa_lane``
Liberty           timing views of ``totana_pa`` and ``pa_lane`` at the SS, TT and
                  FF corners, each written in its own session
Netlist           final netlists of both levels, with scan
SPEF              extracted parasitics of both levels
SDC               constraints of both levels in the modes ``func`` and
                  ``shift``
Documents         the trunk plan with gate input arrivals, the lane pin order,
                  this document and the interface specification
================= ==============================================================

2. Placement in the chip
========================

The block is a wide rectangle. The PHY lanes connect on the south edge, each
lane's PHY pins above its own lane partition in PHY lane order 0 to 7. The
link interfaces, the register port, the core clock and the resets enter from
the north edge, each link's pins above its own link. The PHY PLL and its bias
sit in the 45 x 60 um keep-out on the south edge between lanes 1 and 2, which
the block leaves free of cells and of routing on M1 to M7.

The block routes signals up to M7. Its supply is fed from an M8 and M9 mesh
at the bump positions given in the top's sign-off configuration
(``power.sources``); the chip's bumps must land on those straps.

3. Clocks
=========

``clk_core`` (1.125 GHz) enters at the midpoint of the outermost regional
gates. The chip supplies ``clk_tx`` from the PHY PLL and one recovered clock
for each lane. The register port is timed against ``clk_reg_out``, the
forwarded register clock at half the core rate and 25% duty: the register
master in the chip must capture and launch on its rising edge. While both
``rst_core_n`` and ``rst_reg_n`` are asserted, ``clk_reg_out`` runs at the core
rate.

4. Resets
=========

Each clock domain has its own active-low reset, which may be asserted with
its clock stopped and is released inside the block through a synchronizer.
The interface specification, section 1.2, gives what a reset of each domain
alone does at the ports. The chip may release the resets in any order.

5. Test
=======

``test_mode`` opens every clock gate and takes every reset straight from its
port. ``scan_en`` selects shift. The block has 31 scan chains on
``scan_in[30:0]`` and ``scan_out[30:0]``: chain 3N + c for lane N (core,
transmit, receive) and chains 24 to 30 for the top (links 0 to 3, free-running
core, transmit clock, register clock). Chains never cross a clock domain. In
shift mode every clock runs at 100 MHz.

6. Memories
===========

The eight deskew buffers are the kit's ``fakeregfile_32x46``, whose Liberty
view is typical only. Timing figures that rest on it carry a 10% derate and
are estimates; a production memory with its own corners replaces it behind
the wrapper ``ram_2p_32x46`` without a change elsewhere.
