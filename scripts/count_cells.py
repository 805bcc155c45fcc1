#!/usr/bin/env python3
# ==============================================================================
# count_cells.py : cells and registers of synthesized netlists
# ==============================================================================

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
import lefdef  # noqa: E402


def main():
    print(f"{'netlist':48} {'cells':>8} {'registers':>10}")
    for path in sys.argv[1:]:
        with open(path) as netlist:
            module = next(line.split()[1].split("(")[0] for line in netlist
                          if line.startswith("module "))
        cells = lefdef.netlist_cells(path, module)
        registers = sum(1 for master in cells.values() if re.match(r"(DFF|SDF|ASYNC)", master))
        print(f"{path:48} {len(cells):8d} {registers:10d}")


if __name__ == "__main__":
    main()
