#!/usr/bin/env python3
# ==============================================================================
# measure_cell_models.py : kit cell models for every Vt flavour
# ==============================================================================

import argparse
import pathlib
import re

# The kit models RVT cells only. The other flavours get copies under their
# own names, and the primitives that every file repeats are kept once.
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = []
    for path in args.models:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.M | re.S)
        modules.append(text)

    body = "\n".join(modules)
    out = ["`timescale 1ns/1ps", *primitives.values()]
    for flavour in FLAVOURS:
        out.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
