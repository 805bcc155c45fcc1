========================
Totana-PA design review
========================

1. Method
=========

The plan was reviewed before design work against the requirements alone, by
reviewers with no part in it, in three passes: ordinary operation, limits and
mode changes, and budgets. A second review of the plan followed. Each finding
below was shown with a concrete failing case, and the plan was changed where
the finding held. The cover column names the test, assertion or run that
shows the fix, and says where that is not in place yet.

2. Findings
===========

The following table lists the findings of the first review (R) and the second
review (S).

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
     - Pointer assertion in the elastic buffers; workload and reset runs wrap
       the pointers many times at random clock phases.
   * - R2
     - A core-clock pointer bounded to one ``clk_tx`` period can have two
       steps in flight.
     - serious
     - Every Gray pointer is bounded to 0.889 ns.
     - Pointer max-delay constraints in both modes, checked by the early
       sign-off run in CI; met at sign-off (open).
   * - R3
     - Words of the early lane waited in the SRAM for their partner, 8 or more
       cycles.
     - serious
     - Joint pops by credits after the release; the skew waits in the elastic
       buffer.
     - Latency assertion in the deskew unit on every aligned word, in runs with
       lane skew and random phases.
   * - R4
     - A row is read on the edge that writes its other half.
     - serious
     - Write-through of the last two written words of each lane.
     - The SRAM model returns garbage for such a read in every run.
   * - R5
     - The two transmit lanes of a link left on different ``clk_tx`` cycles.
     - serious
     - ``link_txstart`` starts both lanes on one edge; fillers and counters
       keep them together.
     - Same-cycle checker on the PHY pins in every run; the transmit-gap run.
   * - R6
     - Words arrived after the transmit buffer was full.
     - serious
     - ``tx_ready`` from credits covering the round trip.
     - Full-buffer assertion in ``link_stripe``; workload with ``tx_valid``
       always high.
   * - R7
     - ``rx_ready`` could not reach both read enables in time; an overflow
       left the lanes misaligned.
     - serious
     - Registered ``rx_ready``, skid buffer, stated ready rules, joint drop and
       realignment.
     - Backpressure run past capacity in mid-traffic.
   * - R8
     - One side of an elastic buffer in reset read stale words or accepted
       words.
     - serious
     - Each side's reset synchronized into the other; pointers held at zero
       until both are out of reset; rebond.
     - Reset runs of each domain alone in mid-traffic, with an access in the
       first cycle after each reset.
   * - R9
     - A stopped recovered clock left a synchronous-reset pointer unknown.
     - serious
     - Asynchronous-reset pointers and crossing status flops; gate enables
       reset to open.
     - Four-state reset simulation with the recovered clocks stopped; reset
       run with a stopped recovered clock.
   * - R10
     - The power-mode controller could not see the new burst with the gates
       closed.
     - serious
     - Status synchronizers on ``clk_core_free``; gates reopen on a
       synchronized burst start.
     - Gear change run with the far end starting early and late.
   * - R11
     - The divider stopped or ran at the core rate during a core reset.
     - serious
     - The divider toggle resets only with both resets asserted; SLVERR for
       core registers during a core reset.
     - Register accesses during ``rst_core_n`` alone.
   * - R12
     - The north strip was thinner than the SRAM.
     - serious
     - A strip of about 24 um; SRAM pairs mirrored to face each other.
     - First floorplan and the floorplan check in CI.
   * - R13
     - An added 1.5 mW would count the SRAM power twice.
     - serious
     - The Liberty figure stands (1.51 mW per SRAM).
     - Power and IR runs of the top (open until the first full sign-off).
   * - R14
     - The register clock is high for only 0.444 ns.
     - minor
     - Edges 1, 2 and 5 in the SDC; duty stated in the interface
       specification; divider gate in the 30 ps set.
     - Timing in both modes; gate arrival script (open until the trunk is
       built).
   * - R15
     - Events between the core and register clocks were lost or doubled.
     - minor
     - Events held until read; strobes qualified by the divider phase.
     - Register run counting each event once.
   * - R16
     - One valid bit could not carry a single symbol.
     - minor
     - ``valid[1:0]`` on both directions.
     - Odd-length PACP frames and single-symbol words.
   * - R17
     - Any K code could set the marker flag.
     - minor
     - Only MRK sets it.
     - PACP frames and user control symbols during aligned traffic.
   * - R18
     - The trunk entry at the gate centroid lengthened the longest branch.
     - minor
     - Entry at the midpoint of the outermost gates.
     - Trunk plan with gate input arrivals (open).
   * - R19
     - Independent frequency offsets on a link's two recovered clocks would
       overflow the deskew buffer.
     - minor
     - The testbench runs both at one frequency with different phases.
     - Every run.
   * - R20
     - A held lane lost its marker flag because the SRAM output is unknown
       with the read enable low.
     - minor
     - A hold reads the row again; flags qualified by a read-valid bit.
     - SRAM model garbage with the enable low in every run; four-state
       simulation.
   * - S1
     - A lane whose deserializer boundary is one code group off delivers
       symbols made of halves of two symbols.
     - serious
     - A COM empties the packing register and a MRK is always the first code
       group of its word.
     - Word phase run with one lane one code group off.
   * - S2
     - Closing a link's gates froze ``tx_ready`` high and ``rx_valid`` high,
       losing or repeating words.
     - serious
     - The controller lowers ``tx_ready``, drains both directions and closes
       the gates only with the interface quiet.
     - Gear change run with traffic up to the request.
   * - S3
     - The write-through register covered only the half being written, not a
       read of the other half of that row.
     - serious
     - Both halves come from the last two written words.
     - SRAM model garbage over the whole row in every run; deskew hold runs.
   * - S4
     - Gates reopened only on a received burst, so two such ends could wait
       for each other forever.
     - serious
     - The controller reopens the gates by itself after 64 cycles.
     - Gear change run with no far-end burst; power-mode model.
   * - S5
     - After the release one line error could shift a lane without any drop.
     - serious
     - Once aligned, a marker on one lane only is a marker error and
       realigns.
     - Error run with periodic markers and a corrupted skip.
   * - S6
     - A ready share of 51.8% is below the line rate, so a conforming user
       loses data.
     - serious
     - At least 533 of every 1,024 cycles (52.05%).
     - Backpressure run at the minimum share.
