# Totana-PA

Totana-PA is the UniPro PHY adapter and the M-PHY lane adapters of a
four-port UFS host in ASAP7. Four links of two lanes each run at up to HS-G4B
(11.66 Gb/s per lane, 8b10b). The top, `totana_pa`, holds the AXI4-Lite
register block, a regionally gated 1.125 GHz core clock trunk and four link
engines with eight deskew SRAMs. The lane partition, `pa_lane`, holds one
transmit and one receive lane with their elastic buffers; it is hardened once
and placed eight times along the PHY edge.

![Routed top level](runs/figures/totana_pa.png)

The picture shows the routed top of run r13: eight lanes in PHY lane order
along the south edge, the PLL keep-out between lanes 1 and 2, each link's
SRAM pair above the channel between its lanes, and the top's logic in the
north strip.

## Status

**The design is not signed off.** Both levels reach GDS and have had a whole
sign-off run in both modes at SS and FF. The lane partition `pa_lane` is
signed off: its whole run ended SIGNOFF PASS (r15, 27 checks passed). The
top passes timing in every mode and corner, DRC, LVS, power, clocks and its
planted faults (r13), and every netlist run of both levels passes since the
testbench gives every reset an edge at power-up (r14). The top is open on the
items below, each listed in `signoff/pending`.

| Item | Figure | Cause and next step |
|---|---|---|
| Static IR drop of the top | 3.79% against the top's 2.0% share | the lower grid at the SRAMs' M4 supply pins and the dense link logic between each SRAM pair; the SRAM straps and the M6/M7 straps over the north strip must be strengthened |
| Mutants of the top | 24 of 30 caught, 85% needed | survivors in logic whose effect the ports cannot show (an unread disparity flag, a redundant COM detection, registers without reset) |

The top's next whole run reads the lane's passing run of r15 for its check
`levels`, which failed in r13 for want of it.

The RTL is frozen at commit `a90c5bb`: from then on an RTL change needs a
reason from a report, a review or a failing test.

## Targets

The following table gives the specification's targets against the measured
results. Layout figures come from the routed databases of commit `8567db2`
(runs r13 and r15, and `make measure` on them, r16); bench figures from commit
`a90c5bb` onwards.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per link word, workload | at most 1.93 | 1.9297 | workload run in r13 and r15 |
| Setup slack, both modes, SS | not negative | lane +206.2 ps, top +16.2 ps | r15, r13 |
| Hold slack, both modes, FF | not negative | lane +9.5 ps, top +7.3 ps | r15, r13 |
| Flat timing across both levels | not negative | setup +7.2 ps (func SS), hold +7.2 ps (FF) | r16, `make measure-flat` |
| Core insertion delay | at most 600 ps | 424.2 ps | r16, `make measure-clocks` |
| Regional and divider gate input spread | within 30 ps | 7.2 ps | r16, `make measure-clocks` |
| Core skew, top and lanes together | at most 100 ps | 52.8 ps | r16, `make measure-clocks` |
| Each lane clock's skew | at most 80 ps | clk_tx 21.2 ps, each clk_rx 5.8 ps | r16, `make measure-clocks` |
| Core-clock flops behind a regional gate | at least 90% | 93.2% of 16,035 | r16, `make measure-gating` |
| SLVT share | at most 25% | lane 0.3%, top 3.6% | r16, `make measure-vt` |
| Lane utilization | 58% planned | 60.1% routed | r16, `make measure-floorplan` |
| Channels between partitions | at most 10 um | 7.99 to 8.13 um | r16, `make measure-floorplan` |
| Static IR drop | lane 1.0%, top 2.0% | lane under 1.0%, top 3.79% | r15, r13 |
| SRAM power in the IR run | at least 1.5 mW each | 4.73 to 4.76 mW | `make measure-sram-power` |
| Scan chains | 31, shift intact | 31 chains, 28,598 cells, all intact | r16, `make measure-scan` |
| Control outputs after reset, four-state | none unknown | 0 of 512 checks | r16, `make measure-reset` |
| Coverage, lines and branches | at least 90% | top 98.2% / 97.1%, lane 98.9% / 98.7% | coverage checks, passed in r13 and r15 |
| Mutants caught | 85% of 30, 70% of 20 | top 80% / 90%, lane 87% / 80% | mutants checks of r13 and r15 |
| Lane cells | about 20,000 planned | 12,627 synthesized (EB_DEPTH 64) | r01, r12 |
| Top's own cells | about 18,000 planned | 21,482 synthesized | r13 |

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the lane then the top, then `make measure` |
| `make measure` | the project's own measurements listed in the targets table |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels |
| `make ci-flow` | the lane through global placement, flow checks, equivalence, floorplan check |
| `make model` | the two Murphi models (outside CI; needs the `rumur` package) |
| `make picture` | the layout picture above |

Build products go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, place-and-route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and the step each runs.
Verilator, OpenROAD (pictures and flat timing), KLayout and Python 3 with
pytest are also used.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design, its clocks, resets, floorplan and derived sizes |
| `doc/interface.rst` | ports, protocols and registers |
| `doc/partition.rst` | the lane partition's boundary |
| `doc/integration.rst` | notes for the chip team |
| `doc/constraints.rst` | budgets, bounds and exceptions |
| `doc/design_review.rst` | the plan review findings and what covers each |
| `doc/models.rst` | the protocol models and what they found |
| `doc/trunk_plan.rst`, `doc/lane_pins.rst` | hand-off documents, generated |
| `runs/` | run records and the table of runs |
