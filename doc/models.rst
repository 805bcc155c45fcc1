=========================
Totana-PA protocol models
=========================

The lanes and link engines of Totana-PA have a Python reference model. The
power-mode exchange and the deskew release pipeline also have Murphi models,
and these were checked before their RTL was written. The reference model is
written from the interface specification and the lane partition boundary
document. Where those documents were silent or in conflict, the rule used is
listed in section 5.

1. Reference model
==================

The reference model works at word level. It has no clocks, apart from the
order in which the two lanes deliver their words. Its modules are listed in
the following table.

============= ==============================================================
Module        Contents
============= ==============================================================
code8b10b     8b10b code groups in ``abcdei fghj`` order, running disparity
scrambler     lane scrambler (16-bit Galois, 0x0039), PACP CRC-16
lane          transmit burst, comma alignment and lock, decode, descramble,
              COM and SKP removal, packing, receive word flags
link          striping, word-level marker alignment, destriping, PACP frames
channel       one burst through both lanes with skew and bit offsets
power         power-mode exchange at message level, with the first rules
              available for replaying traces
lane_order    release 1.1: logical to PHY lanes in both directions, a crossed
              board, the order in use against LINK_CTRL and the resets
============= ==============================================================

The tests run in CI with ``python3 -m pytest -q tests`` and take about one
second. They were seen to fail on two planted faults. The scrambler feedback
was changed from 0x0039 to 0x0029, which failed ``test_first_mask_after_com``.
The marker wait limit was raised by nine words, which failed
``test_skew_past_marker_wait``.

The lane order model describes both releases: with ``lane_swap`` at 0, or
with release 1.0 selected, it gives release 1.0's results on the existing
cases. Its tests were seen to fail when the order was taken while the link
was enabled (13 tests), when the receive side ignored the order (15) and
when ``rst_core_n`` left the order as it was (2). It does not model the
transmit words that a disable leaves queued (interface specification,
section 3.7), nor a burst that falls on one lane alone. Its marker wait
limit is the specification's 56 words (section 3.6). It was 46 words, from
an elastic buffer depth of 48, until design review finding L6; the skew
window tests, which take 56 from the specification, failed 7 cases with 46.

2. Power-mode exchange model
============================

2.1 Scope
---------

``model/murphi/pacp_power.m`` models both ends of one link. Each end runs the
states of section 4.2 of the interface specification (idle, request
outstanding, drain, wait for the far burst end, gates closed, resume).
Messages travel in order without loss through three queues in each direction.
The first queue is the transmit path, the second is the line up to the lane
status tap, and the third is the elastic buffer and link pipeline up to the
link interface. Every queue holds two entries. The queues carry user words,
PWR_REQ and PWR_CNF with a gear, and the burst end and burst start. Either end
can issue ``pm_request`` in any idle cycle with either of two gears, so
requests collide. End 0 is primary. The lane status sees a burst edge when
the edge reaches the lane, ahead of the words still in the receive pipeline.
The 64-cycle gate timer can expire at any time after the gates close.

The model checks the following properties:

* a PWR_REQ or PWR_CNF that the receiving state does not expect is an error.
  The only exception is the primary ignoring a colliding request, which the
  specification states.
* while an end's gates are closed, it has no accepted word left to send, its
  burst has ended, and no word of the far end's old burst is on its way to it.
* when both ends are idle, with bursts running and aligned, they have the
  same gear.
* from every state, a state can be reached in which both ends are idle with
  bursts running and aligned (no deadlock or livelock).

The model leaves out PACP frame contents and CRC errors, a lost or corrupted
frame, resets, gear values other than two, and frames other than PWR_REQ and
PWR_CNF. Runs with three entries per queue and three gears also passed
(19,368 and 54,208 states).

2.2 Counterexamples
-------------------

Each counterexample below is reproduced by a variant of ``make model``
and replayed by a test of the reference model.

**Gates close on the lane status.** End 0 sends PWR_REQ and then accepts a
user word. End 1 answers, ends its burst, and end 0 ends its own burst after
PWR_CNF arrives. End 0's burst end reaches end 1's lane status while the user
word is still in end 1's elastic buffer. ``linkK_rx_valid`` is low, so end 1
closes its gates with the word stranded. This breaks step 4 of section 4.2.
``rx_valid`` is low in about half of the cycles of a burst, so it does not
show an empty receive path. Variant ``drain_rule``, test
``test_trace_gates_close_on_lane_status``.

**Request reaches an end still in its change.** End 0 closes its gates first,
and its timer expires while end 1 is still draining. End 0 starts its new
burst and is idle again. A new ``pm_request`` then sends PWR_REQ, which
reaches end 1 before end 1 has closed its gates. End 1 drops it and sets
``pm_unexpected``, and end 0 waits for PWR_CNF forever. Variant
``resume_rule``, test ``test_trace_request_reaches_end_still_in_change``.

Two faults of the model itself were also found and fixed. First, an end must
become idle in the same cycle that it takes the far end's burst start, and
not one rule later. Second, words of the far end's next burst may wait in the
elastic buffer while the gates are closed, because a received burst start
reopens the gates.

3. Deskew release model
=======================

3.1 Scope
---------

``model/murphi/deskew_release.m`` models the receive path of one link cycle
by cycle, from the two receive elastic buffers to the read data register of
the deskew buffers. Each lane has an elastic buffer of three words. Pops are
decided from credits, and each popped word passes through the lane output
register and the link engine input register. The deskew buffer has two rows
of two words with half-row writes and row reads. The write-through register
holds the last word written. The read data carries the marker flag. A held
lane re-reads its marker address, and the release decision goes from both
lanes' read data to both read enables in one cycle. After the release the
early lane is not popped until both lanes hold the same number of words in
the link engine. After that, both lanes are popped in the same cycle only
when both hold a word. A realign drops all data. Words carry sequence numbers
(modulo 18) and every ninth word is a marker. The two lanes run at one
frequency with a fixed skew of up to two words and one word of phase jitter.
A word that arrives at a full elastic buffer is lost and starts a realign.

The model checks the following properties:

* the two words read in one cycle belong to the same link word, and the
  marker words of both lanes are read in the same cycle.
* no word is lost or duplicated between two realigns.
* no read of a row on the edge that writes it uses the SRAM output.
* every word popped by a joint pop reaches the read data register exactly four
  cycles after its pop. With the three registers after it, this is the
  seven-cycle latency of section 2.6 of the interface specification.
* the deskew buffer never overruns.
* from every state, a state can be reached in which a jointly popped word is
  delivered (no deadlock or livelock).

The model leaves out receive backpressure and the skid buffer, credit
synchronizer delays, code errors and broken markers, lock loss, the half
select and destriping stages, and the real depths (48-word elastic buffer and
64-word deskew buffer). The limits in section 3.2 are scaled to those depths
by the same rules.

3.2 Counterexamples
-------------------

**Held marker in the row being written.** With the marker wait limited only
by a full deskew buffer, a lane held at an odd address fills its buffer. The
next write goes to the other half of the marker's row on the edge that
re-reads the marker. That word is not in the write-through register, so the
read uses the undefined SRAM output. The same happens when the early lane's
backlog drains from a nearly full buffer. The fix is to end the marker wait
one word short of full, counting the two input registers. A write then shares
the row being read only when the read word was the last one written, and one
write-through word covers that case. A second write-through word is not
needed, and the run with one word passes. Variant ``hold_limit``.

**Realign on a marker older than the lost word.** Lane 0 loses a word at a
full elastic buffer. The realign searches the words still in the buffers,
releases on a marker written before the loss, and then reads lane 0's word
after the gap together with lane 1's lost word. If both lanes lose the same
words, the data jumps without a realign after it. This breaks section 2.5
("no partial or mismatched word is delivered"). Variant ``keep_credits``.

**Skew beyond the elastic buffer.** With a skew of three words, one word of
jitter and a three-word elastic buffer, every release moves the skew into the
early lane's elastic buffer, which then overflows. The link realigns and
overflows again without end. The interface specification allowed a lane to
wait at its marker for 64 words of the other lane. That exceeds the skew that
the 48-word elastic buffer can hold after the release. Variant
``skew_past_buffer``, test ``test_skew_past_marker_wait``.

4. Results
==========

The following table gives the runs of ``make model``. The target needs the
model checker (Debian package ``rumur``) and a C compiler, and it is not run
in CI. The verifiers use four threads, and each run is stopped at 300 s. A
variant passes when it fails with the message given.

================ ================ ========= ======= ========================================
Model            Variant          States    Time    Result
================ ================ ========= ======= ========================================
pacp_power       settled          17,320    < 1 s   pass
pacp_power       drain_rule       579       < 1 s   gates closed with a word in flight
pacp_power       resume_rule      1,451     < 1 s   PWR_REQ not expected in this state
deskew_release   settled          348,898   11 s    pass
deskew_release   hold_limit       43,336    < 1 s   row read on the edge that writes it
deskew_release   keep_credits     60,724    < 1 s   lanes delivered words of different link words
deskew_release   skew_past_buffer 471,616   24 s    aligned words keep leaving (liveness)
================ ================ ========= ======= ========================================

The state counts of the failing variants change from run to run, because the
four threads reach the error in different orders. The whole target took 1 min 52 s, including the C compiles.

5. Rules settled for the specification
======================================

5.1 Power-mode exchange
-----------------------

1. In step 4 an end closes its gates only after the far end's burst end has
   come through its receive path in order, with every word ahead of it
   delivered. If the far end's new burst has already been seen by then, the
   end keeps its gates open and goes straight to step 5.
2. After step 5 an end stays busy (``pm_busy`` high, ``pm_request``
   ignored) until it is aligned on the far end's new burst. ``pm_done`` is
   set at that point.
3. The burst end of a power-mode change is not an alignment loss. The words
   of the old burst are delivered, then the link searches for the markers of
   the new burst. ``realign`` and ``lock_lost`` are not set.

5.2 Deskew and alignment
------------------------

1. A realign after a lost or broken stream (an overflow, a loss of lock, a
   lane reset or a marker error) discards every word that the link engine
   holds a credit for in either elastic buffer (by popping without writing),
   as well as its pipeline and both deskew buffers. All words written before
   a lost word are then discarded. This relies on the overflow pulse reaching
   the link engine no earlier than the write pointer of the words before it,
   which holds when both cross through two-stage synchronizers and the
   pulse's edge detection follows them. The realign command and the end of a
   burst lose no word, so they discard nothing.
2. A lane waits at its marker for at most ``EB_DEPTH`` - 2 words in the model,
   which runs with one word of phase jitter and one word for the credit
   synchronizer. The design, whose credit loop holds more words in flight,
   waits at most ``EB_DEPTH`` - 8 = 56 words; the model's bound is the upper
   limit that it proves.
3. The write-through register holds one word, the last word written, as
   planned.
4. The seven-cycle latency of section 2.6 holds for words popped after the
   early lane's backlog has drained. Words of that backlog left their elastic
   buffer earlier.
5. When the link is aligned, a marker on one lane alone sets
   ``marker_error``, and that marker counts as the lane's next marker. The
   realign then uses it and does not wait for the marker after it.
6. A marker interval M other than zero must be more than twice the marker
   wait, at least 93 words. A realign in mid-burst can pair markers one
   interval apart, and this bound makes the wait limit catch that case. This
   bound is derived and was not model-checked. The model runs with M = 9
   against a wait of 3.

5.3 Lanes
---------

1. The comma is the first seven bits on the line (``abcdeif``) equal to
   0011111 or 1100000.
2. During the comma search the running disparity is taken from the polarity
   of the first K28.5. The three after it must follow without a disparity
   error.
3. The loss-of-lock count is four consecutive PHY words, each with a code
   error in either code group. The fourth word is still delivered, as ERR.
4. A MRK in the second place of a lane word drops the code group held before
   it, unless that code group is also MRK, so the MRK MRK marker word stays
   together. The marker word keeps the dropped code group's code error: the
   held code group may have been the marker's own broken first half, and the
   link then realigns rather than trust a shifted framing.
5. The skip interval S and marker interval M count lane words and filler
   words only. When both fall due after the same word, the alignment
   sequence goes first.
6. The scrambler steps on every code group except COM and SKP, K code groups
   included. The receiver also steps on invalid code groups.
7. A K code group in the second place of a received lane word, which only a
   line error can cause, is delivered as ERR with a zero second byte.

5.4 Link words and PACP
-----------------------

1. A reserved control symbol on ``linkK_tx_data`` is dropped within its own
   word. The other symbol moves to symbol 0 and the word is sent with one
   symbol.
2. The receiver packs symbols within one link word and never holds a symbol
   for the next word, so the latency stays fixed.
3. Filler symbols inside a PACP frame are skipped. Any other control symbol
   inside a frame ends it with ``pacp_crc_error`` and is then handled as
   usual.
4. ESC_PA in symbol position 1 is dropped and sets ``pacp_crc_error``.
5. A frame whose length field is over 4 consumes length + 2 symbols and is
   then dropped with ``pacp_crc_error``.
