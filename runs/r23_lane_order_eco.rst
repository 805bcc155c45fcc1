==============================================
r23: Lane-order ECO on the released top
==============================================

Release 1.1 adds ``LINK_CTRL.lane_swap`` (interface specification, section
3.7) as an ECO on release 1.0's routed top. This record covers the patch
stages from the first cone comparison to a layout that passed the layout,
timing and logic checks of the sign-off command. The release run of the ECO
is r24.

1. Release 1.0 kept
===================

``make lane top`` on this commit's frozen sources rebuilt release 1.0 in 7.6
minutes. Its GDS files are bit-identical to the release run r22's::

    23369106fc9f7ccd52a8284c54858d9b5098e8859a51df328362b1a92473e82d  build/totana_pa/final.gds
    090cb5e0804fbb7cb155a89368cf86765f8f00841187ddbd0c346773054c2efd  build/pa_lane/final.gds

The ECO reads the top's routed database before fill (``5_3_eco.odb``) and its
netlist, and writes only under ``build/totana_pa_eco``.

2. Estimate and targets
=======================

The cone comparison of the patched synthesized netlist with the routed one
gave 12 new registers and 317 endpoints whose cones changed: 168 deskew pair
register inputs, 144 lane transmit data pins, 4 pulse-crossing toggles and
one read data bit. The copied cones held 721 cells (745 once matches had to
be proved, section 3). The estimate that the goals of
``signoff/totana_pa_eco.toml`` rest on:

================ ======== ==================================================
Figure           Goal     Estimate
================ ======== ==================================================
cells_added      1,300    about 760 copied cells and registers, up to 300
                          buffers for the two selects' fanout and the long
                          wires of a full region, about 150 repair cells
cells_removed    800      about two gates of the old cone for each of the
                          317 endpoints
cells_resized    0        every released cell held
cells_moved      0        every released cell held
nets_rerouted    4,000    about 2,600 nets of the patch and the old cones,
                          the clock leaves of the new registers, margin
================ ======== ==================================================

The goals were written after the first two patch runs (a and b in section
3), from the cone comparison and the buffer count of run a, and were not
changed after that.

3. Attempts
===========

a. **Cone comparison by structure.** Cones were first compared gate by gate.
   Synthesis of the patched RTL maps many unchanged cones differently (an
   ``OAI22`` with its inputs in another order, a ``NAND2`` where an ``OR2``
   stood), so 5,259 endpoints looked changed. The comparison now gives each
   net its values under one set of 16,384 random values on every register,
   macro and port output.
b. **Realign into the deskew command.** The order change first ORed into the
   deskew's realign input, which fans out combinationally to the destripe's
   clears: 1,047 changed endpoints. It now enters the realign command's
   pulse crossing, whose toggle register is the only changed endpoint.
c. **Design review, before layout.** The first RTL swapped every lane
   signal at the link engine's boundary. The review showed that receive
   credits then stayed with the logical lane (finding L2). The swaps now act
   on words only, into the deskew pair register and at the transmit pins.
d. **Clock net held.** Run 1 stopped at ``ODB-0373``: the clock leaves are
   dont_touch. The patch lifts it for the join of each new clock sink only.
e. **Pair register paths short.** Run 2 routed without a violation, but
   setup at the final stage was -25.9 ps on five pair register inputs
   (TNS -91.7 ps)::

       u_link1.u_deskew.pair_word[1][5]$_DFFE_PP_/D  1214.6 1240.6  -25.9 (VIOLATED)
       u_link1.u_deskew.pair_word[1][6]$_DFFE_PP_/D  1202.3 1223.8  -21.4 (VIOLATED)
       u_link3.u_deskew.pair_word[1][8]$_DFFE_PP_/D  1199.9 1219.2  -19.3 (VIOLATED)

   The worst path ran through a released ``AO331x1`` that now also drove a
   copied gate 29 um away (127 ps, 157 ps slew): the legalizer had moved 352
   new cells up to 12 rows, since the rows at the SRAM pairs were full. A
   repair stage on extracted parasitics (``flow/eco_repair.tcl``) sized and
   buffered the patch alone: +31.1 ps.
f. **Released cells moved.** The frozen check then found 11 released cells
   moved by a site or two and one resized. The repair took no notice of the
   database's dont_touch flag, and it made room for its buffers by pushing
   neighbours. Both stages now hold the released cells with the timer's
   ``set_dont_touch``, lock them before repair, and stop if one changed.
g. **Two write decodes taken for one.** The first sign-off run of the ECO
   failed ``equiv`` and ``rtl`` on ``u_regs.cfg_lane_swap[0]`` and ``[1]``::

       fail registers: 2 of 5034 registers' next states differ from the synthesised netlist: u_regs.cfg_lane_swap[0], u_regs.cfg_lane_swap[1]

   The write enables of LINK_CTRL for links 0 and 1 are wide decodes that
   are 0 in every random pattern, so the patch reused one routed net for
   both. A routed net is now reused only where its truth table over its
   support (at most 20 inputs) equals the patched net's, and the endpoints
   whose values agree are proved the same way. 20 matches were refused.
h. **Clock slew of new registers.** The same run failed ``clocks``::

       fail slew/func/TT: 123.77 ps (at most 60), u_link3.u_lane_order.order_changed$_SDFF_PP0_/CLK; 2 of 5013 pins over

   A new register took the clock leaf of the nearest of only the first eight
   registers of its clock by name. It now takes the nearest of all of them.

4. Result of the patch
======================

The following table gives the patch stage's figures after the fixes of
section 3.

================================== ==========
Figure                             Value
================================== ==========
Endpoints with a changed cone      317
New registers                      12
Copied cells                       745
Routed nets reused                 860
Old cone cells removed             682
Nets routed again                  2,624
Released cells resized or moved    0
Routing violations                 0
Setup, final stage, SS             +26.8 ps
Hold, final stage, FF              +6.8 ps
================================== ==========

The repair stage found no setup or hold violation and added one hold buffer
for margin. The worst setup path is the new order change register's input
(+26.8 ps), and the next a released path (+31.0 ps). With the fix of
attempt g, ``equiv`` passed (6 of 6 items).

5. Not run here
===============

The whole sign-off of the ECO, the measurements and the hand-off views of
the release are in r24 and r25. Run r24 found that the patch stage's setup
repair had added 459 buffers, and failed the goal on added cells; the stage
now repairs setup by sizing alone (record r24, section 4).
