#!/usr/bin/env python3
# ==============================================================================
# trunk_plan.py : core clock trunk plan with gate-input arrivals
# ==============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import lefdef  # noqa: E402

GATES = [(f"u_lane_gate{lane}.u_gate.u_icg", f"lane {lane} (u_lane{lane}/clk_core)") for lane in range(8)]
GATES += [(f"u_link_gate{link}.u_gate.u_icg", f"link engine {link}") for link in range(4)]
GATES += [("u_clock_divider.u_gate.u_icg", "register clock (clk_reg)")]
PASS_CELLS = ("BUF", "INV", "HB")
SPREAD_PS = 30.0
CORNERS = {"SS": "SS (0.63 V, 100 C)", "FF": "FF (0.77 V, 0 C)"}


def fail(reason):
    print(f"trunk plan: FAIL, {reason}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def trunk_cells(design, macros):
    """Buffers and inverters from the clk_core pin to the gates, by level."""
    net_of = {}
    driver = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst != "PIN":
                master = macros.get(design.components[inst].master)
                if master and master.pins.get(pin, ["INPUT"])[0] == "OUTPUT":
                    driver[net] = inst
    found = {}
    feeds = {}
    for gate, _ in GATES:
        path = []
        inst = driver.get(net_of.get((gate, "CLK")))
        while inst and design.components[inst].master.startswith(PASS_CELLS):
            path.append(inst)
            inst = driver.get(net_of.get((inst, "A")))
        for level, name in enumerate(reversed(path), 1):
            found[name] = level
        feeds[gate] = path[0] if path else "clk_core pin"
    return [(level, name, design.components[name]) for name, level in found.items()], feeds


def read_arrivals(path, corner):
    """Gate arrivals, entry transition and register latency of one corner."""
    rows = {}
    try:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split("\t")
            rows.setdefault(words[0], []).append(words[1:])
    except OSError as error:
        fail(f"no arrivals ({error})")
    if rows.get("corner") != [[corner]]:
        fail(f"{path} holds no {corner} run")
    try:
        gates = {pin.rsplit("/", 1)[0]: (float(late), float(early)) for pin, late, early in rows.get("gate", [])}
        transition = {clock: float(late) for clock, late, _ in rows["transition"]}["clk_core"]
        latency = {(clock, scope): values for clock, scope, *values in rows["latency"]}
        count, earliest, middle, latest = latency[("clk_core", "top")]
    except (KeyError, ValueError) as error:
        fail(f"{path} is incomplete ({error})")
    missing = [name for name, _ in GATES if name not in gates]
    if missing:
        fail(f"{corner} arrivals of {len(GATES) - len(missing)} of {len(GATES)} gates, missing {' '.join(missing)}")
    return gates, transition, (int(count), float(earliest), float(middle), float(latest))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--late", required=True, help="arrivals at SS")
    parser.add_argument("--early", required=True, help="arrivals at FF")
    parser.add_argument("--database", required=True, help="name of the layout, for the record")
    parser.add_argument("--target", default="handoff-docs", help="make target that copies the document")
    parser.add_argument("--title", default="Core clock trunk plan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = lefdef.read_def(args.def_file)
        macros = lefdef.read_lef(args.lef)
    except (OSError, ValueError, IndexError) as error:
        fail(f"layout unreadable ({error})")
    missing = [name for name, _ in GATES if name not in design.components]
    if missing:
        fail(f"gates missing from the layout: {' '.join(missing)}")
    port = design.pins.get("clk_core")
    if port is None:
        fail("no clk_core port")
    cells, feeds = trunk_cells(design, macros)

    slow, slow_transition, slow_latency = read_arrivals(args.late, "SS")
    fast, fast_transition, fast_latency = read_arrivals(args.early, "FF")
    late = {name: slow[name][0] for name, _ in GATES}
    early = {name: fast[name][1] for name, _ in GATES}
    late_first, early_first = min(late.values()), min(early.values())
    late_spread, early_spread = max(late.values()) - late_first, max(early.values()) - early_first

    # Tables
    gate_rows = []
    for name, drives in GATES:
        comp = design.components[name]
        gate_rows.append((name.split(".")[0], drives, feeds[name], f"{comp.x:.3f}", f"{comp.y:.3f}",
                          f"{late[name]:.1f}", f"{late[name] - late_first:.1f}",
                          f"{early[name]:.1f}", f"{early[name] - early_first:.1f}"))
    trunk_rows = [(level, inst, comp.master, f"{comp.x:.3f}", f"{comp.y:.3f}")
                  for level, inst, comp in sorted(cells, key=lambda item: (item[0], item[2].x))]
    entry_rows = []
    for corner, transition, (count, earliest, middle, latest) in (
            ("SS", slow_transition, slow_latency), ("FF", fast_transition, fast_latency)):
        entry_rows.append((corner, f"{transition:.1f}", f"{earliest:.1f}", f"{middle:.1f}", f"{latest:.1f}", count))

    # Document
    title = args.title
    lines = [
        f".. Generated by scripts/trunk_plan.py (make {args.target}) from the routed",
        f"   layout {args.database} of the build folder and the hand-off views.",
        "   Edits are overwritten.",
        "",
        "=" * len(title), title, "=" * len(title), "",
        "The core clock ``clk_core`` of ``totana_pa`` enters on the north edge and",
        "runs as a buffered trunk to thirteen clock gates: one regional gate for each",
        "lane partition and each link engine, and the divider gate of the register",
        "clock. The trunk itself also drives ``clk_core_free`` of every lane.",
        "Figures are read from the hand-off netlists and parasitics of both levels,",
        "timed flat with propagated clocks and the 5% derates: late arrivals at",
        f"{CORNERS['SS']} and early arrivals at {CORNERS['FF']}.",
        "",
        "1. Entry",
        "========",
        "",
        f"The ``clk_core`` pin stands at x = {port.x:.3f} um, y = {port.y:.3f} um on layer {port.layer}.",
        "The constraints drive the pin from a BUFx8_ASAP7_75t_R cell, which gives the",
        "transition below. The chip must deliver an edge at least as fast.",
        "",
        "The port budgets of the link interfaces count from the mean clock arrival at",
        "the top's registers, so the chip must budget that latency to the ``clk_core``",
        "pin and clock its own link-side registers that much after the pin. The",
        "following table gives the transition at the pin and the arrival of the rising",
        "edge at the top's core-clock registers, from the pin, in ps.",
        "",
        table(("Corner", "Transition", "Earliest", "Mean", "Latest", "Registers"), entry_rows),
        "",
        "The mean is taken midway between each register's early and late arrival.",
        "The lanes' registers are left out, because no link interface port meets them.",
        "",
        "2. Gates",
        "========",
        "",
        "The following table gives the trunk cell that feeds each gate, the place of",
        "the gate, and the arrival at its clock input with its offset from the",
        "earliest gate at the same corner. Places are the lower left corners of the",
        "cells in um, arrivals in ps.",
        "",
        table(("Gate", "Drives", "Fed by", "x (um)", "y (um)", "Late SS", "Offset", "Early FF", "Offset"),
              gate_rows),
        "",
    ]
    for corner, spread in ((CORNERS["SS"], late_spread), (CORNERS["FF"], early_spread)):
        verdict = "meets" if spread <= SPREAD_PS else "misses"
        lines += [f"At {corner} the gate inputs arrive within {spread:.1f} ps of each other, which",
                  f"{verdict} the specification's {SPREAD_PS:.0f} ps.", ""]
    lines += ["3. Trunk cells", "==============", ""]
    if trunk_rows:
        lines += ["The following table lists the buffers and inverters between the ``clk_core``",
                  "pin and the gates, by level from the pin.", "",
                  table(("Level", "Instance", "Cell", "x (um)", "y (um)"), trunk_rows), ""]
    else:
        lines += ["The layout has no buffer on the trunk yet.", ""]

    out = pathlib.Path(args.out)
    out.write_text("\n".join(lines))
    print(f"trunk plan: {out} from {args.database}, {len(trunk_rows)} trunk cells, "
          f"gate spread {late_spread:.1f} ps late at SS, {early_spread:.1f} ps early at FF")


if __name__ == "__main__":
    main()
