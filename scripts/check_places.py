#!/usr/bin/env python3
# ==============================================================================
# check_places.py : lane, SRAM and outline places against a release
# ==============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import lefdef  # noqa: E402

LANES = [f"u_lane{lane}" for lane in range(8)]
SRAM = "fakeregfile_32x46"
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")


def fail(reason):
    print(f"places: FAIL, {reason}")
    sys.exit(1)


def place(comp):
    return f"({comp.x:.3f}, {comp.y:.3f}) {comp.orient}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF of the released top")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the new top")
    args = parser.parse_args()

    try:
        reference = lefdef.read_def(args.reference)
        design = lefdef.read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        fail(f"layout unreadable ({error})")
    for name, layout in (("reference", reference), ("new top", design)):
        if not layout.components:
            fail(f"the {name} holds no components")
        if layout.die[2] <= layout.die[0] or layout.die[3] <= layout.die[1]:
            fail(f"the {name} has no DIEAREA")

    reasons = []

    # Outline
    if reference.die != design.die:
        reasons.append(f"die {design.die} differs from the reference {reference.die}")

    # Lane partitions
    for name in LANES:
        old = reference.components.get(name)
        new = design.components.get(name)
        if old is None or old.status not in PLACED:
            fail(f"the reference has no placed {name}")
        if new is None:
            reasons.append(f"{name} is missing")
        elif new.status not in PLACED:
            reasons.append(f"{name} is {new.status}")
        elif (new.x, new.y) != (old.x, old.y):
            reasons.append(f"{name} moved from {place(old)} to {place(new)}")
        elif new.orient != old.orient:
            reasons.append(f"{name} reoriented from {old.orient} to {new.orient}")
        else:
            print(f"lane {name:<8} {place(new)}")

    # SRAMs are reported, never failed
    srams = sorted(name for name, comp in reference.components.items() if comp.master == SRAM)
    moved = 0
    for name in srams:
        old = reference.components[name]
        new = design.components.get(name)
        if new is None:
            print(f"sram {name} is not in the new top")
            moved += 1
        elif (new.x, new.y, new.orient) != (old.x, old.y, old.orient):
            print(f"sram {name} moved from {place(old)} to {place(new)}")
            moved += 1

    for reason in reasons:
        print(f"places: FAIL, {reason}")
    if reasons:
        sys.exit(1)
    print(f"places: PASS, {len(LANES)} lanes in place, {moved} of {len(srams)} SRAMs moved, die equal")


if __name__ == "__main__":
    main()
