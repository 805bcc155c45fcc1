#!/usr/bin/env python3
# ==============================================================================
# eco_chains.py : scan chains with the patch's registers inserted
# ==============================================================================

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chains of the released database")
    parser.add_argument("--insertions", required=True, help="pairs: register, new register behind it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = json.loads(pathlib.Path(args.chains).read_text())
    where = {}
    for index, chain in chains.items():
        for position, name in enumerate(chain["flops"]):
            where[name] = index

    # Each new register goes in right behind its neighbour, so of two with
    # one neighbour the later one stands nearer to it, as the stitch left them
    for line in pathlib.Path(args.insertions).read_text().splitlines():
        if not line.strip():
            continue
        before, name = line.split()
        name = name if "\\[" in name else name.replace("[", "\\[").replace("]", "\\]")
        if before not in where:
            print(f"eco_chains: {before} is on no chain", file=sys.stderr)
            return 1
        flops = chains[where[before]]["flops"]
        flops.insert(flops.index(before) + 1, name)
        where[name] = where[before]

    pathlib.Path(args.out).write_text(json.dumps(chains, indent=1) + "\n")
    print(f"eco_chains: {sum(len(c['flops']) for c in chains.values())} flops on {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
