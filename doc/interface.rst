=================================
Totana-PA interface specification
=================================

Totana-PA connects four two-lane UFS links to the controller's core. This
document gives what is seen at the block's ports and registers. Numbers in it
are binding for the design and its testbench.

1. Clocks and resets
====================

1.1 Clocks
----------

The following table lists the clock ports.

============== ========= ============ =================================================
Port           Direction Period (ns)  Use
============== ========= ============ =================================================
clk_core       in        0.88889      core logic, link interfaces
clk_reg_out    out       1.77778      register port clock, forwarded
clk_tx         in        1.71515      PHY transmit words of all lanes
clk_rx0..7     in        1.71515      PHY receive words of lane n, recovered clock
============== ========= ============ =================================================

The register clock is derived on the block from ``clk_core`` by a clock gate
that passes every other pulse. Its rising edges are rising edges of
``clk_core``, and it is high for 0.444 ns of each 1.778 ns period (duty 25%).
It leaves the block on ``clk_reg_out``, and every register port signal is
timed against the rising edge of ``clk_reg_out``. ``clk_tx`` and the eight
receive clocks are asynchronous to ``clk_core`` and to each other. The two
receive clocks of one link come from one far end, so they have the same
frequency and different phases.

1.2 Resets
----------

Each clock domain has its own active-low reset. A reset is asserted
asynchronously and released on the second rising edge of its clock after the
port goes high. A reset port may be asserted while its clock is stopped.

The following table gives what a reset of one domain alone does.

============= ===========================================================================
Port          Effect when asserted alone
============= ===========================================================================
rst_core_n    Link engines and the core side of every lane reset. ``linkK_tx_ready`` and
              ``linkK_rx_valid`` are low from the assertion on, so no word is
              transferred at a clock edge at which ``rst_core_n`` is low. Transmit
              bursts end after the sequence in progress (section 3.3). A lane event
              that occurs while it is asserted can be lost, and none from before the
              assertion is reported after the release. Core registers (section 5.3)
              answer SLVERR. Configuration registers keep their values. After
              release every enabled link starts a new burst with the intervals then
              in ``LANE_CFG`` (section 5.2) and realigns. The realignment sets no
              event of its own, apart from ``realign`` for a change of lane order
              (section 3.7), but a link may set ``realign`` and ``marker_error``
              while it aligns again after the release (section 3.6).
rst_reg_n     The register port resets: configuration registers return to their reset
              values, so every link is disabled and ends its burst. ``reg_awready``,
              ``reg_wready``, ``reg_arready``, ``reg_bvalid`` and ``reg_rvalid`` are
              low from the assertion on, so no register access completes while it is
              asserted. An access under way at the assertion gets no response after
              the release, even if its response was waiting. Core registers keep
              their values.
rst_tx_n      The transmit side of every lane resets. ``phy_txN_burst`` and
              ``phy_txN_data`` are cleared on the first ``clk_tx`` edge after the
              assertion, so the word that they hold at that edge is still sent.
              Words accepted on ``linkK_tx_data`` but not yet sent are discarded.
              ``linkK_tx_ready`` is low until the transmit buffers are out of reset on
              both sides, and every enabled link then starts a new burst.
rst_rxN_n     The receive side of lane N resets and drops code-group lock. Link N/2
              drops the received data of both its lanes, sets ``realign`` and realigns
              at the next marker seen on both lanes.
============= ===========================================================================

The register clock divider is reset only while both ``rst_core_n`` and
``rst_reg_n`` are asserted, so ``clk_reg_out`` keeps its period during a
reset of either alone. While both are asserted ``clk_reg_out`` runs at the
core clock rate, so the register block resets however the two resets are
released; it divides again from the second core clock edge after either is
released. An elastic buffer whose other side is in reset accepts and delivers
nothing. In the first cycle after a reset ends every port follows its normal
rules, and a transfer that the rules allow in that cycle is accepted.

2. Link interfaces
==================

2.1 Ports
---------

Each link K (0 to 3) has the following ports, all timed on ``clk_core``.

================== ========= ==========================================================
Port               Direction Description
================== ========= ==========================================================
linkK_tx_data      in        two symbols, symbol 0 in [16:0], symbol 1 in [33:17]
linkK_tx_valid     in        [0] symbol 0 valid, [1] symbol 1 valid
linkK_tx_ready     out       the block accepts a word in this cycle
linkK_rx_data      out       two symbols, symbol 0 in [16:0], symbol 1 in [33:17]
linkK_rx_valid     out       [0] symbol 0 valid, [1] symbol 1 valid
linkK_rx_ready     in        the user accepts a word in this cycle
================== ========= ==========================================================

A word is transferred in a cycle in which ``valid[0]`` and ``ready`` are both
high. ``valid[1]`` is high only together with ``valid[0]``; a transmit word with
``valid`` equal to 2'b10 is ignored. Symbol 0 comes before symbol 1 in the
stream. ``linkK_tx_ready`` does not depend on ``linkK_tx_valid`` in the same
cycle. ``linkK_rx_data`` and ``linkK_rx_valid`` hold while ``linkK_rx_ready``
is low.

2.2 Symbols
-----------

A symbol has 17 bits: bit 16 is the control flag, bits 15:8 the first byte and
bits 7:0 the second. A data symbol (bit 16 low) carries two data bytes. A
control symbol (bit 16 high) carries a K code value in bits 15:8 and a data
byte in bits 7:0. Each symbol travels on one lane as one lane word of two code
groups, first byte first.

The following table lists the K code values. Only the user values may be sent
on ``linkK_tx_data``. A transmit control symbol with any other value is
dropped, and the symbols after it close up. ESC_PA is never delivered on
``linkK_rx_data``.

======= ======= ========== ================================================
Code    Value   Name       Use
======= ======= ========== ================================================
K28.5   0xBC    COM        sync pattern and alignment sequence, comma
K28.0   0x1C    SKP        skip, inserted and removed by the lanes
K28.3   0x7C    MRK        alignment marker
K28.4   0x9C    FLR        filler, removed by the receiver
K27.7   0xFB    ESC_PA     first symbol of a PACP frame
K30.7   0xFE    ERR        received in place of an invalid code group
K28.2   0x5C    user       passed through
K28.6   0xDC    user       passed through
K23.7   0xF7    user       passed through
K29.7   0xFD    user       passed through
======= ======= ========== ================================================

2.3 Striping
------------

Symbols are dealt to the two lanes of a link in turn: the first symbol of the
stream goes to logical lane 0, the next to logical lane 1, and so on. A
transmit word with one valid symbol sends that symbol on logical lane 0 and a
filler symbol (FLR, second byte 0x00) on logical lane 1. When the user has no
word, both lanes carry filler. Logical lane 0 is the even PHY lane (2K) and
logical lane 1 the odd PHY lane (2K+1), unless the lane order of section 3.7
swaps them. The receiver removes fillers, markers and PACP
frames and delivers the remaining symbols in order, packed from symbol 0.

2.4 Transmit flow control
-------------------------

``linkK_tx_ready`` is low while the link is disabled, in reset, sending a PACP
frame, or while either transmit buffer has less free space than the words
already on their way to it. In a power-mode change it is low from step 4 until
the new burst starts in step 5 (section 4.2). With the link in a burst, S and
M (register ``LANE_CFG``) at 0 and ``linkK_tx_valid`` always 2'b11, the link
accepts one word in every 1.9295 core cycles on average, which is the line
rate. Each skip word takes one word slot of the line and each alignment
sequence three, so with S and M set the link accepts one word in every
1.9295 x (1 + 1/S + 3/M) core cycles on average, leaving out the term of an
interval at 0.

2.5 Receive flow control
------------------------

Received words arrive at the line rate, one link word each 1.9295 core cycles
on average (51.83% of cycles). The user must not hold ``linkK_rx_ready`` low
for more than 64 consecutive cycles, and must follow every run of L low
cycles with at least ⌈L x 533 / 491⌉ high cycles. This keeps ready high in at
least 533 of every 1,024 cycles (52.05%, which covers a recovered clock up to
4,300 ppm fast) and stops low runs from bunching into a backlog. Under these
rules no data is lost.

If the user holds ``linkK_rx_ready`` low for longer, a receive buffer fills.
Both lanes of the link then drop their data together, ``realign`` and
``rx_overflow`` are set, and the link delivers data again from the next marker
seen on both lanes. No partial or mismatched word is delivered.

2.6 Latency
-----------

Once the lanes are aligned, a symbol leaves the receive elastic buffer and
appears on ``linkK_rx_data`` seven core cycles later, while
``linkK_rx_ready`` is high.

3. PHY lanes
============

3.1 Ports
---------

Lane N (0 to 7) has the following ports. Lane N belongs to link N/2.

================ ========= ========= ==================================================
Port             Direction Clock     Description
================ ========= ========= ==================================================
phy_txN_data     out       clk_tx    two 10-bit code groups
phy_txN_burst    out       clk_tx    high during a transmit burst
phy_rxN_data     in        clk_rxN   two 10-bit code groups
phy_rxN_burst    in        clk_rxN   high while the PHY receives a burst
================ ========= ========= ==================================================

3.2 Word format
---------------

Bits 9:0 hold the first code group on the line and bits 19:10 the second. In
each code group bit 0 is ``a`` and bit 9 is ``j`` of the 8b10b code
(``abcdei fghj``), sent ``a`` first. Coding is the standard 8b10b code with
running disparity carried from code group to code group. Running disparity is
negative at the start of each burst. ``phy_txN_data`` is zero outside a burst.

3.3 Burst
---------

A transmit burst starts on the same ``clk_tx`` edge on both lanes of a link.
Each lane sends, in order:

1. the sync pattern, eight words of COM COM,
2. one marker word, MRK MRK,
3. lane words from the link, or filler words when there is nothing to send.

The marker interval M must be zero or at least 120 words, more than twice
the longest marker wait of section 3.6, so that a lane that lost words can
never pair its marker with the other lane's marker one interval away.

When the skip interval S (register ``LANE_CFG``) is not zero, each lane sends
one skip word, SKP SKP, after every S words of the burst. When the marker
interval M is not zero, each lane sends an alignment sequence, COM COM, COM
COM, MRK MRK, after every M words. Both intervals count only data and filler
words, starting after the burst's marker word. When both fall due together
the alignment sequence goes first. Both lanes of a link count the same words,
so skip words and alignment sequences leave both lanes on the same ``clk_tx``
cycle. Every symbol pair 2n and 2n+1 leaves its two lanes on the same
``clk_tx`` cycle. Both lanes of a link send a whole burst with the same S and
M (section 5.2).

A burst never ends inside the sync pattern, its marker word or an alignment
sequence. A disable, a power-mode change or ``rst_core_n`` that would end it
there ends it after the sequence, even when the cause has gone by then, and
a new burst then starts with its own sync pattern. Only ``rst_tx_n`` ends a
burst at once (section 1.2).

3.4 Scrambling
--------------

Data code groups are scrambled, K code groups are not. The scrambler is a
16-bit Galois register ``s`` that is set to 0xFFFF by every COM. For each code
group other than COM and SKP it makes eight steps; in each step the output bit
is ``s[15]``, then ``s`` shifts left by one and, if the output bit was 1, is
XORed with 0x0039. The output of step i (0 to 7) is XORed into bit i of the
data byte. Data bytes are scrambled before encoding and descrambled after
decoding.

3.5 Receive lane
----------------

A lane without code-group lock searches both code groups of each word and the
boundary between words for the comma of K28.5 (the first seven bits on the
line, ``abcdeif``, equal to 0011111 or 1100000). It locks after four
consecutive K28.5 code groups at one alignment, alternating in disparity,
without a code or disparity error. The K28.5 code groups of the word in
which a lane finds the comma at a new alignment count towards the four. The
alignment does not change while the lane is locked.

``phy_rxN_burst`` is taken with each PHY word. It must be high with every
word that holds only bits of the burst and low with every word that holds
none, and it may have either value with a word that holds both. Nothing is
required of ``phy_rxN_data`` outside a burst. A lane keeps lock through the
last word whose first code group lies in a PHY word received with
``phy_rxN_burst`` high, and then loses it. A burst ends after a whole lane
word, and the lane pairs code groups into lane words as the line does, so
it knows which code groups of that last word complete a lane word of the
burst. Of the last word it takes only the lane words whose bits all arrived
with ``phy_rxN_burst`` high; the code groups of a lane word that reaches
into a PHY word received with ``phy_rxN_burst`` low are dropped, whatever
the line holds there, and raise no event. A code error in the last word
does not count towards a loss of lock. Every lane word whose bits all
arrived with ``phy_rxN_burst`` high is therefore received, at any bit offset
of the PHY word, and no word made of bits after the burst. A lane also
loses lock after four consecutive words that each hold a code error, and
only this case raises ``lock_lost``. Code groups received without code-group
lock set no event.

In lock, COM and SKP code groups are removed and the rest are packed two to a
word. A COM empties the packing register, so the first code group after a COM
is the first of a word. A MRK that would be the second code group of a word
drops the code group held before it, unless that code group is also MRK, so
that a marker word is always MRK MRK in that order. The marker word keeps the
code error of a code group dropped this way, so a marker whose first half was
broken makes the link realign. Each lane word carries a marker flag when its
first code group is MRK.

3.6 Alignment
-------------

A link is aligned when both its lanes have delivered their marker words in the
same link word. After an alignment loss the link drops received data on both
lanes until each lane has shown a marker, holds the earlier lane at its marker
and releases both lanes together. Marker words are not delivered to the user.

The link drops its received data, sets ``realign`` and aligns again on the
next markers after any of these:

* a receive buffer overflow (also sets ``rx_overflow``),
* loss of code-group lock or a reset of either receive lane (a burst end
  only as the paragraphs below give),
* a code or disparity error in either code group of a marker word (also
  sets ``marker_error``),
* one lane waiting at its marker for more than 56 words that the other
  lane discards while it has lock (also sets ``marker_error``), so lane skew
  up to 56 words (96 ns) is aligned,
* once aligned, a marker on one lane without a marker on the other lane in the
  same link word (also sets ``marker_error``),
* the ``realign`` command.

After the ``realign`` command the words still in the elastic buffers are
searched for the next marker. Words already in the deskew buffers are
dropped, a marker that a lane holds there while the link searches included,
so ``marker_error`` can follow and the link align on a later marker. After
the other causes the link also skips the words that had reached the elastic
buffers before it saw the cause. Each lane skips the words of its own
buffer, so with skewed lanes one lane can skip past the marker at which the
other waits, and ``marker_error`` can then follow the cause before the link
aligns on a later marker. A lane in reset skips nothing, since the words in
its buffers are lost with it, and a lane that has lost lock or was reset
stops skipping at the first word that it receives after its lock returns.

A lane's burst end takes its lock away without an event. The word that a
lane delivers after a break of at least eight word periods without a word,
as after the sync pattern, is the first word of a burst. A word after a
break of at most two word periods, as after an alignment sequence or a skip
word, never is, and a word after a break in between may be either.

The link delivers every pair of the ended burst already buffered or already
read from the buffers, and never pairs a first word with a word of the other
lane's ended burst. It ends its alignment without an event once one lane's
next word is the first word of a burst while the other lane has lost lock
since its own last first word, or once no pair is left, none is on its way
to the user, and either 16 cycles pass without a pop or a lane locks on a
new burst.

Each burst can come at its own skew within the window. A lane that has lost
lock reads past its words, markers included, up to the first word that it
received since its lock returned, which it holds as its marker. It stops
reading past once its read has passed that word, by reading it or because
the realignment after one of the causes above emptied the buffers past it.
The link therefore aligns on the new burst's own
marker words, however close the bursts and whatever their skews. A first
word that a lane holds as its marker stays held when the lane's lock falls,
for at most 124 cycles of waiting, so a burst shorter than the lane skew,
with no line fault, still aligns on its own markers or is dropped, and its
words never pair with those of another burst.

Markers of two bursts never pair. The link keeps the skew of its last
alignment (the early lane and the words it holds beyond the late lane), and
the words of a lane belong to the aligned burst until its lock falls. After
a lane's lock falls, the first word that it receives once its lock returns
belongs to the aligned burst or to a later one as follows.

* While the other lane still has lock in the aligned burst, the word
  belongs to that burst. When the lane is the early lane, the word waits
  until its copy on the other lane is due, the skew less 10 cycles, and
  belongs to a later burst if the other lane's lock falls first. While it
  waits, the other lane reads past every marker it shows, and the words
  that the other lane already held when the wait began do not count in
  the wait.
* Once the other lane's lock has fallen, the word belongs to the aligned
  burst when it comes less than the skew plus 16 cycles after that fall on
  the late lane, or less than 16 cycles less the skew on the early lane.
  Otherwise it belongs to a later burst.

A lane that shows a marker of the aligned burst reads past it when the other
lane shows a marker of a later burst, and the words that it held behind that
marker do not count in the other lane's wait. A first word of a later burst
that reaches an aligned link while the other lane still runs in the aligned
burst, or the early lane's waiting first word after a sync pattern, ends the
alignment as a burst end does, without an event.

After a loss of lock or a reset of one lane inside an aligned burst, the
lane locks again on the next alignment sequence, and its first word there,
marker j, is its marker. When that lane is the early lane, the link aligns
on marker j of both lanes and delivers the words after it, provided the
late lane's read reaches its own marker j before the late lane's lock falls
at the burst end, that is, when the burst ends six words or more after
marker j. When it is the late lane, the link aligns on marker j if the early
lane still holds its marker j, and so still has lock, when the late lane's
marker j arrives. Otherwise the rest of the burst is dropped, since the
faulty lane's marker j belongs to the aligned burst and the other lane's
next marker to the next one. The next burst aligns on its own markers.

A short burst that one lane misses entirely, to a cut or to errors in its
sync pattern, leaves the other lane holding that burst's first word as its
marker. When the missing lane's next first word comes within those 124
cycles of waiting, the two first words pair, and the short burst's words on
the one lane can be delivered with the next burst's words on the other. This
holds whichever lane misses the burst and at any skew. When that first word
comes later, the short burst is dropped. The link cannot tell such a miss
from a fault-free short burst at that skew, which aligns on its own markers.
A first word that a lane receives after a fault of its own inside a burst
in which the other lane kept lock is no such miss: it belongs to that burst
and never pairs with the other lane's first word of the next burst.

A code or disparity error in any other code group does not drop data. The
symbol is delivered, an invalid code group as ERR (K30.7), and ``code_error``
or ``disparity_error`` is set. A code group whose 6b and 4b sub-blocks are
valid but which no column of the code holds is a disparity error, and the
sub-blocks' value is delivered. The exception is a 4b sub-block that is a
form of y = 7 which the code does not use after that 6b sub-block and
running disparity (A7 in place of P7, P7 in place of A7, or K28 with P7),
which is a code error. A filler is removed whatever its second code
group holds, and an error in that code group still sets ``code_error`` or
``disparity_error``. Any other symbol whose second code group is a K code is
delivered as ERR with a zero second byte.

While ``linkK_rx_ready`` is low the link keeps taking words from the lanes
into its deskew SRAMs, up to 62 words a lane, so the buffering behind the
interface is the elastic buffer and the SRAM together. The seven-cycle
latency of section 2.6 holds again once that backlog has drained.

3.6.1 Burst end on one lane
---------------------------

A burst that falls on one lane alone in mid-burst is a line fault, for
example a cut wire. The lane whose burst fell is the cut lane and the other
lane of the link the running lane. Lanes are named by PHY lane, whatever the
lane order of section 3.7. The link handles the fault as follows.

*Start.* The cut lane's burst end takes its lock away without an event, as
any burst end does. ``LINK_STATUS`` shows ``rx_burst`` low for that PHY
lane while its burst is down, and ``rx_lock`` low from a few cycles after
the fall until the lane locks again. A cut that first breaks four words in
a row raises ``lock_lost`` instead and is then a loss of lock of section
3.6.

*Words before the cut.* The link ends its alignment as at a burst end: it
delivers every link word whose word on the cut lane reached its receive
buffer before the cut, in order, and ends its alignment once no such word
is left and 16 cycles pass without a pop. A link word whose bits did not
all arrive on the cut lane before the cut is dropped, as section 3.5 gives
for a lane's last word, where the cut falls between lane words. Where it
falls inside a lane word, that word can also be delivered with ERR in place
of the cut lane's symbol, and ``code_error`` or ``disparity_error`` can then
be set. ``LINK_STATUS.aligned`` then falls. The running lane is not popped in that time, so its receive buffer
can fill first when it is the early lane by more than about 44 words, or
while ``linkK_rx_ready`` is low. Both lanes then drop their data as in
section 2.5, and ``rx_overflow`` and ``realign`` are set. If the cut lane
locks again before the link ends its alignment, which a cut shorter than
the skew can do, its first word, a marker, meets a data word of the running
lane, and ``marker_error`` and ``realign`` are set as for any marker
mismatch. A first word of a later burst (section 3.6), such as the next
burst's marker after its sync pattern, ends the alignment as a burst end
does instead, without an event. In every case no word after the cut is delivered before the link
aligns again.

*Words after the cut.* Every later word is dropped on both lanes until the
link is aligned again. The running lane searches for its next marker and
waits at it. The cut lane discards nothing, so the wait of section 3.6 does
not bound how long the running lane holds its marker. The link bounds the
marker's age instead. While the other lane is quiet, that is while it has no
lock or has sent no word since it locked, a lane keeps at most 60 words
behind its read word, counting its deskew buffer, the words in flight and
its receive buffer. Once more than 60 stand there, it reads past its read
word, a held marker included, until no more than 60 remain. A lane whose own
burst has ended counts them only once its read word is its next first word
or a later word: the words of its ended burst still pair with the other
lane's words of the same burst, so a burst end on both lanes within the skew
window sets no event however close the next burst. The limit is the 56-word
skew window and four words of crossing latency. A marker held across the
other lane's absence is thus at most about 62 words old when the other
lane's first word, its marker, arrives, while a marker of the alignment
sequence before would be at least the marker interval and one marker word
less the skew, 65 words. So a marker can only pair with the other lane's
marker of the same alignment sequence, or with a first word of a later
burst, which can come at any distance and which the burst rule of section
3.6 keeps apart. While the link searches, a lane that
has lost lock reads past every word it holds up to the first word that it
received since its lock returned (section 3.6), so a marker that a lane held
when its own lock fell never pairs either, unless it is a first word within
its hold time. A lane that locks again after a break too short to mark a
first word reads past its markers for about 16 words after it locks. No word
that was never sent and no pair of symbols from two different link words is
delivered, except where one lane misses a short burst entirely, which can
then pair with the next burst (section 3.6). The running lane's receive
buffer does not fill however long the cut lasts, except as the words before
the cut give.

*Events.* ``realign`` is set each time a lane starts to read past old words
as above: once when the running lane's words pass 60 at the end of
alignment, and then about once for each marker that it reads past while the
cut lasts. A cut whose lane locks again before the running lane holds more
than 60 words drops words without an event, and ``LINK_STATUS`` shows the
cut only while it lasts. ``marker_error`` is set only as the return below
gives. ``lock_lost`` is not set by the cut itself,
and ``rx_overflow`` only as the words before the cut give.

*Return.* The cut lane locks again on the four COM code groups of the next
alignment sequence that it receives whole, so its first word is that
sequence's marker, called marker j here. The link aligns on marker j, j + 1
or j + 2 of both lanes, and delivers again from the link word after that
marker. Which one depends on the lane skew and on where the cut fell
against the markers: a later marker follows when the running lane's marker
j was gone before the cut lane's arrived (dropped by the end of alignment
or read past as too old), when the running lane is late and the words it
still holds with its skew exceed the 56-word wait of section 3.6, when the
cut lane locked again before the end of alignment, or when the running
lane's buffer overflowed as the words before the cut give. Each of these
but the last sets ``marker_error`` and ``realign``, and an overflow sets
``rx_overflow`` and ``realign``. The link never aligns later than marker
j + 2, and never delivers a word from between the cut and that marker.
When the far end ends the burst before either lane has reached that marker,
the rest of the burst is dropped and the next burst aligns on its own
markers. With the marker interval
at zero the cut lane cannot lock again before the next burst, which aligns
as any burst does.

*Bound.* Once the cut lane has lock again, the link is aligned no later than
three marker intervals on the line later, each M + 3 words and the skip
words that fall in it, and seven core cycles after that the first word
after the marker is on ``linkK_rx_data`` while ``linkK_rx_ready`` is high
(section 2.6). At HS-G4B with M = 120 and no skip words this is 369 link
words, at most 712 core cycles.

*Normal burst end.* A burst end on both lanes within the skew window and a
burst start follow section 3.6: the words behind the early lane's marker
stay within the lane skew until the late lane's marker arrives, and a lane
that locks reads past what it holds from before up to its first word. A
burst that ends while the link is still searching is dropped up to its end,
since its lanes read past what they hold once their lock falls, unless a
lane holds the burst's first word as its marker. When the cut lane's wire
comes back only after the burst end, the cut lane locks on the next burst's
sync pattern, and the running lane's marker of the ended burst that it
holds gives way to the cut lane's first word. The ended burst is dropped and
the next burst aligns on its own markers.

The cut meets the other functions as follows.

* *Both lanes cut.* Two cuts together are a burst end of the link, with no
  event. A lane that held a marker when its own lock fell reads past it, a
  first word once its hold time of section 3.6 has passed.
  Each lane locks again on the next alignment sequence that it receives
  whole. If they lock on different sequences, the earlier lane reads past
  its marker once more than 60 words stand behind it while the later lane
  has sent none (``realign``), and the link aligns on the later lane's
  first marker or the one after it.
* *Gear change.* In a power-mode change (section 4.2) a cut lane counts as
  having seen the far end's burst end. The change ends only when the link
  is aligned on both lanes, so ``pm_busy`` stays high and ``pm_done`` is
  not set until the cut lane is back and aligned. If the wire is back
  before the far end starts its new burst, the change ends as usual.
* *Rebond.* A cut while a new burst aligns with a new skew is handled as
  above: the lane that has lock waits at the new burst's marker, and reads
  past it once more than 60 words stand behind it while the other lane has
  sent none since it locked. A marker of the old burst that a lane still
  held was read past when its lock fell at the burst end, or, if it was that
  burst's first word, pairs with the other lane's next first word if that
  comes within its hold time and belongs to the same burst by the rule of
  section 3.6. That is the new burst's first word only when the other lane
  missed the old burst entirely.
* *PACP frame.* The words of a frame after the cut are dropped. The
  symbols before the cut reach the PACP receiver, which does not accept the
  frame: the next frame header cuts it short and sets ``pacp_crc_error``
  (section 4.1). A PWR_REQ or PWR_CNF lost this way is not answered, and
  the power-mode controller has no timeout, so the change does not end,
  even after the wire is back: the requester waits for PWR_CNF, and a
  responder that has sent it waits with its burst ended. Release 1.2 does
  not recover this case (design review, finding B7).
* *Lane order.* A change of the order in use on a disabled link realigns as
  after the ``realign`` command (section 3.7). A cut lane is named by its
  PHY lane in either order; its lock is still absent after the change, so
  the wait rule above applies to the other PHY lane.
* *Resets.* ``rst_rxN_n`` of either lane of a link during a cut is a reset
  of a receive lane (section 3.6): ``realign`` is set and the link aligns
  as above once both lanes have lock. ``rst_core_n`` restarts the link,
  whose first burst then aligns with the cut lane absent as above.
  ``rst_reg_n`` disables the link (section 3.7). ``rst_tx_n`` restarts the
  transmit side and does not change the receive side's handling. After
  each, a register access in the first cycle after the release is served
  as section 5.1 gives.

3.7 Lane order
--------------

Release 1.1 lets each link swap its two PHY lanes, so that a package or board
that crosses a link's lanes is served without changing the block's wiring.
``LINK_CTRL.lane_swap`` selects the lane order. With the order in use at 0,
logical lane 0 runs on PHY lane 2K and logical lane 1 on PHY lane 2K+1. With
it at 1, logical lane 0 runs on PHY lane 2K+1 and logical lane 1 on PHY lane
2K, in both directions. Release 1.0 has no such field. Its bit reads as zero
and ignores writes, and its lanes always run in the order 0. With
``lane_swap`` at 0, release 1.1 behaves exactly as release 1.0.

The field is stored and read back as soon as a write sets it. The link takes
it into its order in use only while ``LINK_STATUS`` shows power-mode state
0, that is while the link is disabled and, after ``enable`` is set, until
the link leaves state 0. That is the first core cycle after ``enable`` is
set, or a later one while a new ``LANE_CFG`` value is pending (section 5.2),
so a single write that sets ``enable`` and ``lane_swap`` together starts the
link in the new order. In every other power-mode state the order in use
holds. A write of ``lane_swap`` while the link is out of state 0, whether it
carries traffic or is in a power-mode change, therefore changes no word on
any lane and takes effect at the next disable or at the next enable after a
disable. A gear change keeps the order in use.

A disabled link still receives. Its lanes lock and align, and it delivers
received words on ``linkK_rx_data``.

When the order in use changes, the link drops its received data and realigns
as after the ``realign`` command (section 3.6), and ``realign`` is set. Words
already received are not delivered in either order. The receive side keeps
each lane's buffered words with their PHY lane, so the realignment finds its
markers as after any ``realign`` command, also while the far end keeps
sending.

A disable does not empty the transmit buffers of the lanes. Words that the
link accepted before the disable and has not yet sent stay there and go out
first in the next burst, on the PHY lanes to which they were written. If the
order in use changes in between, the far end therefore receives those words
with their two symbols exchanged. A word accepted in the first core cycle of a
disable, which begins on the register clock edge at which ``enable`` falls
(for a write, the edge on which ``BVALID`` rises), is striped in the new
order. Inside a burst the link keeps at most 64 words in each transmit
buffer, which the lanes send within 128 core cycles, so a link that is given
no word and no PACP frame for at least 256 core cycles before its disable
holds only filler words. Filler words are the same in either order, so its
order can then be changed without effect on the data.

The resets act on the order as follows. ``rst_core_n`` alone sets the order
in use to 0 while it is asserted. ``LINK_CTRL`` keeps its value, so an enabled
link takes ``lane_swap`` again in its first cycle after the release, before
its new burst, and with ``lane_swap`` at 1 this change of order also sets
``realign``. ``rst_reg_n`` alone clears ``LINK_CTRL``, which disables the
link and returns the order to 0. ``rst_tx_n`` and ``rst_rxN_n`` leave the
order in use as it is, and the link restarts or realigns in that order.

The lane order changes only which PHY lane carries which logical lane. Marker
alignment (section 3.6) pairs the markers of the two logical lanes, with the
same 56-word skew window in either order, so a swapped link aligns, and realigns after a gear change, exactly as a straight
link whose PHY lanes carry the same words. Both PHY lanes start their bursts
on the same ``clk_tx`` edge in either order. The latency of section 2.6 and
the throughput of sections 2.4 and 2.5 hold in either order.

Registers and events name PHY lanes, whatever the order. In
``LINK_STATUS``, bit 2 of ``rx_burst`` and bit 4 of ``rx_lock`` belong to PHY
lane 2K, bits 3 and 5 to PHY lane 2K+1. The lane events of ``LINK_EVENT``
(``rx_overflow``, ``code_error``, ``disparity_error``, ``lock_lost``) are set
by either lane of the link. ``LANE_CFG`` applies to every lane, and the
receive reset ``rst_rxN_n`` and the ports ``phy_txN_*`` and ``phy_rxN_*``
always belong to PHY lane N.

4. PACP and power modes
=======================

4.1 Frames
----------

A PACP frame is a run of symbols that starts in symbol position 0 of a link
word:

============ =============================================================
Symbol       Content
============ =============================================================
0            control symbol, first byte ESC_PA (0xFB), second byte
             ``{length[2:0], type[4:0]}``
1 to length  data symbols, 16 bits each
length + 1   data symbol holding the CRC-16
============ =============================================================

The length is 0 to 4. The CRC-16 has the polynomial 0x1021, starts at 0xFFFF,
is not reflected and has no final XOR. It covers the bytes of symbols 0 to
length, first byte first. A frame whose CRC does not match, or whose length is
over 4, is dropped and sets ``pacp_crc_error``. So is a PWR frame whose
length is not 1. A ``pacp_send`` with a length over 4 sends nothing. The
transmitter pads the last word of a frame with filler, and filler words may
stand between the words of a frame, since the transmitter keeps its buffers
from running empty. The receiver removes fillers before it parses, so a
filler is not a control symbol of the frame. User symbols are not sent while
a frame is sent, and a received frame is not delivered on ``linkK_rx_data``.

A received frame ends early at the first symbol after its header that is
neither a data symbol nor a filler, and is then dropped and sets
``pacp_crc_error``. A user control symbol or ERR that ends a frame is
delivered on ``linkK_rx_data``, and the symbols after it are received as
usual, so the rest of the frame is delivered as user symbols. ESC_PA in
symbol position 0 always starts a new frame, which is parsed, and ends a
frame in progress.
ESC_PA in symbol position 1 is never a header, so the symbols after it are
not taken as a frame. It is dropped, sets ``pacp_crc_error`` and ends a
frame in progress. The symbol beside it in position 0 is delivered alone
(``linkK_rx_valid`` 2'b01) when it is a user symbol. When it belongs to a
frame, that frame is received as usual if the symbol is its last, and is
dropped otherwise. A frame that a realignment or the end of an alignment
(section 3.6) cuts off is dropped, and ``pacp_crc_error`` is set when the
next ESC_PA arrives.

The following table lists the frame types.

====== ========= ====== ========================================================
Type   Name      Length Data symbol 1
====== ========= ====== ========================================================
1      PWR_REQ   1      requested gear in bits 2:0
2      PWR_CNF   1      granted gear in bits 2:0
other  user      0..4   from ``PACP_TX_DATA``, received into ``PACP_RX_DATA``
====== ========= ====== ========================================================

Types 1 and 2 belong to the power-mode controller, and software must not send
them with ``pacp_send``.

4.2 Power-mode change
---------------------

The two ends of a link run the same exchange. The end that starts it is the
requester and the other is the responder.

1. The ``pm_request`` command at the requester sends PWR_REQ with the gear from
   ``LINK_CTRL``.
2. A responder that has no request of its own outstanding answers with PWR_CNF
   carrying that gear and enters the change.
3. The requester enters the change when it receives PWR_CNF.
4. In the change, an end lowers ``linkK_tx_ready``, sends the words already
   accepted, ends its transmit burst, waits until both receive lanes have seen
   the far end's burst end and ``linkK_rx_valid`` is low, and closes the three
   regional clock gates of the link.
5. After 64 core cycles the end reopens its gates by itself, takes the new
   gear and starts a new burst. It reopens its gates earlier if a new burst is
   seen on a lane.
6. The change ends when the end is aligned on the far end's new burst:
   ``pm_done`` is set and ``pm_busy`` falls. A PWR_REQ received before then
   is answered as in the running state.

If both ends send PWR_REQ, the end with ``LINK_CTRL.primary`` set ignores
the other's request and waits for its PWR_CNF; the other end withdraws its
own request and answers. The two ends of a link must have different
``primary`` settings. A ``pm_request`` acts only while the link is running.
A PWR_REQ or PWR_CNF that reaches a link that is not aligned is dropped with
its received data (section 3.6), and the change then does not end (erratum
E2). A PWR_REQ is unexpected in the states disabled, hold, burst ended,
gates closed and reopening, and a PWR_CNF in every state but request sent. A
PWR_REQ or PWR_CNF that an end does not expect in its state is dropped and
sets ``pm_unexpected``. A ``pm_request`` while a change is in progress is
ignored.

5. Register port
================

5.1 Protocol
------------

The register port is AXI4-Lite with 12-bit byte addresses and 32-bit data, on
``clk_reg_out``. Addresses are word aligned; bits 1:0 are ignored. Write
strobes select bytes. The port serves one access at a time. When a write
(address and data) and a read are both waiting, the write is served first.
Each write gets exactly one response on B and each read one on R. The
responses are OKAY (0), SLVERR (2) for a core register while the core is in
reset, and DECERR (3) for an address that the map does not list. A write that
gets SLVERR or DECERR changes nothing; a read that gets one returns zero.
``reg_irq`` and ``IRQ_STATUS`` are registered on the register clock: they
rise and fall one register clock cycle after the ``LINK_EVENT`` and
``LINK_IRQ_EN`` state that sets them, and are then high while any link has an
event that is set and enabled. A read of ``IRQ_STATUS`` in the response to a
write that clears the last event may still show it.

5.2 Map
-------

The following table gives the register map. Link K has its registers at
0x100 * (K + 1) plus the offset.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 12 56

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54504131
     - block identifier
   * - 0x004
     - LANE_CFG
     - RW
     - 0x00000480
     - [11:0] skip interval S; [27:16] marker interval M; both in words, 0 is off
   * - 0x008
     - IRQ_STATUS
     - RO
     - 0x00000000
     - [3:0] link K has an enabled event set
   * - K00
     - LINK_CTRL
     - RW
     - 0x00000000
     - [0] enable; [1] primary; [2] lane_swap (release 1.1, section 3.7); [10:8] gear
   * - K04
     - LINK_CMD
     - WO
     - 0x00000000
     - [0] pm_request; [1] pacp_send; [2] realign
   * - K08
     - LINK_STATUS
     - core
     - 0x00000000
     - [0] aligned; [1] tx_burst; [3:2] rx_burst; [5:4] rx_lock; [6] pm_busy; [7] pacp_tx_busy; [10:8] gear; [15:12] power-mode state (0 disabled, 1 running, 2 request sent, 3 hold, 4 burst ended, 5 gates closed, 6 reopening, 7 aligning); pm_busy is high in states 2 to 7
   * - K0C
     - LINK_EVENT
     - core
     - 0x00000000
     - [0] realign; [1] rx_overflow; [2] code_error; [3] disparity_error; [4] lock_lost; [5] marker_error; [6] pacp_rx; [7] pacp_crc_error; [8] pm_done; [9] pm_unexpected
   * - K10
     - LINK_IRQ_EN
     - RW
     - 0x00000000
     - [9:0] enable of each LINK_EVENT bit
   * - K14
     - PACP_TX_HDR
     - RW
     - 0x00000000
     - [4:0] type; [10:8] length
   * - K18
     - PACP_TX_DATA01
     - RW
     - 0x00000000
     - [15:0] data symbol 1; [31:16] data symbol 2
   * - K1C
     - PACP_TX_DATA23
     - RW
     - 0x00000000
     - [15:0] data symbol 3; [31:16] data symbol 4
   * - K20
     - PACP_RX_HDR
     - core
     - 0x00000000
     - [4:0] type; [10:8] length
   * - K24
     - PACP_RX_DATA01
     - core
     - 0x00000000
     - [15:0] data symbol 1; [31:16] data symbol 2
   * - K28
     - PACP_RX_DATA23
     - core
     - 0x00000000
     - [15:0] data symbol 3; [31:16] data symbol 4

Bits that the map does not list read as zero and ignore writes.
``LINK_CMD`` reads as zero and each bit written as 1 starts its command once.
A command acts in its link within three core cycles of its write response.
``pm_request`` acts on the second core clock edge after the edge on which
``BVALID`` rises, and ``pacp_send`` and ``realign`` on the third. While the
link's regional clock gates are closed in a power-mode change (section 4.2,
step 4), ``pacp_send`` and ``realign`` act on the first clock edge after the
gates reopen. After ``realign`` acts, the words in the destripe register, the
output register and the skid buffer, at most five link words, are still
delivered.
``pacp_send`` while a frame is being sent is ignored; ``LINK_STATUS.pacp_tx_busy``
shows it. ``LINK_EVENT`` bits are set by the link and cleared by writing 1; when
the link sets a bit in the same cycle as a write clears it, the bit stays set.
Each event is seen once: an event that occurs while its bit is set leaves it
set. A received user PACP frame overwrites ``PACP_RX_*`` and sets ``pacp_rx``
again. Data symbols beyond the received frame's length read as zero.
``gear`` in ``LINK_STATUS`` is the gear in use, which a change takes in
step 5 of section 4.2.

Each link sends with its own copy of S and M, which it takes from
``LANE_CFG`` only between its bursts (section 3.3). It takes a new value
once both its lanes' bursts have ended (``phy_txN_burst`` low), at least 10
core cycles after the disable or the step 4 of a power-mode change that
ended them, or after the release of ``rst_core_n``. Its next burst starts at least 10
core cycles after the copy changes. A value written while a link bursts
therefore takes effect at its first burst after a disable, a power-mode
change or ``rst_core_n``, and so does the reset value that ``rst_reg_n``
returns. A burst that restarts after ``rst_tx_n`` alone keeps the link's
values. After ``rst_core_n`` each link starts with the value then in
``LANE_CFG``. While a new value waits, an enabled link stays in power-mode
state 0 and a power-mode change stays in state 6 (reopening). Writes of
``LANE_CFG`` less than 10 core cycles apart keep it waiting.

5.3 Core registers
------------------

``LINK_STATUS``, ``LINK_EVENT`` and ``PACP_RX_*`` are held in the core clock
domain, and ``LINK_CMD`` acts there. While ``rst_core_n`` is asserted, and for
8 register clock cycles after it is released, an access to these four gets
SLVERR: the access is decided on the register clock edge after its address
is accepted, and one decided on the ninth edge after the release or later
gets OKAY. The other registers are held in the register domain and are served
during a core reset. A write to a read-only register gets OKAY and changes
nothing.

6. Test ports
=============

The following table lists the test ports.

============ ========= =========================================================
Port         Direction Description
============ ========= =========================================================
test_mode    in        0 in functional use; 1 bypasses reset synchronizers and
                       opens every clock gate
scan_en      in        scan shift enable
scan_in      in        [30:0] chain inputs
scan_out     out       [30:0] chain outputs
============ ========= =========================================================

Chains 0 to 23 are the lanes' chains, three per lane in the order core,
transmit, receive (chain 3N + c). Chains 24 to 27 are the link engines, 28 the
free-running core logic, 29 the transmit clock logic and 30 the register
block. In functional use ``test_mode`` and ``scan_en`` are 0 and ``scan_out``
has no meaning.
