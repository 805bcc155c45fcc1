# Totana-PA

Totana-PA is the UniPro PHY adapter and the M-PHY lane adapters of a
four-port UFS host in ASAP7. Four links of two lanes each run at up to HS-G4B
(11.66 Gb/s per lane, 8b10b). The top, `totana_pa`, holds the AXI4-Lite
register block, a regionally gated 1.125 GHz core clock trunk and four link
engines with eight deskew SRAMs. The lane partition, `pa_lane`, holds one
transmit and one receive lane with their elastic buffers; it is hardened once
and placed eight times along the PHY edge.

![Routed top level](runs/figures/totana_pa.png)

The picture shows the routed top of the release run r22 (the same layout as
r20): eight lanes in PHY
lane order along the south edge, the PLL keep-out between lanes 1 and 2, each
link's SRAM pair above the channel between its lanes, and the top's logic in
the north strip. The routed lane is in `runs/figures/pa_lane.png`.

## Status

**Release 1.0 is commit `8e41e20`, signed off at both levels.** One `make
signoff` from a clean checkout of that commit (run r22) rebuilt both levels
to GDS with their hand-off views and ended **SIGNOFF PASS** for `pa_lane`
(28 checks passed) and for `totana_pa` (31 checks passed, the five planted
faults caught), and `make measure` passed every measurement. `make
handoff-check` read every hand-off view back cleanly. `signoff/pending` is
empty. Record: `runs/r22_release_1_0.rst`.

The layouts and hand-off views of r22 are bit-identical to those of r20
(commit `b1019de`), since the commits between changed no input of the
layout. Flat timing, the one miss of r20, came from the measurement: the
flat run counted the link ports' budget from a reference over all core-clock
registers, lanes included, 25 ps later than the top's own reference, which
is the budget the integration notes give the chip. The flat run now takes
the top's reference (r21), and passes at +27.9 ps setup and +4.0 ps hold.

Since r13 the top's power grid was rebuilt from a split of its IR drop by
level (r17), the surviving mutants were answered with better tests and two
review findings, T1 and T2 (r18), and the hand-off views gained a readback
check (r19). The RTL is frozen at commit `a90c5bb`; the one change since
(`f02ad31`) carries findings T1 and T2.

Open, and not blocking the release:
- The four surviving top mutants (2, 14, 31, 92; r18) change no port that
  the specification defines; the figure (90%, control 95%) passes.
- A stock timer reading the hand-off views lists items that sign-off does
  not judge: the lane's `cfg_*` inputs in shift mode, `clk_reg_out` and the
  lanes' reset pins in the top's functional mode, and shift endpoints behind
  clock gates whose test enable is held at 1 (integration notes, section 8).

Not checked: the lanes are timed at the top by their Liberty views, so flat
timing is the project's own measurement; IR drop is static, and the SRAM
figures rest on a typical-only model, so SRAM power, IR drop and SRAM timing
are estimates.

## Targets

The following table gives the specification's targets against the measured
results. Every figure comes from run r22, a clean checkout of the release
commit `8e41e20`, through `make signoff` (the sign-off command at both levels
and `make measure`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per link word, workload | at most 1.93 | 1.9297 | bench, both levels |
| Setup slack, both modes, SS | not negative | lane +200.4 ps, top +29.7 ps | sign-off `slack` |
| Hold slack, both modes, FF | not negative | lane +4.3 ps, top +6.9 ps | sign-off `slack` |
| Flat timing across both levels | not negative | setup +27.9 ps (func SS), hold +4.0 ps (FF) | `make measure-flat` |
| Core insertion delay | at most 600 ps | 435.2 ps | `make measure-clocks` |
| Regional and divider gate input spread | within 30 ps | 8.0 ps (SS), 6.2 ps (FF) | `make measure-clocks`, trunk plan |
| Core skew, top and lanes together | at most 100 ps | 64.3 ps | `make measure-clocks` |
| Each lane clock's skew | at most 80 ps | clk_tx 48.6 ps, each clk_rx 5.6 ps | `make measure-clocks` |
| Core-clock flops behind a regional gate | at least 90% | 93.3% of 16,059 | `make measure-gating` |
| SLVT share | at most 25% | lane 0.1%, top 3.0% | `make measure-vt` |
| Lane utilization | 58% | 57.7% at the floorplan (60.0% routed) | `make measure-floorplan` |
| Channels between partitions | at most 10 um | 7.99 to 8.13 um | `make measure-floorplan` |
| Static IR drop, each rail | 3% (lane 1.0%, top 2.0%) | lane 0.21%, top 1.33%, both at a lane 1.12% | sign-off `ir`, integration notes |
| SRAM power in the IR run | at least 1.5 mW each | 4.73 to 4.75 mW (estimates) | `make measure-sram-power` |
| Scan chains | 31, shift intact | 31 chains, 28,622 cells, all intact | `make measure-scan` |
| Control outputs after reset, four-state | none unknown | 0 of 512 checks | `make measure-reset` |
| Coverage, lines and branches | at least 90% | top 98.2% / 97.1%, lane 98.9% / 98.7% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | top 90% / 95%, lane 100% / 85% | sign-off `mutants` |
| Die area (outline at RTL freeze) | lane 3,876 um2, top 58,160 um2 | 3,875.0 and 58,153.9 um2 | sign-off `goals` |
| Placed cells | about 178,000 (lane 20,000, top 18,000) | 140,494: lane 13,462 x 8, top 32,798 | sign-off `placement` |

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the reference model's tests, the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks at both levels, the lane
through global placement with the flow checks, the equivalence check of that
netlist against the RTL and the floorplan and scan check, and the early
sign-off runs of both levels.

| Command | What it does |
|---|---|
| `make lane`, `make top` | each level from synthesis to GDS |
| `make signoff` | every level from a clean build folder to GDS with the hand-off views and pictures, the sign-off command on the lane then the top, then `make measure` |
| `make measure` | the project's own measurements listed in the targets table |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF and SDC of both levels, the trunk plan and the lane pin order |
| `make handoff-check` | each level's hand-off views read back in a fresh timing session |
| `make handoff-docs` | copies the generated trunk plan and lane pin order into `doc/` |
| `make ci-flow` | the lane through global placement, flow checks, equivalence, floorplan check |
| `make model` | the two Murphi models (outside CI; needs the `rumur` package) |
| `make picture` | the layout pictures of both levels |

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
| `doc/design_review.rst` | the plan review findings and what covers each |
| `doc/models.rst` | the protocol models and what they found |
| `doc/trunk_plan.rst`, `doc/lane_pins.rst` | hand-off documents, generated |
| `runs/` | run records and the table of runs |
