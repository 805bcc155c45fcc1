#!/usr/bin/env python3
# ==============================================================================
# measure_clocks.py : insertion delay, gate spread and skew
# ==============================================================================

import argparse
import collections
import fnmatch
import pathlib
import sys

CORE_CLOCKS = ("clk_core", "clk_reg")

# The gate enable registers and the divider toggle are clocked from the trunk
# tap beside their gate, ahead of the leaves by design, so they count towards
# insertion delay but not towards core skew.
TRUNK_TAP = ("u_lane_gate*.enable_q*", "u_link_gate*.enable_q*", "u_clock_divider.toggle*")
LANE_CLOCKS = ["clk_tx"] + [f"clk_rx{lane}" for lane in range(8)]
GATES = 13

INSERTION_PS = 600.0
GATE_SPREAD_PS = 30.0
CORE_SKEW_PS = 100.0
LANE_SKEW_PS = 80.0


def fail(reason):
    print(f"clocks: FAIL, {reason}")
    sys.exit(1)


def read_summary(path):
    summary = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            summary[words[0]] = words[1]
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="summary of the flat timing run, func at SS")
    parser.add_argument("--arrivals", required=True)
    args = parser.parse_args()

    try:
        summary = read_summary(args.summary)
    except OSError as error:
        fail(f"no timing run ({error})")
    if summary.get("tree") != "built":
        fail(f"no tree (widest leaf net {summary.get('widest_leaf', '?')} registers)")

    registers = collections.defaultdict(list)
    gates = {}
    try:
        for line in pathlib.Path(args.arrivals).read_text().splitlines():
            kind, clock, pin, arrival = line.split("\t")
            if kind == "gate":
                gates[pin] = float(arrival)
            else:
                registers[clock].append((float(arrival), pin))
    except (OSError, ValueError) as error:
        fail(f"arrivals unreadable ({error})")

    # Figures
    rows = []
    core = [entry for clock in CORE_CLOCKS for entry in registers.get(clock, [])]
    leaves = [entry for entry in core if not any(fnmatch.fnmatch(entry[1], tap) for tap in TRUNK_TAP)]
    if leaves:
        rows.append(("core insertion delay", max(core)[0], INSERTION_PS, max(core)[1]))
        rows.append(("core skew", max(leaves)[0] - min(leaves)[0], CORE_SKEW_PS,
                     f"{min(leaves)[1]} to {max(leaves)[1]}"))
    else:
        rows.append(("core registers", None, 0, "none found"))

    if len(gates) == GATES:
        early = min(gates, key=gates.get)
        late = max(gates, key=gates.get)
        rows.append(("trunk gate spread", gates[late] - gates[early], GATE_SPREAD_PS, f"{early} to {late}"))
    else:
        rows.append(("trunk gates", None, 0, f"{len(gates)} of {GATES} found"))

    for clock in LANE_CLOCKS:
        pins = registers.get(clock)
        if not pins:
            rows.append((f"{clock} skew", None, 0, "no registers"))
            continue
        rows.append((f"{clock} skew", max(pins)[0] - min(pins)[0], LANE_SKEW_PS,
                     f"{len(pins)} registers"))

    # Report
    failed = 0
    print(f"{'figure':<22} {'ps':>8} {'limit':>7}  result  where")
    for name, value, limit, where in rows:
        good = value is not None and value <= limit
        failed += not good
        shown = f"{value:8.1f}" if value is not None else "       -"
        print(f"{name:<22} {shown} {limit:7.0f}  {'pass' if good else 'FAIL':<6}  {where}")
    if failed:
        fail(f"{failed} of {len(rows)} figures")
    print("clocks: pass")


if __name__ == "__main__":
    main()
