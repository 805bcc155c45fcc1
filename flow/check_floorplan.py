#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lefdef  # noqa: E402
from scan_chains import Clocks, SCAN_CELL  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE = 0.5
SYNCHRONIZER_STAGES = ["*.stage1*", "*.stage2*"]

# DEF orientation names
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

# The lane's free-running core pin carries the same clock as its gated one.
SAME_CLOCK = {"clk_core_free": "clk_core"}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Check:
    def __init__(self):
        self.faults = []
        self.passed = []

    def expect(self, good, text):
        (self.passed if good else self.faults).append(text)


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
def check_utilization(check, design, macros, plan):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = blocks = 0.0
    for comp in design.components.values():
        macro = macros[comp.master]
        area = macro.width * macro.height
        if macro.kind.startswith("BLOCK"):
            blocks += area
        else:
            cells += area
    # Within 0.5 points of the target, the band of the specification's
    # section 10
    target = plan.get("target_utilization")
    if target:
        check.expect(abs(plan["utilization"] - target) <= 0.005,
                     f"floorplan utilization {plan['utilization']:.3f} (target {target:.2f})")
    placed = cells / (core_area - blocks)
    limit = plan.get("max_utilization", 0.70)
    check.expect(placed <= limit,
                 f"placed utilization {placed:.3f} of the free core (at most {limit:.2f})")


# ------------------------------------------------------------------------------
# Keep-outs and macros
# ------------------------------------------------------------------------------
def check_keepouts(check, design, macros, plan):
    for keepout in plan.get("keepouts", []):
        box = tuple(keepout["box"])
        check.expect(any(all(abs(a - b) < 0.01 for a, b in zip(box, blockage))
                         for blockage in design.blockages),
                     f"keep-out {keepout['name']} has its blockage")
        inside = [c.name for c in design.components.values()
                  if c.status != "UNPLACED" and overlaps(
                      (c.x, c.y, c.x + macros[c.master].width, c.y + macros[c.master].height), box)]
        check.expect(not inside, f"keep-out {keepout['name']} holds no cell {inside[:3]}")


def check_macros(check, design, plan):
    plain = {name.replace("\\", ""): comp for name, comp in design.components.items()}
    for name, want in plan.get("macros", {}).items():
        comp = plain.get(name)
        if comp is None:
            check.expect(False, f"macro {name} is in the design")
            continue
        check.expect(comp.status == "FIXED", f"macro {name} is fixed ({comp.status})")
        orient = ORIENTATIONS.get(comp.orient, comp.orient)
        check.expect(orient == want["orient"],
                     f"macro {name} orientation {orient} (planned {want['orient']})")
        check.expect(abs(comp.x - want["x"]) < 0.5 and abs(comp.y - want["y"]) < 0.5,
                     f"macro {name} at ({comp.x}, {comp.y}) (planned {want['x']}, {want['y']})")


# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------
def check_pins(check, design, plan, max_layer, supply_layer):
    die = design.die
    edges = {"north": lambda p: abs(p.y - die[3]) <= EDGE_TOLERANCE,
             "south": lambda p: abs(p.y - die[1]) <= EDGE_TOLERANCE,
             "west": lambda p: abs(p.x - die[0]) <= EDGE_TOLERANCE,
             "east": lambda p: abs(p.x - die[2]) <= EDGE_TOLERANCE}
    wrong = []
    for name, want in plan["pins"].items():
        pin = design.pins.get(name)
        if pin is None or not edges[want["side"]](pin):
            wrong.append(name)
    check.expect(not wrong, f"{len(plan['pins'])} pins on their planned edges {wrong[:5]}")

    for side in ("north", "south"):
        order = plan.get(f"{side}_order", [])
        xs = [design.pins[p].x for p in order if p in design.pins]
        check.expect(all(a < b for a, b in zip(xs, xs[1:])),
                     f"{side} pins in their planned order west to east")

    signal = [p for p in design.pins.values() if p.use not in ("POWER", "GROUND")]
    high = [p.name for p in signal if LAYERS.index(p.layer) > LAYERS.index(max_layer)]
    check.expect(not high, f"signal pins at or below {max_layer} {high[:5]}")
    check.expect(all(p.layer == plan["pin_layer"] for p in signal),
                 f"signal pins on {plan['pin_layer']}")
    supply = [p for p in design.pins.values() if p.use in ("POWER", "GROUND")]
    check.expect(bool(supply) and all(p.layer == supply_layer for p in supply),
                 f"supply pins on {supply_layer} ({len(supply)} shapes)")
    for net, layers in design.special_layers.items():
        high = [layer for layer in layers
                if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply_layer)]
        check.expect(not high, f"grid of {net} at or below {supply_layer}")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def check_chains(check, design, macros, chains):
    clocks = Clocks(design, macros)
    net_of = clocks.net_of
    loads = {}
    for net, pins in design.nets.items():
        loads[net] = pins
    scan_cells = {c.name for c in design.components.values()
                  if fnmatch.fnmatch(c.master, SCAN_CELL)}
    on_chain = {}

    for index in sorted(chains, key=int):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        walked = []
        for _ in range(len(scan_cells) + 1):
            nexts = [inst for inst, pin in loads.get(net, []) if pin == "SI"]
            if len(nexts) != 1:
                break
            walked.append(nexts[0])
            net = net_of.get((nexts[0], "QN"))
        ends = ("PIN", f"scan_out[{index}]") in loads.get(net, [])
        check.expect(ends and walked == chains[index]["flops"],
                     f"chain {index}: {len(walked)} registers from scan_in to scan_out as planned")
        domains = set()
        for flop in walked:
            port, gates, _ = clocks.trace(flop)
            domains.add((SAME_CLOCK.get(port, port),) + tuple(gates))
        check.expect(len(domains) == 1, f"chain {index}: one clock domain {sorted(domains)[:3]}")
        plain = [f for f in walked if f not in scan_cells]
        check.expect(not plain, f"chain {index}: only scan cells {plain[:3]}")
        if walked:
            last = walked[-1]
            check.expect(not any(fnmatch.fnmatch(last, p) for p in SYNCHRONIZER_STAGES),
                         f"chain {index}: ends on {last}, no synchronizer")
        for flop in walked:
            on_chain[flop] = on_chain.get(flop, 0) + 1

    missing = sorted(scan_cells - set(on_chain))
    check.expect(not missing, f"{len(scan_cells)} scan cells each on a chain {missing[:3]}")
    twice = [f for f, n in on_chain.items() if n > 1]
    check.expect(not twice, f"no register on two chains {twice[:3]}")
    synchronizers = [f for f in on_chain if any(fnmatch.fnmatch(f, p) for p in SYNCHRONIZER_STAGES)]
    check.expect(not synchronizers, f"no synchronizer stage on a chain {synchronizers[:3]}")

    enable = net_of.get(("PIN", "scan_en"))
    reached = set()
    pending = [enable]
    while pending:
        net = pending.pop()
        for inst, pin in loads.get(net, []):
            if inst == "PIN" or inst in reached:
                continue
            reached.add(inst)
            if design.components[inst].master.startswith("BUF"):
                pending.append(net_of.get((inst, "Y")))
    unreached = [f for f in scan_cells if f not in reached]
    check.expect(not unreached, f"scan_en reaches every scan cell {unreached[:3]}")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    design = lefdef.read_def(args.def_file)
    macros = lefdef.read_lef(args.lef)
    plan = json.loads(pathlib.Path(args.plan).read_text())
    chains = json.loads(pathlib.Path(args.chains).read_text())
    if not design.components or not design.pins:
        sys.exit("check_floorplan: the DEF holds no placed design")

    check = Check()
    check_utilization(check, design, macros, plan)
    check_keepouts(check, design, macros, plan)
    check_macros(check, design, plan)
    check_pins(check, design, plan, args.max_layer, args.supply_layer)
    check_chains(check, design, macros, chains)

    for text in check.passed:
        print(f"pass  {text}")
    for text in check.faults:
        print(f"FAIL  {text}")
    print(f"floorplan check: {len(check.passed)} passed, {len(check.faults)} failed")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
