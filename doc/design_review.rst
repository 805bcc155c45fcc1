========================
Totana-PA design review
========================

1. Method
=========

The plan was reviewed before design work against the requirements alone,
apart from its writing, in three passes: ordinary operation, limits and
mode changes, and budgets. A second review of the plan followed. Two further
findings (T) came from the mutants that survived the top's first whole
sign-off run, where logic whose effect reached no port was reviewed against
the specification. Each finding
below was shown with a concrete failing case, and the plan was changed where
the finding held. The cover column names the test, assertion or run that
shows the fix; the runs are those of the top-level testbench.

2. Findings
===========

The following table lists the findings of the first review (R), the second
review (S) and the review of the surviving mutants (T).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A 48-entry pointer counting 0 to 95 changes three Gray bits at the wrap,
       so a synchronizer can read a pointer that was never written.
     - serious
     - Even depths only; the pointer runs through the middle 2D codes of a
       reflected Gray code.
     - One-bit-step assertion in ``lane_pointer``, active in every run; the
       workload and skew runs wrap every pointer many times at random
       clock phases. The planted fault ``gray_binary_step`` fails the
       bench.
   * - R2
     - A core-clock pointer bounded to one ``clk_tx`` period can have two
       steps in flight.
     - serious
     - Every Gray pointer is bounded to 0.889 ns.
     - Pointer bounds in the crossing constraints of both levels, checked by
       the early sign-off runs in CI and met in the lane's whole sign-
       off run (r12).
   * - R3
     - Words of the early lane waited in the SRAM for their partner, 8 or more
       cycles.
     - serious
     - Joint pops by credits after the release; the skew waits in the elastic
       buffer.
     - Latency assertion in ``link_deskew`` on every aligned word, in every
       run; the skew run holds 56 words of lane skew. The planted fault
       ``deskew_extra_cycle`` fails the bench.
   * - R4
     - A row is read on the edge that writes its other half.
     - serious
     - Write-through of the last two written words of each lane.
     - The SRAM model returns garbage for such a read in every run. The planted
       fault ``sram_no_write_through`` fails the bench.
   * - R5
     - The two transmit lanes of a link left on different ``clk_tx`` cycles.
     - serious
     - ``link_txstart`` starts both lanes on one edge; fillers and counters
       keep them together.
     - Same-cycle checker on every PHY transmit pair in every run; the traffic
       run sends dense and sparse words with random gaps.
   * - R6
     - Words arrived after the transmit buffer was full.
     - serious
     - ``tx_ready`` from credits covering the round trip.
     - Full-buffer assertion in ``link_stripe``; the workload keeps
       ``tx_valid`` high on every link. The planted fault
       ``stripe_extra_credit`` fails the bench.
   * - R7
     - ``rx_ready`` could not reach both read enables in time; an overflow
       left the lanes misaligned.
     - serious
     - Registered ``rx_ready``, skid buffer, stated ready rules, joint drop and
       realignment.
     - Backpressure run: ready held low past capacity in mid-traffic on every
       link, then realignment with no mismatched word.
   * - R8
     - One side of an elastic buffer in reset read stale words or accepted
       words.
     - serious
     - Each side's reset synchronized into the other; pointers held at zero
       until both are out of reset; rebond.
     - Runs reset_core, reset_reg, reset_tx and reset_rx, each in mid-traffic
       with an access in the first cycle after the reset ends.
   * - R9
     - A stopped recovered clock left a synchronous-reset pointer unknown.
     - serious
     - Asynchronous-reset pointers and crossing status flops; gate enables
       reset to open.
     - reset_rx run with lane 6's recovered clock stopped through its reset;
       the four-state reset simulation (``make measure-reset``) with
       every recovered clock stopped.
   * - R10
     - The power-mode controller could not see the new burst with the gates
       closed.
     - serious
     - Status synchronizers on ``clk_core_free``; gates reopen on a
       synchronized burst start.
     - Gear run: a change of links 0 and 1 while links 2 and 3 run, with the
       far end starting early and late.
   * - R11
     - The divider stopped or ran at the core rate during a core reset.
     - serious
     - The divider toggle resets only with both resets asserted; SLVERR for
       core registers during a core reset.
     - reset_core run: register reads during ``rst_core_n`` alone, judged by
       the SLVERR monitor in every run.
   * - R12
     - The north strip was thinner than the SRAM.
     - serious
     - A strip of about 24 um; SRAM pairs mirrored to face each other.
     - Floorplan and scan check in CI (``make ci-flow``) and ``make measure-
       floorplan``.
   * - R13
     - An added 1.5 mW would count the SRAM power twice.
     - serious
     - The Liberty figure stands (1.51 mW per SRAM).
     - ``make measure-sram-power`` on the top's sign-off power report.
   * - R14
     - The register clock is high for only 0.444 ns.
     - minor
     - Edges 1, 2 and 5 in the SDC; duty stated in the interface
       specification; divider gate in the 30 ps set.
     - ``clk_reg`` with edges 1, 2 and 5 in the constraints of both modes; the
       divider gate is one of the thirteen gates of ``make measure-
       clocks``.
   * - R15
     - Events between the core and register clocks were lost or doubled.
     - minor
     - Events held until read; strobes qualified by the divider phase.
     - registers run: 150 random events counted once each; the command-once
       assertion in ``core_registers``, whose planted fault
       ``command_twice`` fails the bench.
   * - R16
     - One valid bit could not carry a single symbol.
     - minor
     - ``valid[1:0]`` on both directions.
     - traffic run with single-symbol words; PACP frames of every length 0 to 4
       in both directions.
   * - R17
     - Any K code could set the marker flag.
     - minor
     - Only MRK sets it.
     - PACP frames and user control symbols during aligned traffic in the
       traffic and registers runs.
   * - R18
     - The trunk entry at the gate centroid lengthened the longest branch.
     - minor
     - Entry at the midpoint of the outermost gates.
     - The trunk plan with its gate input arrivals (``make trunk-plan``).
   * - R19
     - Independent frequency offsets on a link's two recovered clocks would
       overflow the deskew buffer.
     - minor
     - The testbench runs both at one frequency with different phases.
     - Every run: the two recovered clocks of a link share the transmit clock's
       frequency with their own phases.
   * - R20
     - A held lane lost its marker flag because the SRAM output is unknown
       with the read enable low.
     - minor
     - A hold reads the row again; flags qualified by a read-valid bit.
     - The SRAM model returns garbage with the read enable low in every run;
       the four-state reset simulation.
   * - S1
     - A lane whose deserializer boundary is one code group off delivers
       symbols made of halves of two symbols.
     - serious
     - A COM empties the packing register and a MRK is always the first code
       group of its word.
     - skew run with lanes 1, 2, 5 and 6 one code group off, and a random
       offset in every other run; the reference model's word phase test.
   * - S2
     - Closing a link's gates froze ``tx_ready`` high and ``rx_valid`` high,
       losing or repeating words.
     - serious
     - The controller lowers ``tx_ready``, drains both directions and closes
       the gates only with the interface quiet.
     - gear run with traffic up to the request: no word lost or repeated at the
       ports.
   * - S3
     - The write-through register covered only the half being written, not a
       read of the other half of that row.
     - serious
     - Both halves come from the last two written words.
     - The SRAM model returns garbage over the whole row in every run; the
       deskew model's ``hold_limit`` variant.
   * - S4
     - Gates reopened only on a received burst, so two such ends could wait
       for each other forever.
     - serious
     - The controller reopens the gates by itself after 64 cycles.
     - gear run with no far-end burst; the power-mode model.
   * - S5
     - After the release one line error could shift a lane without any drop.
     - serious
     - Once aligned, a marker on one lane only is a marker error and
       realigns.
     - errors run with the marker missing on one lane after the release (marker
       interval 128).
   * - S6
     - A ready share of 51.8% is below the line rate, so a conforming user
       loses data.
     - serious
     - At most 64 cycles low, and each run of L low cycles followed by at
       least L x 533 / 491 high cycles (52.05%).
     - skew run at the minimum ready pattern (35 low, 38 high) for 20,100
       cycles with no loss.
   * - T1
     - A disparity error on a marker word was stored with the word through the
       receive elastic buffer and the deskew SRAM, but no logic read it, so a
       marker whose code group arrived in the wrong disparity column was
       trusted for alignment.
     - minor
     - A code or disparity error in either code group of a marker word is a
       marker error and realigns the link, like a code error.
     - errors run with a disparity error alone in either code group of a
       marker word, on every lane; the reference model's marker tests.
   * - T2
     - The transmit scrambler was reset by a COM in either code group, but the
       lane sends COM only in COM COM words, so the detector of code group 0
       decided nothing.
     - minor
     - The detector of code group 0 is removed. A COM in code group 1 resets
       the scrambler, which gives the same state after every COM COM word.
     - every run's receiver descrambles each burst after its sync pattern and
       alignment sequences; the lane's equivalence run.

3. Lane-order change
====================

The release 1.1 change was reviewed in the same way before its layout,
apart from its writing and from the requirements, the specification and the
change alone. The review worked mode changes, each reset, writes in
mid-traffic and the timing of the new paths through the specification and the
RTL, with simulations of a crossed board. The bench of the change and the
reference model, both written from the specification, added L4 to L6, and
the layout added L7.

The following table lists the findings on the change (L).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - Words accepted just before a disable stay in the lanes' transmit
       buffers and go out first in the next burst. After a change of order
       in between, the far end received them with their two symbols
       exchanged (3 of 8 seeds on a crossed board).
     - serious
     - No RTL change: the top cannot empty the lanes' buffers, and release
       1.0 sends such words too. The interface specification (section 3.7)
       states the outcome, and that a link given no word for 256 core
       cycles before its disable holds only filler words.
     - ``lane_order_all``: register reset in mid-traffic with the swap set,
       stale words checked as specified and every later word exact.
   * - L2
     - The first form of the change swapped the lane signals at the link
       engine's boundary, so credit counts and in-flight counts stayed with
       the logical lane. A change of order while the far end kept sending
       made 20 pops hit an empty buffer, and a later overflow delivered 38
       wrong symbols; after a disable and re-enable every word took 55 to
       62 ns against 26.
     - serious
     - The swaps act on words only: at the lane pins behind the stripe's
       output registers, and into the deskew pair register. Credits,
       pointers, SRAMs, holds and status stay with their PHY lane.
     - ``lane_order_all``: order changes on disabled links while the far
       end sends; the deskew's buffer and credit assertions in every run.
   * - L3
     - The first ECO bench read LINK_CTRL bit 2 as reserved and had no run
       with the swap set.
     - moderate
     - The testbench patch reads the field back and runs traffic, gear
       changes, resets and writes with the swap set on a crossed board.
     - ``lane_order_all`` and ``registers``; the planted fault
       ``lane_order_while_enabled`` fails the bench.
   * - L4
     - The deskew's seven-cycle latency assertion took PHY lane 0's word as
       the first symbol and failed on every swapped link.
     - moderate
     - The assertion follows the order in use.
     - Every run with a swapped link.
   * - L5
     - A cut of one PHY lane's wire in mid-burst, its burst low for 220 ns,
       made the other lane stop at its next marker until its buffer
       overflowed (realign and rx_overflow set). Where the wire came back
       first, markers one interval apart paired and words that were never
       sent were delivered (``lane_cut``, link 3, from 5,037 ns), on swapped
       and straight links alike, so release 1.0 does the same. The
       specification listed lock loss as a realign cause and gave no rule
       for a burst that falls on one lane alone.
     - serious
     - None yet. Section 3.6 now states the required behaviour (drop both
       lanes, realign, no mismatched word) and that releases 1.0 and 1.1 do
       not meet it. The fix belongs in the deskew's burst-end handling and
       needs a change of its own. Open.
     - ``lane_cut`` run of the patched bench (cuts on swapped and straight
       links), which fails (34 errors) and stays out of the sign-off runs as
       a listed miss; ``make eco-lane-cut`` runs it alone and fails while
       the miss stands.
   * - L6
     - The reference model waits at most 46 words at a marker, from its
       elastic buffer depth of 48; the specification and RTL wait 56.
     - minor
     - The model waits the specification's 56 words (section 3.6).
     - Model tests of the skew window in either order, which now take the
       56 words from the specification and failed 7 cases with the model's
       old 46.
   * - L7
     - After the first patch run the new receive swap left the deskew pair
       register's paths 25.9 ps short at SS: the copied gates stood up to
       29 um from their drivers where the rows were full.
     - serious
     - A repair stage on extracted parasitics sizes and buffers the patch
       alone, with released cells locked.
     - Run r23: setup slack of the patched top at sign-off.

4. Burst-end change
===================

The release 1.2 change was reviewed in the same way, from the requirements,
the interface specification with its new section 3.6.1, the design
specification, the deskew patch and the release 1.2 RTL built from it. Each
case was worked through the specification and the RTL and then simulated on
link 3, with cases added to a copy of the top-level testbench that is not part
of the project. One PHY lane was cut for 20 to 3,000 ns at up to 125 phases,
with lane skew of 0 to 56 words either way, marker intervals of 120 to 136
words and skip intervals of 0, 8 and 37. Both lanes were cut together and
apart, a lane was cut 0 to 1,550 ns after a power-mode request from either end
and 0 to 49 ns after the far end started a user PACP frame, each reset was
applied during a cut with an access in the first cycle after its release, and
the lane order was changed on the disabled link during a cut. The thirteen
bench runs were run on releases 1.1 and 1.2 with one seed. The twelve runs
other than ``lane_cut`` gave the same logs line for line, so a normal burst
end and start with skew up to 56 words (skew, gear and backpressure runs)
behave as in release 1.1. Cuts of 1,000 and 3,000 ns, which overflow release
1.1, each reset, the change of lane order, both lanes cut and restored
together, a user frame cut in flight and a cut that began after the power-mode
exchange and lasted past the far end's new burst met section 3.6.1 with no
mismatched word. Static timing of the routed tops of releases 1.1 and 1.2 at
the slow corner with extracted parasitics found no patch cell on the 200 worst
release-loop paths of any link. The own-arrival select loads the marker flags
beside the loop, whose worst slack went from 108.6 to 93.7 ps at the read
enables and from 68.2 to 66.0 ps at the read addresses. The wait count's path
from the SRAM read data now runs through that select, a full adder and its
carry chain, and the worst slack of the wait count fell from 109.6 to 77.5 ps.
The line-fault count takes only registered inputs.

The following table lists the findings on the change (B).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - Link 3 with lane 6, the running lane, 56 words late, M = 120 and
       S = 0. Lane 7 is cut for 20 ns (12 words). Lane 6 holds its marker
       from 101,558 ns and has counted 56 own words when lane 7's lock
       returns at 101,653 ns, one short of the timeout. Only lane 7's
       discards count from then on, and lane 7's first word is its marker,
       so the link aligns at 101,666 ns on markers one interval apart and
       delivers mismatched symbols until rx_overflow (105 errors). It failed
       at 15 of 125 phases with M = 120, at up to 6 with M = 124 and at up
       to 14 with 50 to 54 words of skew, and at none with M = 128 or with
       48 words. Section 3.6.1 leaves out the words that reach the running
       lane before its wait starts and those between the cut lane's lock
       and its marker, so its margin of 120 words against 56 + 56 is not
       there.
     - serious
     - While the other lane is quiet (no lock, or no word since it locked), a
       lane keeps at most 60 words behind its read word and reads past older
       words, a held marker included (interface specification, section 3.6.1).
       The count takes in the deskew buffer, the words in flight and the
       receive buffer, so a marker that waited in the receive buffer through
       the end of alignment is counted too.
     - lane_cut: 56 words of skew at M = 120 and S = 0 on every link, the cut
       lane late or early, 12 or 58 words, 12 rounds of phases; no mismatched
       word. The review's sweeps of this case and its neighbours (231
       settings of up to 125 cut phases each) delivered no mismatched word on
       the released RTL (run record r26).
   * - B2
     - A lane that holds its marker when its own lock falls keeps it, because
       its wait then ages only by its own words and the other lane's
       discards, and neither comes. Link 3 without skew, lane 7 cut at
       1,930 ns and lane 6 at 1,990 ns (35 words later), both back at
       2,390 ns. Lane 6 holds its marker from 2,040 ns, loses lock at
       2,044 ns with a count of 3 and still holds it at 2,500 ns, when lane
       7 brings the next marker. The link aligns at 2,501 ns on markers one
       interval apart and delivers mismatched symbols until a marker
       mismatch at 2,519 ns (17 errors). A gear change fails the same way.
       Link 2 requests it, lane 7 (40 words late) is cut 100 ns later for
       150 ns, lane 6 holds a marker of the old burst across the burst end
       (count 5 at 2,509 ns), and link 3 aligns on it at 2,708 ns, sets
       pm_done and delivers mismatched symbols until 2,729 ns.
     - serious
     - While the link searches, a lane without lock marks its read word as not
       fresh, so it reads past every word it holds, a marker held when its own
       lock fell included.
     - lane_cut: both lanes cut 35 words apart and restored together, with a
       marker between the cuts, and a far-end marker held across the burst end
       of a gear change on links 2 and 3. The review's case lists (72 and 328
       cases) delivered no mismatched word on the released RTL (r26).
   * - B3
     - After a wait timeout each lane skips its credits, its words in flight
       and four more. A cut lane has no credits, so it skips the first four
       words after it locks again, its marker j among them, and the link
       aligns on marker j + 1 after one more timeout with marker_error. Link
       3 without skew, lane 7 cut for 400 ns: lock back at 2,289 ns, timeout
       at 2,400 ns, aligned at 2,514 ns. With both lanes cut together and
       restored 300 ns apart the link also aligned one marker after the later
       lane's first. Section 3.6.1 gives marker j and the later lane's first
       marker.
     - minor
     - A marker that is too old is read past instead of ending a wait, so no
       wait ends during a cut and the four extra skipped words no longer meet
       the cut lane's marker. Section 3.6.1 gives marker j, j + 1 or j + 2, and
       which events come with a later marker.
     - lane_cut checks the marker on which each case aligns and the events that
       come with it: long cuts aligned on marker j with realign, apart from two
       with the running lane 40 words late on j + 1 with marker_error.
   * - B4
     - The cut of a lane that is 48 or more words late overflows the early
       running lane's elastic buffer with rx_ready high. Joint pops stop at
       the cut, and the buffer already holds the skew while the end of
       alignment waits its 16 idle cycles. Link 3, lane 7 56 words late and
       cut for 400 ns: lock loss seen at 2,046 ns, rx_overflow at 2,065 ns.
       Every cut with 50 to 56 words of skew set rx_overflow, 1 of 40 with 48
       words and none with 44. No mismatched word was delivered. Section
       3.6.1 says the cut itself does not set rx_overflow and that the buffer
       fills only while rx_ready is low.
     - minor
     - Specified in section 3.6.1: the running lane's buffer can fill in the
       end of alignment when it is the early lane by more than about 44 words,
       with rx_overflow and realign; no mismatched word follows.
     - lane_cut: B1's cases with the running lane 56 words early, which aligned
       on j + 1 with rx_overflow and realign.
   * - B5
     - A short cut of the early lane whose lock returns before the link ends
       its alignment is not a burst end. Pairs go on from the cut lane's
       backlog, the end clears when its lock returns, and its first word, a
       marker, pairs with a data word, which sets marker_error and realign.
       Link 3, lane 7 40 words early and cut for 20 ns at 40,962 ns: lock
       lost at 41,016 ns, back at 41,106 ns, marker mismatch at 41,121 ns.
       Section 3.6.1 says such a cut ends the alignment as a burst end and
       drops words without an event.
     - minor
     - Specified in section 3.6.1: a cut lane that locks again before the end
       of alignment meets a data word with its marker, which sets marker_error
       and realign, and the link aligns on a later marker.
     - lane_cut: a short cut on a lane that leads by 16 words, which aligned on
       j + 1 with marker_error and realign.
   * - B6
     - The bound of section 3.6.1, at most 587 core cycles from the cut
       lane's lock to alignment at M = 120, counts a marker interval as 120
       words. On the line it is 123 words and the skip words, and with a
       running lane 56 words late two wait timeouts followed the lock.
       Link 3, M = 120, S = 0, lane 6 56 words late, lane 7 cut for 400 ns:
       604 core cycles (536.7 ns) from lane 7's lock to alignment.
     - minor
     - The bound counts three marker intervals on the line, M + 3 words and the
       skip words each, from the cut lane's lock to alignment, and seven cycles
       to the first word.
     - lane_cut measures every case against the bound: at most 546.6 ns against
       639.1 ns at M = 120 without skip words (a j + 2 case).
   * - B7
     - A PWR_REQ or PWR_CNF sent while the far end's receive has a lane cut is
       lost like a frame cut in flight, and the change does not end, even
       after the wire is back. Link 3 requests a gear change, and its lane 7
       is cut 0 to 150 ns later for 150 or 1,500 ns, with no skew. Link 2
       answers, ends its burst and waits in state 4, link 3 waits in state 2,
       and more than 10,000 ns after the wire is back LINK_STATUS reads
       0x0000407D on link 2 and 0x00002042 on link 3, with no data toward
       link 3. Section 3.6.1 says pm_busy stays high until the cut lane is
       back and aligned.
     - minor
     - None in release 1.2: the power-mode controller has no timeout, which
       needs a change of its own. Section 3.6.1 states the outcome, and the
       integration notes list it as erratum E2 of every release. Open.
     - lane_cut: a PWR_REQ cut in flight, after which the requester stays in
       state 2 with no answer until it is disabled.
   * - B8
     - The ``lane_cut`` run still fails on release 1.2, with 4 errors, each
       an unexpected marker_error (LINK_EVENT 0x020) on links 1, 3, 2 and 3
       from 2,675 ns. Its data checks pass. Every cut in it lasts more than
       200 ns (117 words), and section 3.6.1 sets marker_error with each
       wait that ends during a cut, while the release 1.1 bench accepts only
       realign, rx_overflow and code errors. Release 1.2 has no testbench
       patch, so the listed miss of L5 stands.
     - minor
     - Release 1.2's bench patch checks section 3.6.1 as it stands; its twelfth
       run, lane_order_cut, runs release 1.1's lane_order_all and then the
       lane_cut cases, since the bench allows twelve runs.
     - lane_cut and lane_order_cut pass on release 1.2; lane_cut fails on
       release 1.1 (583 errors) and with the drop disabled
       (tests/faults/burst_end_disabled.patch, 583 errors). Release 1.1's
       lane_cut run still fails on release 1.1 (make eco-lane-cut, 34 errors).
   * - B9
     - A burst that ends directly after a data word loses that last link
       word at the receiver, since the word that a receive lane is still
       taking in when its burst falls does not reach its buffer. Link 2
       disabled with traffic queued after a lost PWR_REQ: link 3 lost one
       word sent at 19,451 ns. The receive lane is the same in every
       release; section 3.6 said nothing is lost at a burst end.
     - minor
     - None in release 1.2, whose lane partition does not change. Section
       3.6 states the loss, and the integration notes list it as erratum E3
       of every release. Open.
     - lane_cut accepts the loss of that one whole word and of no other
       (the disable after the PWR_REQ case).
   * - B10
     - Section 3.6.1 gave the words before the cut as those of which both
       lane words reached the receive buffers before the cut. With the cut
       lane early, the running lane's words of those link words arrive
       after the cut and are delivered.
     - minor
     - Section 3.6.1 names the link words whose word on the cut lane reached
       its buffer before the cut.
     - lane_cut checks the words before the cut with the cut lane early and
       late; the reference model's tests of the cut.

   * - B11
     - A burst that ends on both lanes while the link still searches is
       dropped up to its end in release 1.2, since its lanes read past what
       they hold once their lock falls. Release 1.1 could still align on the
       burst's last marker and deliver the words after it (20 link words in
       the reference model's case). Section 3.6.1 said release 1.2 behaves
       exactly as release 1.1 at a normal burst end.
     - minor
     - Specified: section 3.6.1 and the specification's section 14 name
       this case as the one difference at a normal burst end.
     - Reference model test test_burst_end_while_searching, which gives the
       two releases' results.
   * - B12
     - The argument that a held marker can only pair with the same
       alignment sequence needs the running lane's older marker to reach its
       read data before the cut lane's first word arrives. In the Murphi
       model with a marker interval of 8 or 9 words it arrives a cycle too
       late and neither limit applies. At full size the words queued ahead
       of that marker are estimated at about 45 against 65.
     - minor
     - None. The estimate leaves 20 words of margin, and the review's
       sweeps of the released RTL found no mismatched word.
     - Murphi variant short_interval, which fails at 8 words and passes at
       10; none on the RTL beyond the review's sweeps.

Findings B1 to B8 came from the review, B9 from release 1.2's bench, and
B10 to B12 from its reference and Murphi models. B1 and B2 changed the RTL before its layout, and
the versions that followed are in run record r26, section 4.

5. Release 3.0 repairs
======================

Release 3.0 mends faults that tests at the ports of release 2.0, written
against the interface specification, found. Each fault got a test of the
top-level testbench, written from the specification apart from the RTL,
and every such test but that of F11 was seen to
fail on release 1.2's sources and to pass on release 3.0's. Where a test
showed a rule that the specification left open, the rule was taken from
the repaired RTL into the interface specification. The reference model
takes the new deskew rule, with cases of close bursts, of bursts shorter
than the skew and of both lanes cut while a first word is held (*Protocol
models*, section 1.2). The new tests are folded into the six runs of the bench that
sign-off runs, and the cover column names each test and its run.

The following table lists the findings on release 2.0 (F), one for each
repaired fault, and then the weaknesses that stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - One link, M = 0 or 150, one lane 25 words early. A new burst starts
       8 idle words after the previous one ends. The early lane's new
       marker meets the late lane's old filler, ``marker_error`` and
       ``realign`` are set, and with M = 150 the new burst's first 150
       words are lost. The deskew judged the end of alignment from word
       counts that took in the new burst's words.
     - serious
     - A credit after at least 11 cycles without one marks a burst's first
       word, which the deskew SRAM stores. A first word on one lane while the other
       lane is behind ends the alignment, and a lane that lost lock reads
       past its words up to its next first word (interface specification,
       section 3.6; specification, section 16.2).
     - ``burst_gap`` (run ``burst_gap``): gaps of 1 to 43 idle words at
       skews 0 to 56 and bursts ending after an alignment sequence; the
       reference model's close-burst cases.
   * - F2
     - Lane 2K+1 46 words early, S = 19, M = 0, a burst of 20 words and
       the next 4 idle words later. The new burst's first word on lane 2K
       is delivered with lane 2K+1's word of 29 link words later, with no
       event. Held markers were released with no notion of their burst.
     - serious
     - The same first-word marks. A first word held as a marker stays held
       across its own lane's loss of lock for at most 124 cycles.
     - ``burst_short`` (run ``burst_short``): bursts of 14 to 38 words with
       the even lane 42 to 56 words late; the reference model's short-burst
       cases.
   * - F3
     - A frame header of length 4 followed by K28.2 and the four data
       symbols: the control symbol is lost and the frame runs on over the
       data. Two headers in a row: the second frame's data and CRC reach
       ``linkK_rx_data``. Frame symbols were routed by count alone.
     - serious
     - Only data symbols count into a frame. Any other control symbol ends
       it with ``pacp_crc_error`` and goes to the user, and ESC_PA in
       position 0 starts a new frame (interface specification, section
       4.1).
     - ``pacp_cut`` (run ``pacp_cut``): each user K value at every symbol of
       a frame of length 4, and six cases of a new header.
   * - F4
     - A received word {data, ESC_PA} is delivered with valid 2'b11 and
       ESC_PA as symbol 1, and ``pacp_crc_error`` is not set.
     - minor
     - ESC_PA in position 1 goes to the PACP receiver with a cut mark and
       is dropped with ``pacp_crc_error``. ESC_PA is taken from the decoded
       symbol, so ESC_PA with a K code group after it is ERR.
     - ``pacp_position`` (run ``pacp_position``): ESC_PA in symbol 1 beside
       data or a user K, ahead of a frame and inside one.
   * - F5
     - A burst that ends directly after a data word, with the PHY word
       starting 0 to 10 bits into the line word, loses its last link word
       (erratum E3, finding B9). Lock followed the burst flag of the newer
       PHY word, while the aligned word started in the older one.
     - serious
     - Lock follows the older word's burst flag. In the burst's last word a
       code error raises no event, and a broken first code group drops
       the word (interface specification, section 3.5).
     - ``burst_last_word`` (run ``burst_last_word``): bursts ending after a
       data word at every bit offset 0 to 19.
   * - F6
     - A burst at a new bit offset whose sync pattern keeps only its last
       four K28.5 good: the marker after them is missed and the link
       aligns one marker interval later. The count was cleared in the word
       in which the comma was found.
     - minor
     - A one-hot search position moves in that word, so its K28.5 count
       and the decoder sees it at the new alignment.
     - ``comma_offset`` (run ``comma_offset``).
   * - F7
     - ``rst_core_n`` asserted for 2 to 10 core cycles during a link's sync
       pattern: ``phy_txN_burst`` falls inside the sync pattern. The
       sequencer ended the burst at once on the buffer's up flag.
     - moderate
     - A falling up flag ends the burst after the sequence in progress, as
       a falling request does, and one register keeps an end asked for
       inside a sequence until it is done.
     - ``reset_core_burst`` (run ``reset_core_burst``): 16 core resets of 2
       to 10 cycles starting at words 0 to 6 of the sync pattern, M = 0.
   * - F8
     - Code, disparity, overflow and lock-loss events on a link,
       ``LINK_EVENT`` read and cleared, then ``rst_core_n`` for 20 cycles
       with no new error: ``LINK_EVENT`` reads 0x01E. The event
       synchronizers cleared on the core reset, and their toggles did not.
     - minor
     - The synchronizers and edge references clear with the receive reset
       alone, and the core reset holds only the pulses low. The lane's
       reset-crossing waiver covers only the crossings whose inputs hold
       their reset values.
     - ``reset_core_events`` (run ``reset_core_events``): seven rounds with
       odd and even event counts.
   * - F9
     - ``rst_core_n`` driven low between two core edges with
       ``linkK_tx_valid`` high: ``linkK_tx_ready`` is still high at the next
       edge. ``rst_reg_n`` between register edges with a response waiting:
       ``reg_rvalid`` is still high at the next edge. The outputs were
       registers with a synchronous reset.
     - serious
     - Each ready and valid output is its register ANDed with the
       synchronized reset of its domain (specification, section 16.7).
     - ``reset_ports`` (run ``reset_ports``): core resets between edges with
       words offered, register resets with responses held.
   * - F10
     - M of 120 to 140, skew up to 50 words, ``realign`` written every core
       cycle across an alignment sequence: ``link_deskew: aligned pair not
       delivered in cycle 6`` stops the simulation on legal input. Words
       written on one edge just after a realignment belonged to two link
       words.
     - minor
     - The assertion takes the two words written on one edge as one link
       word only at equal distance from their heads. It still fires with
       a planted extra pipeline cycle.
     - ``realign_storm`` (run ``realign_storm``): realign every cycle around
       the markers, with lane order changes on a disabled link.
   * - F11
     - Links at S = 0 and M = 120, ``LANE_CFG`` written with M = 130 or
       ``rst_reg_n`` asserted. Each lane synchronized the 24 interval bits
       on its own, so one lane could send an alignment sequence that the
       other did not. The waivers and constraints assumed the intervals
       change only while the link is disabled.
     - serious
     - One copy of the intervals for both lanes of a link, taken only
       between bursts with 10 core cycles on either side of the burst
       request (specification, sections 3.2 and 6.4). Waivers and
       constraints name the copy.
     - ``lane_cfg_change`` (run ``lane_cfg_change``): 80 writes and 4
       register resets in mid-burst, with both lanes' skip words and
       alignment sequences checked for the same ``clk_tx`` cycle. It
       failed on release 1.2's sources only with one lane's ``cfg_*``
       pins forced a ``clk_tx`` cycle late from inside the design, which a
       test at the ports cannot do. ``link_txstart``'s assertion on the
       copy's timing, seen to fail with the copy loaded at any time.
   * - F12
     - A short burst that one lane misses entirely, to a cut or to errors
       in its sync pattern: the other lane's held first word pairs with the
       next burst's first word if that comes within the 124-cycle hold.
     - minor
     - Release 3.1's rule (finding F21) mended the late lane's miss at an
       unchanged skew, and release 3.2 replaces it (finding F23). The
       pairing within the hold time is the documented outcome for every
       missed short burst, whichever lane misses it and at any skew, since
       the link cannot tell it from a fault-free short burst at that skew
       (interface specification, section 3.6).
     - ``burst_missed`` (run ``boundaries``), judged with the documented
       outcome: dropped when the missing lane's next first word comes after
       the hold time, and may pair with the next burst within it.
   * - F13
     - Two protections of the lane that no test reaches: the count clear on
       a comma at a new alignment in mid-burst, which needs a PHY word
       boundary shift, and the kept end of a burst, which needs a core
       reset of one or two cycles in the first two sync slots.
     - minor
     - Open.
     - None.
   * - F14
     - A realignment or an end of alignment inside a received PACP frame
       clears the destriper's frame count but not the PACP receiver's, so
       ``pacp_crc_error`` is set at the next ESC_PA. The new frame is still
       parsed.
     - minor
     - None. Interface specification, section 4.1, states it.
     - None.
   * - F15
     - Cases of the PACP receiver that no test sends: {FLR, ESC_PA}, a
       frame whose last symbol stands beside ESC_PA in position 1, ESC_PA
       in position 1 equal to the frame's CRC, and ESC_PA followed by a K
       code group. Mutants of these terms would survive.
     - minor
     - Open.
     - None.
   * - F16
     - F11's cover: no test at the ports makes the two lanes see a change
       of the intervals on different edges, the wait of 10 cycles after the
       request falls was not seen to fail alone, and no test reaches the
       hold at the end of power-mode state 6.
     - minor
     - Open.
     - ``link_txstart``'s assertion in every run.
   * - F17
     - After a core reset each lane starts and ends its burst through its
       own synchronizer of the buffer's up flag, so the two lanes of a link
       can end a burst one ``clk_tx`` edge apart, and the margin by which
       they start on one edge is not proved.
     - minor
     - Open.
     - None beyond the same-cycle check of every PHY transmit pair in
       every run (finding R5).
   * - F18
     - ``burst_gap`` fails on release 1.2's sources only through F5. No
       input without receive back-pressure was found where the deskew's
       counting fault of F1 shows alone, and the case of two links wired
       to each other through a gear change never failed.
     - minor
     - Open.
     - The reference model's close-burst cases.

Run record r34, section 3, gives the sign-off timing of the comma aligner,
whose depth grew from about 24 to about 37 gate levels by a rough count, and
of the paths from the register reset synchronizer to the register port's
handshakes. The gates beside the release loop and the link ports' handshakes
have no figure of their own there; they meet the top's sign-off, whose worst
setup slack is +21.1 ps.

6. Release 3.1 repairs
======================

Release 3.1 mends four faults at burst boundaries that tests at the ports
of release 3.0, written against the interface specification, found. Each
has a test of the top-level testbench, written from the specification
apart from the RTL. With the simulator, each test failed on release 3.0's
sources and passed on release 3.1's, and the earlier runs passed on both.
The four tests form the bench's seventh run, ``boundaries``. The reference
model takes the new rules, with cases of a noisy line after a burst, of a
short burst that the late lane misses and of burst ends at 47 words of skew
(*Protocol models*, sections 1.2 and 3).

The following table lists the findings on release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F19
     - A burst of 100 to 200 words that ends directly after a data word,
       and the next burst 5 or 6 idle words later, at any skew and bit
       offset: the first burst's last link word is never delivered. The
       idle end of alignment came in the cycle in which that pair moved
       into the read register, and its flush stopped the pair.
     - serious
     - The end of alignment waits while the read register holds a pair
       (specification, section 17.3).
     - ``burst_next_word`` (run ``boundaries``): 32 cases at skews of 0 to
       56 words, eight of them with ``rx_ready`` low for 64 cycles near the
       burst end.
   * - F20
     - Random bits on the line between bursts: a word made only of bits
       after the burst is delivered, or ``disparity_error`` is set, within a
       few bursts. The lane dropped its last word only when its first code
       group held a code error.
     - serious
     - The lane pairs code groups into words as the line does and takes of
       its last word only the words that arrived whole with the burst flag
       high (specification, section 17.2).
     - ``burst_line_noise`` (run ``boundaries``): 12 bursts on each link at
       random bit offsets and skews of 0 to 40 words.
   * - F21
     - Lane 2K+1 late by 22 words misses a burst of 11 words, and the next
       burst follows 7 idle words later: lane 2K's held first word pairs
       with lane 2K+1's first word of the next burst, and mismatched link
       words are delivered.
     - serious
     - A held first word gives way to its lane's newer first word when the
       other lane's first word comes at the skew of the last alignment on
       first words (specification, section 17.3). Release 3.2 replaces this
       rule (finding F23), and the held first word again pairs with the
       other lane's first word within its hold time, the documented outcome
       of the interface specification, section 3.6. Limits in finding F12.
     - ``burst_missed`` (run ``boundaries``): bursts of 8 to 40 words
       missed at skews of 0, 9, 22 and 40 words, gaps of 2 to 12 words.
       From release 3.2 it keeps these cases and judges them with the
       documented outcome.
   * - F22
     - Lane 2K+1 early by 47 words, M = 280, a 582-word burst and the next
       burst 4 idle words later: ``realign`` is set at the burst boundary
       with every word delivered. The age limit took the early lane's words
       of the ended burst for the absence of the other lane.
     - minor
     - The age limit counts a lane's words only once its read has left its
       own ended burst (specification, section 17.3).
     - ``burst_end_skew`` (run ``boundaries``): eight bursts of 20 to 800
       words on each link with legal ``rx_ready`` low runs; and the
       ``burst_next_word`` cases at 40 to 56 words of skew.

7. Release 3.2 repairs
======================

Release 3.2 mends two faults of the top's deskew at burst boundaries: one
that release 3.1's missed-burst rule brought in, and one that releases 3.0
and 3.1 share. Each has a test of the top-level testbench, written from the
interface specification apart from the RTL, in the bench's ``boundaries``
run, where ``burst_missed`` keeps its cases and is judged with the
documented outcome of finding F12.

The following table lists the findings on release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F23
     - A burst at a small skew, a short burst at a skew later by about its
       own length, the gap and the sync pattern, and the next burst, with
       no line fault: the short burst's words on one lane are delivered
       with the next burst's words on the other, with no event. Release
       3.1's missed-burst rule took the skew of the last alignment on first
       words for the skew of every burst.
     - serious
     - The rule and its registers are removed. A held first word pairs with
       the other lane's first word within its hold time, so a fault-free
       short burst aligns on its own markers or is dropped (interface
       specification, section 3.6; specification, section 18.2).
     - ``burst_skew_change`` (run ``boundaries``): the case above on each
       link. Every word of the bursts around the short burst arrives, the
       short burst arrives whole or is dropped, and no pair comes from two
       bursts.
   * - F24
     - Short cuts of 2 to 12 words of the late lane at 50 to 56 words of
       skew, M = 162 or 293 and S = 140: the early lane's receive buffer
       overflows as the link ends its alignment, and the link then sets
       ``marker_error`` and ``realign`` once a marker interval and delivers
       no word until the far end's next burst. The overflow's flush moved
       the cut lane's read past its new first word, and its read-past ended
       only on reading that word.
     - serious
     - The read-past also ends on a discard that moves the read beyond the
       first word credited since the lock returned (interface
       specification, section 3.6; specification, section 18.3).
     - ``cut_late_skew`` (run ``boundaries``): the cuts above and a sweep
       of the cut's end across the next alignment sequence on every link,
       judged by the cut rules of the interface specification, section
       3.6.1 (Return and Bound), with an overflow allowed.

8. Release 3.3 repairs
======================

Release 3.3 mends three faults of the top's deskew that follow a fault on
one lane of an aligned link, a loss of lock, a receive reset or a cut, and
that releases 3.0 to 3.2 share. In each the faulty lane had lock in the
burst before its fault and the other lane kept lock through that burst, so
the link can tell the case from a short burst that one lane misses. Each
has a test of the top-level testbench, written from the interface
specification apart from the RTL, in the bench's ``returns`` run.

The following table lists the findings on release 3.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F25
     - Link 3, S = 0, M = 266, PHY lane 7 late by 41 words: five invalid
       words on PHY lane 6, which locks again on the next alignment
       sequence (marker j), seven words after j the burst ends, three idle
       words, the next burst. Lane 6's first data word of the next burst
       is delivered beside lane 7's first word after j, and the words after
       it pair the two bursts. After a receive reset of the early lane
       (link 0, M = 360, 44 words of skew) the link aligns only 360 words
       into the next burst. The flush's read-past counted four words more
       than the lane's credits, which fell on marker j, and the credits of a
       lane in reset, which never arrive.
     - serious
     - A lane in reset counts nothing, and the count ends at the first word
       credited since the lock returned, which is always a marker
       (interface specification, section 3.6; specification, section
       19.2).
     - ``return_lock_lost`` and ``return_rx_reset`` (run ``returns``): the
       two inputs above and sweeps over the skew, 12 to 56 words, the words
       from j to the burst end, 1 to 30, and the faulty lane, early or
       late, on every link. The early lane's cases with six or more words
       after j must align on j.
   * - F26
     - Link 2, lane order swapped, S = 0, M = 359, PHY lane 5 late by 33
       words: PHY lane 5 cut for 868 words, back 25 words before the
       burst's last alignment sequence (marker j), four words after j the
       burst ends, 78 idle words, the next burst. Lane 4 reads past its own
       j once its lock has fallen at the burst end, and lane 5's j, a first
       word held within its hold time, pairs with lane 4's first word of
       the next burst. The first symbol delivered is lane 5's second word
       after j, alone.
     - serious
     - Each lane's words are classed as of the aligned burst or of a later
       one from the skew of the last alignment and the other lane's first
       lock fall, and markers of two bursts never pair (interface
       specification, section 3.6; specification, sections 19.3 and
       19.4).
     - ``return_cut_late`` (run ``returns``): the input above and cuts of
       the late and the early lane back 8 to 40 words before j, burst end 1
       to 12 words after j, gaps of 5 and 78 words, at every skew of the
       sweep. The words after j arrive all or none, and the next burst
       arrives whole.
   * - F27
     - Link 3, lane order swapped, S = 272, M = 173, PHY lane 7 early by 52
       words: PHY lane 7 cut for 78 words, an alignment sequence (marker i)
       9 words into the cut, the wire back 22 words before the burst end, 7
       idle words, the next burst (marker m). Lane 6 holds i, and lane 7's
       m, fewer than 60 words behind it, pairs with it: lane 6's words after
       the cut are delivered beside lane 7's words of the next burst. The
       age limit cannot tell the ending burst's marker from the next
       burst's, which can come at any distance. At larger skews the cut
       lane's m meets the link still aligned and sets ``marker_error``, and
       the whole next burst is lost.
     - serious
     - The early lane's first word that comes while the other lane still
       has lock waits for its copy there, and every marker the other lane
       shows meanwhile is read past. A first word of a later burst, or the
       early lane's waiting first word after a sync pattern, ends an
       alignment as a burst end does (specification, sections 19.3 and
       19.4).
     - ``cut_end_early`` (run ``returns``): the input above and cuts of the
       early and the late lane through the burst end, marker i 23 to 120
       words before the end, gaps of 3 to 40 words, at every skew of the
       sweep. None of the running lane's words after the cut arrives and
       the next burst arrives whole.

With the simulator all four tests fail on release 3.2's sources and pass on
release 3.3's (run record r37). The late lane's cases of
``return_lock_lost`` pass on both. Where the outcome of a case may be either
alignment on marker j or the rest of the burst dropped, a design that always
drops would pass that case, and the tests accept a loss of up to the skew and
20 words before a loss of lock or a reset without checking it.
