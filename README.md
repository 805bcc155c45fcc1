# Totana-PA

Totana-PA is the UniPro PHY adapter and the M-PHY lane adapters of a
four-port UFS host in ASAP7. Four links of two lanes each run at up to HS-G4B
(11.66 Gb/s per lane, 8b10b). The top, `totana_pa`, holds the AXI4-Lite
register block, a regionally gated 1.125 GHz core clock trunk and four link
engines with eight deskew SRAMs. The lane partition, `pa_lane`, holds one
transmit and one receive lane with their elastic buffers; it is hardened once
and placed eight times along the PHY edge.

![Routed top level, release 1.1](runs/figures/totana_pa_eco.png)

The picture shows the routed top of release 1.1 from run r25: eight lanes in
PHY lane order along the south edge, the PLL keep-out between lanes 1 and 2,
each link's SRAM pair above the channel between its lanes, and the top's
logic in the north strip. Release 1.0's top (`runs/figures/totana_pa.png`)
has the same outline, lanes, SRAMs and cells in the same places; the ECO's
cells sit among them. The routed lane is in `runs/figures/pa_lane.png`.

## Status

**Release 1.1 is commit `56ef6f1`, run r25.** It adds a per-link lane
order, `LINK_CTRL.lane_swap` (interface specification, section 3.7), as an
ECO on release 1.0's routed top (specification, section 13). One `make
signoff` from a clean checkout of that commit rebuilt release 1.0 and the
ECO to GDS with the hand-off views of the lane and both tops and ended:

```
SIGNOFF PASS pa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS totana_pa: 31 passed; not applicable: frozen, antenna, rebuilt
SIGNOFF PASS totana_pa_eco: 32 passed; not applicable: antenna, rebuilt
```

Release 1.1's top met its frozen table (release 1.0's ports, pins, pin
order, outline, clock tree and the places of all unchanged cells) and every
goal on the frozen figures, and its `faults` check caught all six planted
faults. `make measure` (release 1.0) and `make measure-eco` (release 1.1)
passed every measurement, and `make handoff-check` read the views of the
lane and both tops back cleanly. `signoff/pending` is empty. The run before,
r24, failed release 1.1's goal on added cells (1,447, at most 1,300); the
patch stage's setup repair was changed, not the goal (run record r24).
Record: `runs/r25_release_1_1.rst`; the patch stages and their failed
attempts are in `runs/r23_lane_order_eco.rst`. The commits after `56ef6f1`
add the records of r24 and r25, the documents' release 1.1 figures, the
reference model's marker wait (design review, finding L6), `make
eco-lane-cut` and the CI command's package installs; none of them is an
input of a layout or of the sign-off command's checks. The CI command
passed on the last of them, `9c61711`, in 11.9 minutes from a clean clone
with an empty HOME.

**Release 1.0 is commit `8e41e20`, run r22**, signed off at both levels
(SIGNOFF PASS for `pa_lane`, 28 checks, and `totana_pa`, 31 checks).
Its RTL, testbench and scripts are frozen: `rtl/` and `tb/` are locked, and
the release 1.1 change is a patch in `eco/` that make applies to a copy
under `build/`. Run r25 rebuilt release 1.0's GDS bit for bit (sha256 of the
top `23369106...a92473e82d`, of the lane `090cb5e0...3054c2efd`, as in r22).
Its targets table is in `runs/r22_release_1_0.rst`.

Open, and not blocking either release:
- Finding L5 of the release 1.1 design review (design review, section 3)
  stands as required behaviour that neither release meets: the end of a
  one-lane burst with the other lane cut. The patched bench's `lane_cut`
  run fails with 34 errors and is kept as a listed miss outside the sign-off
  runs (`make eco-lane-cut` runs it alone and fails). The fix belongs in the
  deskew's burst-end handling and needs a change of its own.
- The ECO's goals (`signoff/totana_pa_eco.toml`) were set after the first
  two patch runs, from their cone comparison and buffer count (r23,
  section 2).
- Surviving mutants: top 2, 14, 31 and 92 (r18); in the ECO configuration's
  run, 2, 14 and 92, all in the lane RTL that the change does not touch. None changes a port that the specification defines.
- A stock timer reading the hand-off views lists items that sign-off does
  not judge: the lane's `cfg_*` inputs in shift mode, `clk_reg_out` and the
  lanes' reset pins in the top's functional mode, and shift endpoints behind
  clock gates whose test enable is held at 1 (integration notes, section 8).

Not checked: the lanes are timed at the top by their Liberty views, so flat
timing is the project's own measurement; IR drop is static, and the SRAM
figures rest on a typical-only model, so SRAM power, IR drop and SRAM timing
are estimates.

## Targets, release 1.1

The following table gives the specification's targets against the measured
results of the release 1.1 top, with the lane of the same run. Every figure
comes from run r25, a clean checkout of commit `56ef6f1`, through `make
signoff` (the sign-off command on the lane, release 1.0's top and release
1.1's top, then `make measure` and `make measure-eco`). Release 1.0's
figures are in run record r22; r25 repeated them (run record r25, section 3).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per link word, workload | at most 1.93 | 1.9297 | bench, lane and release 1.1 top |
| Setup slack, both modes, SS | not negative | lane +200.4 ps, top +26.7 ps | sign-off `slack` |
| Hold slack, both modes, FF | not negative | lane +4.3 ps, top +6.9 ps | sign-off `slack` |
| Flat timing across both levels | not negative | setup +19.4 ps (func SS), hold +4.5 ps (FF) | `make measure-eco` |
| Core insertion delay | at most 600 ps | 435.5 ps | `make measure-eco` |
| Regional and divider gate input spread | within 30 ps | 7.9 ps (SS), 6.1 ps (FF) | `make measure-eco`, trunk plan |
| Core skew, top and lanes together | at most 100 ps | 63.7 ps | `make measure-eco` |
| Each lane clock's skew | at most 80 ps | clk_tx 48.6 ps, each clk_rx 5.6 ps | `make measure-eco` |
| Core-clock flops behind a regional gate | at least 90% | 93.2% of 16,071 | `make measure-eco` |
| SLVT share | at most 25% | lane 0.1%, top 3.3% | `make measure-eco` |
| Lane utilization | 58% | 57.7% at the floorplan (60.0% routed) | `make measure-eco` |
| Channels between partitions | at most 10 um | 7.99 to 8.13 um | `make measure-eco` |
| Static IR drop, each rail | 3% (lane 1.0%, top 2.0%) | lane 0.21%, top 1.31%, both at a lane 1.12% | sign-off `ir`, integration notes |
| SRAM power in the IR run | at least 1.5 mW each | 4.73 to 4.77 mW (estimates) | `make measure-eco` |
| Scan chains | 31, shift intact | 31 chains, 28,634 cells, all intact | `make measure-eco` |
| Control outputs after reset, four-state | none unknown | 0 of 512 checks | `make measure-eco` |
| Coverage, lines and branches | at least 90% | top 98.5% / 97.4%, lane 98.9% / 98.7% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | top 93.3% / 95%, lane 100% / 85% | sign-off `mutants` |
| Die area (outline at RTL freeze) | lane 3,876 um2, top 58,160 um2 | 3,875.0 and 58,153.9 um2 | sign-off `goals` |
| Placed cells | about 178,000 (lane 20,000, top 18,000) | 140,831: lane 13,462 x 8, top 33,135 | sign-off `placement` |

The ECO's own targets are goals on the frozen figures against release 1.0's
routed database, set from the estimate in run record r23, section 2:

| Frozen figure | Goal | Measured |
|---|---|---|
| Cells added | at most 1,300 | 1,019 |
| Cells removed | at most 800 | 682 |
| Cells resized | 0 | 0 |
| Cells moved | 0 | 0 |
| Nets routed again | at most 4,000 | 3,445 |

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the reference model's tests; the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks on the lane, on release
1.0's top and on release 1.1's top (the patched RTL and bench under
`build/eco/src`), the three side by side; the lane through global placement
with the flow checks, the equivalence check of that netlist against the RTL
and the floorplan and scan check; and the early sign-off runs of the lane and
release 1.0's top. It took 12.2 minutes on the release commit (record r25).

Only `make signoff` runs the layouts to GDS, the sign-off command's other
checks (layout, timing, power, IR drop, DRC, LVS, gate-level simulation, the
frozen table and goals, the planted faults) and the measurements.

| Command | What it does |
|---|---|
| `make lane`, `make top` | each level of release 1.0 from synthesis to GDS |
| `make eco` | release 1.1: the patched RTL synthesized, the changed cones brought into release 1.0's routed top, placed, repaired and routed, then GDS and scan chains; checks the frozen table against the committed one |
| `make eco-src` | the frozen RTL and bench copied under `build/eco/src` and the patches of `eco/` applied |
| `make signoff` | every level and the ECO from a clean build folder to GDS with the hand-off views and pictures, the sign-off command on the lane, release 1.0's top and release 1.1's top, one at a time, then `make measure` and `make measure-eco` |
| `make measure`, `make measure-eco` | the project's own measurements listed in the targets table, on release 1.0's top and on release 1.1's |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF and SDC of the lane and both tops, the trunk plans and the lane pin order |
| `make handoff-check` | each level's hand-off views read back in a fresh timing session, both tops included |
| `make handoff-docs` | copies the generated trunk plans and lane pin order into `doc/` |
| `make eco-frozen` | writes the ECO's frozen table, `signoff/totana_pa_eco.frozen.toml`, from the patch stage's record |
| `make eco-lane-cut` | the listed miss: the patched bench's `lane_cut` run alone, which fails (design review, finding L5) |
| `make ci-flow` | the lane through global placement, flow checks, equivalence, floorplan check |
| `make model` | the two Murphi models (outside CI; needs the `rumur` package) |
| `make picture` | the layout pictures of the lane and both tops |

Build products go to `build/`, which may be a link to a cache folder.
`scripts/ir_split.py` splits a sign-off IR run's drop by metal and via level
(r17).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, place-and-route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and the step each runs.
Verilator, OpenROAD (pictures, hand-off readback and the IR
split), KLayout and Python 3 with pytest, NumPy and pandas are also used.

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
| `doc/trunk_plan.rst`, `doc/trunk_plan_eco.rst`, `doc/lane_pins.rst` | hand-off documents of release 1.0's top, release 1.1's top and the lane, generated |
| `eco/` | the release 1.1 patches of the RTL and the bench |
| `runs/` | run records and the table of runs |
