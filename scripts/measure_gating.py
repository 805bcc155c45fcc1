#!/usr/bin/env python3
# ==============================================================================
# measure_gating.py : share of core-clock flops behind a regional gate
# ==============================================================================

import argparse
import fnmatch
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import lefdef  # noqa: E402

REGIONAL_GATES = ("u_lane_gate*", "u_link_gate*")
PASS_CELLS = ("BUF", "HB", "INV")
LANES = [f"u_lane{lane}" for lane in range(8)]
MIN_SHARE = 0.90


def fail(reason):
    print(f"gating: FAIL, {reason}")
    sys.exit(1)


class Clocks:
    """Port and clock gates behind a clock pin, through buffers and inverters."""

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
        gates = []
        for _ in range(64):
            source = self.driver.get(self.net_of.get((inst, pin)))
            if source is None:
                return None, gates
            inst, pin = source
            if inst == "PIN":
                return pin, gates
            master = self.design.components[inst].master
            if master.startswith("ICG"):
                gates.append(inst)
                pin = "CLK"
            elif master.startswith(PASS_CELLS):
                pin = "A"
            else:
                return None, gates
        return None, gates


def registers(design, macros):
    """Flops and latches: cells with a clock pin that are not clock gates."""
    for name, comp in design.components.items():
        master = macros.get(comp.master)
        if master is None:
            fail(f"{comp.master} of {name} is in no LEF")
        if "CLK" in master.pins and master.kind.startswith("CORE") and not comp.master.startswith("ICG"):
            yield name


def regional(gates):
    return any(fnmatch.fnmatch(gate, pattern) for gate in gates for pattern in REGIONAL_GATES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        macros = lefdef.read_lef(args.lef)
        lane = lefdef.read_def(args.lane_def)
        top = lefdef.read_def(args.top_def)
    except (OSError, ValueError, IndexError) as error:
        fail(f"layout unreadable ({error})")
    if not lane.components or not top.components:
        fail("a layout holds no cells")

    # Lane flops by clock pin
    lane_clocks = Clocks(lane, macros)
    lane_count = {"clk_core": 0, "clk_core_free": 0}
    for name in registers(lane, macros):
        port, _ = lane_clocks.trace(name)
        if port is None:
            fail(f"lane register {name} has no clock traced to a pin")
        if port in lane_count:
            lane_count[port] += 1

    # Each lane's core pins at the top
    top_clocks = Clocks(top, macros)
    for name in LANES:
        if name not in top.components:
            fail(f"no {name} in the top")
        port, gates = top_clocks.trace(name, "clk_core")
        if port != "clk_core" or not regional(gates):
            fail(f"{name}/clk_core is not behind a regional gate ({port} {gates})")
        port, gates = top_clocks.trace(name, "clk_core_free")
        if port != "clk_core" or gates:
            fail(f"{name}/clk_core_free is not on the free trunk ({port} {gates})")

    # Top flops; spare flops have their clock pin tied and stand outside the share
    top_gated = top_free = spare = 0
    for name in registers(top, macros):
        if name.startswith("spare_"):
            spare += 1
            continue
        port, gates = top_clocks.trace(name)
        if port is None:
            fail(f"top register {name} has no clock traced to a port")
        if port != "clk_core":
            continue
        if regional(gates):
            top_gated += 1
        else:
            top_free += 1

    lanes = len(LANES)
    gated = lanes * lane_count["clk_core"] + top_gated
    total = gated + lanes * lane_count["clk_core_free"] + top_free
    if total == 0:
        fail("no core-clock flops found")
    share = gated / total

    print(f"{'level':<10} {'gated':>8} {'free':>8}")
    print(f"{'pa_lane':<10} {lane_count['clk_core']:8d} {lane_count['clk_core_free']:8d}   (each of {lanes})")
    print(f"{'totana_pa':<10} {top_gated:8d} {top_free:8d}")
    if spare:
        print(f"{'spare':<10} {spare:8d}   (clock pin tied, not counted)")
    print(f"share behind a regional gate {100 * share:.1f}% of {total} core-clock flops (at least {100 * MIN_SHARE:.0f}%)")
    if share < MIN_SHARE:
        fail(f"{100 * share:.1f}% under {100 * MIN_SHARE:.0f}%")
    print("gating: pass")


if __name__ == "__main__":
    main()
