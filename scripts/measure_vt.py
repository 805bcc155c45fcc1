#!/usr/bin/env python3
# ==============================================================================
# measure_vt.py : SLVT share of the cells of each level
# ==============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import lefdef  # noqa: E402

MAX_SHARE = 0.25
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=DEF")
    args = parser.parse_args()

    failed = []
    print(f"{'level':<10} {'cells':>8} {'LVT':>7} {'RVT':>7} {'SLVT':>7}")
    for item in args.defs:
        level, _, path = item.partition("=")
        try:
            design = lefdef.read_def(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"{level:<10} unreadable ({error})")
            failed.append(level)
            continue

        count = {"L": 0, "R": 0, "SL": 0}
        for comp in design.components.values():
            if comp.master.startswith(PHYSICAL):
                continue
            match = FLAVOUR.search(comp.master)
            if match:
                count[match.group(1)] += 1
        cells = sum(count.values())
        if cells == 0:
            print(f"{level:<10} no standard cells")
            failed.append(level)
            continue

        share = {flavour: 100.0 * number / cells for flavour, number in count.items()}
        print(f"{level:<10} {cells:8d} {share['L']:6.1f}% {share['R']:6.1f}% {share['SL']:6.1f}%")
        if count["SL"] > MAX_SHARE * cells:
            failed.append(level)

    if failed:
        print(f"vt: FAIL, {', '.join(failed)} (SLVT at most {100 * MAX_SHARE:.0f}% of cells)")
        sys.exit(1)
    print(f"vt: pass, SLVT at most {100 * MAX_SHARE:.0f}% of cells at every level")


if __name__ == "__main__":
    main()
