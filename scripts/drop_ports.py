#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py : netlist copy without some output ports
# ==============================================================================
"""The named ports of the top module become plain wires in the copy."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    match = re.search(rf"^module {re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"drop_ports: no module {args.top}")
    header = match.group(1)
    for port in args.port:
        names = [p.strip() for p in header.split(",")]
        kept = [p for p in names if p != port and not p.startswith(port + "[")]
        if len(kept) == len(names):
            sys.exit(f"drop_ports: no port {port}")
        header = ",\n    ".join(kept)
    start, end = match.span(1)
    body = text[:start] + header + text[end:]

    # Declarations of the module only
    module_end = body.index("endmodule", start)
    inside = body[start:module_end]
    for port in args.port:
        inside, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                                lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};",
                                inside, flags=re.M)
        if count == 0:
            sys.exit(f"drop_ports: no declaration of {port}")
    sys.stdout.write(body[:start] + inside + body[module_end:])


if __name__ == "__main__":
    main()
