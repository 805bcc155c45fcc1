#!/usr/bin/env python3
# ==============================================================================
# measure_sram_power.py : power of each deskew SRAM in the IR run
# ==============================================================================

import argparse
import csv
import sys

SRAM = "fakeregfile_32x46"
COPIES = 8
MIN_MW = 1.5


def fail(reason):
    print(f"sram power: FAIL, {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="instance power report of the sign-off run")
    args = parser.parse_args()

    try:
        with open(args.report, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        power = {row["instance"]: 1e3 * float(row["total_w"]) for row in rows if row["cell"] == SRAM}
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no power report ({error})")
    if len(power) != COPIES:
        fail(f"{len(power)} instances of {SRAM} in the report, {COPIES} expected")

    low = 0
    print(f"{'instance':<44} {'mW':>7}")
    for name, milliwatts in sorted(power.items()):
        good = milliwatts >= MIN_MW
        low += not good
        print(f"{name:<44} {milliwatts:7.3f}  {'pass' if good else 'FAIL'}")
    if low:
        fail(f"{low} SRAMs under {MIN_MW} mW")
    print(f"sram power: pass, every SRAM at least {MIN_MW} mW")


if __name__ == "__main__":
    main()
