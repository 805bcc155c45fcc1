# Totana-PA

Totana-PA is the UniPro PHY adapter and the M-PHY lane adapters of a
four-port UFS host in ASAP7. Four links of two lanes each run at up to HS-G4B
(11.66 Gb/s per lane, 8b10b). The top, `totana_pa`, holds the AXI4-Lite
register block, a regionally gated 1.125 GHz core clock trunk and four link
engines with eight deskew SRAMs. The lane partition, `pa_lane`, holds one
transmit and one receive lane with their elastic buffers; it is hardened once
and placed eight times along the PHY edge.

![Placed top level](runs/figures/totana_pa.png)

The picture shows the placed top of run r07: eight lanes in PHY lane order
along the south edge, the PLL keep-out between lanes 1 and 2, and each link's
SRAM pair above the channel between its lanes.

## Status

The design is **not signed off**. RTL, testbench, models, constraints and the
flow through placement are in place at both levels; clock trees, routing, GDS
and the first whole sign-off run are the next work.

The following table gives the targets against the measured results. Each
figure names the run that made it; runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, placed WNS at SS (ideal clocks) | within 5% of 888.9 ps | lane +221.8 ps, top +47.0 ps | r08 |
| Cycles per link word, workload | at most 1.93 | see the bench run | bench |
| Lane cells | about 20,000 planned | 14,007 placed (EB_DEPTH 64) | r08 |
| Top's own cells | about 18,000 planned | 35,334 placed | r08 |
| SLVT share | at most 25% | lane 0.1%, top 3.2% | r08 |
| Core insertion delay | at most 600 ps | no clock tree yet | open |
| Gate input spread | within 30 ps | no clock tree yet | open |
| Core skew / lane clock skew | 100 ps / 80 ps | no clock tree yet | open |
| Gated core flops | at least 90% | not measured yet | open |
| Static IR drop | lane 1.0%, top 2.0% | not run yet | open |
| Setup and hold, both modes, SS and FF | no negative slack | not routed yet | open |

## Building and testing

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the reference model's tests, the sign-off command's `lock`,
`design`, `bench` and `mutants` checks at both levels, the lane through global
placement with the flow checks, the equivalence check of that netlist against
the RTL and the floorplan and scan check, and the early sign-off runs of both
levels.

| Command | What it does |
|---|---|
| `make lane`, `make top` | synthesis through detailed placement of each level |
| `make ci-flow` | the lane through global placement, flow checks, equivalence, floorplan check |
| `make model` | the two Murphi models (outside CI; needs the `rumur` package) |
| `make picture` | the layout picture above |

Build products go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, place-and-route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and the step each runs.
Verilator, OpenROAD (pictures) and Python 3 with pytest are also used.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design, its clocks, resets, floorplan and derived sizes |
| `doc/interface.rst` | ports, protocols and registers |
| `doc/partition.rst` | the lane partition's boundary |
| `doc/constraints.rst` | budgets, bounds and exceptions |
| `doc/design_review.rst` | the plan review findings and what covers each |
| `doc/models.rst` | the protocol models and what they found |
| `runs/` | run records and the table of runs |
