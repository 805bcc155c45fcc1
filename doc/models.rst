=========================
Totana-PA protocol models
=========================

The lanes and link engines of Totana-PA have a Python reference model. The
power-mode exchange and the deskew release pipeline also have Murphi models,
and these were checked before their RTL was written. The reference model is
written from the interface specification and the lane partition boundary
document. Where those documents were silent or in conflict, the rule used is
listed in section 5.

The models and this document describe releases 1.0 to 3.3. Release 1.1
adds the lane order, release 1.2 the handling of a burst that ends on one
lane alone (interface specification, section 3.6.1), release 3.0 the
first-word marks that keep the words of two bursts apart (section 3.6),
release 3.1 repairs at burst boundaries, release 3.2 two repairs of the
deskew, and release 3.3 the burst of a lane's words after a fault on one
lane. Releases 1.0 and 1.1 share the marker wait, to which release 1.2
adds an age limit and a lock gate and release 3.0 the first-word marks.
Release 3.1 adds a rule on the skew of the last alignment on first words,
which releases 3.2 and 3.3 do not have, release 3.2 ends a lane's read-past
at a discard, and release 3.3 pairs markers only within one burst.
Constants or an argument select the rule of each release.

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
link          striping, word-level marker alignment with the rule of release
              1.1, 1.2, 3.0, 3.1, 3.2 or 3.3 and the burst end on one lane,
              destriping, PACP frames
channel       one burst through both lanes with skew and bit offsets
power         power-mode exchange at message level, with the first rules
              available for replaying traces
lane_order    release 1.1: logical to PHY lanes in both directions, a crossed
              board, the order in use against LINK_CTRL and the resets, and
              the receive path by cycle with cut wires on either PHY lane
============= ==============================================================

The tests run in CI with ``python3 -m pytest -q tests``, and the tests of
the model take about 30 seconds. They were seen to fail on two planted
faults. The scrambler feedback was changed from 0x0039 to 0x0029, which
failed ``test_first_mask_after_com``. The marker wait limit was raised by
nine words, which failed ``test_skew_past_marker_wait``.

The lane order model describes both releases: with ``lane_swap`` at 0, or
with release 1.0 selected, it gives release 1.0's results on the existing
cases. Its tests were seen to fail when the order was taken while the link
was enabled (13 tests), when the receive side ignored the order (15) and
when ``rst_core_n`` left the order as it was (2). It does not model the
transmit words that a disable leaves queued (interface specification,
section 3.7). Its marker wait limit is the specification's 56 words
(section 3.6). It was 46 words, from an elastic buffer depth of 48, until
design review finding L6; the skew window tests, which take 56 from the
specification, failed 7 cases with 46.

1.1 Burst end on one lane
-------------------------

A cut wire is given to the receive path as a run of cycles without a burst
on one PHY lane. The lane loses its lock, delivers nothing, and locks again
on the next alignment sequence that it receives whole, so its first word is
a marker. The link takes each lane's lock with its words. While it is
aligned, a lane without lock whose words have all been paired ends the
alignment. The other lane's words beyond the last pair are then searched,
as the words in its elastic buffer are after a burst end.

At word level both lanes deliver their words at one rate, so a held lane's
own words stand for the words that the other lane discards in the marker
wait. A lane discards nothing while it is quiet, that is while it has no
lock or has sent no word since it locked, so the count stops then. This is
the wait of every release. In releases 1.0 and 1.1 a held lane then keeps
its words until the 62 words of its deskew SRAM and the 64 of its elastic
buffer are full, which sets ``rx_overflow``. Release 1.2 adds two rules:

* while the other lane is quiet, a lane keeps at most 60 words behind its
  held marker. Once more stand there, it reads past the marker and the
  words after it down to 60 and searches on. ``realign`` is set once as
  the lanes start to read past, and ``marker_error`` is not set. The quiet
  flags change at the end of a step, as registers do, so a lane's first
  word still finds it quiet.
* while the link searches, a lane without lock gives up every word it
  holds, a held marker included. A burst end that finds the link searching
  therefore drops a held marker only in release 1.2. Release 1.1 keeps it
  and pairs it with the other lane's marker when that arrives.

``Deskew``, ``LinkReceiver`` and ``ReceivePath`` take the release, 3.3 by
default for the first two and 1.2 for ``ReceivePath``, and ``Deskew`` has a
flag for each rule. The channel model passes
no lock status, so its lanes count as locked and never quiet. On the 56
existing tests that run the link receiver, release 1.2 gives the words and
events of the earlier model step for step (25,300 steps). On 400 random
runs of one or two bursts with up to 56 words of skew, lane resets and
realign commands, it gave the same words and events in 395. In 3 others a
realign command or lane reset left the link searching when the early
lane's burst ended, and release 1.2 dropped the rest of the burst, as the
lock gate does. In the last 2 a lane reset left the other lane quiet, and
release 1.2 read past the held marker with ``realign`` where the earlier
model set ``marker_error``, with the same words. At a burst start the late
lane is quiet, so only the age limit bounds the early lane's marker. With
M = 0 or 120, a skew of 57 to 60 words is then aligned and delivered,
because the word-level model has no elastic buffer to overflow after the
release, and a skew of 61 words or more is not aligned.

The tests in ``test_model_burst_end.py`` replay the Murphi counterexamples
``wait_rule``, ``aged_flag`` and ``lock_gate`` of section 3.2 at full size.
They also cover the age limit at 60 and 61 words, a cut between markers, a
long cut, the wire coming back before and after the running lane's next
marker, both lanes cut together and apart, and a burst end of both lanes
within the skew window, which gives the same words and events with either
release. A sweep cuts one lane for 12 or 58 words (20 or 100 ns) at every
third phase of one marker interval, with the running lane 56 words late or
early, M = 120 and no skip words, as in design review finding B1. The link
aligns on the cut lane's first marker j at every phase, which section
3.6.1 allows, and the sweep would also accept j + 1 or j + 2 with
``marker_error``. The same sweep finds phases at which release 1.1 pairs
markers one interval apart. A last test ends a burst while the link
searches, where release 1.2 drops the end of the burst and release 1.1
delivers it.

The tests were seen to fail on four planted faults, as the following table
gives. No test of the other model files failed.

============================== ====== =============================================
Fault                          Failed Failing tests
============================== ====== =============================================
aged flags off                 11     release 1.2 on the counterexample of the
                                      release 1.1 wait (2), age limit at 61 words
                                      (2), long cut, wire back after the cut
                                      lane's sequence, lanes locking on different
                                      sequences, skew sweep (4)
lock gate off                  2      marker held when its own lock fell, burst
                                      end while searching
quiet flag cleared by the      2      age limit at 60 and 61 words with the other
lock, not by the first word           lane locked but silent
age limit of 61 words          2      age limit at 61 words (2)
============================== ====== =============================================

The reference model leaves out the 16 idle cycles before the alignment
ends, a cut that breaks words before the burst falls (a loss of lock), the
delays of the lock status and the credits into the core clock, the elastic
buffers, so the overflow of the early running lane (design review finding
B4) does not occur, and the four words that each lane skips after a wait
ends beyond its credits and words in flight. A lane that searches discards
its words as they arrive, so the model has no backlog of old words for a
lane to read past, and it sets no ``realign`` for the words of the running
lane at the end of the alignment. Where the design aligns on marker j + 1
or j + 2 because the running lane is late and its old words and the skew
exceed the 56-word wait, the model aligns on marker j. It also aligns on
marker j when the cut lane locks again before the end of the alignment,
because a marker on one lane alone counts as that lane's next marker
(section 5.2), where section 3.6.1 gives a later marker.

1.2 Burst boundaries
--------------------

Releases 3.0 to 3.3 mark the first words of bursts. A lane word that
follows six or more steps without a word of its lane is the first word of a
burst. Inside a burst a lane leaves out at most the two COM words of an
alignment sequence, and a burst starts with eight sync words, so the figure
separates the two cases with room on both sides. A lane that loses its lock
is behind its link until its next first word, and while the link searches it
reads past every word up to that first word, markers included. A lane that
locks again without a first word, after a cut of a few words, stops being
behind 16 words after its lock returns. While the link is aligned, a first
word on one lane with the other lane behind ends the alignment without an
event, once the pairs of the old burst are delivered. A first word that a
lane holds as its marker stays held across its own loss of lock for 64
words. Its partner on the other lane comes within the skew window, and the
next alignment sequence's marker at least M + 1 words later.

Releases 3.1 and 3.2 add two rules to these. A lane that reads past its
words stops at a first word that came since its lock returned, and holds it.
The age limit counts a lane's words only while the lane is not behind. The
lane model of both releases takes a code group that starts a line word only
together with the second, once both have arrived with the burst flag high,
so no code group of a word that reaches past the burst is taken.

Release 3.1 also keeps the skew of the last alignment on each lane's latest
first words, in steps, and a held first word gives way to its lane's newer
first word when the other lane's latest first word came that skew after the
newer one, within 2 steps and at most 64 steps ago. Each burst can come at
its own skew within the skew window, so on a line without fault this pairs
words of two bursts. Release 3.2 has no such rule. A held first word pairs
with the other lane's first word within its hold time, as in release 3.0.

In release 3.2 a lane also stops being behind when a discard drops the
first word that came since its lock returned, as it does when it reads that
word. A discard is the drop of every word held, by a realign command, an
overflow, a marker error, a loss of lock or a lane reset. In release 3.1
the lane stays behind until its next burst, since no later first word comes
and the 16-word rule holds only for a lane that has no first word since its
lock returned.

The tests in ``test_model_burst_end.py`` cover the following cases.

* Two bursts at skews of 0 to 56 words, the second starting 2 to 20 idle
  words after the first ends, with one lane missing the first burst's last
  alignment marker (30 cases). Release 3.0 delivers all 600 words without
  an event. Release 1.2 pairs the early lane's new marker with the late
  lane's old one, sets ``marker_error`` and loses 150 words.
* A burst of 1 to 26 words followed by the next within 2 to 8 idle words,
  with the even lane 20 to 56 words late, S = 19 and M = 0 (24 cases).
  Release 3.0 delivers no pair across the two bursts. Release 1.2 delivers
  20 such pairs.
* Both lanes cut while one lane holds a first word as its marker (24
  cases), the case that bounds the hold time.
* A burst of 8 to 40 words that the late lane, 0 to 40 words late, misses
  entirely, with the next burst 2 to 12 idle words later (48 cases).
  Release 3.1 drops the short burst and delivers the bursts around it
  whole, without an event. Release 3.0 pairs the early lane's held first
  word with the late lane's first word of the next burst (1 case).
* A burst of 8 to 60 words that the late lane misses at 0 to 40 words of
  skew, or the early lane at 0 to 56, with the next burst 2 or 12 idle words
  later (56 cases), in release 3.2. The steps from the held first word of
  the short burst to the missing lane's first word of the next burst decide
  the outcome. Up to 64 steps, the hold time, the two first words pair.
  Each word delivered after them then pairs a symbol of the short burst
  with one of the next burst, and the link sets ``realign`` and
  ``marker_error`` and drops the rest of the next burst, which has no
  marker (M = 0). Beyond 64 steps the short burst is dropped and the
  bursts around it are delivered whole, without an event.
* Four bursts of 20 to 800 words with lane 1 early by 47 words, M = 280 and
  gaps of 2 to 8 idle words (12 cases each in releases 3.1 and 3.2), which
  are delivered whole without an event.
* A burst at a skew of 3 or 9 words, then a burst of 1 to 20 words 40 idle
  words later and the next burst 4 or 7 idle words after it, both at a new
  skew of 17 to 46 words with either lane late, S = 19 and M = 0 (32 cases
  in each of releases 3.1 and 3.2). The line has no fault, and the late
  lane's first word of the short burst comes the old skew after the early
  lane's first word of the next burst. Release 3.2 aligns the short burst
  on its own markers and delivers all three bursts whole, without an event.
  Release 3.1 pairs each word of the short burst with a word of the next
  burst and sets ``marker_error``.
* A discard of a lane's new first word (8 cases). In the design a late lane
  cut for 2 to 12 words at 50 to 56 words of skew can have the first word
  that came after its lock returned in its deskew buffer, unread, when the
  early lane's elastic buffer overflows as the alignment ends. The model
  has no elastic buffers and ends an alignment at once, so a searching lane
  reads its new first word as it arrives, and only a lane cut while the
  link stays aligned, that is the early lane, has it waiting. The test cuts
  the early lane, 50 or 56 words ahead, for 2 or 12 words before alignment
  sequence 2 of a 1,200-word burst, with M = 162 or 293 and S = 140. The
  lane locks again on that sequence while the link is aligned, and an
  overflow is given two steps after its marker arrives. Release 3.2 aligns
  on marker 3 after one ``marker_error``, within the bound of section
  3.6.1, and delivers every word from there. Release 3.1 delivers no word
  after the overflow and sets ``marker_error`` once every marker
  interval.

``test_model_lane.py`` sends bursts at each of the 20 bit offsets with
random bits before and after them, the PHY's burst flag high with every
word that holds a bit of the burst (160 cases), and the lane must deliver
the burst's words and nothing else. The release 3.0 lane model passes these
too, since it decodes code groups in whole PHY words and never completes a
word from bits after the burst; the design's release 3.0 lane did, because
its aligned word takes bits of the next PHY word.

Two planted faults were run on the 274 tests of the model. With the
first-word marks off, 36 failed (21 of the close bursts and 15 of the short
bursts). With the hold time unbounded, 4 of the 24 cases of both lanes cut
failed. The word-level model leaves out the design's credit-gap
detection of a first word (11 core cycles without a credit) and its hold
time in cycles (124), and takes both as word counts.

Three planted faults were run on the 495 tests of the model files
(``tests/test_model_*.py``), as the following table gives. No other test
failed.

=============================== ====== ====================================
Fault                           Failed Failing tests
=============================== ====== ====================================
discard end off in release 3.2  8      discard of a lane's new first word
                                       (8)
skew rule of release 3.1 kept   54     short burst at a new skew (32),
in release 3.2                         missed short burst in release 3.2
                                       (22)
hold time of 80 words           8      missed short burst in release 3.2
                                       (8)
=============================== ====== ====================================

1.3 Bursts after a fault on one lane
------------------------------------

Release 3.3 is the default of ``Deskew`` and ``LinkReceiver``. It keeps
every rule of release 3.2 and adds the burst of a lane's words after a loss
of lock, a receive reset or a cut of one lane (interface specification,
sections 3.6 and 3.6.1). At each alignment the model records the early lane
and the skew s, the words that the early lane holds behind its marker less
those of the late lane. A lane's words belong to the aligned burst until its
lock first falls after the alignment. The first word that such a lane
delivers once its lock returns is then classed as it arrives:

* while the other lane has kept lock since the alignment, the word belongs
  to the aligned burst. On the early lane at a skew of more than 5 words it
  is pending for s - 5 words, and it belongs to a later burst if the other
  lane's lock falls in that time.
* once the other lane's lock has fallen, the word belongs to a later burst
  when it comes s + 4 words or more after that fall on the late lane, or
  4 - s words or more after it on the early lane.

A lane that still holds a first word when a newer one arrives keeps the
class of the held word, and the classes clear at each alignment. Two held
markers pair only when they belong to the same burst. Otherwise the lane of
the aligned burst reads past its marker and searches the words behind it.
While a lane's first word is pending, the other lane reads past every marker
that it holds. Words read past in this way never count in the other lane's
marker wait, because the model counts the held lane's own words.

The design counts 16 and 10 core cycles, about 8 and 5 words. The 16 cycles
run from a lock status that falls about 3 words before the lane's last word.
The model's lock falls one word after it, so the model takes 4 words past
the skew. Its limit then lies 5 words after the late lane's last word of the
aligned burst and 4 words before the next burst's first word, which comes at
least 9 words after that last word. With 8 words, the early lane's faults at
a skew of 12 words and a burst end 7 words after marker j failed. The
alignment on j recorded a skew of 7 words, the words that the early lane
still held, and the early lane's first word of the next burst was taken for
the aligned burst.

The model has no counterpart of the design's read-past count after a flush,
since it drops every word held at once and has no elastic buffers. The count
rules of release 3.3 (a lane in reset counts nothing, and the count ends at
a lane's first word since its lock returned) therefore change nothing in the
model, and release 3.2's fault in the early lane's cases below cannot be
shown at word level. While the link is aligned, a first word of a later
burst meets the other lane's words as in release 3.2. A cut of the early
lane through the burst end that is shorter than the skew therefore brings
the next burst's first word to a data word of the late lane, which sets
``marker_error`` in the model, as a cut that ends before the end of
alignment does (section 3.6.1).

The tests in ``test_model_returns.py`` cover the following cases. Each fault
is given to either lane at skews of 12, 34 and 56 words, with M = 120 and a
next burst of 300 words.

* Loss of lock (six invalid PHY words) or a receive reset of the early lane
  20 words ahead of marker j, with the burst end 1 to 30 words after j and
  the next burst 4 idle words later (60 cases). Release 3.3 aligns on j and
  delivers the next burst whole with ``realign`` alone. The model's late
  lane reads its j before its lock falls, so the model aligns on j also at
  1 and 3 words, where the design drops the rest of the burst. Release 3.2
  gives the same words in the model.
* The same faults of the late lane (60 cases). Release 3.3 aligns on j when
  the burst ends at least the skew after j, and otherwise drops the rest of
  the burst and delivers the next burst whole. Release 3.2 pairs the late
  lane's word after j with the early lane's first word of the next burst in
  each of the 52 cases with the burst end closer than the skew.
* A cut of 98 words of the late lane, back on marker j, with the burst end
  1, 3 or 7 words after j and the next burst 2 or 40 idle words later (36
  cases). Release 3.3 drops the rest of the burst and delivers the next
  burst whole. Release 3.2 pairs j with the early lane's first word of the
  next burst in all 36.
* A cut of the early lane from 60 words ahead of the burst's last marker i
  through its burst end, with the burst end 1, 3 or 7 words after i and the
  next burst 2 or 12 idle words later (36 cases). The late lane holds i and
  the cut lane's first word is the next burst's marker m. Release 3.3 drops
  the ended burst and aligns the next burst on m. Release 3.2 pairs i with
  m at skews of 34 and 56 words (24 cases).
* Without a fault, a burst of 133 or 582 words at 47 words of skew and a
  burst at a new skew of 0 to 56 words with either lane late, 2 or 8 idle
  words later, with M = 280 (32 cases), and the 32 short bursts at a new
  skew of section 1.2. Release 3.3 delivers them whole without an event, as
  release 3.2 does. The 325 tests of ``test_model_burst_end.py`` were also
  run once with release 3.3 in place of release 3.2, and all passed.

Random runs were also made once, outside the tests. Each of 1,500 runs sent
three bursts of 150 to 400 words, each at its own skew of up to 56 words
with M = 120, and gave one lane a loss of lock, a receive reset or a cut of
5 to 150 words at a random cycle. Release 3.2 paired words of two bursts in
18 runs and release 3.3 in one. In that run the late lane was cut through
the start of a burst at 45 words of skew and locked again on the burst's
second alignment sequence after the early lane's burst had ended. Its first
word then paired with the early lane's first word of the following burst
within the hold time, since every burst after the aligned one counts as a
later burst. This is the short burst that one lane misses of section 3.6.

The file holds 368 tests, and the 863 tests of the model files pass. Five
planted faults were run on them, as the following table gives. No other
test failed.

=============================== ====== ====================================
Fault                           Failed Failing tests
=============================== ====== ====================================
classes off in release 3.3      118    late lane's fault (52), cut of the
                                       late lane (36), cut of the early
                                       lane through the burst end (30)
limit of 8 words past the skew  4      early lane's fault (4)
no pending first word           34     cut of the early lane through the
                                       burst end (30), early lane's fault
                                       (4)
pending word not read in the    30     cut of the early lane through the
pairing                                burst end (30)
held first word takes the       36     early lane's fault (36)
newest class
=============================== ====== ====================================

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
by cycle, from the two receive elastic buffers to the destripe register.
Each lane has an elastic buffer of three words. Pops are decided from
credits, and each popped word passes through the lane output register and
the link engine input register. The deskew buffer has five rows of two words
with half-row writes and row reads. The write-through register holds the
last word written. The read data carries the marker flag. A held lane
re-reads its marker address, and the release decision goes from both lanes'
read data to both read enables in one cycle. The words that the other lane
discards meanwhile count in the marker wait, which ends with a realign after
more than ``WAIT_LIMIT`` of them. A held lane stops popping one word short
of a full deskew buffer, counting the two input registers, and its elastic
buffer then fills. After the release the early lane is not popped until both
lanes hold the same number of words in the link engine. After that, both
lanes are popped in the same cycle only when both hold a word. A pair that
both lanes read goes into the pair register (``pair_word`` in the design)
and enters the destripe register in the next cycle, where it counts as
delivered. A realign drops all data. Words carry sequence numbers (modulo
26) and every 13th word is a marker. The two lanes run at one frequency with
a fixed skew of up to two words and one word of phase jitter. A word that
arrives at a full elastic buffer is lost and starts a realign.

The wire of either lane, or of both, can be cut on any word that it
receives. A cut lane loses its lock and drops its words. Once it holds no
word from before the cut, it can lock again on a later marker, which is
then its first word. The lock rises with that word, so a lane is quiet
exactly while it has no lock. While the link is aligned, a lane without
lock whose words have all been read ends the alignment. The deskew buffers
and the pair register are dropped, and the words behind them are searched.

Two constants select the rule of release 1.2. With ``AGED_FLAGS``, each
lane has an aged flag, registered from the counts at the start of the
cycle. It is set while the other lane has no lock and more than
``AGE_LIMIT`` words stand behind the lane's read word in its deskew buffer,
input registers and elastic buffer. With ``LOCK_GATE``, a lane without lock
does not see its marker flag. A lane whose aged flag is set does not see
it either, so while the link searches it reads past its read word, a held
marker included, and searches on. With both false the model has the wait
of releases 1.0 and 1.1.

``PAIR_WAIT`` selects the end of alignment of release 3.1, which waits
while the pair register holds a pair. With ``PAIR_WAIT`` false, the rule of
release 3.0, the alignment ends as soon as the lane without lock has no
word in its buffers or in flight, and the flush then stops a pair that
moved into the pair register in the same cycle. The model has no burst
marks or first words, and a cut lane's read-past ends when its lock
returns, since it locks again only once it holds no word from before the
cut. The deskew rules that rest on first words are therefore covered by the
reference model and the testbench (run ``boundaries``), not by this model.
They are the hold time of a held first word, the age limit that waits until
a lane's read has left its own ended burst, and the end of a lane's
read-past at its first word since its lock returned, by a read or, in
release 3.2, by a discard.

A state whose buffer rows are rotated, or whose sequence numbers are all
shifted by one marker interval, behaves as the original does. Each state is
therefore stored with the buffer head in the first row and the line's
sequence number below the interval. A trace then shows every sequence
number shifted by one interval after each wrap. An aged flag is stored only
while its lane's marker is in the read data, and a write-through word only
while it is still in the buffer, since neither is read otherwise. While the
link searches, the words of a lane without lock are all read past, so they
are stored as word 1, and only their number is kept.

The limits are scaled from the design by the design's own rules, as the
following table gives. The row of words behind a held marker keeps the
design's relation that a held lane can outlast the other lane's next
marker, without which the wait of release 1.1 could not be told from that
of release 1.2.

========================== ================ =================================== ==========
Limit                      Design           Rule                                Model
========================== ================ =================================== ==========
Elastic buffer             64 words         sizing parameter                    3 words
Marker wait                56 words         elastic buffer less the words in    3 words
                                            flight between credits and pops
Skew with jitter           56 words         the marker wait                     2 + 1
Marker age                 60 words         the marker wait and the words of    3 words
                                            crossing latency
Words held at a marker     62 of 64         one short of full, with the         9 of 10
                                            write-through row
Words from a marker's      about 45,        the words ahead of the marker in    7
arrival to its read data   estimate         its lane and the pipeline
Marker to marker           M + 1, at least  more than the skew, the age and     13 words
                           121 words        one word, and at least the skew
                                            and the words to the read data
Words behind a held marker 61 + 64          at least the interval less the      8 + 3
                                            skew
========================== ================ =================================== ==========

The marker age of the design is its 56-word wait and four words of crossing
latency. In the model the credits, the lock and the pops meet within the
cycle, so there are no crossing words and the age limit is the wait of 3
words. A held marker that belongs with the other lane's next marker then
has at most the skew with jitter, 3 words, behind it when that marker
arrives, which is not past the limit. A marker one interval older has at
least the interval less the skew and one word for the registered flag, 9
words, behind it. The settled run also passes with age limits of 2 and 8
and fails with 9. The design's 60 words leave the same kind of margin to
121 - 56 - 1 = 64 words.

The words from a marker's arrival to its read data bound the interval as
well (``short_interval`` in section 3.2). In the model they are the words
ahead of the marker in a full elastic buffer or in the backlog that a lane
keeps after it reads past an aged marker, and the pipeline, 7 in the trace
of ``short_interval``. The line of the model runs at the core rate, so such
a backlog never drains while words keep arriving. The design reads one
word a cycle against one in 1.93 arriving, so the 60-word backlog of a
read-past is down to about 5 words when the lane's next marker arrives.
For the design the words are estimated from a 64-cycle gap in
``linkK_rx_ready``, the 16 idle cycles before an alignment ends and the
pipeline. These estimates were not checked on the RTL.

The model checks the following properties:

* the two words read in one cycle belong to the same link word, and the
  marker words of both lanes are read in the same cycle.
* no word is lost or duplicated between two realigns or ends of the
  alignment, counted as the pairs enter the destripe register.
* no pair that has left the read data is dropped by an end of the
  alignment.
* no read of a row on the edge that writes it uses the SRAM output.
* every word popped by a joint pop reaches the read data register exactly
  four cycles after its pop, as long as each deskew buffer holds no more
  words at the pop than the last two writes. With the three registers after
  it, this is the seven-cycle latency of section 2.6 of the interface
  specification, which holds again once a backlog has drained. The check
  fails when three words are allowed.
* the deskew buffer never overruns.
* from every state, a state can be reached in which a jointly popped word is
  in the read data of both lanes (no deadlock or livelock).

The model leaves out receive backpressure and the skid buffer, credit
synchronizer delays, code errors and broken markers, lock loss through code
errors, the half select and the destriping stages after the destripe
register's input, the ``realign`` event, and the real depths (64-word
elastic and deskew buffers). Of the burst end on one lane it leaves out the
16 idle cycles before the alignment ends, the cycles between a lane's lock
and its first word, the register between the word counts and the aged flags,
and the four words that each lane skips after a wait ends beyond its credits
and words in flight. A cut lane locks again only once it holds no word from
before the cut. In the design an earlier return meets a data word of the
other lane with its marker, which sets ``marker_error`` and realigns, or,
after a cut of each lane, drops the same words on both lanes without an
event. A pair in the pair register counts as a word from before the cut,
because the model ends the alignment only on a lane without lock. In the
design a lock that returns while that pair waits is kept in the ``relock``
register and still ends the alignment once the pair has left. The age limit
of the model is far below its hold limit, so with the release 1.2 rule a
held lane never reaches the hold limit, and a settled run with the hold
limit at the full buffer also passes. In the design the two limits are 60
and 62 words.

3.2 Counterexamples
-------------------

**Held marker in the row being written.** With the marker wait limited only
by a full deskew buffer, a lane held at an odd address fills its buffer. The
next write goes to the other half of the marker's row on the edge that
re-reads the marker. That word is not in the write-through register, so the
read uses the undefined SRAM output. The same happens when the early lane's
backlog drains from a nearly full buffer. The fix is to stop a held lane's
pops one word short of full, counting the two input registers. A write then
shares the row being read only when the read word was the last one written,
and one write-through word covers that case. A second write-through word is
not needed, and the run with one word passes. Variant ``hold_limit``. It
runs with the wait of release 1.1, whose held lane fills its buffer across
the other lane's cut, and with ``RELOCK`` false, so that a cut lane never
comes back to pair markers one interval apart first.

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
``skew_past_buffer``, test ``test_skew_past_marker_wait``. The variant runs
without cuts. With them it passes, because the liveness property asks only
that a delivery stay reachable, and cuts add paths.

**Marker held across the other lane's cut.** With the wait of releases 1.0
and 1.1, lane 0 leads by one word and is cut on its marker 0. Lane 1 finds
marker 0 and waits, and its count stays at zero, because a lane without lock
discards nothing. Lane 1 fills its deskew buffer to nine words and its
elastic buffer to three. Lane 0 locks again on marker 13, one interval
later, before lane 1's elastic buffer overflows, and the release pairs
marker 0 with marker 13. This is design review finding L5. Variant
``wait_rule``, test ``test_release_1_1_pairs_markers_one_interval_apart``.

**Wait without the aged flag.** With the lock gate alone, lane 0 leads by
two words and is cut with its marker 0 in the read data. It reads past the
marker and the three words after it, and lane 1's wait counts the last two
once its own marker 0 is held. Lane 1 then has nothing more to count, fills
its buffers and pairs marker 0 with lane 0's marker 13. Variant
``aged_flag``, tests ``test_release_1_2_reads_past_aged_marker`` and
``test_cut_with_running_lane_at_skew_limit``.

**Marker held when its own lock fell.** With the aged flag alone, lane 0 is
cut on its marker 0. Lane 1 holds marker 0, takes three more words and is
cut in turn. Its marker stays in the read data with three words behind it,
which is not past the age limit, and no further word comes to age it. Lane
0 locks again on marker 13, and the release pairs it with lane 1's marker 0.
This is design review finding B2. Variant ``lock_gate``, test
``test_marker_held_when_own_lock_fell``.

**Marker that reaches the read data after the other lane's first word.**
With 8 words from marker to marker, lane 0 leads by two words. Lane 1 is
cut as the link aligns, lane 0's elastic buffer overflows, and both lanes
search again. Lane 1 locks again and holds marker 0, and lane 0 is cut in
turn. Lane 1 is then past the age limit, so it reads past its marker, and
it keeps the backlog of that read-past, seven words behind its read word,
because words keep arriving at the rate at which it reads. Its next marker
reaches the read data seven cycles after it arrived, one cycle after lane
0 locks again on its marker one interval later. Lane 0 is then no longer
quiet, so the aged flag does not apply, and lane 0 discards nothing before
its marker, so the count stays at zero. The release pairs markers one
interval apart. With 10 words the run passes, 9 fails in the same way, and
7 fails on the age alone: lane 0's marker arrives when lane 1's marker has
3 words behind it. The interval must therefore let a marker of the running
lane reach its read data before the cut lane's first word arrives, besides
ageing it past the limit. Variant ``short_interval``. The reference model
has no pipeline, so it has no test of this case.

**Last pair stopped by the end of alignment.** With the end of alignment of
release 3.0, both lanes receive marker 0 at a skew of zero and then no word
for four cycles. The link releases on the marker pair, and in the same cycle
lane 0 is cut on its next word. Lane 0 then has no lock and no word left, so
the alignment ends while the marker pair is in the pair register, and the
flush stops it before the destripe register. The model ends the alignment at
once. In the design the 16 idle cycles let the pair leave first, unless a
lane has locked on the next burst by then, and the burst's last link word is
then lost. This is design review finding F19. Variant ``pair_wait``,
testbench test ``burst_next_word`` (run ``boundaries``). The reference model
has no pipeline, so it has no test of this case.

4. Results
==========

The following table gives the runs of ``make model``, which were made as
its two targets ``model-pacp`` and ``model-deskew`` with the deskew model
of release 3.1, which release 3.2 leaves unchanged. The target needs the
model checker (Debian package ``rumur``) and a C compiler, and it is not
run in CI. The verifiers use four threads, and each run is stopped at
600 s. A variant passes when it fails with the message given.

================ ================ ========= ======= ========================================
Model            Variant          States    Time    Result
================ ================ ========= ======= ========================================
pacp_power       settled          17,320    < 1 s   pass
pacp_power       drain_rule       779       < 1 s   gates closed with a word in flight
pacp_power       resume_rule      3,874     < 1 s   PWR_REQ not expected in this state
deskew_release   settled          2,188,996 216 s   pass
deskew_release   hold_limit       153,891   1 s     row read on the edge that writes it
deskew_release   keep_credits     590,403   11 s    lanes delivered words of different link words
deskew_release   skew_past_buffer 196,197   18 s    aligned words keep leaving (liveness)
deskew_release   wait_rule        248,859   3 s     lanes released on different markers
deskew_release   aged_flag        337,944   5 s     lanes released on different markers
deskew_release   lock_gate        225,496   3 s     lanes released on different markers
deskew_release   short_interval   1,067,211 21 s    lanes released on different markers
deskew_release   pair_wait        6,192     < 1 s   pair dropped at the end of alignment
================ ================ ========= ======= ========================================

The state counts of the failing variants change from run to run, because the
four threads reach the error in different orders. ``model-deskew`` took
6 min 53 s and ``model-pacp`` 11 s, including the C compiles. The deskew
model's settled run includes cuts of either lane and of both, and
``skew_past_buffer`` runs without them. Variants ``hold_limit`` and
``wait_rule`` run with the wait of release 1.1, ``aged_flag`` and
``lock_gate`` each take one part of the release 1.2 rule away,
``short_interval`` has 8 words from marker to marker, and ``pair_wait``
ends the alignment by the rule of release 3.0. Most of the settled run's
time goes to the liveness check after the 2,188,996 states are found.

The pair register raised the settled run from 1,882,812 states to 2,188,996.
The run is the longest of the target, and it took 216 s in the run of the
table and 219 s and 249 s in two earlier runs of the same model while other
jobs loaded the machine. It therefore stays within the 300 s limit by a
small margin only.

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
2. A lane waits at its marker for at most ``EB_DEPTH`` = 3 words of the
   other lane in the model, whose pops follow the credits within the cycle.
   The design, whose credit loop holds eight words in flight, waits at most
   ``EB_DEPTH`` - 8 = 56 words. In both the wait is the skew that the early
   lane's elastic buffer takes after the release.
3. The write-through register holds one word, the last word written, as
   planned.
4. The seven-cycle latency of section 2.6 holds for words popped once the
   early lane's backlog, or the backlog that a lane keeps after it reads
   past an aged marker, has drained, that is once each deskew buffer holds
   no more words than its last two writes. Words of that backlog left their
   elastic buffer earlier.
5. When the link is aligned, a marker on one lane alone sets
   ``marker_error``, and that marker counts as the lane's next marker. The
   realign then uses it and does not wait for the marker after it.
6. A marker interval M other than zero must leave a marker of the previous
   alignment sequence more than the age limit old, counted one word short
   for the registered aged flag, when the cut lane's first word arrives. It
   must also let the running lane's marker reach its read data before that
   word arrives. A cut can otherwise pair markers one interval apart. The
   model checks both with 13 words from marker to marker against a skew of
   3 and an age limit of 3. It passes with 10 and fails with 9 and 8 (the
   marker behind a backlog) and 7 (the age).
7. A lane without lock whose words have all been read ends the alignment,
   once the last pair has left the read data register (release 3.1).
   The deskew buffers are dropped, and the words that the other lane holds
   beyond the last pair are searched, not skipped, since none was lost
   ahead of them. The model ends the alignment at once, and the design after
   16 idle cycles.
8. While the other lane has no lock or has sent no word since it locked, a
   lane reads past its read word, a held marker included, once more than
   the age limit of words stand behind it, counting the deskew buffer, the
   words in flight and the elastic buffer credits. The limit is the marker
   wait and the words of crossing latency, 3 words in the model and 60 in
   the design.
9. While the link searches, a lane without lock reads past every word it
   holds, a held marker included.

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
7. A received filler is removed whatever its second code group holds, and
   an error in that code group still sets ``code_error`` or
   ``disparity_error``. In any other lane word a K code group in the second
   place, which only a line error can cause, is delivered as ERR with a zero
   second byte.

5.4 Link words and PACP
-----------------------

1. A reserved control symbol on ``linkK_tx_data`` is dropped within its own
   word. The other symbol moves to symbol 0 and the word is sent with one
   symbol.
2. The receiver packs symbols within one link word and never holds a symbol
   for the next word, so the latency stays fixed.
3. Filler symbols inside a PACP frame are skipped. Any other symbol after
   the header that is not a data symbol ends the frame with
   ``pacp_crc_error`` and is then handled as usual: a user control symbol or
   ERR is delivered, ESC_PA in position 0 starts a new frame, and ESC_PA in
   position 1 is dropped under rule 4. ESC_PA followed by a K code group is
   ERR (rule 5.3.7), so it is not a header.
4. ESC_PA in symbol position 1 is dropped, sets ``pacp_crc_error``, ends a
   frame in progress and is never a header. A frame whose last symbol
   stands beside it in position 0 is received as usual.
5. A frame whose length field is over 4 takes up to length + 1 data symbols
   after its header and is then dropped with ``pacp_crc_error``.
