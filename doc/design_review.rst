========================
Totana-PA design review
========================

1. Method
=========

The plan was reviewed before design work against the requirements alone, by
reviewers with no part in it, in three passes: ordinary operation, limits and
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

The release 1.1 change was reviewed in the same way before its layout, by a
reviewer with no part in it who had the requirements, the specification and
the change. The reviewer worked mode changes, each reset, writes in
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
