#!/usr/bin/env python3
# ==============================================================================
# cell_classes.py : placed cells of a top by flow step
# ==============================================================================

import argparse
import collections
import csv
import re
import sys

# ------------------------------------------------------------------------------
# Classes by instance name
# ------------------------------------------------------------------------------
# Each flow step names the cells it adds. The first match wins; a cell that
# matches none came from synthesis or from a functional patch.
CLASSES = [
    ("spare cells",                  r"spare_"),
    ("placement and setup buffers",  r"rebuffer\d"),
    ("hold buffers",                 r"hold\d|hold_routed"),
    ("slew and capacitance buffers", r"load_slew\d"),
    ("port buffers",                 r"(input|output)\d|port_buffer"),
    ("fanout and wire-length buffers", r"(fanout|max_length)\d"),
    ("clock tree",                   r"clkbuf_|clock_|\w+_root_buffer$"),
    ("rebuilt gates",                r"(remap|split|clone)\d"),
    ("patch cells",                  r"eco"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACROS = re.compile(r"^(pa_lane|fakeregfile_)")


def classify(name, master):
    if PHYSICAL.match(master) or MACROS.match(master):
        return None
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    if re.match(r"(SDF|DFF)", master):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    return "synthesized logic"


def components(def_path):
    text = open(def_path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"cell_classes: no COMPONENTS section in {def_path}")
    body = text[start:end]
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)
    declared = int(re.search(r"COMPONENTS\s+(\d+)", body).group(1))
    if len(found) != declared:
        sys.exit(f"cell_classes: {len(found)} components read, {declared} declared")
    return [(name.replace("\\", ""), master) for name, master in found]


# ------------------------------------------------------------------------------
# Buffer chains by the pin that they drive
# ------------------------------------------------------------------------------
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
ENDPOINTS = [
    ("link input registers",      r"u_link\d\.u_stripe\.user_"),
    ("deskew input registers",    r"u_link\d\.u_deskew\.in_word"),
    ("destripe registers",        r"u_link\d\.u_deskew\.u_destripe\."),
    ("PACP transmit registers",   r"u_link\d\.u_pacp\.tx_symbol"),
    ("register block",            r"u_regs\."),
    ("other link registers",      r"u_link\d\."),
]


def chain_sinks(def_path, prefix):
    text = open(def_path).read()
    master = dict((name.replace("\\", ""), cell) for name, cell in components(def_path))
    body = text[text.find("\nNETS"):text.find("END NETS")]
    if not body:
        sys.exit(f"cell_classes: no NETS section in {def_path}")
    loads = {}
    output_net = {}
    for block in body.split(";")[:-1]:
        head = re.search(r"-\s+(\S+)", block)
        if not head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        net_loads = []
        for instance, pin in pins:
            instance = instance.replace("\\", "")
            cell = master.get(instance, "PIN")
            if instance != "PIN" and pin in OUTPUT_PINS and not MACROS.match(cell):
                output_net[instance] = head.group(1)
            else:
                net_loads.append((instance, pin))
        loads[head.group(1)] = net_loads
    def end_of(instance):
        for _ in range(1000):
            driven = loads.get(output_net.get(instance), [])
            onward = [load for load, _ in driven if re.match(prefix + r"(\d|_)", load)]
            if not onward:
                return instance, driven
            instance = onward[0]
        sys.exit(f"cell_classes: no end behind {instance}")

    counts = collections.Counter()
    chains = collections.Counter()
    for instance in master:
        if not re.match(prefix + r"(\d|_)", instance):
            continue
        last, driven = end_of(instance)
        kind = sink_kind(driven, master)
        counts[kind] += 1
        if last == instance:
            chains[kind] += 1
    return counts, chains


def sink_kind(driven, master):
    if not driven:
        return "open"
    instance, pin = driven[0]
    cell = master.get(instance, "PIN")
    if instance == "PIN":
        return "output ports"
    if cell.startswith("pa_lane"):
        if pin.startswith(("phy_rx_data", "phy_rx_burst")):
            return "lane receive inputs"
        return "other lane inputs"
    if cell.startswith("fakeregfile_"):
        return "SRAM inputs"
    if re.match(r"(SDF|DFF)", cell):
        for label, pattern in ENDPOINTS:
            if re.match(pattern, instance):
                return label
        return "other registers"
    return "gates ahead of several endpoints"


def power_by_instance(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"]) * 1e3
    return power


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True,
                        help="LABEL=FILE for each top")
    parser.add_argument("--power", nargs="*", default=[],
                        help="LABEL=FILE of the sign-off power report by instance")
    parser.add_argument("--rst", action="store_true")
    parser.add_argument("--sinks", metavar="PREFIX",
                        help="chains of buffers named PREFIX by the pin at their end")
    args = parser.parse_args()

    if args.sinks:
        for item in args.defs:
            label, path = item.split("=", 1)
            counts, chains = chain_sinks(path, args.sinks)
            print(f"{label}: {sum(counts.values())} cells named {args.sinks}")
            for kind in sorted(counts, key=lambda kind: -counts[kind]):
                print(f"  {kind:34s} {counts[kind]:6d} cells {chains[kind]:6d} chains")
        return

    counts = {}
    power = {}
    for item in args.defs:
        label, path = item.split("=", 1)
        counts[label] = collections.Counter()
        watts = {}
        for entry in args.power:
            power_label, power_path = entry.split("=", 1)
            if power_label == label:
                watts = power_by_instance(power_path)
        power[label] = collections.Counter()
        for name, master in components(path):
            kind = classify(name, master)
            if kind is None:
                continue
            counts[label][kind] += 1
            if watts:
                if name not in watts:
                    sys.exit(f"cell_classes: {name} has no power in the report of {label}")
                power[label][kind] += watts[name]

    labels = list(counts)
    kinds = [label for label, _ in CLASSES] + ["registers", "clock gates", "synthesized logic"]
    kinds = [kind for kind in kinds if any(counts[label][kind] for label in labels)]
    rows = []
    for kind in kinds:
        row = [kind] + [f"{counts[label][kind]:,}" for label in labels]
        row += [f"{power[label][kind]:.3f}" for label in labels if power[label]]
        rows.append(row)
    own = [sum(counts[label][kind] for kind in kinds if kind != "spare cells") for label in labels]
    total_row = ["placed cells, spare cells aside"] + [f"{value:,}" for value in own]
    total_row += [f"{sum(power[label].values()):.3f}" for label in labels if power[label]]
    rows.append(total_row)
    rows.append(["placed cells"] + [f"{sum(counts[label].values()):,}" for label in labels]
                + ["" for label in labels if power[label]])

    header = ["Cells"] + labels + [f"{label} mW" for label in labels if power[label]]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    if args.rst:
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
        print(rule)
        for row in rows:
            print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
        print(rule)
    else:
        for row in [header] + rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


if __name__ == "__main__":
    main()
