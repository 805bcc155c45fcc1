==============================
Totana-PA design specification
==============================

1. Design
=========

Totana-PA is the UniPro PHY adapter and the M-PHY lane adapters of a
four-port UFS host, built in ASAP7. Four links of two lanes each run at up to
HS-G4B (11.6608 Gb/s per lane, 8b10b). The block has two levels:

* ``totana_pa``, the top, with the register block, the core clock trunk and
  its regional gates, and four link engines with their eight deskew SRAMs;
* ``pa_lane``, the lane partition, hardened once and placed eight times as
  ``u_lane0`` to ``u_lane7`` in PHY lane order. Link k owns lanes 2k and 2k+1.

The ports and registers are specified in the *Totana-PA interface
specification*, and the pins between a lane and its link engine in *Lane
partition boundary*. This document gives the structure behind them and
derives its sizes and margins.

The planned sizes are about 20,000 cells for each lane partition and about
18,000 for the top's own logic, so 178,000 placed cells with the eight SRAMs.
The elastic buffer depth ``EB_DEPTH`` (even, 32 to 64) is the sizing parameter
of the lane. Section 12 records the cell counts at each depth tried.

2. Data path and throughput
===========================

A lane carries one 20-bit word of two code groups per recovered-clock cycle
at 583.04 MHz, which is one 17-bit symbol. A link of two lanes therefore
carries 1,166.08 million symbols per second, or 583.04 million link words of
two symbols. The link interface runs at 1,125 MHz, so it must move one link
word every

    1125 / 583.04 = 1.9295 core cycles,

or 518.26 words per 1,000 cycles (51.83% of cycles). Every stage of the design
accepts one word per cycle, so the line rate is the only limit. The
specification's goal is at most 1.93 cycles per word, measured over at least
5,000 words per link and direction in the workload run.

3. Lane partition
=================

3.1 Receive path
----------------

The receive pipeline runs on the lane's recovered clock ``clk_rx``. The
following table lists its stages.

======================= =============================================================
Stage                   Function
======================= =============================================================
input register          ``phy_rx_data`` and ``phy_rx_burst`` captured
comma alignment         K28.5 searched over a 40-bit window of two words; offset
                        chosen on lock, then held
decoders                two 8b10b decoders, running disparity carried from the
                        first to the second code group and to the next word; code
                        and disparity errors flagged
descrambler             16-bit scrambler reset by COM, eight steps per code group
                        other than COM and SKP
skip removal, packing   COM and SKP removed; code groups packed two to a word;
                        word phase set by COM and by MRK
elastic buffer write    word and flags written on ``clk_rx``
elastic buffer read     read on ``clk_core`` by pop, word registered at the north
                        edge
======================= =============================================================

Code-group lock follows the code group synchronization phase of *Critical
Design Issues for a Functioning JESD204B Interface*, section "The Code Group
Synchronization (CGS) Phase": four consecutive K28.5 without error. Its word phase rule
covers a deserializer whose 20-bit boundary falls between the two code groups
of a word. A COM empties the packing register, and a MRK is always made the
first code group of its word, so both lanes of a link agree on the word
boundary after the sync pattern and after every alignment sequence.

3.2 Transmit path
-----------------

The transmit pipeline is the mirror of the receive pipeline on ``clk_tx``: the
transmit elastic buffer written from the core clock, the burst sequencer (sync
pattern, marker, data, skip words and alignment sequences), the scrambler, two
8b10b encoders and the output register. The link's ``lane_tx_burst`` request is
issued by one ``clk_tx`` register for both lanes, and skip and alignment
counters start on that edge, so both lanes send every word slot on the same
``clk_tx`` cycle. Each link keeps one copy of the skip and marker intervals
for both lanes. The copy takes ``LANE_CFG`` only while the burst request is
low and neither lane is in a burst, at least 10 core cycles after the
request fell, and the next request waits 10 core cycles after the copy
changes (section 6.4). A falling request ends the burst after the current word,
unless the sync pattern, the burst's marker word or an alignment sequence is
in progress. The burst then ends after it, so that no burst ends inside one.

On transmit, COM leaves the lane only in the sequencer's COM COM words, since
the link drops any control symbol other than the user values. The scrambler is
therefore reset by a COM in the second code group alone, which gives the same
state as a reset by either code group.

3.3 Elastic buffers
-------------------

Both elastic buffers are Gray-pointer FIFOs of ``EB_DEPTH`` = D entries. A
binary pointer that counts 0 to 2D - 1 and wraps changes several bits of its
Gray code at the wrap unless 2D is a power of two: for D = 48 the wrap from
Gray(95) = 1110000 to Gray(0) changes three bits, and a synchronizer can catch
any mixture of them. The pointer therefore runs through the middle 2D codes of
a 7-bit reflected Gray code, codes 64 - D to 63 + D (16 to 111 for D = 48).
The reflected code is symmetric about its middle, so code 63 + D and code
64 - D differ in exactly one bit and every step, the wrap included, changes
one bit. The depth must be even for the range to be symmetric.

The write pointer crosses to the read side and the read pointer to the write
side through two-stage synchronizers. Each crossing is bounded to 0.889 ns,
the shorter of the two periods, so that no two steps of a core-clock pointer
are in flight at once.

On the core side the synchronized ``up`` flag of each buffer drives only its
partition pin. The pointer clears take a registered copy, and a transfer
needs both, so a buffer starts one core cycle after its pin shows it up and
stops in the cycle in which the pin falls.

4. Link engine
==============

4.1 Units
---------

The following table lists the units of each link engine.

================ ======================================================= ==================
Unit             Function                                                Clock
================ ======================================================= ==================
link_stripe      symbols to lane words, filler, transmit credits,        core, gated
                 ``tx_ready``
link_txstart     burst request to both lanes on one edge, the link's     ``clk_tx``, core
                 copy of the intervals                                   free-running
link_deskew      two deskew SRAMs, marker hold, joint release, drain,    core, gated
                 joint pops, drops and realignment
link_destripe    removal of filler and markers, PACP detection, packing, core, gated
                 output register and skid buffer
link_pacp        PACP frame build and parse, CRC-16                      core, gated
link_pmc         power-mode controller and gate enables                  core, free-running
================ ======================================================= ==================

4.2 Deskew
----------

Each lane of a link has one deskew SRAM of 32 rows of 46 bits. A row holds two
successive lane words of its lane, so each lane can hold 64 words. Each half
row is written alone through the write mask. A word is present when the
pointers say so, never from its stored valid bit alone.

Lane alignment follows section "The ILAS Phase" of the same article: the
transmitter sends the alignment marker K28.3 on every lane at the same symbol
position, each lane is held at its marker, and all lanes are released
together.

Before alignment the engine pops each lane's elastic buffer whenever it holds
a word, drops words until that lane's marker, and holds the lane at its marker
by reading the same row again in every cycle. When both lanes show their
markers in the read data, both read enables advance in the same cycle. This
release loop, from both marker flags in SRAM read data to both read enables,
closes in one cycle, so the two SRAMs of a link stand side by side with the
release logic between them.

After the release the engine pops only the late lane until the early lane's
SRAM backlog is gone, and from then on pops both elastic buffers in the same
cycle, only when both hold a word. The skew between the lanes then waits in
the early lane's elastic buffer and the SRAMs are passed through in one cycle.

A realign empties both deskew SRAMs and the pipeline. After a receive buffer
overflow, a loss of lock, a lane reset or a marker error, the engine also
reads past every word that it holds a credit for, and four more, without
looking for a marker, because an overflow is seen only after the markers
written before the lost word. After the ``realign`` command no queued word is
skipped. Joint pops keep both lanes at the same link word, while skips of
different lengths on the two lanes could pass a marker on one lane only.

The far end's burst end takes lock away without an error. The engine still
delivers every pair already buffered, however long ``rx_ready`` stays low,
and ends the alignment once no pair is left and either 16 cycles pass
without a pop or a lane locks on a new burst. No word is skipped, so the
link aligns on the new burst's own marker word. Release 3.0 marks the first
word of each burst for this (section 16.2).

The SRAM does not define a read of a row written on the same edge. Each lane
keeps its last two written words (46 bits) in registers, and a read of a row
that is written on the same edge takes both halves from them. With the read
enable low the SRAM output is unknown, so a held lane reads its row again and
every flag is qualified by a registered read-valid bit.

4.3 Latency
-----------

Once the lanes are aligned every lane word reaches its link interface within
seven core cycles of leaving its elastic buffer, as the following table gives.

===== ==========================================================================
Cycle Stage
===== ==========================================================================
0     both elastic buffers read, lane output registers
1     link engine input registers beside the lanes
2     SRAM write of one half row in each SRAM
3     SRAM read or write-through, release decision
4     read data register, half select
5     destriping and PACP detection
6     link interface output register, with a four-word skid buffer that is
      empty while ``rx_ready`` is high
===== ==========================================================================

4.4 Flow control margins
------------------------

``rx_ready`` is registered before the read side of the deskew SRAMs, and
words already in the pipeline go to the four-word skid buffer. While the
user withholds ready the engine keeps popping the elastic buffers into the
SRAMs, up to 62 words a lane, so 64 + 62 words of each lane can wait behind
the interface. With the interface rule of at most 64 cycles low, 64 / 1.9295
= 34 words collect. Each run of L low cycles must be followed by at least
L x 533 / 491 high cycles, in which the user takes 0.4817 words a cycle more
than arrive, so the backlog of one low run is gone before the next and the
ready share is at least 533 in 1,024. 533 against 530.7 words arriving at the
line rate covers a recovered clock up to 4,300 ppm fast, well above the PHY's
tolerance.

On the transmit side the engine holds ``EB_DEPTH`` credits for each lane and
spends one on each write. A credit returns only after the word has been read
on ``clk_tx`` and the read pointer has crossed back, so no word is ever
written into a full buffer. The filler policy keeps a few words in each
transmit buffer inside a burst, so the line is never starved while the user
keeps ``tx_valid`` high.

5. Memories
===========

The eight deskew buffers are the kit's two-port register file
``fakeregfile_32x46`` behind the wrapper ``ram_2p_32x46``. Both ports run on
the link's gated core clock, and the write port's clock is gated by its write
enable. The SRAM's Liberty view is typical only, so it carries a 10% derate,
and figures that rest on it are estimates. The view gives 1.345 pJ on each
clock edge, so a read clock running every cycle at 1.125 GHz counts

    1.345 pJ x 1.125 GHz = 1.51 mW

for each SRAM in the power and IR analysis, which meets the 1.5 mW per SRAM
of the requirements without an added figure.

The kit's model ORs writes and ignores the mask, so the project uses its own
model, which writes through the mask, returns unknown data with the read
enable low, and returns unknown data for a read of a row written on the same
edge.

6. Clocks, modes and resets
===========================

6.1 Clocks
----------

The following table lists the clocks. The names are used in every mode.

============ ================================================ ========== =====================
Clock        Source                                           Period ns  Notes
============ ================================================ ========== =====================
clk_core     port, chip PLL                                   0.88889    trunk, regional gates
clk_reg      generated at the divider gate, edges 1, 2, 5     1.77778    synchronous, high
             of ``clk_core``                                              0.444 ns
clk_tx       port, PHY PLL                                    1.71515    asynchronous
clk_rx0..7   ports, one per lane                              1.71515    each asynchronous
clk_reg_out  generated on its output port                     1.77778    forwarded
============ ================================================ ========== =====================

The modes are ``func`` (HS-G4B) and ``shift`` (scan shift, every clock port at
100 MHz, ``test_mode`` and ``scan_en`` held at 1 by case analysis). Setup
uncertainty is 3% of each period and hold uncertainty is 10 ps.

6.2 Register clock
------------------

A toggle register on the free-running trunk opens the divider gate every
other cycle, so the rising edges of ``clk_reg`` are rising edges of
``clk_core``. Its test enable is ``test_mode``, so in scan shift the register
clock equals the core clock. The divided clock leaves the block on
``clk_reg_out`` from a leaf of the register clock tree balanced to the mean
arrival at the register flops, so the forwarded clock's own latency does not
come out of the 960 ps budget. A core event that the register block must see
is held until it is read, and a register write strobe is qualified in the
core domain by the divider phase, so no event is lost or doubled.

6.3 Resets
----------

Each clock domain has its own active-low reset port, asserted asynchronously
and released through a two-stage synchronizer of its domain. Datapath
registers use a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The elastic buffer pointers and every status flop that
crosses into the core use the kit's asynchronous-reset flop and stay off the
chains, because a recovered clock may be stopped while its reset is asserted.
Each side of an elastic buffer learns of the other side's reset through a
synchronizer, and both pointers stay at zero until both sides are out of
reset. The gate enable registers reset to open, so gated registers see clock
edges during a core reset. The divider toggle is reset only while both
``rst_core_n`` and ``rst_reg_n`` are asserted. The ready and valid outputs of
the link interfaces and of the register port are their registers ANDed with
the synchronized reset of their domain, so they fall when the reset is
asserted. What a reset of one domain alone does at the ports is given in
the interface specification, section 1.2.

6.4 Crossings
-------------

The following table lists the crossings and their bounds.

============================== ======================= ===================
Crossing                       Scheme                  Bound
============================== ======================= ===================
elastic buffer Gray pointers   two-stage synchronizer  0.889 ns
lane status to the core        toggle or level, two    one destination
                               stages                  period
interval copy to ``clk_tx``    two stages, changed     one destination
                               only between bursts     period
burst request to ``clk_tx``    two stages              one destination
                                                       period
resets                         reset synchronizer      one destination
                                                       period
============================== ======================= ===================

Each bound is a ``set_max_delay -ignore_clock_latency`` with the hold check
removed. The core and register clocks are synchronous and are timed together.

The interval copy keeps 10 core cycles (8.89 ns) from the burst request on
either side. A falling request takes one transmit period of wire and four
``clk_tx`` edges (8.58 ns) to reach the sequencers' input registers, through
its synchronizer, the start register and the sequencer's burst register. A
change of the copy settles in both lanes' interval synchronizers within one
period of wire and three edges (6.86 ns). The sequencer reads the intervals
only in data slots, with its registered request high, so both lanes of a
link read the same values for a whole burst.

7. Clock trunk and regional gates
=================================

The core clock enters on the north edge at the midpoint between the
outermost gates, near the die centre. A buffered trunk with fixed buffer
places runs along the north strip on M6 and M7 with double width and spacing.
Because the PLL keep-out moves link 0 apart from the other links, the branches
differ in length and are balanced by buffer placement. The trunk feeds
thirteen gates: one for each lane partition, one for each link engine and the
divider gate. Their clock inputs must arrive within 30 ps of each other. Each
lane's gate drives that lane's ``clk_core`` pin, and the trunk itself drives
every lane's ``clk_core_free``.

Only the power-mode controllers, the gate enable registers, the reset
synchronizers, the divider, the core-domain register fields and the lanes'
status synchronizers stay on the free-running trunk, so at least 90% of
core-clock flops are behind a regional gate. Each gate's enable register
stands beside its gate and is clocked from the same trunk tap. A power-mode
change closes and reopens only its own link's three gates.

The targets are a core insertion delay of at most 600 ps, core skew of at most
100 ps over top and lane registers together, and at most 80 ps of skew on each
lane clock.

8. Power
========

The static IR drop limit of 3% per rail is shared out between the levels:
1.0% for a lane partition and 2.0% for the top. The top's grid is fed from M9
at bump positions, not over every strap. SLVT cells stay at or under 25% of
cells at each level.

9. Scan
=======

Every functional register is a scan flop except the synchronizers, the
asynchronous-reset pointer and status flops, and the divider toggle. Chains
never cross a clock domain, so no lockup latch is needed. Each lane has three
chains (core, transmit, receive), and the top has one chain for each link
engine, one for the free-running core logic, one for ``clk_tx`` and one for
the register clock, so C = 8 x 3 + 7 = 31 chains. Chains are stitched by
location after the first global placement, and no chain ends on a
synchronizer's first stage.

10. Floorplan
=============

The outline is a wide rectangle with the PHY on the south edge. The eight lane
partitions stand in one row along the south edge in PHY lane order, with
channels of 8 um between them. The 45 x 60 um keep-out for the PHY PLL and its
bias stands on the south edge between lanes 1 and 2, with an 8 um channel on
each side. The top's logic sits in a strip along the north edge, each link
engine above its two lanes, so data flows from south to north, and the link
interfaces leave from the north edge above their own link.

The lane's outline is sized for 58% utilization. The figure is taken at the
floorplan, as the floorplan script computes it: the cell area of the
synthesized netlist with every scan flop swapped in and the tap cells of the
rows counted, over the core area. It must lie within 0.5 points of 58%,
which covers the rounding of the outline to whole rows and sites. Clock trees
and repair buffers are added after the floorplan, so the routed utilization
is higher (60.1% in run r16). It is reported beside the floorplan figure and
is not held to a band.

Each link's two SRAMs stand above the channel between its lanes, the west one
mirrored (MY) and the east one upright, so both pin edges face the release
logic between them. Lane partitions route up to M5 and keep their supply pins
on M5. The top routes signals up to M7, and its supply straps on M6 and M7
cross the lanes, fed from an M8 and M9 mesh.

11. Verification
================

The self-checking testbench drives ``totana_pa`` at its ports and tests every
lane where it stands. A Python reference model of the lanes and the link
engine is written from the interface specification, and two Murphi models
check the PACP power-mode exchange and the deskew release pipeline (see
*Protocol models*).

12. Sizes
=========

The lane partition was synthesized at five even depths of its elastic
buffers, with all registers kept and before scan (run r01). The following
table gives the counts.

========= ======= ==========
EB_DEPTH  Cells   Registers
========= ======= ==========
32         7,831   1,901
40         9,016   2,260
48        10,319   2,596
56        11,504   2,932
64        12,557   3,268
========= ======= ==========

Each step of eight entries adds about 1,180 cells. The largest accepted depth,
64, comes nearest the planned 20,000 cells and is set. With the final RTL the
lane synthesizes to 12,627 cells and the top's own logic to 21,482 cells, 19%
over its plan of 18,000: the CRC pipeline, the deskew write-through registers
and the core-domain register fields are larger than the plan estimated.

The following table gives the estimates of the requirements against the
placed cells of the routed databases of release 1.0 (run r22), counted
without fill, decap and tap cells.

=========================== ========== ==========
Level                       Estimate   Placed
=========================== ========== ==========
pa_lane, one placement          20,000     13,462
pa_lane, eight placements      160,000    107,696
totana_pa, own cells            18,000     32,798
Both levels                    178,000    140,494
=========================== ========== ==========

The lane stays 33% under its estimate with ``EB_DEPTH`` at 64, the top of its
accepted range of 32 to 64. The estimate allowed for more logic than the
receive and transmit paths need, and the only parameter that sets the lane's
size is at its limit. The lane is not padded to the estimate, because every
cell must serve the function. Scan cells, the ``scan_en`` tree, port buffers,
clock trees and hold buffers add 788 cells (6%) to the lane's 12,674
synthesized cells.

The top's own logic synthesizes to 21,301 cells, and layout adds 11,497
(54%). The following table gives where they come from, counted by the names
that each flow step gives its cells in the release 1.0 netlist (run r22).

=============================== ======= =============================================
Cells                           Count   Origin
=============================== ======= =============================================
setup repair buffers            5,517   timing repair from placement to routing
hold buffers                    2,443   hold repair at the fast corner
slew and capacitance buffers    1,701   electrical repair of long and loaded nets
port buffers                      807   one buffer at each input and output port
fanout and wire-length buffers    433   nets over the fanout limit and long wires
clock tree                        531   trunk, regional trees and delay cells
rebuilt gates, net                +65   396 gates rebuilt by repair, less the
                                        331 synthesized gates that they replaced
=============================== ======= =============================================

The hold buffers stand where a path starts late or ends early against a
short data path. By the register or pin that each one feeds, 548 drive lane
partition inputs, 535 the link input registers behind ``linkK_tx_data`` and
``linkK_tx_valid`` (whose ports have a minimum input delay of 0), 275 the
SRAM inputs, 206 the deskew input registers behind the lane outputs, 176
the PACP transmit registers, and the rest the register block and the
status registers. These figures are the place to start for a later change
of the top that aims at fewer cells.

The outline follows from these figures (run r07). At 58% utilization and the
planned aspect of 1.667 the lane's core is 46.656 x 77.220 um and its die
48.816 x 79.380 um. The top is 517.752 um wide: the eight lanes, six channels
of about 8 um between them, the keep-out with a channel on each side, and the
edge channels and core margins. It is 112.320 um tall: the lanes, a south strip of
5.4 um for port buffers, and a north strip of 25.12 um set by the SRAM's
16.8 um, two halos of 2 um and rows above them. Both outlines are fixed from
RTL freeze on, as the goals of at most 3,876 um2 for the lane's die
(3,875.0 um2) and 58,160 um2 for the top's (58,153.9 um2).

13. Release 1.1: lane order
===========================

13.1 Function
-------------

Release 1.1 adds the per-link lane order of the interface specification,
section 3.7. It changes only the top. The lane partitions, their places and
pin order, and the PHY ports are those of release 1.0, and with
``LINK_CTRL.lane_swap`` at 0 the block behaves as release 1.0 does.

13.2 Structure
--------------

The following table lists the logic that the change adds to each link.

==================== ================================================ ===============
Part                 Function                                         Clock
==================== ================================================ ===============
``lane_swap`` field  LINK_CTRL bit 2, written and read on the         register
                     register port
order register       order in use, loaded from the field while the    core, gated by
                     power-mode state is 0                            the link's gate
order change pulse   one cycle after each change of the order, into   core, gated
                     the realign command's pulse crossing
transmit swap        the two lanes' transmit words exchanged at the   none
                     lane pins, behind the stripe's output registers
receive swap         the two SRAM read words exchanged into the       none
                     deskew pair register
==================== ================================================ ===============

The swaps act on words only. Transmit credits, receive credits, pops,
pointers, SRAMs, marker holds and the lane status stay with their PHY lane,
so a change of order never leaves a count on the wrong buffer. Both lanes of
a link are always written together on the transmit side, so their valid and
credit signals need no swap. The received pair is put in logical order where
it enters the pair register, ahead of destriping, so every later stage sees
logical lane 0 first and the marker checks, which treat both words alike,
are unchanged. Neither swap adds a register stage, so the seven-cycle latency
of section 4 and the throughput hold in either order.

The order register stands behind its link's regional gate. The gate is open
whenever the power-mode state is 0, so the register is clocked whenever it
may load. Its select reaches 36 transmit and 46 receive multiplexer bits of
the link. The register block's field and both new registers of each link are
scan flops on the chains of their clock regions.

13.3 As an ECO
--------------

Release 1.0 is frozen: its RTL, testbench and scripts stay as they are, and
``make`` rebuilds its layout bit for bit. The change is a patch in ``eco/``
that make applies to a copy of the RTL and testbench, and a set of scripted
stages on the released top's routed database:

1. The patched RTL is synthesized with the released script and settings.
2. Each net of the released routed netlist and of the patched netlist gets
   its values under one set of random values on the register, macro and port
   outputs. Every register input, macro input and output port whose values
   differ, or that depends on a new register, has a changed cone.
3. The changed cones are copied into the database, cut wherever the routed
   netlist already has the same function, and the new registers join it as
   scan flops on the nearest clock leaf of their region. Gates of the old
   cones that then drive nothing are removed.
4. Only the patch is repaired and placed: every released cell keeps its size
   and place, and every net that the patch does not touch is held. Buffers go
   in only for slew, capacitance and long wires; setup is repaired by sizing
   alone, since buffering on placement estimates spent hundreds of buffers on
   a picosecond (run record r24). The touched nets are routed again
   incrementally.
5. A second repair on extracted parasitics mends the paths that the patch
   left short, with the released cells locked.
6. Fill, GDS, views and sign-off follow as for release 1.0.

The figures of the patch stages are in run record r23, and release 1.0
against release 1.1, from the release run, in run record r25.

14. Release 1.2: burst end on one lane
======================================

14.1 Function
-------------

Release 1.2 handles a burst that ends on one lane alone as the interface
specification, section 3.6.1, gives, so that no mismatched word is
delivered (design review, finding L5). It changes only the deskew of each
link. The lane partitions, the PHY ports, the register map and the lane
order of release 1.1 are unchanged, and a burst end on both lanes of an
aligned link within the skew window behaves as in release 1.1. A burst
that ends while the link is still searching is dropped up to its end.

14.2 Structure
--------------

The following table lists the logic that the change adds to each link's
deskew. All of it runs on the link's gated core clock and takes registered
inputs, apart from the marker flags of the read data.

==================== ================================================ =========
Part                 Function                                         Registers
==================== ================================================ =========
quiet flags          one for each lane, set while the lane has no     2
                     lock, cleared by its first credit after it
                     locks
word counts          one for each lane, the words from its read word  14
                     on: deskew buffer, words in flight and receive
                     buffer credits, registered without bit 0, which
                     the comparison does not need
aged flags           one for each lane, set while the other lane is   2
                     quiet and the lane's word count exceeds 61
fresh gate           a lane without lock, or with its aged flag set,  none
                     marks its read word as not fresh, so while the
                     link searches it reads past that word, a held
                     marker included
absence event        ``realign`` when either aged flag rises          1
==================== ================================================ =========

The word counts and aged flags are registers fed by registered counts, so
the gate reaches the fresh flags, themselves registers, two cycles after the
words arrive, well inside the margin of the 60-word limit. The marker wait
of release 1.1 is unchanged. The release loop from the marker flags in the
SRAM read data to the read enables gains no logic. The seven-cycle latency
and the throughput of section 2 are unchanged. Earlier versions that ended
the wait through its count took the age through the SRAM read data or
through one cycle of pointer arithmetic and wire and missed setup at the
slow corner (run record r26).

14.3 As an ECO
--------------

Release 1.2 is laid out as an ECO on release 1.1's routed top, with the
stages of section 13.3 made one template: the start database, the patches
and a name prefix for the new cells are its inputs, and release 1.1 rebuilds
bit for bit through it. The cone comparison of step 2 proves every endpoint
whose support is too large for a truth table with a SAT solver, since random
values missed the wait count's upper bits, which change only when many
inputs stand at one value. For release 1.2 the same solver also proves the
routed nets of large support that the patch reuses, which release 1.1's
patch was made without (run record r26). The goals on the frozen figures
were set from the estimate in run record r26 before the first layout run.


15. Release 2.0: recovered power and area
=========================================

15.1 Function and outline
-------------------------

Release 2.0 is release 1.2 laid out anew. Its sources and bench are release
1.2's, as the patches of ``eco/`` give them, and its outline, ports, pin
shapes, pin order, keep-out, lane places and SRAM places are release 1.2's,
so it replaces release 1.2 in the chip's floorplan without change. The
sign-off configuration of release 2.0 holds the ports, pins, pin order and
outline against release 1.2's routed database, and ``make rel20-places``
checks that every lane stands where release 1.2 placed it.

15.2 Layout
-----------

Release 2.0 runs the top's flow with the settings of the following table,
which the released tops leave off. The causes behind them are given in run
record r29.

============================ ===============================================
Setting                      Effect
============================ ===============================================
placer's own repair undone   global placement leaves the netlist as
                             synthesized, and the place stage buffers only
                             for limits
setup repair at placement    sizes, swaps pins and threshold voltages, and
                             adds no buffers
setup repair behind the tree only the failing paths are repaired, a few
                             cells at a time
hold repair                  only the ends under the margin get hold cells;
                             the margin is 10 ps, and 25 ps at the lanes'
                             core and transmit clock pins, whose scan inputs
                             read up to 12 ps worse in flat timing
port reference               the register that port budgets count from is
                             picked on estimated or extracted wires, as in
                             sign-off, not on bare clock arrivals
routed hold                  ends under the margin on the extracted routes
                             get one delay buffer each before the routes are
                             finished
noise cures                  left off, since no check of the sign-off judges
                             crosstalk
clock leaves                 BUFx4, BUFx6f and BUFx8; no BUFx12f
spare cells                  13 groups, section 15.4
============================ ===============================================

The router's noise cures buffered nets into the lanes and SRAMs and wires
over them against switching neighbours. Release 2.0 has no such guard, and
crosstalk stays outside what the project checks (integration notes, section
12).

15.3 Sizes
----------

The following table gives the top's placed cells by the flow step that
named them, against release 1.2's, with the power of each class at the
workload (sign-off power report by instance, typical corner). Release 1.2's
patch cells count as synthesized logic in release 2.0, whose netlist is
synthesized from release 1.2's sources. The figures are those of the release
run (run record r30) and come from ``scripts/cell_classes.py``.

=============================== ====== ====== ======= =======
Cells                           1.2    2.0    1.2 mW  2.0 mW
=============================== ====== ====== ======= =======
placement and setup buffers      5,463     34   1.942   0.025
hold buffers                     2,444  1,791   0.418   0.369
slew and capacitance buffers     1,846    716   0.260   0.676
port buffers                       807    809   0.380   0.403
fanout and wire-length buffers     462    272   0.065   0.080
clock tree                         531    551   5.137   4.251
rebuilt gates                      392     46   0.049   0.010
patch cells                        938      0   0.325   0.000
registers                        5,089  5,089   7.436   7.561
clock gates                         21     21   0.120   0.119
synthesized logic               15,464 16,673   1.330   2.100
own cells, spare cells aside    33,457 26,002  17.462  15.594
spare cells                          0    585   0.000   0.000
placed cells                    33,457 26,587
=============================== ====== ====== ======= =======

Release 2.0's own cells are 7,455 (22%) fewer than release 1.2's and draw
1.87 mW (10.7%) less, nearly all of it in the buffers that the placer and
the repairs no longer add. Synthesized logic draws more, since its gates
now drive the loads that buffers took before. Of release 2.0's hold buffers,
480 delay the lanes' receive inputs, whose hold at the pin (18.3 ps at FF
in the lanes' view) counts from the recovered clock at that pin, and 358
the link input registers, whose leaf stands after the mean arrival that
the ports' minimum delay of 0 counts from. The registers' clock pins and the
clock tree draw 11.8 mW, three quarters of the top's own power, and set the
floor of what a change of layout can save.

15.4 Spare cells
----------------

The top carries 13 groups of spare cells for metal-only changes. Each link
engine has one group beside its power-mode controller and one beside its
deskew, and one group stands beside the register block. Each of these is
placed at the mean place of its unit's registers after global placement.
Four more groups stand along the north strip at the odd eighths of the core
width, midway between the SRAM tops and the north edge. A group that would
land on an SRAM is moved sideways until it clears the SRAM by 1 um, and
detailed placement then legalizes its cells among their neighbours.

The groups are named after the unit beside them (``link0_pmc`` stands beside
``u_link0.u_pmc``, ``regs`` beside ``u_regs``), and ``strip0`` to ``strip3``
stand on the north strip from west to east. The following table gives the
mean place and the cell counts of each group in release 2.0's routed top
(run r30). The group beside link 3's power-mode controller stands above
lane 4, where that controller's registers were placed, near the register
block.

============ ============ ===== ========= ========= ============ ====== ====
Group        Place (um)   Flops Two-input Inverters Multiplexers AND-OR Ties
============ ============ ===== ========= ========= ============ ====== ====
link0_pmc    159.3, 97.1  10    14        4         2            8      7
link0_deskew 81.3, 99.0   10    14        4         2            8      7
link1_pmc    206.1, 100.4 10    14        4         2            8      7
link1_deskew 171.0, 96.9  10    14        4         2            8      7
link2_pmc    311.2, 92.4  10    14        4         2            8      7
link2_deskew 368.1, 99.8  10    14        4         2            8      7
link3_pmc    307.5, 89.5  10    14        4         2            8      7
link3_deskew 425.6, 97.6  10    14        4         2            8      7
regs         258.9, 100.7 10    14        4         2            8      7
strip0       65.1, 108.0  10    14        4         2            8      7
strip1       193.8, 107.9 10    14        4         2            8      7
strip2       322.9, 107.9 10    14        4         2            8      7
strip3       451.7, 107.9 10    14        4         2            8      7
total                     130   182       52        26           104    91
============ ============ ===== ========= ========= ============ ====== ====

Every group holds the same cells, which the following table lists by kind.
The library has no 2:1 multiplexer, so an AO22 with one of the group's
inverters on its select serves as one.

============ ============================================== =====
Kind         Cells                                          Count
============ ============================================== =====
Flops        ``SDFHx1``                                     10
Two-input    4 ``NAND2x1``, 4 ``NOR2x1``, 4 ``XOR2x1``,     14
             2 ``XNOR2x1``
Inverters    ``INVx1``                                      4
Multiplexers ``AO22x1``                                     2
AND-OR       2 each of ``AO21x1``, ``AOI21x1``, ``AOI22x1`` 8
             and ``OAI21x1``
Ties         ``TIELOx1``, at most 16 inputs each            7
============ ============================================== =====

All gates are of the RVT kind at the x1 drive. The 13 groups hold 585 cells
with 91.9 um\ :sup:`2` of cell area, 1.9% of the top's cell area. A link's
two groups together hold 20 flops and 56 gates. A 16-bit counter with its
compare and control needs about 18 flops and 50 gates, so one such change
fits within the groups of any one link.

Every input of a spare cell is tied low to a tie cell of its own group, and
every output is open. With all inputs low the gates hold constant outputs,
and the flops see no clock edge. The spare gates, their tie cells and the
tie nets are kept from repair by dont_touch, so no stage sizes, buffers or
removes them. The flops are left without dont_touch, because the database
refuses to connect a pin of a dont_touch cell and the clock tree builder
would stop at such a register. With clock and data tied, repair has nothing
to change on them. In release 2.0's routed top every spare cell keeps its
master and its tied inputs (``make rel20-spares``), and detailed routing
finished with no violations.

The spare flop is a scan flop without reset. The top's registers reset
synchronously through logic ahead of their data input, so a spare flop needs
no reset pin, and a scan flop lets the changed logic stay on a chain. The
asynchronous-reset flop of the library has no scan input and would be left
off every chain.

A metal-only change that uses a spare flop first lifts dont_touch from the
tie nets that it cuts. It then connects the flop as follows.

* Clock. ``CLK`` leaves its tie net and joins the nearest leaf net of its
  link's gated tree, below ``u_link_gateK``. Logic of the power-mode
  controller runs on the free-running clock, and a flop for it joins the
  nearest leaf of the free-running tree instead. The leaf buffer then drives
  one more clock pin, and its slew is checked again.
* Reset. The new data and the link's synchronous reset meet in a spare gate
  ahead of ``D``, as in the synthesized registers. The flop has only ``QN``,
  so the logic after it takes the inverted state or passes ``QN`` through a
  spare inverter.
* Scan. ``SE`` joins the nearest net of the ``scan_en`` tree. The flop is
  spliced into the chain of its clock (chain 24 + K for link K's gated
  registers, chain 28 for the free-running logic). It takes over the ``SI``
  net of a nearby register on that chain and drives that register's ``SI``
  from its ``QN``. The chain grows by one cell and its inversion changes, so
  the chain report and the scan shift testbench take the new length.

A spare gate is used by lifting dont_touch from it and from its tie net,
cutting the inputs that the change needs from the tie net and connecting the
gate's output to its new load. Unused inputs stay tied low. An input that
must be held high (a NAND2 used as an inverter, for example) is taken from a
spare inverter whose input stays tied low.

Spare cells are found by name. Every spare instance is named
``spare_GROUP_ROLEN`` and every tie net ``spare_GROUP_lowN``, where GROUP is
a group of the table above and ROLE one of ``dff``, ``nand``, ``nor``,
``xor``, ``xnor``, ``inv``, ``mux``, ``ao21``, ``aoi21``, ``aoi22``,
``oai21`` and ``tie`` (for example ``spare_link2_pmc_dff3``). Placement adds
the groups when ``SPARE_CELLS`` is set to the number of copies of the base
group in each group, which is 2 for this release.

``scripts/spare_cells.py`` reads a DEF and the cell LEFs and counts every
group by kind. It fails if a spare input is not tied, a spare output drives
a load, a group of the plan is missing, or the two groups of any link fall
short of the counter budget. The budget is that of the counter above, with
at least 24 two-input gates, 12 AND-OR cells, 6 inverters and 4 multiplexers
among them. With ``--table`` it prints the table of places and counts given
above.

16. Release 3.0: functional repairs
===================================

16.1 Function
-------------

Release 3.0 repairs eleven faults of release 2.0 that tests at its ports
found in the lane partition and the top (design review, section 5). It adds
no function. The register map, the lane order, the throughput of section 2,
the seven-cycle latency of section 4.3 and the one-cycle release loop stand.
Its sources are release 1.2's with the patches ``eco/repairs_3_0_rtl.patch``
and ``eco/repairs_3_0_tb.patch`` applied after release 1.2's. The rules
that the repairs follow are those of the interface specification, sections
1.2, 3.3, 3.5, 3.6, 4.1 and 5.2.

16.2 Receive alignment across bursts
------------------------------------

Each link's deskew marks the first word of every burst, and never pairs a
first word with a word of the other lane's ended burst. A credit that
follows at least 11 core cycles without a credit marks its word as a first
word. Inside a burst a lane leaves out at most the two COM words of an
alignment sequence, at most 7 cycles between credits, and a burst starts
after at least the eight sync words, 16 cycles or more. Each credit notes
its mark in a table of ``EB_DEPTH`` bits by the word's place in the pop
order, and the mark follows the word through its pop to its write. The
deskew SRAM stores it in the bit of the lane word's valid flag, which is
always set and which the pointers make redundant, so the SRAM keeps its
width.

The following table lists the logic that the repair adds to each link's
deskew. All of it runs on the link's gated core clock.

==================== ================================================ =========
Part                 Function                                         Registers
==================== ================================================ =========
gap counts           one for each lane, core cycles since its last    8
                     credit, up to 11
credit marks         one table of 64 bits for each lane, the first-   128
                     word mark of each credited word by its place
                     in the pop order
flight marks         the marks of each lane's popped words on their   16
                     way to the write, oldest first
first places         each lane's place of its latest first word       14
behind flags         one for each lane, set while it has no lock,     2
                     cleared when it reads its latest first word or
                     31 cycles after its lock returns without one
relock counts        the 31 cycles, and whether a first word was      12
                     credited since the lock
hold count           cycles that a lane holds its marker alone, up    7
                     to 124
burst turn           a first word on one lane while the other lane    1
                     is behind, which ends the alignment
==================== ================================================ =========

A lane that is behind sees a marker only in a first word that has been
held for at most 124 cycles. Its partner on the other lane comes within
the skew window, 112 cycles, and the next alignment sequence's marker 233
cycles or more after it. Once both lanes' bursts have ended, each lane is
popped on its own, so the early lane's backlog moves into its SRAM while
the late lane's new burst is still on its way. An end of alignment for
want of pairs (section 4.2) drops the words of a lane still in its burst and
keeps those of a lane whose burst has ended, which run up to its new first
word. The release loop gains one AND-OR gate on the first-word bit beside
each marker flag of the SRAM read data, and the paired advance also
reads the first-word bits, with registers on every other input of the new
gates. The latency assertion takes the
two words written on one edge as one link word only where both stand at
the same distance from their lanes' heads, so words popped one lane at a
time after a realignment no longer trip it.

16.3 Receive lane
-----------------

The comma aligner takes the aligned word from its 40-bit window starting in
the older PHY word, so its lock follows that word's burst flag, one
register behind the input register. A second new register marks the word taken
while the newer PHY word already shows the burst low as the burst's last.
In that word the decoder raises no code error event and does not count
towards a loss of lock, and it drops the word when its first code group
holds a code error, since the line is idle after the burst; release 3.1
replaces this rule (section 17.2). The search
position is one-hot: the current alignment or, with no comma there, the
lowest alignment that holds one. It moves in the word in which the comma is
found, so the decoder sees that word at the new alignment and its K28.5
code groups count towards lock. The aligned word is an AND-OR of the ten
window slices under the one-hot select. The aligner is deeper than release
2.0's, and its timing at the lane's sign-off is in run record r34,
section 3.

16.4 Transmit burst end on a core reset
---------------------------------------

A core reset takes the transmit buffer's up flag down on ``clk_tx``. The
burst sequencer ends a burst on a falling request or a falling up flag
alike, only outside the sync pattern, the marker word and an alignment
sequence. One register keeps an end asked for inside one of
these until it is done, so a core reset shorter than the sequence still
ends the burst. The sequence words need nothing from the buffer. A transmit
reset still ends the burst at once.

16.5 Lane events over a core reset
----------------------------------

Each receive event crosses from ``clk_rx`` as a toggle. Its two-stage
synchronizer and its edge reference clear with the receive reset alone,
the reset of the toggle itself, and follow the toggle through a core reset.
The core reset clears only the output pulse register. An event from before
a core reset is therefore never taken as a new edge after it. The receive
reset reaches these flops on ``clk_core_free`` asynchronously.

16.6 PACP parsing
-----------------

The destriper takes ESC_PA from the decoded symbol, so ESC_PA followed by a
K code group is ERR and no header. After a header it sends the frame's
symbols to the PACP receiver by count only while they are data symbols. Any
other control symbol in either position ends the frame and goes to the
user, and ESC_PA in position 0 starts a new frame. ESC_PA in position 1
goes to the PACP receiver, never to the user. Bit 33 of the PACP word, a
new cut mark, tells the receiver of a frame ended early or of ESC_PA in
position 1. The receiver drops the frame that it collects on a cut mark and
sets ``pacp_crc_error``, unless the frame's last symbol is the cut word's
symbol 0, and never takes symbol 1 of a cut word into the CRC.

16.7 Ports in reset
-------------------

``linkK_tx_ready`` (``link_stripe``), ``linkK_rx_valid``
(``link_destripe``) and ``reg_awready``, ``reg_wready``, ``reg_arready``,
``reg_bvalid`` and ``reg_rvalid`` (``pa_regs``) are each their register
ANDed with the synchronized reset of their domain (section 6.3). The
synchronized reset asserts asynchronously, so each output falls with the
reset port and no transfer completes at the first edge of a reset.
``reg_irq`` is not a handshake and keeps its register. The path from each
reset synchronizer to these ports is timed against their output budgets
(445 ps and 960 ps); run record r34, section 3, gives the register port's.

16.8 Lane configuration crossing
--------------------------------

``link_txstart`` holds each link's copy of the intervals on the
free-running core clock and drives the ``cfg_*`` pins of both its lanes
from it (sections 3.2 and 6.4). A registered compare flags a register value
that differs from the copy, and a core reset forces one reload. The copy
loads when one of these stands, the burst request is low, both lanes show
no transmit burst and a settle count of 10 core cycles has run out. The
count restarts while the request is high and on every load, and while it
runs or a load is pending the power-mode controller holds the next burst
request, in state 0 or at the end of state 6. The copy has no reset, since
the lanes may still send with it during a core reset. The copy, its flags
and the count add 30 registers to each link on the free-running trunk, 120
in all, which lowers the share of core-clock flops behind a regional gate
by an estimated 0.7 points against the 90% target. An enable or the first
burst after a core reset waits up to about 20 core cycles for the load and
the settle count.

16.9 Layout
-----------

Release 3.0's lane is hardened again from the repaired RTL in release 1.0's
die of 48.816 x 79.380 um, so its outline and pins are those of release 1.0.
The repaired lane synthesizes to fewer cells than release 1.0's (12,404
against 12,627), so its core is one width step narrower, 46.224 x 77.220 um
with side margins of 1.296 um, which keeps its utilization at the floorplan
within the band of section 10 (57.9%). Release 3.0's top is laid out anew
around it with release 2.0's flow and settings (section 15.2) and with
release 2.0's spare cells (section 15.4).

A lane is timed with its ``clk_core`` and ``clk_core_free`` pins at one
time, and paths inside it cross between the two: the core reset
synchronizer on ``clk_core_free`` releases registers on ``clk_core``. The
top's tree therefore brings each lane's free-running pin to within 6 ps of
its gated pin at the slow corner, with delay buffers ahead of the
free-running pin where it is early. A delay buffer that drives a lane's
clock pin is a BUFx6f, so that the lane's tree sees the input slew that its
timing view assumes. Flat timing (section 11) judges both. The sizes and
figures of both levels are those of run record r34.

17. Release 3.1: repairs at burst boundaries
============================================

17.1 Function
-------------

Release 3.1 repairs four faults of release 3.0 at burst boundaries, three
in the top's deskew and one in the lane partition. It adds no function. The
register map, the throughput of section 2, the seven-cycle latency of
section 4.3 and the one-cycle release loop stand. Its sources are release
3.0's with the patches ``eco/repairs_3_1_rtl.patch`` and
``eco/repairs_3_1_tb.patch`` applied after release 3.0's. The rules that
the repairs follow are those of the interface specification, sections 3.5,
3.6 and 3.6.1.

17.2 Receive lane: the burst's last word
----------------------------------------

Release 3.0 dropped the burst's last aligned word when its first code group
held a code error, on the assumption that the line is idle after a burst;
with other bits there, a word made only of bits after the burst could be
delivered, and its code groups raised events. In release 3.1 the comma
aligner adds one register beside the last-word flag: whether the aligned
word takes bits of the newer PHY word, that is whether its offset is not
zero. The decoder pairs code groups into lane words as the line does, in
two registers: whether a word is open, and whether it was opened by a MRK.
A COM closes a word, a MRK opens one unless an open word started with a
MRK, and every other code group, SKP included, opens or closes one in turn.
A burst ends after a whole lane word, so in the last word a code group that
would open a word is the start of a word after the burst unless the whole
aligned word lies in the older PHY word. Such a code group goes on as SKP,
which the packing stage removes, with its error flags cleared; it raises no
event. A code error in the last word still does not count towards a loss of
lock.

17.3 Deskew
-----------

**End of alignment.** The idle end of alignment (section 16.2) waits while
the read data register holds a pair, so that pair reaches the destripe
register before the flush. Release 3.0 counted only the words in the two
lanes' buffers and in flight, and a lane's lock returning on the next burst
could end the alignment in the cycle in which the last pair moved into the
read register.

**Age limit.** A lane's words count towards the limit of 60 only while the
lane is not behind, that is once its read has reached its first word after
its own burst end. Before that it holds words of its ended burst that still
pair with the other lane's, and at a skew of 47 words a next burst a few
words later had taken release 3.0's count over the limit.

**First words of a missed burst.** Each lane counts the cycles since its
latest first word was credited, up to 255. When the link aligns on two first
words that are each lane's latest, it keeps which lane's first word came
first and by how many cycles, up to 127. A lane that holds a first word from
before its loss of lock, with a newer first word credited since its lock
returned, reads past the held word when the other lane's latest first word
came as far after that newer one as the kept skew gives, within 8 cycles,
and the other lane's first word is at most 127 cycles old; the comparison is
registered. The lane then reads past the short burst's words up to its newer
first word. This rule and the registers in the table below are release
3.1's, and release 3.2 removes them (section 18). A lane's latest first word
credited since its lock returned is always a marker, whatever the hold
count, so a lane that reads past its words stops there.

The following table lists the registers that release 3.1 adds to each
link's deskew, all on the link's gated core clock.

==================== ================================================ =========
Part                 Function                                         Registers
==================== ================================================ =========
first-word ages      one for each lane, cycles since its latest first  16
                     word was credited, up to 255
skew of the last     which lane's first word came first, by how many   9
alignment            cycles, and whether one was taken
newer first word     one for each lane, its held first word gives way  2
                     to its newer one
==================== ================================================ =========

The new terms of the release loop's marker flags are registers, or
compares of registers, beside the first-word bit of the SRAM read data, as
in release 3.0.

17.4 Limits of the missed-burst rule
------------------------------------

The rule rests on the skew of the last alignment on first words. A short
burst that one lane misses right after the skew has changed, before the
link has aligned on a burst at the new skew, can still pair with the next
burst, and so can a short burst that the early lane misses while the late
lane holds its first word of it, since the late lane then holds no newer
first word when the early lane's next first word comes (interface
specification, section 3.6).

17.5 Layout
-----------

Release 3.1's lane is hardened again with release 3.0's lane settings: the
die and pins of release 1.0 and the core of section 16.9. Its top is laid
out with release 3.0's settings around it, with release 2.0's floorplan and
spare cells. The sizes and figures of both levels are those of run record
r35, section 5.

18. Release 3.2: deskew repairs
===============================

18.1 Function
-------------

Release 3.2 repairs two faults of the top's deskew at burst boundaries, one
of release 3.1 alone and one of releases 3.0 and 3.1. It adds no function,
and ``link_deskew`` is the only module that changes. The register map, the
throughput of section 2 (1.9297 core cycles per link word at the workload in
run record r36, against at most 1.93), the seven-cycle latency of section
4.3 and the one-cycle release loop stand. Its sources are release 3.1's with
the patches ``eco/repairs_3_2_rtl.patch`` and ``eco/repairs_3_2_tb.patch``
applied after release 3.1's. The rules that the repairs follow are those of
the interface specification, sections 3.6 and 3.6.1.

18.2 First words of a missed burst
----------------------------------

The skew can change from one burst to the next, and a fault-free short burst
at a new skew gives the lanes the same first words as a short burst at the
old skew that one lane misses. Release 3.2 therefore removes release 3.1's
rule for a missed burst (section 17.3) and its registers: the first-word age
counters of both lanes, the skew register with its flags and the two
newer-first-word flags, 27 registers in each link's deskew and 108 in all.
The marker flags of the release loop lose the newer-first-word term. A first
word that a lane holds from before its loss of lock pairs with the other
lane's first word within its hold time of 124 cycles, as in release 3.0
(section 16.2). A lane's latest first word credited since its lock returned
is still always a marker, so a lane that reads past its words stops there.

18.3 End of the read-past
-------------------------

A lane that has lost lock is behind and reads past its words, markers
included, up to the first word credited since its lock returned, or for 31
cycles after its lock returns when none is credited (section 16.2). The
flush of a realignment discards the words of both lanes and moves each read
to the write side of its deskew buffer, and an idle end of alignment
discards only the words of a lane that is not behind. The read-past ends
when the read passes the first word credited since the lock returned,
either by reading it or by a discard that moves the read beyond it, where
that word has been written or is written on the same edge. The condition
compares the distances from the read to that word's place and to the write
side in the pointer width, in which every word held, in flight or credited
lies ahead, and it adds no register. A short cut of the late lane at a skew
at which the early lane's receive buffer overflows as the link ends its
alignment is then handled as every other cut: the link aligns on marker j,
j + 1 or j + 2 within three marker intervals of the cut lane's return
(interface specification, section 3.6.1).

18.4 Limits of the missed-burst handling
----------------------------------------

A short burst that one lane misses entirely, to a cut or to errors in its
sync pattern, can pair with the next burst when the missing lane's next
first word comes within the other lane's hold time of 124 cycles, whichever
lane misses it and at any skew, and is dropped otherwise (interface
specification, section 3.6). This general rule covers the cases that section
17.4 left open, a miss by the early lane and a miss right after a change of
skew, as well as the case that release 3.1's rule handled. The link cannot
tell such a miss from a fault-free short burst at that skew, which aligns on
its own markers, and it takes the fault-free reading.

18.5 Verification
-----------------

The following table lists the tests of the bench's ``boundaries`` run that
cover release 3.2's changes.

===================== ======= ================================================
Test                  Section Case and check
===================== ======= ================================================
``burst_skew_change`` 18.2    On each link, a burst at a small skew, a short
                              burst at a skew later by about its own length,
                              the gap and the sync pattern, and the next
                              burst, with no line fault. Every word of the
                              bursts around the short burst arrives, the
                              short burst arrives whole or is dropped, no
                              pair comes from two bursts and no event is set.
``cut_late_skew``     18.3    Short cuts of 2 to 12 words of the late lane at
                              50 to 56 words of skew, M = 162 and M = 293
                              with S = 140, judged by the cut rules of the
                              interface specification, section 3.6.1 (Return
                              and Bound), with an overflow allowed, and a
                              sweep of the cut's end across the next
                              alignment sequence on every link.
``burst_missed``      18.4    Kept from release 3.1. A short burst that the
                              odd lane misses is dropped when that lane's
                              next first word comes after the hold time, and
                              may pair with the next burst within it.
===================== ======= ================================================

18.6 Layout
-----------

Release 3.2's lane partition is release 3.1's RTL and is hardened again with
release 3.1's lane settings, and its DEF, netlist and GDS are release 3.1's
byte for byte (run record r36). Its top is laid out with release 3.1's
settings around it.

19. Release 3.3: deskew after a fault on one lane
=================================================

19.1 Function
-------------

Release 3.3 repairs three faults of the top's deskew that follow a fault on
one lane of a link, a loss of lock, a receive reset or a cut, and that
releases 3.0 to 3.2 share. It adds no function, and ``link_deskew`` is the
only module that changes. The register map, the throughput of section 2
(1.9297 core cycles per link word at the workload in run record r37, against
at most 1.93), the seven-cycle latency of section 4.3 and the one-cycle
release loop stand. Its sources are release 3.2's with the patches ``eco/repairs_3_3_rtl.patch``
and ``eco/repairs_3_3_tb.patch`` applied after release 3.2's. The rules that
the repairs follow are those of the interface specification, sections 3.6
and 3.6.1.

19.2 Read-past after a flush
----------------------------

After a flush for a lost or broken stream each lane reads past its credited
and flying words and four more without looking for a marker (section 16.2).
A lane in reset keeps no such count, since the reset drops its credited and
flying words, and the count of a lane that has lost lock ends at the first
word credited since its lock returned, which is then always a marker. The
four extra words covered the credits still crossing from the lane, and a
lane without lock sends none, so they fell on that first word.

19.3 Burst of a lane's words
----------------------------

Each link keeps the skew of its last alignment: the early lane and the
difference of the words that the two lanes hold behind their markers (deskew
buffer, in flight and receive buffer) at the release. In core cycles the
skew is taken as 1.94 cycles a word. Each lane records its first lock fall
since the alignment and counts the cycles since, up to 255. When a lane whose
lock has fallen credits its first word after the lock returns, it classes
that word and the words after it.

* The other lane has kept lock since the alignment: the word belongs to the
  aligned burst. If the lane is the early lane and the skew exceeds 10
  cycles, the word is pending for the skew less 10 cycles, and it belongs to
  a later burst if the other lane's lock falls in that time.
* The other lane's lock has fallen: the word belongs to the aligned burst if
  the cycles since that fall are fewer than 16 plus the skew for the late
  lane, or 16 less the skew for the early lane.

A lane's status shows its lock falling about 6 cycles before its last word
is credited, and the next burst's first word comes at least nine words, 17
cycles, after the lane's last word of the burst. A late lane's first word of
the aligned burst therefore comes at most the skew and 6 cycles after the
other lane's lock fall, and one of the next burst at least the skew and 23
cycles after it, and the limit of 16 lies between. A pending word's time
ends 10 cycles before the other lane's copy of it can reach the read, and at
least 7 cycles after that lane's lock fall where the word belongs to the
next burst. A first word that a lane still holds when a newer one is
credited keeps its class. The classes clear at each alignment, and before
the first alignment no word belongs to a later burst.

The following table lists the registers that the classes add to each link's
deskew, 57 in each link and 228 in all.

==================== ================================================ =========
Register             Use                                              Bits
==================== ================================================ =========
``skew_lane``        early lane of the last alignment                 1
``skew_words``       skew of the last alignment in words              6
``fell``             lock fallen since the alignment, each lane       2
``fall_age``         cycles since that fall, each lane                16
``later_burst``      class of each lane's latest first word           2
``later_before``     class of the first word before it                2
``pending``          early lane's first word waiting                  2
``pending_count``    its remaining wait, each lane                    14
``synced``           first word after a sync pattern, each lane       2
``waiting_prev``     a lane held its marker alone in the last cycle   1
``hold_lane``        the lane that held it                            1
``passed_words``     words read past that the wait does not count     8
==================== ================================================ =========

19.4 Pairing
------------

A lane's marker flag in the release loop is its marker condition of release
3.2, with the first word since the lock returned added regardless of the
read-past count, and cleared where the other lane shows a marker of a later
burst while this lane's marker belongs to the aligned burst, or where the
other lane's word is pending. The clearing term is formed from registers and
the other lane's marker condition, so the release loop gains one gate level.
A marker read past this way starts the other lane's wait afresh, and the
words that the lane held behind it are read past without counting in that
wait. Where the held marker is a pending word, the words that the other lane
held when the wait began do not count either. The wait counts only words
that the other lane discards while it has lock, since a lane whose lock has
fallen reads past the words of its ended burst, which never pair with a held
marker that is not a first word.

While the link is aligned, a lane's latest first word that belongs to a
later burst, or that is pending and came 15 cycles or more after the lane's
lock returned, ends the alignment as the other lane's burst end does when it
reaches the read. A lane credits its first word about 9 cycles after its
lock returns on an alignment sequence and about 20 cycles after on a sync
pattern, so the test picks out the next burst's first word of a lane that
was cut through the burst end. A lane that locks again on an alignment
sequence before the end of alignment still meets a data word of the other
lane and sets ``marker_error`` (interface specification, section 3.6.1).

19.5 Outcomes
-------------

The following table gives the outcome of a fault on one lane of an aligned
link near a burst end, as the interface specification, sections 3.6 and
3.6.1, states it.

========================================= =====================================================
Fault                                     Outcome
========================================= =====================================================
Loss of lock or receive reset of the      Aligned on marker j of both lanes when the burst ends
early lane                                six words or more after j. Otherwise the rest of the
                                          burst is dropped.
Loss of lock, receive reset or cut of     Aligned on marker j when the early lane still holds
the late lane                             its copy of j as the late lane's arrives. Otherwise
                                          the rest of the burst is dropped.
Cut of the early lane through the burst   The ended burst is dropped, and the next burst aligns
end                                       on its own markers.
========================================= =====================================================

In every case the next burst aligns on its own markers and no pair of words
from two bursts is delivered.

19.6 Verification
-----------------

The bench's ``returns`` run holds the tests of release 3.3, each run on all
four links at once with the faulty lane even on two links and odd on the
others, both lane orders and skews of 12, 23, 34, 45 and 56 words. The
following table lists them.

==================== =========================================================
Test                 Cases and check
==================== =========================================================
``return_lock_lost`` Five invalid words on the early or the late lane, marker
                     j to burst end 1 to 30 words, M = 170 to 360, and the
                     shortest input of each kind. The early lane's cases
                     with six or more words after j must align on j.
``return_rx_reset``  A receive reset of 54 words on either lane, the same
                     sweep, next burst 12 or 100 words later.
``return_cut_late``  A cut of the late lane, and of the early lane, of 213
                     words or more, back 8 to 40 words before marker j,
                     burst end 1 to 12 words after j, gaps of 5 and 78
                     words. The words after j arrive all or none.
``cut_end_early``    A cut of the early lane, and of the late lane, through
                     the burst end, marker i of the running lane 23 to 120
                     words before the end, gaps of 3 to 40 words, a quarter
                     of the cases with S = 272. None of the running lane's
                     words after the cut arrives.
==================== =========================================================

Every case checks that both symbols of a word share their fate, that no word
from between the fault and the marker aligned on is delivered, that no word
is delivered that was never sent, that the next burst arrives whole, and the
events that the link sets. With the simulator, release 3.2's sources fail
all four tests and release 3.3's pass, and the seven earlier runs pass on
release 3.3 (run record r37).

19.7 Layout
-----------

Release 3.3's lane partition is release 3.1's RTL and is hardened again with
release 3.2's lane settings, and its DEF, netlist and GDS are release 3.2's
byte for byte (run record r37). Its top is laid out with release 3.2's
settings around it, with a setup margin of 20 ps at global routing, and its
routed ECO stage sizes cells on paths under 20 ps of setup slack and buffers
ends under 16 ps of hold slack, both on extracted routes. The worst setup
paths run from ``linkK_rx_ready`` through the input's hold buffer into the
destripe's skid registers and move by about 20 ps with the placement, which
release 3.3's added deskew logic changes.
