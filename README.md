# Totana-PA

Totana-PA is the UniPro PHY adapter and the M-PHY lane adapters of a
four-port UFS host in ASAP7. Four links of two lanes each run at up to HS-G4B
(11.66 Gb/s per lane, 8b10b). The top, `totana_pa`, holds the AXI4-Lite
register block, a regionally gated 1.125 GHz core clock trunk and four link
engines with eight deskew SRAMs. The lane partition, `pa_lane`, holds one
transmit and one receive lane with their elastic buffers; it is hardened once
and placed eight times along the PHY edge.

![Routed top level, release 1.2](runs/figures/totana_pa_1_2.png)

The picture shows the routed top of release 1.2 from run r28: eight lanes in
PHY lane order along the south edge, the PLL keep-out between lanes 1 and 2,
each link's SRAM pair above the channel between its lanes, and the top's
logic in the north strip. Releases 1.0 and 1.1 (`runs/figures/totana_pa.png`,
`runs/figures/totana_pa_eco.png`) have the same outline, lanes, SRAMs and
cells in the same places; each ECO's cells sit among them. The routed lane
is in `runs/figures/pa_lane.png`.

## Status

**Release 1.2 is commit `3cccaad`, run r28.** It fixes the burst end on one
lane (interface specification, section 3.6.1; design review, finding L5) as
an ECO on release 1.1's routed top (specification, section 14). One `make
signoff` from a clean checkout of that commit rebuilt the lane, release
1.0's top and the ECOs of releases 1.1 and 1.2 to GDS with the hand-off
views, found the GDS of the lane, release 1.0 and release 1.1 equal to their
released checksums, and ended:

```
SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS totana_pa: 31 passed; not applicable: frozen, antenna, rebuilt
SIGNOFF PASS totana_pa_1_2: 32 passed; not applicable: antenna, rebuilt
```

Release 1.2's top met its frozen table against release 1.1's routed
database and every goal on the frozen figures, which were set from the
estimate committed before its first layout run (run record r26, section 2),
and its `faults` check caught all seven planted faults, the disabled drop
included. Its bench runs `lane_cut` inside its twelfth run,
`lane_order_cut`, since the bench allows twelve runs. `make measure`
(release 1.0) and `make measure-eco12` (release 1.2) passed every
measurement, and `make handoff-check` read the views of the lane and the
three tops back cleanly. `signoff/pending` is empty. Record:
`runs/r28_release_1_2.rst`. The run before, r27 from commit `1e93dc6`,
passed every check but one item of release 1.2's `record` check: the power
figure recorded from a development build lacked the lanes' power, and
commit `3cccaad` corrected it (record r27). The change's versions and
failed attempts are in `runs/r26_burst_end_eco.rst`. The commits after `3cccaad` add
the records of r27 and r28, the runs table, the integration notes' release
1.2 figures and this README; none is an input of a layout or of the
sign-off command's checks.

**Release 1.1 is commit `56ef6f1`, run r25.** It adds the per-link lane
order `LINK_CTRL.lane_swap` (interface specification, section 3.7) as an ECO
on release 1.0's top. Run r28 did not sign it again: its GDS came out
bit for bit as in r25 (sha256 `c3c0d56d...27e517b5`). Its patches and bench
are unchanged, and `make eco-lane-cut` still fails on it (errata E1).

**Release 1.0 is commit `8e41e20`, run r22**, signed off at both levels.
Its RTL, testbench and scripts are frozen: `rtl/` and `tb/` are locked, and
releases 1.1 and 1.2 are patches in `eco/` that make applies to copies under
`build/`. Run r28 rebuilt its GDS bit for bit (sha256 of the top
`23369106...a92473e82d`, of the lane `090cb5e0...3054c2efd`) and signed
its top again. Its targets table is in `runs/r22_release_1_0.rst`.

Errata (integration notes, section 11):
- E1, releases 1.0 and 1.1: a burst that falls on one lane alone can
  deliver words that were never sent. Fixed in release 1.2.
- E2, every release: a PWR_REQ or PWR_CNF lost on the line, as to a cut,
  leaves the power-mode change waiting, since the controller has no timeout
  (design review, finding B7). Open; it needs a change of its own.
- E3, every release: a burst that ends directly after a data word, as a
  disable with words queued can end it, loses that last word at the
  receiver (finding B9). Open; the lane partition does not change.

Open, and not blocking the release:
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
are estimates.

## Targets, release 1.2

The following table gives the specification's targets against the measured
results of the release 1.2 top, with the lane of the same run. Every figure
comes from run r28, a clean checkout of commit `3cccaad`, through `make
signoff`. Release 1.1's figures are in run record r25, release 1.0's in r22
and r28.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per link word, workload | at most 1.93 | 1.9297 | bench, lane and release 1.2 top |
| Setup slack, both modes, SS | not negative | lane +200.4 ps, top +25.5 ps | sign-off `slack` |
| Hold slack, both modes, FF | not negative | lane +4.3 ps, top +6.9 ps | sign-off `slack` |
| Flat timing across both levels | not negative | setup +18.4 ps (func SS), hold +4.8 ps (FF) | `make measure-eco12` |
| Core insertion delay | at most 600 ps | 435.5 ps | `make measure-eco12` |
| Regional and divider gate input spread | within 30 ps | 7.9 ps (SS), 6.3 ps (FF) | `make measure-eco12`, trunk plan |
| Core skew, top and lanes together | at most 100 ps | 62.5 ps | `make measure-eco12` |
| Each lane clock's skew | at most 80 ps | clk_tx 48.6 ps, each clk_rx 5.6 ps | `make measure-eco12` |
| Core-clock flops behind a regional gate | at least 90% | 93.3% of 16,147 | `make measure-eco12` |
| SLVT share | at most 25% | lane 0.1%, top 3.5% | `make measure-eco12` |
| Lane utilization | 58% | 57.7% at the floorplan (60.0% routed) | `make measure-eco12` |
| Channels between partitions | at most 10 um | 7.99 to 8.13 um | `make measure-eco12` |
| Static IR drop, each rail | 3% (lane 1.0%, top 2.0%) | lane 0.21%, top 1.31%, both at a lane 1.12% | sign-off `ir`, integration notes |
| SRAM power in the IR run | at least 1.5 mW each | 4.73 to 4.77 mW (estimates) | `make measure-eco12` |
| Scan chains | 31, shift intact | 31 chains, 28,710 cells, all intact | `make measure-eco12` |
| Control outputs after reset, four-state | none unknown | 0 of 512 checks | `make measure-eco12` |
| Coverage, lines and branches | at least 90% | top 98.5% / 97.4%, lane 98.9% / 98.7% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | top 93.3% / 95%, lane 100% / 85% | sign-off `mutants` |
| Die area (outline at RTL freeze) | lane 3,876 um2, top 58,160 um2 | 3,875.0 and 58,153.9 um2 | sign-off `goals` |
| Placed cells | about 178,000 (lane 20,000, top 18,000) | 141,153: lane 13,462 x 8, top 33,457 | sign-off `placement` |

The ECO's own targets are goals on the frozen figures against release 1.1's
routed database, set from the estimate in run record r26, section 2, before
the first layout run:

| Frozen figure | Goal | Measured |
|---|---|---|
| Cells added | at most 450 | 343 |
| Cells removed | at most 250 | 21 |
| Cells resized | 0 | 0 |
| Cells moved | 0 | 0 |
| Nets routed again | at most 1,600 | 1,226 |

The behaviour targets of section 3.6.1 are checked by the bench's `lane_cut`
cases: no word that was never sent and no pair of two link words on any
link, in either lane order, and the link aligned again on marker j, j + 1
or j + 2 within the bound: at most 334.6 ns from lock to the first word in
r28's bench run, and 546.6 ns in the simulator's run of `lane_cut` (record
r26), against 639.1 ns at M = 120.

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the reference model's tests; the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks on the lane, on release
1.0's top, on release 1.1's top and on release 1.2's top (the patched RTL
and benches under `build/eco/src` and `build/eco12/src`), the four side by
side; the lane through global placement with the flow checks, the
equivalence check of that netlist against the RTL and the floorplan and
scan check; and the early sign-off runs of the lane and release 1.0's top.
It took 13.4 minutes on commit `3cccaad` from a clean clone with an empty
HOME, while a release run shared the machine.

Only `make signoff` runs the layouts to GDS, the sign-off command's other
checks (layout, timing, power, IR drop, DRC, LVS, gate-level simulation, the
frozen table and goals, the planted faults) and the measurements.

| Command | What it does |
|---|---|
| `make lane`, `make top` | each level of release 1.0 from synthesis to GDS |
| `make eco`, `make eco12` | release 1.1 on release 1.0's routed top, and release 1.2 on release 1.1's: the patched RTL synthesized, the changed cones brought into the routed top, placed, repaired and routed, then GDS and scan chains; checks the frozen table against the committed one. One template in `mk/eco.mk` serves both |
| `make eco-src`, `make eco12-src` | the frozen RTL and bench copied under `build/eco/src` or `build/eco12/src` and the release's patches of `eco/` applied in order |
| `make released-check` | the GDS of the lane, release 1.0's top and release 1.1's top against their released checksums, `eco/released.sha256` |
| `make signoff` | every level and both ECOs from a clean build folder to GDS with the hand-off views and pictures, `make released-check`, the sign-off command on the lane, then on release 1.0's top and release 1.2's top side by side, then `make measure` and `make measure-eco12` |
| `make measure`, `make measure-eco`, `make measure-eco12` | the project's own measurements listed in the targets table, on release 1.0's, 1.1's or 1.2's top |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF and SDC of the lane and the three tops, the trunk plans and the lane pin order |
| `make handoff-check` | each level's hand-off views read back in a fresh timing session, the three tops included |
| `make handoff-docs` | copies the generated trunk plans and lane pin order into `doc/` |
| `make eco-frozen`, `make eco12-frozen` | writes a release's frozen table from its patch stage's record |
| `make eco-lane-cut` | release 1.1's listed miss: its bench's `lane_cut` run alone, which fails (errata E1) |
| `make ci-flow` | the lane through global placement, flow checks, equivalence, floorplan check |
| `make model` | the two Murphi models (outside CI; needs the `rumur` package) |
| `make picture` | the layout pictures of the lane and the three tops |

Build products go to `build/`, which may be a link to a cache folder.
`scripts/ir_split.py` splits a sign-off IR run's drop by metal and via level
(r17).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, place-and-route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and the step each runs.
Verilator, OpenROAD (pictures, hand-off readback and the IR
split), KLayout, the Z3 SAT solver (the ECO's cone comparison proves nets
with it) and Python 3 with pytest, NumPy and pandas are also used.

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
| `doc/trunk_plan.rst`, `doc/trunk_plan_eco.rst`, `doc/trunk_plan_1_2.rst`, `doc/lane_pins.rst` | hand-off documents of the tops of releases 1.0, 1.1 and 1.2 and of the lane, generated |
| `eco/` | the patches of the RTL and the bench of releases 1.1 (`lane_order_*`) and 1.2 (`burst_end_*`), and the released GDS checksums |
| `runs/` | run records and the table of runs |
