=====================================
r18: Surviving mutants of both levels
=====================================

The top's mutants check of r13, repeated alone on the frozen RTL
(``signoff run signoff/totana_pa.toml --only mutants -j 4``, 13 minutes),
caught 24 of 30 drawn mutants against the 26 needed::

    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    note: survivor 2 (all): rtl/lane/lane_elastic_tx.sv:59: u_lane0.u_tx_buffer.write_side_up is never reset
    note: survivor 14 (all): rtl/lane/lane_event_sync.sv:23: u_lane7.g_event[0].u_event_sync.pulse is never reset
    note: survivor 19 (all): rtl/lane/lane_tx_encode.sv:33: bit 1 of a constant inverted in 'word[9 * g +: 9] == CG_COM', ...
    note: survivor 20 (all): rtl/lane/lane_pkg.sv:27: bit 4 of 'lead_code - code_of_gray(trail_gray)' inverted, in the logic of u_lane7.u_rx_buffer.full
    note: survivor 22 (all): rtl/lane/lane_rx_descramble.sv:55: u_lane3.u_rx_descramble.plain_disparity_error[1] stuck at 0
    note: survivor 31 (all): rtl/top/region_gate.sv:19: bit 0 of a constant inverted in 'enable_q <= 1'b1;', in the logic of u_lane_gate6.enable_q

1. Causes and fixes
===================

Two survivors pointed at logic whose effect reached nothing that the
specification defined, and became findings T1 and T2 of the design review.
The disparity flag of a lane word was stored through the receive elastic
buffer and the deskew SRAM and never read. The specification now treats a
disparity error in either code group of a marker word like a code error: a
marker error and a realign (interface, section 3.6). The transmit
scrambler's COM detector of code group 0 decided nothing, because COM leaves
a lane only in COM COM words, and it was removed under the freeze rule.

The other survivors got better tests, written from the specification:

* 20: the backpressure run holds ``rx_ready`` low on every link for 180 to
  228 cycles in steps of 8 cycles, with the even lanes 20 words ahead, then
  reverses the skew and repeats, so every lane's receive buffer overflows
  first in one of the two phases. After each hold either nothing is lost, or
  ``rx_overflow`` and ``realign`` are set and only whole words are dropped.
* 22: the errors run sends the second K28.3 of a marker word in the wrong
  disparity column, in either code group and on every lane, and expects
  ``marker_error`` and a realign each time.
* Control 93: four gear changes write ``pm_request`` and a four-symbol
  ``pacp_send`` in one ``LINK_CMD`` write, so the power request waits behind
  a frame in progress.

Four survivors have no effect at the ports that the specification defines.
Every port was logged on each clock edge in the reset, register and gear
runs, from two start states, with each of them applied, and the logs equal
those of the unmutated design:

* 2: lane 0's transmit buffer reports its read side up at most one core
  cycle early after ``rst_core_n``; the link waits for both lanes, and lane
  1 gets the same clocks and resets.
* 14: only decides whether a code error already inside the event
  synchronizer when ``rst_rx7_n`` asserts is reported, which interface
  section 1.2 leaves open.
* 31: lane 6's gate closes during a core reset instead of opening, but the
  lane's asynchronous flops reset anyway and the gate opens one cycle after
  the release; no cycle count is specified there.
* Control 92: a receive buffer read while empty; the link pops only against
  credits, issued only for words the read side already sees.

Each new check was seen to fail on the mutant it answers, on a copy of the
RTL with the mutant applied, and the 8 new reference model tests of the
marker disparity rule fail on the previous model.

2. Result
=========

The following table gives the figures before and after, from runs of
``--only design,bench,coverage,mutants`` at both levels.

========================= ============== ==============
Figure                    Before         After
========================= ============== ==============
Top, all modules          24 of 30 (80%) 27 of 30 (90%)
Top, control logic        18 of 20 (90%) 19 of 20 (95%)
Lane, all modules         26 of 30 (87%) 30 of 30
Lane, control logic       16 of 20 (80%) 17 of 20 (85%)
Top coverage, lines       98.2%          98.2%
Top coverage, branches    97.1%          97.1%
All 11 bench runs         about 12 s     14.3 s
========================= ============== ==============

The draws changed where RTL changed: survivor 19's place went to a
scrambler mutant, which is caught. The gate-level runs were not repeated in
this run; they run in the whole sign-off runs that follow.
