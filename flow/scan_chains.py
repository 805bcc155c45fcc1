#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chains by clock domain and location
# ==============================================================================

import argparse
import fnmatch
import json
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lefdef  # noqa: E402

SCAN_CELL = "SDFH*"
GATE_CELL = "ICG*"
PASS_CELLS = ("BUF*", "HB*")


# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------
class Clocks:
    """Finds the port and the clock gates behind each register's clock pin."""

    def __init__(self, design, macros):
        self.design = design
        self.net_of = {}
        self.driver = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = macros.get(design.components[inst].master)
                if master and master.pins.get(pin, ["INPUT"])[0] == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def trace(self, inst, pin="CLK"):
        """(port, gates, inverted) for the clock pin of an instance."""
        gates = []
        inverted = False
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            source = self.driver.get(net)
            if source is None:
                return None, gates, inverted
            inst, pin = source
            if inst == "PIN":
                return pin, gates, inverted
            master = self.design.components[inst].master
            if fnmatch.fnmatch(master, GATE_CELL):
                gates.append(inst)
                pin = "CLK"
            elif master.startswith(PASS_CELLS):
                pin = "A"
            elif master.startswith("INV"):
                inverted = not inverted
                pin = "A"
            else:
                return None, gates, inverted
        return None, gates, inverted


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def parse_rule(text):
    """INDEX:PORTS[:GATE], where GATE is a name pattern or none."""
    parts = text.split(":")
    return {"index": int(parts[0]),
            "ports": parts[1].split(","),
            "gate": parts[2] if len(parts) > 2 else None}


def matches(rule, port, gates):
    if port not in rule["ports"]:
        return False
    if rule["gate"] is None:
        return True
    if rule["gate"] == "none":
        return not gates
    return any(fnmatch.fnmatch(gate, rule["gate"]) for gate in gates)


def order_by_location(flops, start, places, inner=()):
    """Nearest neighbour from the scan input pin, with no register of inner at
    either end of the chain."""
    left = set(flops)
    x, y = start
    order = []
    while left:
        best = min(left, key=lambda f: (abs(places[f][0] - x) + abs(places[f][1] - y), f))
        order.append(best)
        left.remove(best)
        x, y = places[best]
    # The gates' enable registers are fixed beside their gates on the trunk
    # taps, a tree earlier than the other registers, so they must not meet
    # the scan ports, whose budgets count from the tree's mean arrival
    for end, step in ((0, 1), (len(order) - 1, -1)):
        spare = end
        while 0 <= spare < len(order) and order[spare] in inner:
            spare += step
        if spare != end and 0 <= spare < len(order):
            order[end], order[spare] = order[spare], order[end]
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--chain", action="append", required=True,
                        help="INDEX:PORTS[:GATE]")
    args = parser.parse_args()

    design = lefdef.read_def(args.def_file)
    macros = lefdef.read_lef(args.lef)
    clocks = Clocks(design, macros)
    rules = [parse_rule(text) for text in args.chain]

    chains = {rule["index"]: [] for rule in rules}
    domains = {}
    faults = []
    places = {}
    for name, comp in design.components.items():
        if not fnmatch.fnmatch(comp.master, SCAN_CELL):
            continue
        master = macros[comp.master]
        places[name] = (comp.x + master.width / 2, comp.y + master.height / 2)
        port, gates, inverted = clocks.trace(name)
        if port is None or inverted:
            faults.append(f"{name}: clock not traced to a port")
            continue
        found = [rule for rule in rules if matches(rule, port, gates)]
        if len(found) != 1:
            faults.append(f"{name}: clock {port} {gates} fits {len(found)} chains")
            continue
        chains[found[0]["index"]].append(name)
        domains[name] = [port] + gates

    if faults:
        for fault in faults[:20]:
            print(f"scan: {fault}", file=sys.stderr)
        raise SystemExit(f"scan: {len(faults)} registers have no chain")

    result = {}
    lines = []
    for index, flops in sorted(chains.items()):
        scan_in = design.pins.get(f"scan_in[{index}]")
        if scan_in is None:
            raise SystemExit(f"scan: no port scan_in[{index}]")
        fixed = {f for f in flops if design.components[f].status == "FIXED"}
        order = order_by_location(flops, (scan_in.x, scan_in.y), places, fixed)
        length = sum(math.dist(places[a], places[b]) for a, b in zip(order, order[1:]))
        result[index] = {"flops": order, "wire_um": round(length, 1),
                         "domain": sorted({" ".join(domains[f]) for f in order})}
        lines.append(f"  {{{index} {{{' '.join('{' + f + '}' for f in order)}}}}}")
        print(f"chain {index}: {len(order)} flops, {length:.0f} um, "
              f"{result[index]['domain']}")

    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    rule = "# " + "=" * 78
    (out / "chains.tcl").write_text(
        f"{rule}\n# chains.tcl : scan chains in shift order\n{rule}\n\n"
        "set scan_chains {\n" + "\n".join(lines) + "\n}\n")
    (out / "chains.json").write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    main()
