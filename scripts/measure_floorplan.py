#!/usr/bin/env python3
# ==============================================================================
# measure_floorplan.py : lane utilization and channel widths
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import lefdef  # noqa: E402

# The floorplan's own figure: cell area of the scan netlist with the taps,
# over the core. The outline is snapped to whole rows and sites, which moves
# it by a few tenths of a point.
UTILIZATION = 0.58
TOLERANCE = 0.005
MAX_CHANNEL_UM = 10.0
LANES = [f"u_lane{lane}" for lane in range(8)]
FILL = ("FILLER", "DECAP")


def fail(reason):
    print(f"floorplan: FAIL, {reason}")
    sys.exit(1)


def keep_out(path):
    """The hard placement blockage of the top."""
    text = pathlib.Path(path).read_text()
    found = re.findall(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if len(found) != 1:
        fail(f"{len(found)} hard placement blockages in the top, one keep-out expected")
    return tuple(int(value) for value in found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-plan", required=True, help="the lane's floorplan")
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
    if not lane.rows:
        fail("the lane has no rows")

    # Lane utilization at the floorplan
    try:
        plan = json.loads(pathlib.Path(args.lane_plan).read_text())
        planned = float(plan["utilization"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no lane floorplan figure ({error})")
    if plan.get("design") != "pa_lane":
        fail(f"the floorplan is of {plan.get('design')}, not pa_lane")
    good = abs(planned - UTILIZATION) <= TOLERANCE
    print(f"lane utilization {100 * planned:.1f}% at the floorplan, "
          f"{100 * UTILIZATION:.0f}% within {100 * TOLERANCE:.1f} points  {'pass' if good else 'FAIL'}")
    failed = 0 if good else 1

    # Lane utilization routed, reported only
    row_height = min(b[1] - a[1] for a, b in zip(lane.rows, lane.rows[1:]) if b[1] > a[1])
    core_area = sum(count * step * row_height for _, _, count, step in lane.rows)
    cell_area = 0.0
    for comp in lane.components.values():
        if comp.master.startswith(FILL):
            continue
        master = macros.get(comp.master)
        if master is None:
            fail(f"{comp.master} is in no LEF")
        cell_area += master.width * master.height
    print(f"lane utilization {100 * cell_area / core_area:.1f}% routed "
          f"({cell_area:.1f} of {core_area:.1f} um2, trees and repair included)")

    # Channels along the row of lanes and the keep-out
    blocks = []
    for name in LANES:
        comp = top.components.get(name)
        if comp is None or comp.status not in ("PLACED", "FIXED"):
            fail(f"{name} is not placed")
        width = macros[comp.master].width
        blocks.append((comp.x, comp.x + width, name))
    x0, _, x1, _ = keep_out(args.top_def)
    blocks.append((x0 / top.units, x1 / top.units, "keep-out"))
    blocks.sort()

    print(f"{'channel':<22} {'um':>6}")
    for (_, right, west), (left, _, east) in zip(blocks, blocks[1:]):
        width = left - right
        good = 0.0 < width <= MAX_CHANNEL_UM
        failed += not good
        print(f"{west + ' to ' + east:<22} {width:6.2f}  {'pass' if good else 'FAIL'}")

    if failed:
        fail(f"{failed} figures out of range")
    print("floorplan: pass")


if __name__ == "__main__":
    main()
