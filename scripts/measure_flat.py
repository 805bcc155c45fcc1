#!/usr/bin/env python3
# ==============================================================================
# measure_flat.py : flat timing of both levels against the top's own
# ==============================================================================

import argparse
import pathlib
import sys

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def read_summary(path):
    summary = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            summary[words[0]] = words[1]
    for figure in FIGURES:
        summary[figure] = float(summary[figure])
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--top", required=True, help="folder of the runs of the top alone")
    parser.add_argument("--min-setup", type=float, default=0.0,
                        help="least worst setup slack in ps, flat and of the top alone")
    parser.add_argument("--min-hold", type=float, default=0.0,
                        help="least worst hold slack in ps, flat and of the top alone")
    args = parser.parse_args()

    failed = []
    print(f"{'mode':<6} {'corner':<6} {'clocks':<10} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} "
          f"{'TNS':>10}   {'top setup':>10} {'top hold':>10}")
    for mode, corner in RUNS:
        try:
            flat = read_summary(pathlib.Path(args.flat) / f"{mode}_{corner}.txt")
            top = read_summary(pathlib.Path(args.top) / f"{mode}_{corner}.txt")
        except (OSError, KeyError, ValueError) as error:
            print(f"{mode:<6} {corner:<6} no result ({error})")
            failed.append(f"{mode} {corner} missing")
            continue
        clocks = "propagated" if flat["tree"] == "built" else "ideal"
        # The flat run must count the core-clock budgets from the register
        # that the top's own constraints chose (Integration notes, 4.2).
        if flat.get("core_reference") is None or flat["core_reference"] != top.get("core_reference"):
            print(f"{mode:<6} {corner:<6} core-clock reference {flat.get('core_reference')} "
                  f"against the top's {top.get('core_reference')}")
            failed.append(f"{mode} {corner} reference")
        elif flat["core_reference"] != "none" and flat.get("core_budgets", "0") == "0":
            print(f"{mode:<6} {corner:<6} no core-clock budget moved to {flat['core_reference']}")
            failed.append(f"{mode} {corner} reference")
        print(f"{mode:<6} {corner:<6} {clocks:<10} {flat['setup_wns_ps']:10.1f} {flat['setup_tns_ps']:10.1f} "
              f"{flat['hold_wns_ps']:10.1f} {flat['hold_tns_ps']:10.1f}   "
              f"{top['setup_wns_ps']:10.1f} {top['hold_wns_ps']:10.1f}")
        if min(flat["setup_wns_ps"], top["setup_wns_ps"]) < args.min_setup:
            failed.append(f"{mode} {corner} setup")
        if min(flat["hold_wns_ps"], top["hold_wns_ps"]) < args.min_hold:
            failed.append(f"{mode} {corner} hold")

    print(f"margins: setup at least {args.min_setup:+.1f} ps, hold at least {args.min_hold:+.1f} ps")
    if failed:
        print(f"flat timing: FAIL, {', '.join(failed)}")
        sys.exit(1)
    print("flat timing: pass")


if __name__ == "__main__":
    main()
