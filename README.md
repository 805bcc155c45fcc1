# Totana-PA

Totana-PA is the UniPro PHY adapter and the M-PHY lane adapters of a
four-port UFS host in ASAP7. Four links of two lanes each run at up to HS-G4B
(11.66 Gb/s per lane, 8b10b). The top, `totana_pa`, holds the AXI4-Lite
register block, a regionally gated 1.125 GHz core clock trunk and four link
engines with eight deskew SRAMs. The lane partition, `pa_lane`, holds one
transmit and one receive lane with their elastic buffers; it is hardened once
and placed eight times along the PHY edge.

![Routed top level, release 3.3](runs/figures/totana_pa_3_3.png)

The picture shows the routed top of release 3.3 from run r37: eight lanes
in PHY lane order along the south edge, the PLL keep-out between lanes 1
and 2, each link's SRAM pair above the channel between its lanes, and the
top's logic in the north strip, with the 13 spare cell groups boxed in
magenta. Releases 1.0 to 3.2 have the same outline, lanes and SRAMs
(`runs/figures/totana_pa*.png`). The routed lane of release 3.3 is in
`runs/figures/pa_lane_3_3.png`.

## Status

**Release 3.3 is commit `3cc7116`, run r37, signed off at both levels.** It
repairs erratum E7 of the top's deskew (integration notes; design review,
findings F25 to F27; specification, section 19): after a loss of lock, a
receive reset or a cut of one lane, the link aligns on the faulty lane's
first marker since its lock returned or drops the rest of the burst, as the
interface specification, section 3.6, gives, and never pairs words of two
bursts. The lane partition's RTL is release 3.1's, hardened again with
release 3.2's settings; its DEF, netlist and GDS came out byte for byte as
release 3.2's lane of run r36. The top keeps release 3.2's floorplan and
settings, with a setup margin of 20 ps in hand at global routing and a
setup and hold repair on the extracted routes of its routed ECO stage. One
`make signoff` from a clean clone of commit `3cc7116` rebuilt both levels
to GDS with the hand-off views and ran in 4 h 42 min:

```
SIGNOFF PASS pa_lane_3_3: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
PASS  faults       7 of 7 items passed, 5497 s
SIGNOFF PASS totana_pa_3_3: 30 passed; not applicable: lock, antenna, rebuilt, record
places: PASS, 8 lanes in place, 0 of 8 SRAMs moved, die equal
spare cells: PASS, 13 groups, every input tied and every output open
measure: pass
```

`make lane33-handoff-check rel33-handoff-check`, run afterwards in the
release run's build folder, read the lane's and the top's views back
cleanly. The frozen tables held (the top's ports, pins, pin order and
outline against release 2.0, the lane's die, ports, pins and pin order
against release 1.0, with the core as its one listed exception). The
bench's new run `returns`, with `return_lock_lost`, `return_rx_reset`,
`return_cut_late` and `cut_end_early`, passed in the run's bench, coverage,
mutant and gate-level checks; with the simulator all four fail on release
3.2's sources. `signoff/pending` is empty. The record is
`runs/r37_release_3_3.rst` (causes, tests, the development build and this
run). The commits after `3cc7116` change the records, the README, documents
and pictures.

| Target (run r37) | Limit | Release 3.3 | Source |
|---|---|---|---|
| Cycles per link word, workload | at most 1.93 | 1.9297 | bench, lane and top |
| Setup slack, both modes, SS | not negative; top at least +15 ps | lane +196.9 ps, top +20.6 ps | sign-off `slack` |
| Hold slack, both modes, FF | not negative; top at least +4 ps | lane +8.5 ps, top +9.7 ps | sign-off `slack` |
| Flat timing across both levels | setup at least +15 ps, hold at least +4 ps | setup +19.5 ps (func SS), hold +6.7 ps (FF) | `make measure-rel33` |
| Core insertion delay | at most 600 ps | 439.3 ps | `make measure-rel33` |
| Regional and divider gate input spread | within 30 ps | 9.2 ps | `make measure-rel33` |
| Core skew, top and lanes together | at most 100 ps | 69.2 ps | `make measure-rel33` |
| Each lane clock's skew | at most 80 ps | clk_tx 40.9 ps, each clk_rx 4.7 ps | `make measure-rel33` |
| Core-clock flops behind a regional gate | at least 90% | 93.0% of 17,259 | `make measure-rel33` |
| SLVT share | at most 25% | lane 0.3%, top 5.2% | `make measure-rel33` |
| Lane utilization | 58%, within 0.5 points at the floorplan | 58.1% at the floorplan (60.7% routed) | `make measure-rel33` |
| Channels between partitions | at most 10 um | 7.99 to 8.13 um | `make measure-rel33` |
| Static IR drop, each rail | 3% (lane 1.0%, top 2.0%) | lane 0.22%, top 1.34% | sign-off `ir` |
| SRAM power in the IR run | at least 1.5 mW each | 4.73 to 4.75 mW (estimates) | `make measure-rel33` |
| Scan chains | 31, shift intact | 31 chains, 29,870 cells, all intact | `make measure-rel33` |
| Control outputs after reset, four-state | none unknown | 0 of 512 checks | `make measure-rel33` |
| Coverage, lines and branches | at least 90% | top 99.3% / 98.0%, lane 100% / 100% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | top 90% / 90%, lane 96.7% / 80% | sign-off `mutants` |
| Die area (outline at RTL freeze) | lane 3,876 um2, top 58,160 um2 | 3,875.0 and 58,153.9 um2 | sign-off `goals` |
| Placed cells | about 178,000 (lane 20,000, top 18,000) | 141,019: lane 13,343 x 8, top 34,275 with 585 spare cells | sign-off `placement` |
| Lanes' places, outline, pins | release 2.0's top, release 1.0's lane die and pins | equal; no SRAM moved | sign-off `frozen`, `make rel33-places` |
| Spare cells | a 16-bit counter with compare and control on any link | 13 groups, 585 cells | `make rel33-spares` |

Open in release 3.3, none of which a check fails on:
- Surviving mutants with no new test: lane 15 of 30 and 93, 97, 100 and
  105 of 20 control mutants; top 13, 15 and 29 of 30 and 92 and 95 of 20.
  The top's control mutant 95 writes the first-word mark of the next
  credit in every cycle, which differs from the design only with a full
  receive buffer whose oldest word is a burst's first word (run record
  r37, section 4).
- The new tests accept either outcome where the documents allow alignment
  on marker j or the rest of the burst dropped, so a design that always
  drops would pass those cases.
- A short burst that one lane misses entirely pairs with the next burst
  when that lane's next first word comes within the other lane's hold
  time. This is the documented outcome (interface specification, section
  3.6; design review, finding F12), since the link cannot tell it from a
  fault-free short burst at that skew. The bench's `burst_missed` allows
  that pairing within the hold time but does not require it.
- The reference model leaves out the end of alignment on a later burst's
  first word and the read-past count after a flush (models document,
  section 1.3).
- Design review findings F13 to F18, minor, with no test.
- Erratum E2 (power-mode exchange with no timeout).
- Crosstalk: no check judges it.
- The top's clock script tells a lane's clock pin by its master being a
  block, which also matches the SRAMs, and its lane pin alignment stops
  after eight buffers without an error, leaving the miss to flat timing.
  Both want a mend, a rebuild and a sign-off.
- The simulator's conversion of the bench takes 30 minutes or more, and the
  bench's eight runs take 71 s; CI passed on commit `3cc7116` in 77
  minutes with the release run beside it, against its aim of 20.
- The per-release settings files `flow/totana_pa_3_3.mk` and
  `flow/pa_lane_3_3.mk` repeat the form of release 3.2's, each over the
  release before.

Not checked: the lanes are timed at the top by their Liberty views, so
flat timing is the project's own measurement; IR drop is static, and the
SRAM figures rest on a typical-only model, so SRAM power, IR drop and SRAM
timing are estimates.

`make signoff` and CI at this commit build release 3.3 alone. Commit
`09458aa` rebuilds release 3.2, commit `766570b` release 3.1, commit
`d609510` release 3.0, and commit `09d407d` releases 1.0 to 2.0.

### Release 3.2

**Release 3.2 is commit `09f1a0d`, run r36, signed off at both levels.** It
repairs two faults of the top's deskew (integration notes, errata E5 and
E6; design review, findings F23 and F24; specification, section 18) and
keeps release 3.1's floorplan and settings. One `make signoff` from a clean
clone of commit `09f1a0d` rebuilt both levels and passed (lane 27 checks,
top 30, with 7 of 7 planted faults caught). Its targets table and figures
are in run record r36, and its faults after a fault on one lane are
erratum E7. The sweep that commit `eb2073c` added to `cut_late_skew` after
run r36 is part of release 3.3's bench, so run r37 is the first whole
sign-off that judged it; it passed there.

### Release 3.1

**Release 3.1 is commit `2f32c1e`, run r35, signed off at both levels.** It
repairs four faults of release 3.0 at burst boundaries (integration notes,
erratum E4; design review, findings F19 to F22; specification, section 17)
and keeps release 3.0's floorplan, the lane's release 1.0 die and pins and
release 3.0's lane core. One `make signoff` from a clean clone of commit
`2f32c1e` rebuilt both levels and passed (lane 27 checks, top 30, with 7 of
7 planted faults caught). Its targets table and figures are in run record
r35, and its deskew faults are errata E5 and E6.

### Release 3.0

**Release 3.0 is commit `233ed97`, run r34, signed off at both levels.** It
repairs eleven functional faults of release 2.0 in the lane and the top
(design review, section 5, findings F1 to F11; specification, section 16)
and keeps release 2.0's floorplan and the lane's release 1.0 die and pins,
with a lane core one width step narrower (specification, section 16.9). One
`make signoff` from a clean clone of commit `233ed97` rebuilt both levels
and passed (lane 27 checks, top 30, with 7 of 7 planted faults caught).
Its targets table and figures are in run record r34, and its faults at
burst boundaries are erratum E4.

### Releases 1.0 to 2.0

**Release 2.0 is commit `8d90435`, run r30.** It lays release 1.2's
function out again with 22% fewer own cells and 10.7% less own cell power,
and with spare cells for metal-only changes (specification, section 15).
It replaces release 1.2 without a change of the chip's floorplan: outline,
ports, pin shapes, pin order, keep-out, lane places and SRAM places are
release 1.2's. One `make signoff` from a clean checkout of that commit
rebuilt the lane, release 1.0's top, the ECOs of releases 1.1 and 1.2 and
release 2.0's top to GDS with the hand-off views, found the GDS of the lane
and of releases 1.0, 1.1 and 1.2 equal to their released checksums, and
ended in 1 h 31 min on this machine (largest process 7.6 GB resident):

```
SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS totana_pa_2_0: 32 passed; not applicable: antenna, rebuilt
SIGNOFF PASS totana_pa_1_2: 32 passed; not applicable: antenna, rebuilt
```

Release 2.0's top met its frozen table (ports, pins, pin order and outline
against release 1.2's routed database) and its goals on placed cells, cell
area and own cell power, which were set from the estimate committed before
its first layout run (run record r29, section 4), and its `faults` check
caught release 1.2's seven planted faults on release 1.2's sources. `make
rel20` found every lane where release 1.2 placed it and no SRAM moved, and
every spare group whole with its inputs tied; `make measure-rel20` passed
every measurement, and `make handoff-check`, run after it on the same
build folder (2 min), read the views of the lane and the four tops back
cleanly. `signoff/pending` is empty. Records:
`runs/r29_release_2_0.rst` (causes, estimate, attempts) and
`runs/r30_release_2_0.rst` (release run). Commit `8d90435` is commit `958b403`, which
holds release 2.0's sign-off record, with one procedure for the hold
repair of two stages; it rebuilds the lane and the tops bit for bit. The
commits after it change the records, the documents and CI alone (`.ci/run`
and the Makefile's `ci` targets), none of which `make signoff` runs.

**Release 1.2 is commit `3cccaad`, run r28**, signed again in run r30 beside
release 2.0. It fixes the burst end on one lane (interface specification,
section 3.6.1; design review, finding L5) as an ECO on release 1.1's routed
top (specification, section 14). Its GDS came out of run r30 bit for bit as
in r28 (sha256 `63612593...0439b88d0`). Its record is
`runs/r28_release_1_2.rst`, with the versions and attempts in
`runs/r26_burst_end_eco.rst`.

**Release 1.1 is commit `56ef6f1`, run r25.** It adds the per-link lane
order `LINK_CTRL.lane_swap` (interface specification, section 3.7) as an ECO
on release 1.0's top. Run r30 did not sign it again: its GDS came out
bit for bit as in r25 (sha256 `c3c0d56d...27e517b5`). Its patches and bench
are unchanged, and `make eco-lane-cut` still fails on it (errata E1).

**Release 1.0 is commit `8e41e20`, run r22**, signed off at both levels.
Its RTL, testbench and scripts are frozen: `rtl/` and `tb/` are locked, and
releases 1.1 and 1.2 are patches in `eco/` that make applies to copies under
`build/`. Run r30 rebuilt its GDS bit for bit (sha256 of the top
`23369106...a92473e82d`, of the lane `090cb5e0...3054c2efd`) and signed
the lane again; its top was last signed in run r28. Its targets table is in
`runs/r22_release_1_0.rst`.

Errata (integration notes, section 11):
- E1, releases 1.0 and 1.1: a burst that falls on one lane alone can
  deliver words that were never sent. Fixed in release 1.2.
- E2, every release, 3.3 included: a PWR_REQ or PWR_CNF lost on the line,
  for example to a cut of one lane, or dropped by a link that is not
  aligned, as after a `realign` command, leaves the power-mode change
  waiting, since the controller has no timeout (design review, finding
  B7). Open; it needs a change of its own.
- E3, releases 1.0 to 2.0: a burst that ends directly after a data word
  loses that last word at the receiver (finding B9). Fixed in release 3.0.
- E4, release 3.0: at burst boundaries, a burst's last link word is lost
  when the next burst follows closely, bits on the line after a burst can
  be delivered as a word, a short burst that the late lane misses pairs
  with the next burst, and a burst end at a large skew can set `realign`
  (findings F19 to F22). Fixed in release 3.1.
- E5, release 3.1: a fault-free short burst at a new skew can pair its
  words with the next burst's (finding F23). Fixed in release 3.2.
- E6, releases 3.0 and 3.1: after a short cut of the late lane at a large
  skew with an overflow of the early lane's buffer, the link stays
  unaligned until the far end's next burst (finding F24). Fixed in
  release 3.2.
- E7, releases 3.0 to 3.2: after a loss of lock, a receive reset or a cut
  of one lane, the link can pair lane words of two bursts, or align later
  than marker j + 2 and drop the words between, with no event for the
  wrong words (findings F25 to F27). Fixed in release 3.3.

Open in release 2.0, and not blocking it:
- Release 2.0 leaves the router's cures against switching neighbours off,
  which release 1.2 had on the nets into and over the lanes and SRAMs; no
  check of the sign-off judges crosstalk, and none was run (integration
  notes, section 12).
- Release 2.0's own cell power meets its goal by 0.12 mW only (15.59 mW
  against 15.71 mW); the registers' clock pins and the clock tree draw
  three quarters of it (specification, section 15.3).
- Causes of added cells that stand in release 2.0 (run record r29,
  sections 2 and 3): hold at the lanes' receive inputs (512 buffers in
  release 1.2), which the locked lane's own clock latency sets; the SRAM
  nets' slew buffers and the port buffers; and the link input registers'
  late leaf against a minimum input delay of 0, left to the hold repair
  rather than scheduled in the tree.
- A cut whose lane locks again before the running lane holds more than 60
  words drops words without an event (interface specification, section
  3.6.1); `LINK_STATUS` shows the cut only while it lasts.
- Surviving mutants 2, 14 and 92 in the lane RTL, which the change does not
  touch (r18); 31 in release 1.0's run. None changes a port that the
  specification defines.
- A stock timer reading the hand-off views lists items that sign-off does
  not judge (integration notes, section 8).

Not checked: the lanes are timed at the top by their Liberty views, so flat
timing is the project's own measurement; IR drop is static, and the SRAM
figures rest on a typical-only model, so SRAM power, IR drop and SRAM timing
are estimates. Release 2.0's spare cells are placed, tied and checked, but
no metal-only change has been made with them.

## Targets, release 2.0

The following table gives the specification's targets against the measured
results of the release 2.0 top, with the lane of the same run. Every figure
comes from run r30, a clean checkout of commit `8d90435`, through `make
signoff`. Release 1.2's figures are in run record r28, release 1.1's in r25,
release 1.0's in r22 and r28.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per link word, workload | at most 1.93 | 1.9297 | bench, lane and release 2.0 top |
| Setup slack, both modes, SS | not negative; top at least +15 ps | lane +200.4 ps, top +41.1 ps | sign-off `slack` |
| Hold slack, both modes, FF | not negative; top at least +4 ps | lane +4.3 ps, top +9.3 ps | sign-off `slack` |
| Flat timing across both levels | setup at least +15 ps, hold at least +4 ps | setup +35.2 ps (func SS), hold +7.9 ps (FF) | `make measure-rel20` |
| Core insertion delay | at most 600 ps | 453.8 ps | `make measure-rel20` |
| Regional and divider gate input spread | within 30 ps | 8.3 ps (SS), 6.8 ps (FF) | `make measure-rel20`, trunk plan |
| Core skew, top and lanes together | at most 100 ps | 76.4 ps | `make measure-rel20` |
| Each lane clock's skew | at most 80 ps | clk_tx 40.4 ps, each clk_rx 5.6 ps | `make measure-rel20` |
| Core-clock flops behind a regional gate | at least 90% | 93.3% of 16,147 (130 spare flops apart) | `make measure-rel20` |
| SLVT share | at most 25% | lane 0.1%, top 3.5% | `make measure-rel20` |
| Lane utilization | 58% | 57.7% at the floorplan (60.0% routed) | `make measure-rel20` |
| Channels between partitions | at most 10 um | 7.99 to 8.13 um | `make measure-rel20` |
| Static IR drop, each rail | 3% (lane 1.0%, top 2.0%) | lane 0.21%, top 1.12% and 1.18%, both at a lane 1.11% | sign-off `ir`, integration notes |
| SRAM power in the IR run | at least 1.5 mW each | 4.73 to 4.77 mW (estimates) | `make measure-rel20` |
| Scan chains | 31, shift intact | 31 chains, 28,710 cells, all intact | `make measure-rel20` |
| Control outputs after reset, four-state | none unknown | 0 of 512 checks | `make measure-rel20` |
| Coverage, lines and branches | at least 90% | top 98.5% / 97.4%, lane 98.9% / 98.7% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | top 93.3% / 95%, lane 100% / 85% | sign-off `mutants` |
| Die area (outline at RTL freeze) | lane 3,876 um2, top 58,160 um2 | 3,875.0 and 58,153.9 um2 | sign-off `goals` |
| Placed cells | about 178,000 (lane 20,000, top 18,000) | 134,283: lane 13,462 x 8, top 26,587 with 585 spare cells | sign-off `placement` |
| Lanes' places, outline, pins | release 1.2's | equal; no SRAM moved | sign-off `frozen`, `make rel20` |
| Spare cells | a 16-bit counter with compare and control on any link | 13 groups, 585 cells; 20 flops and 56 gates for each link | `make rel20` |

Release 2.0's own targets are goals against release 1.2, set from the
estimate in run record r29, section 4, before the first layout run:

| Figure | Release 1.2 | Goal | Measured |
|---|---|---|---|
| Placed cells, own (spare cells aside) | 33,457 | at most 28,957 (29,542 with spares) | 26,002 (26,587) |
| Cell area | 4,618.0 um2 | at most 4,450 um2 | 4,050.6 um2 |
| Own cell power at the workload | 17.46 mW | at most 15.71 mW | 15.59 mW |

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the reference model's tests and the project's script tests, and a
read of release 3.3's sign-off configurations; then release 3.3's sources
(`make rel33-src`) and, side by side, the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks on release 3.3's top and
its `lock`, `design`, `coverage` and `mutants` checks on the lane, beside
the lane's flow through global placement with the flow checks, the
equivalence check of that netlist against the RTL and the floorplan and
scan check, and the early sign-off runs of the lane and the top. The
simulator's conversion of the bench takes most of CI's time (run record
r32, section 3).

Only `make signoff` runs the layouts to GDS, the sign-off command's other
checks (layout, timing, power, IR drop, DRC, LVS, gate-level simulation, the
frozen table and goals, the planted faults), release 3.3's place and spare
checks and the measurements. The targets of releases 1.0 to 2.0 in the
following table build at commit `09d407d`, release 3.0's (`rel30-*`,
`lane30-*`) at commit `d609510`, release 3.1's (`rel31-*`, `lane31-*`)
at commit `766570b` and release 3.2's (`rel32-*`, `lane32-*`) at commit
`09458aa`; at this commit they are defined, and neither `make signoff` nor
CI builds them.

| Command | What it does |
|---|---|
| `make lane`, `make top` | each level of release 1.0 from synthesis to GDS |
| `make eco`, `make eco12` | release 1.1 on release 1.0's routed top, and release 1.2 on release 1.1's: the patched RTL synthesized, the changed cones brought into the routed top, placed, repaired and routed, then GDS and scan chains; checks the frozen table against the committed one. One template in `mk/eco.mk` serves both |
| `make eco-src`, `make eco12-src` | the frozen RTL and bench copied under `build/eco/src` or `build/eco12/src` and the release's patches of `eco/` applied in order |
| `make released-check` | the GDS of the lane and of the tops of releases 1.0, 1.1 and 1.2 against their released checksums, `eco/released.sha256` |
| `make signoff` | release 3.3's lane and top from a clean build folder to GDS with the hand-off views and pictures, with the references of the chip's floorplan (release 1.0's lane, release 2.0's top); the sign-off command on the lane, then on the top; then `make rel33-places rel33-spares` and `make measure-rel33` |
| `make rel33-layouts`, `make rel33-src` | release 3.3's lane and top to GDS, or only its sources (release 1.2's with the patches of releases 3.0 to 3.3) under `build/rel33/src` |
| `make rel33-places`, `make rel33-spares` | every lane where release 2.0 placed it, SRAMs that moved reported; every spare group whole, inputs tied, outputs open |
| `make measure-rel33` | the project's own measurements of the targets table on release 3.3 (it reads the top's sign-off power report) |
| `make lane33-handoff rel33-handoff`, `make lane33-handoff-check rel33-handoff-check` | release 3.3's hand-off views of both levels, and their readback |
| `make rel20` | release 2.0's top from synthesis of release 1.2's sources to GDS (`flow/totana_pa_2_0.mk` holds its settings), then `rel20-places` (every lane where release 1.2 placed it, SRAMs that moved reported) and `rel20-spares` (every spare group whole, inputs tied, outputs open) |
| `make measure`, `make measure-eco`, `make measure-eco12`, `make measure-rel20` | the project's own measurements listed in the targets table, on the top of release 1.0, 1.1, 1.2 or 2.0 |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF and SDC of the lane and the four tops, the trunk plans and the lane pin order |
| `make handoff-check` | each level's hand-off views read back in a fresh timing session, the four tops included |
| `make handoff-docs` | copies the generated trunk plans and lane pin order into `doc/` |
| `make eco-frozen`, `make eco12-frozen` | writes a release's frozen table from its patch stage's record |
| `make eco-lane-cut` | release 1.1's listed miss: its bench's `lane_cut` run alone, which fails (errata E1) |
| `make ci-flow` | the lane through global placement, flow checks, equivalence, floorplan check |
| `make model` | the two Murphi models (outside CI; needs the `rumur` package) |
| `make picture` | the layout pictures of the lane and the four tops, release 2.0's with its spare groups boxed |

Build products go to `build/`, which may be a link to a cache folder.
`scripts/ir_split.py` splits a sign-off IR run's drop by metal and via level
(r17).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, place-and-route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and the step each runs.
Verilator, OpenROAD (pictures, hand-off readback and the IR
split), KLayout, the Z3 SAT solver (the ECO's cone comparison proves nets
with it) and Python 3 with pytest, NumPy and pandas are also used. `.ci/run`
installs make, patch and pytest (the distribution's `python3-pytest`)
where they are missing, and runs the tests on the first Python that has
pytest: the one named by `PYTHON`, `python3` on the path, then the system's
`/usr/bin/python3`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design, its clocks, resets, floorplan and derived sizes |
| `doc/interface.rst` | ports, protocols and registers |
| `doc/partition.rst` | the lane partition's boundary |
| `doc/integration.rst` | notes for the chip team, with the hand-off views |
| `doc/constraints.rst` | budgets, bounds and exceptions |
| `doc/design_review.rst` | the plan and change review findings and what covers each |
| `doc/models.rst` | the protocol models and what they found |
| `doc/trunk_plan.rst`, `doc/trunk_plan_eco.rst`, `doc/trunk_plan_1_2.rst`, `doc/trunk_plan_2_0.rst`, `doc/trunk_plan_3_0.rst`, `doc/trunk_plan_3_1.rst`, `doc/trunk_plan_3_2.rst`, `doc/trunk_plan_3_3.rst`, `doc/lane_pins.rst` | hand-off documents of the tops of releases 1.0 to 3.3 and of the lane, generated (`make rel33-handoff-docs` writes release 3.3's) |
| `eco/` | the patches of the RTL and the bench of releases 1.1 (`lane_order_*`), 1.2 (`burst_end_*`), 3.0 (`repairs_3_0_*`), 3.1 (`repairs_3_1_*`), 3.2 (`repairs_3_2_*`) and 3.3 (`repairs_3_3_*`), and the released GDS checksums |
| `runs/` | run records and the table of runs |
