============================================
r32: Release 3.0, functional repairs
============================================

Tests at the ports of release 2.0 against the interface specification found
eleven faults in the RTL of the lane partition and of the top, and one
crossing waiver that nothing in the design enforced (design review, findings
F1 to F11). Release 3.0 mends them in both levels. This record gives the
causes, the tests that show each fault, the development runs and what they
changed. The release run is run record r33.

1. Sources
==========

The frozen ``rtl/`` and ``tb/`` are not edited. Release 3.0 is release 1.2's
sources with two further patches, ``eco/repairs_3_0_rtl.patch`` and
``eco/repairs_3_0_tb.patch``, applied to a copy under ``build/rel30/src``
(``make rel30-src``). The RTL patch touches 14 files. The following table
gives the mends by unit (design specification, section 16).

=========================== ========================================== ============
Unit                        Mend                                       Findings
=========================== ========================================== ============
``link_deskew``             first word of each burst marked in the      F1, F2, F10
                            deskew buffers; a lane that has lost lock
                            reads past its old words up to it; a pair
                            never crosses it; the latency assertion
                            counts two words written on one edge as one
                            link word only at equal distance from the
                            heads
``lane_rx_align``,          lock held through the last word whose first F5, F6
``lane_rx_decode``          code group arrived in the burst; the K28.5
                            of the word that finds a new comma
                            alignment counted
``lane_tx_sequencer``       a burst end asked for inside the sync       F7
                            pattern, marker word or an alignment
                            sequence is kept until the sequence is done
``lane_event_sync``         the event synchronizers clear with the      F8
                            receive reset alone
``link_destripe``,          a control symbol or a new header ends a     F3, F4
``link_pacp``               received frame; ESC_PA in symbol position 1
                            is dropped
``link_stripe``,            handshake outputs ANDed with the            F9
``link_destripe``,          synchronized reset of their domain
``pa_regs``
``link_txstart``,           one copy of the intervals for both lanes of F11
``link_pmc``, ``totana_pa`` a link, taken only between bursts, with a
                            10-cycle settle on either side
=========================== ========================================== ============

2. Tests
========

The tests were written from the specification apart from the RTL, before the
mends were merged, and each was run on release 1.2's sources first. The
bench allows twelve runs, which must take less than 40 s together, so the 29
tests are folded into six runs that run them one after another with every
reset asserted and the bench's state cleared between them. The six runs took
27.5 to 30.0 s together with the simulator, one at a time.

====================== ================================================================== ==================
Run                    Tests                                                              Items
====================== ================================================================== ==================
``workload``           workload                                                           throughput
``ports``              traffic, registers, the four resets, errors, gear, reset_ports,     F3, F4, F7, F8, F9,
                       reset_core_events, reset_core_burst, lane_cfg_change, pacp_cut,     F11
                       pacp_position
``backpressure``       backpressure
``skew``               skew
``lane_order_cut``     lane_order_all, lane_cut
``bursts``             realign_storm, burst_last_word, comma_offset, burst_short,          F1, F2, F5, F6, F10
                       burst_gap
====================== ================================================================== ==================

The first failing line of each new test on release 1.2's sources, in the
folded runs:

::

  F1  burst_gap        link1 receive port: symbol 03e31 where 066bc was expected, 328 symbols lost
  F2  burst_short      link1 receive port: symbol 0b8b3 where 01c17 was expected, 28 symbols lost
  F3  pacp_cut         K 5c at frame symbol 1: link1 delivered {0b5df} valid 01 ... expected {15c01}
  F4  pacp_position    link1 receive port: symbol 1fb0d that was never sent
  F5  burst_last_word  link1 receive port: 2 symbols never arrived
  F6  comma_offset     link1 receive port: 120 symbols never arrived
  F7  reset_core_burst lane 0: phy_tx_burst falls after 6 words, inside the sync pattern or its marker word
  F8  reset_core_events link0: LINK_EVENT 004 after a core reset, round 0
  F9  reset_ports      link0: tx_ready 1 at a clk_core edge with rst_core_n low
                       awready wready bvalid arready rvalid 00001 at a register edge with rst_reg_n low
  F10 realign_storm    link_deskew: aligned pair not delivered in cycle 6 (design assertion)
  F11 lane_cfg_change  link0: no alignment sequence after 120 words

The ``ports`` and ``bursts`` runs fail on release 1.2's sources and pass on
release 3.0's; the other four pass on both. ``burst_gap`` fails on release
1.2 through the lost last word (F5) and passes with the lane's mend alone,
so it does not show the deskew's own fault of F1 apart. ``lane_cfg_change``
checks at the transmit pins that a burst keeps the intervals it started
with; the bench may not reach inside the design, so the two lanes'
synchronizers are never made to disagree in simulation, and the crossing
rests on the copy's assertion in ``link_txstart`` and the settle count
(design specification, section 6.4). That assertion was seen to fail on a
copy that loads at any time. The planted fault of release 1.2's burst end
(``tests/faults/burst_end_disabled.patch``) no longer applies over release
3.0's deskew patch. Its release 3.0 form,
``tests/faults/burst_end_disabled_3_0.patch``, forces the age limit and the
read-past of a lane that has lost lock off, and ``lane_order_cut`` fails on
it with 41 errors.

The reference model gained release 3.0's deskew rule and 54 test cases, 36 of
which fail on the release 1.2 model, and a filler with a K code in its
second place is removed as the protocol models' rule 5.3.7 states (a new
test fails on the model before). ``python3 -m pytest -q tests`` gives 304
passed.

3. Development runs
===================

Each layout below was run in the development build folder with release
2.0's settings for the top. The figures are the router's own at the final
stage unless sign-off is named.

**Lane outline.** The lane's floorplan sizes its outline from the cell area,
so the repaired RTL would move its pins. ``flow/floorplan.py`` takes the
core size instead (``--core-size 46.656 77.22``, release 1.0's), and the
lane's plan came out with the same die, core and pins as release 1.0's. At
that core the lane's utilization at the floorplan is 57.4%, under the band
of 57.5% to 58.5% of the design specification, section 10 (run record r33,
section 4).

**Lane port buffers.** Sign-off's ``electrical`` check failed on the lane:
``port_buffers: 2 ports meet logic with no buffer or pad between: rst_rx_n,
rst_tx_n``. Setup repair had taken the receive and transmit reset
synchronizers' second stages onto the ports. The lane now has a routed
change stage, ``flow/eco_pa_lane.tcl``, which puts the buffer back as the
top's stage already did, and the check passed.

**Top slew.** Sign-off's ``electrical`` check failed on the top twice:

::

  slew/func/SS: 5 pins over; worst load_slew9492/A 0.4717 ns (at most 0.32)
  slew/func/SS: 6 pins over; worst _26924_/A1 0.3394 ns (at most 0.32)

Both nets carry the reset gate of the link ports' handshake outputs, which
synthesis shares between the four links: 149 um on an INVx1, then 232 um on
an INVx2 once the lane's new views had moved the cells. The router's timer
gave 58 ps on the first, on its own parasitics and on sign-off's alike, so
repair does not see them. The top's routed change stage puts a BUFx6f at the
driver of every signal net over 120 um whose driver is a logic gate
(``LONG_NET_BUFFER=120``, three nets), and the check passed.

**Top setup.** Sign-off gave +15.2 ps at SS against the +15 ps target, on
``link2_rx_ready`` to the destripe skid count, with the hold buffers that
the port's minimum input delay of 0 asks for on the same input. The skid
controls took ``rx_ready`` through a three-bit adder. They now select
among precomputed counts and take ``rx_ready`` last.

**Receive fault after a core reset.** A seed of the ``reset_ports`` test
other than the sign-off run's showed a mismatched pair on link 0 after a
core reset: ``link0 receive port: symbol 1f701 where 04054 was expected
after a drop``. The deskew's burst-gap counter restarted with the core
reset, so a lane that came up in the middle of a burst marked the first
word it credited, here an alignment sequence's marker, as a burst's first
word, and held it across the end of the burst. The counter now counts only
while the lane's buffer is up. A directed case in the ``ports`` run
releases a core reset as an alignment sequence reaches link 0 and fails
without the mend.

**Flat hold.** ``make measure-rel30`` on the layout of commit ``e80cf0f``
failed flat timing at FF, in both modes, on one path::

  func   FF     propagated      208.5        0.0       -5.9       -5.9        208.5        6.7
  -5.9 scan_in[6] u_lane2/u_tx_buffer.credit$_DFF_P_
   3.2 scan_in[12] u_lane4/u_tx_buffer.credit$_DFF_P_
   4.3 scan_in[18] u_lane6/u_tx_buffer.credit$_DFF_P_

The top's own timing with the lanes' views gave +6.7 ps as its worst hold at
FF. The flat run reads the lanes' scan inputs worse than the views do, which
release 2.0's flow covers with a hold uncertainty of 25 ps at the lanes'
clock pins in its hold repairs. The last repair, on the extracted routes,
did not take that uncertainty, and the path came out of the routing at +14.1
ps on the views, above that repair's margin of 10 ps (the repair's log, with
the lanes' uncertainty, now reads ``eco: hold -0.9 ps at
u_lane2/scan_in[0]``). That repair now takes the lanes' uncertainty too
(``ROUTED_LANE_HOLD``), which put buffers ahead of the scan inputs of lanes
1, 2, 4 and 6, and flat hold at FF came out at +5.9 ps against the +4 ps
target.

**Bench conversion time.** The simulator's conversion of release 3.0's
bench takes 25 to 40 minutes on one core, against about 12 minutes for
release 1.2's, and sets the length of sign-off and of CI. A lint of the bench
with the five new receive tests emptied took 160 s. Lints of variants of the
bench, each on one core beside other runs on the machine, gave:

=============================================================== ===========
Variant                                                         Lint
=============================================================== ===========
release 3.0's bench                                             over 1500 s
the far end's word builder (``far_word``) emptied               304 s
its two calls of the code-group encoder (``far_group``) removed 723 s
the tests' formatted notes replaced by plain strings            over 1500 s
no default arguments in the far end's functions                 over 1500 s
the far end's functions made tasks                              over 1500 s
the word builder's cut-wire loop removed                        over 1500 s
``far_word`` a task that can wait                               over 1500 s
=============================================================== ===========

With ``far_word`` emptied, the simulator's statistics give 466 s in all, 450
s of it in its gate optimization pass, after 19,850 functions were copied
into their callers. Every call of a function is copied, so each call of
``far_data`` or ``far_start`` carries its own copies of ``far_due``,
``far_sequence``, ``far_word``, ``far_group`` and the encoder's functions,
and the gate pass spends its time on them. The simulator refuses to keep
a function that reads the bench's variables as a function of its own. The
bench was kept as it is for release 3.0, and restructuring it so that the
word builder has one caller is open.

4. Not run or open
==================

* No check judges crosstalk; the router's noise cures stay off, as in
  release 2.0.
* The short burst that one lane misses entirely within the hold time of a
  first word (interface specification, section 3.6) is stated, not tested.
* Two protections of the lane are reached by no test: the count reset on a
  new comma alignment in mid-burst, and the kept burst end after a core
  reset of one or two cycles that lands in the first sync slots (design
  review, findings F12 to F18, with the other open items).
