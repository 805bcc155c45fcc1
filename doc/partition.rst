==============================
Lane partition boundary
==============================

The lane partition ``pa_lane`` meets its link engine on the north edge. Every
core-clock signal crossing that edge is registered on both sides. This
document gives the protocol on those pins. ``EB_DEPTH`` is 64.

1. Receive words
================

The following table lists the receive pins.

=============== ========= =========== ===================================================
Pin             Direction Clock       Meaning
=============== ========= =========== ===================================================
lane_rx_credit  out       clk_core    one pulse for each word written into the receive
                                      elastic buffer, as seen through the synchronized
                                      write pointer; at most one a cycle
lane_rx_pop     in        clk_core    read one word; only with a credit in hand
lane_rx_data    out       clk_core    the word read, 23 bits
lane_rx_valid   out       clk_core    ``lane_rx_data`` holds a word read in this cycle
lane_rx_up      out       clk_core    both sides of the buffer are out of reset
=============== ========= =========== ===================================================

A pop seen high on the pin in cycle t gives ``lane_rx_valid`` high on the pin
in cycle t + 2 (input register, then the buffer read into the output
register). The link engine counts credits minus pops for each lane and pops
only while that count is above zero, so a pop never finds the buffer empty.
When ``lane_rx_up`` is low the lane writes nothing, sends no credits and
ignores pops, and the link engine clears its count.

The receive word has these fields:

====== ===========================================================
Bits   Field
====== ===========================================================
8:0    first code group, {K, byte}, descrambled
17:9   second code group, {K, byte}, descrambled
18     marker: the first code group is MRK
19     code error in either code group
20     disparity error in either code group
21     one or more skip code groups were removed just before the word
22     valid, set in every word written
====== ===========================================================

An invalid code group is given as ERR (K30.7, {1, 0xFE}). A receive buffer
that is full when a word arrives drops it and raises ``sts_rx_overflow``.

2. Transmit words
=================

The following table lists the transmit pins.

=============== ========= =========== ===================================================
Pin             Direction Clock       Meaning
=============== ========= =========== ===================================================
lane_tx_data    in        clk_core    18 bits, first code group in 8:0, second in 17:9
lane_tx_valid   in        clk_core    write ``lane_tx_data`` into the transmit buffer
lane_tx_credit  out       clk_core    one pulse for each word read on the ``clk_tx``
                                      side, as seen through the synchronized read
                                      pointer; at most one a cycle
lane_tx_up      out       clk_core    both sides of the buffer are out of reset
lane_tx_burst   in        clk_tx      burst request, the same edge on both lanes
=============== ========= =========== ===================================================

The link engine holds ``EB_DEPTH`` credits for each lane while
``lane_tx_up`` is high, spends one on each write and gets one back with each
``lane_tx_credit``. It writes both lanes of a link in the same cycle, so both
buffers always hold the same number of words. When ``lane_tx_up`` falls the
buffer is emptied and the count returns to ``EB_DEPTH`` when it rises again.

A rising ``lane_tx_burst`` starts a burst: the sync pattern, the marker word
and then words from the buffer, with skip words and alignment sequences at
the intervals of the configuration. A word slot with the buffer empty sends a
filler word (FLR, D0.0). A falling ``lane_tx_burst``, or a core reset that
takes the buffer's core side down, ends the burst after the current word, or
after the sync pattern, marker word or alignment sequence in progress. An
end asked for inside one of these is kept until it is done, even if the
request or the buffer is back by then. A transmit reset ends the burst at
once. The link engine lowers ``lane_tx_burst`` only with the buffer empty.

3. Status
=========

The status pins are registered on ``clk_core_free``, so the power-mode
controller sees them while the lane's gated clock is stopped.

================== ==================================================================
Pin                Meaning
================== ==================================================================
sts_rx_lock        level: code-group lock
sts_rx_burst       level: ``phy_rx_burst``
sts_tx_burst       level: ``phy_tx_burst``
sts_rx_code_err    one-cycle pulse: a word with a code error was received
sts_rx_disp_err    one-cycle pulse: a word with a disparity error was received
sts_rx_overflow    one-cycle pulse: a word was dropped at a full receive buffer
sts_rx_lock_lost   one-cycle pulse: lock was lost through code errors
================== ==================================================================

The pulses cross from ``clk_rx`` as toggles. Two events closer together than
the synchronizer's delay can show as one pulse. The toggles, their
synchronizers and their edge detectors clear only with the receive reset. A
core reset holds the pulses low while the detectors keep following the
toggles, so an event during the core reset is dropped, unless it is still
in the synchronizer at the release, and none from before it is reported
after the release.

4. Configuration
================

``cfg_skip_interval`` and ``cfg_marker_interval`` come from the link
engine's copy of ``LANE_CFG``, one copy for both lanes of a link, on the
free-running core clock. The copy changes only while ``lane_tx_burst`` is
low and the link sees neither lane in a burst, at least 10 core cycles after
the link's burst request fell, and it is held for at least 10 core cycles
before the request rises again. The lane passes each bit to ``clk_tx``
through a two-stage synchronizer, and the sequencer reads the intervals only
in data slots, so both lanes of a link use the same values for a whole
burst.

5. Reset
========

The lane synchronizes its three reset ports itself: ``rst_core_n`` on
``clk_core_free``, ``rst_tx_n`` on ``clk_tx`` and ``rst_rx_n`` on
``clk_rx``. Each elastic buffer side learns of the other side's reset through a
synchronizer, and both pointers stay at zero until both sides are out of
reset. Pointers and every status flop that crosses into the core use
asynchronous-reset flops, which stay off the scan chains.
