#!/usr/bin/env python3
# ==============================================================================
# spare_cells.py : spare cell groups, their ties and counts
# ==============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import lefdef  # noqa: E402

PREFIX = "spare_"
LINKS = range(4)
GROUPS = ([f"link{link}_{unit}" for link in LINKS for unit in ("pmc", "deskew")]
          + ["regs"] + [f"strip{index}" for index in range(4)])

# The library has no 2:1 multiplexer, so an AO22 counts as one. It is
# matched ahead of the other AND-OR cells.
KINDS = [
    ("flops",        r"^(SDF|DFF)"),
    ("two-input",    r"^(NAND2|NOR2|XOR2|XNOR2|AND2|OR2)x"),
    ("inverters",    r"^INV"),
    ("multiplexers", r"^(MUX2|AO22x)"),
    ("and-or",       r"^(AO|AOI|OA|OAI)\d+x"),
    ("ties",         r"^TIE(LO|HI)x"),
]
GATE_KINDS = ("two-input", "inverters", "multiplexers", "and-or")
TITLES = {
    "flops":        "Flops",
    "two-input":    "Two-input",
    "inverters":    "Inverters",
    "multiplexers": "Multiplexers",
    "and-or":       "AND-OR",
    "ties":         "Ties",
}

# One link's two groups must hold a 16-bit counter with its compare and
# control: 16 count flops and two control flops, about 50 gates in all.
BUDGET = {"flops": 18, "two-input": 24, "inverters": 6, "multiplexers": 4, "and-or": 12}
BUDGET_GATES = 50


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
class Netlist:
    """Net of each pin, and the driver and loads of each net."""

    def __init__(self, design, macros):
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, pins in design.nets.items():
            self.loads[net] = []
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                comp = design.components.get(inst)
                if comp is None:
                    raise ValueError(f"net {net} names no component {inst}")
                macro = macros.get(comp.master)
                if macro is None or pin not in macro.pins:
                    raise ValueError(f"pin {inst}/{pin} of {comp.master} is in no LEF")
                if macro.pins[pin][0] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def check(design, macros):
    """Counts by group and kind, and the reasons to fail."""
    reasons = []
    counts = {}
    places = {}
    spares = {name: comp for name, comp in design.components.items() if name.startswith(PREFIX)}
    if not spares:
        return counts, places, ["no spare cells in the layout"]
    netlist = Netlist(design, macros)

    for name, comp in sorted(spares.items()):
        group = name[len(PREFIX):].rpartition("_")[0]
        if not group:
            reasons.append(f"{name} names no group")
            continue
        macro = macros.get(comp.master)
        if macro is None:
            reasons.append(f"{comp.master} of {name} is in no LEF")
            continue
        kind = kind_of(comp.master)
        if kind is None:
            reasons.append(f"{name} is a {comp.master}, of no spare kind")
            continue
        counts.setdefault(group, dict.fromkeys(TITLES, 0))[kind] += 1
        places.setdefault(group, []).append((comp.x, comp.y))

        # Inputs tied, outputs open
        for pin, (direction, use) in macro.pins.items():
            if use in ("POWER", "GROUND"):
                continue
            net = netlist.net_of.get((name, pin))
            if direction == "INPUT":
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "PIN" or kind_of(design.components[driver[0]].master) != "ties":
                    reasons.append(f"{name}/{pin} is not tied")
            elif net is not None and kind == "ties":
                others = [f"{inst}/{load}" for inst, load in netlist.loads[net]
                          if not inst.startswith(PREFIX)]
                if others:
                    reasons.append(f"{name}/{pin} ties {others[0]}, which is no spare cell")
            elif net is not None and netlist.loads[net]:
                inst, load = netlist.loads[net][0]
                reasons.append(f"{name}/{pin} drives {inst}/{load} on {net}")

    # Groups of the plan
    for group in GROUPS:
        if group not in counts:
            reasons.append(f"group {group} is missing")
    for group in counts:
        if group not in GROUPS:
            reasons.append(f"group {group} is not in the plan")

    # Budget of each link
    for link in LINKS:
        total = dict.fromkeys(TITLES, 0)
        for unit in ("pmc", "deskew"):
            for kind, value in counts.get(f"link{link}_{unit}", {}).items():
                total[kind] += value
        short = [f"{total[kind]} {kind}, {need} needed" for kind, need in BUDGET.items()
                 if total[kind] < need]
        gates = sum(total[kind] for kind in GATE_KINDS)
        if gates < BUDGET_GATES:
            short.append(f"{gates} gates, {BUDGET_GATES} needed")
        if short:
            reasons.append(f"link {link} holds {'; '.join(short)}")
    return counts, places, reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pin directions")
    parser.add_argument("--table", action="store_true", help="print the groups as a reStructuredText table")
    args = parser.parse_args()

    try:
        macros = lefdef.read_lef(args.lef)
        design = lefdef.read_def(args.def_file)
        if not design.components:
            raise ValueError("no components")
        counts, places, reasons = check(design, macros)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"spare cells: FAIL, layout unreadable ({error})")
        sys.exit(1)

    # Groups in plan order
    order = [group for group in GROUPS if group in counts]
    order += sorted(group for group in counts if group not in GROUPS)
    rows = []
    for group in order:
        xs, ys = zip(*places[group])
        place = f"{sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}"
        rows.append([group, place] + [counts[group][kind] for kind in TITLES])
    rows.append(["total", ""] + [sum(counts[group][kind] for group in order) for kind in TITLES])

    header = ["Group", "Place (um)"] + list(TITLES.values())
    if args.table:
        print(table(header, rows))
    else:
        print(" ".join(f"{cell:>12}" if index > 1 else f"{cell:<14}" for index, cell in enumerate(header)))
        for row in rows:
            print(" ".join(f"{cell:>12}" if index > 1 else f"{cell:<14}" for index, cell in enumerate(row)))

    # The verdict stays off a table, which goes into a document as it is
    verdict = sys.stderr if args.table else sys.stdout
    for reason in reasons:
        print(f"spare cells: FAIL, {reason}", file=verdict)
    if reasons:
        sys.exit(1)
    print(f"spare cells: PASS, {len(order)} groups, every input tied and every output open", file=verdict)


if __name__ == "__main__":
    main()
