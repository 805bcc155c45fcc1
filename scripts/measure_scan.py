#!/usr/bin/env python3
# ==============================================================================
# measure_scan.py : chain lengths for the scan shift testbench
# ==============================================================================

import argparse
import json
import pathlib
import sys

LANES = 8
LANE_CHAINS = 3
TOP_CHAINS = range(24, 31)


def fail(reason):
    print(f"scan: FAIL, {reason}")
    sys.exit(1)


def lengths(path):
    try:
        chains = json.loads(pathlib.Path(path).read_text())
        return {int(index): len(chain["flops"]) for index, chain in chains.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"scan report {path} unreadable ({error})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane = lengths(args.lane_chains)
    top = lengths(args.top_chains)
    if sorted(lane) != list(range(LANE_CHAINS)):
        fail(f"lane chains {sorted(lane)}, expected 0 to {LANE_CHAINS - 1}")
    if sorted(top) != list(TOP_CHAINS):
        fail(f"top chains {sorted(top)}, expected {TOP_CHAINS.start} to {TOP_CHAINS.stop - 1}")

    # Chain 3N + c of the top is chain c of lane N
    length = [lane[index % LANE_CHAINS] for index in range(LANES * LANE_CHAINS)]
    length += [top[index] for index in TOP_CHAINS]
    if min(length) < 1:
        fail("a chain has no cells")

    # Every scan cell drives the next from QN, so a chain of odd length inverts
    invert = [count % 2 for count in length]
    rule = "// " + "=" * 76
    text = (f"{rule}\n// chains.svh : chain lengths from the scan reports\n{rule}\n\n"
            f"localparam int CHAINS = {len(length)};\n"
            f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, length))}}};\n"
            f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, invert))}}};\n")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"scan: {len(length)} chains, {sum(length)} cells, longest {max(length)}")


if __name__ == "__main__":
    main()
