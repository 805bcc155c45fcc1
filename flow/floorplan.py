#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : outlines, macro places and pins of both levels
# ==============================================================================

import argparse
import fnmatch
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lefdef  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
PIN_PITCH = 0.048          # M5 tracks
PIN_OFFSET = 0.012


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap(value, step):
    return round(round(value / step) * step, 4)


def scan_twin(master):
    """SDFHxN of the same drive and Vt for a DFFHQNxN, else None."""
    match = re.match(r"DFFHQNx(\d)_(ASAP7_75t_\w+)$", master)
    return f"SDFHx{match.group(1)}_{match.group(2)}" if match else None


def cell_area(cells, macros, keep_plain):
    """Standard-cell area with every scan flop already swapped."""
    area = 0.0
    blocks = {}
    for name, master in cells.items():
        if master not in macros:
            raise SystemExit(f"floorplan: no LEF for {master} ({name})")
        macro = macros[master]
        if macro.kind.startswith("BLOCK"):
            blocks.setdefault(master, []).append(name)
            continue
        twin = scan_twin(master)
        if twin and not any(fnmatch.fnmatch(name, p) for p in keep_plain):
            macro = macros[twin]
        area += macro.width * macro.height
    return area, blocks


def netlist_ports(path, module):
    """Ports of the module, each bus expanded to bits, in declaration order."""
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if not match:
                continue
            direction, _, high, low, name = match.groups()
            if high is None:
                ports.append((name, direction))
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports.append((f"{name}[{bit}]", direction))
    return ports


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def order_pins(ports, groups):
    """Ports in the order of the pattern groups, bits of a bus ascending."""
    ordered = []
    taken = set()
    for group in groups:
        for pattern in group:
            found = sorted((p for p, _ in ports
                            if p not in taken and fnmatch.fnmatch(bit_key(p)[0], pattern)),
                           key=bit_key)
            ordered.extend(found)
            taken.update(found)
    return ordered, [p for p, _ in ports if p not in taken]


def spread(pins, start, end, taken=()):
    """Centres on the pin tracks, evenly over [start, end], clear of taken places."""
    step = (end - start) / max(len(pins), 1)
    places = []
    last = -1.0
    for index, pin in enumerate(pins):
        x = start + (index + 0.5) * step
        x = PIN_OFFSET + round((x - PIN_OFFSET) / PIN_PITCH) * PIN_PITCH
        while x <= last or any(abs(x - t) < 2 * PIN_PITCH for t in taken):
            x += PIN_PITCH
        places.append((pin, round(x, 3)))
        last = x
    return places


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def banner(name, text):
    rule = "# " + "=" * 78
    return f"{rule}\n# {name} : {text}\n{rule}\n"


# ------------------------------------------------------------------------------
# Lane partition
# ------------------------------------------------------------------------------
LANE_NORTH = [
    ["scan_in", "scan_out", "scan_en", "test_mode"],
    ["cfg_skip_interval", "cfg_marker_interval"],
    ["sts_*"],
    ["rst_core_n", "clk_core_free", "clk_core"],
    ["lane_tx_burst", "lane_tx_valid", "lane_tx_data", "lane_tx_credit", "lane_tx_up"],
    ["lane_rx_pop", "lane_rx_up", "lane_rx_credit", "lane_rx_valid", "lane_rx_data"],
]
LANE_SOUTH = [
    ["phy_tx_data", "phy_tx_burst", "rst_tx_n", "clk_tx"],
    ["clk_rx", "rst_rx_n", "phy_rx_burst", "phy_rx_data"],
]


def plan_lane(args):
    macros = lefdef.read_lef(args.lef)
    cells = lefdef.netlist_cells(args.netlist, args.top)
    area, _ = cell_area(cells, macros, args.keep_plain)

    # Outline: two end caps a row, and a tap every other row per tap distance
    tap = macros[args.tap_cell]
    width = height = 0.0
    total = area
    for _ in range(4):
        core = total / args.utilization
        width = snap_up(math.sqrt(core / args.aspect), args.width_step)
        height = snap_up(core / width, 2 * ROW_HEIGHT)
        if args.core_size:
            width, height = args.core_size
        rows = round(height / ROW_HEIGHT)
        taps = rows * (2 + width / (4 * args.tap_distance))
        total = area + taps * tap.width * tap.height
    margin_x, margin_y = args.margin
    die = (0.0, 0.0, round(width + 2 * margin_x, 3), round(height + 2 * margin_y, 3))
    core_box = (margin_x, margin_y, round(margin_x + width, 3), round(margin_y + height, 3))

    # Pins
    ports = netlist_ports(args.netlist, args.top)
    north, left = order_pins(ports, LANE_NORTH)
    south, left = order_pins([(p, d) for p, d in ports if p in left], LANE_SOUTH)
    if left:
        raise SystemExit(f"floorplan: no edge for ports {left}")
    edge = args.pin_margin
    pins = {}
    for name, x in spread(north, edge, die[2] - edge):
        pins[name] = {"side": "north", "x": x, "y": die[3]}
    for name, x in spread(south, edge, die[2] - edge):
        pins[name] = {"side": "south", "x": x, "y": 0.0}

    # Scripts
    outline = banner("outline.tcl", f"{args.top} die, core and rows")
    outline += (f"\ninitialize_floorplan -site {args.site} \\\n"
                f"  -die_area  {{{die[0]} {die[1]} {die[2]} {die[3]}}} \\\n"
                f"  -core_area {{{core_box[0]} {core_box[1]} {core_box[2]} {core_box[3]}}}\n")
    pin_tcl = banner("pins.tcl", f"{args.top} pins, link side north, PHY south")
    for side in ("north", "south"):
        pin_tcl += f"\n# {side.capitalize()} edge\n"
        for name, place in pins.items():
            if place["side"] == side:
                pin_tcl += (f"place_pin -pin_name {{{name}}} -layer {args.pin_layer} "
                            f"-location {{{place['x']} {place['y']}}} -force_to_die_boundary\n")

    out = pathlib.Path(args.out_dir)
    write(out / "outline.tcl", outline)
    write(out / "pins.tcl", pin_tcl)
    plan = {
        "design": args.top,
        "die": die,
        "core": core_box,
        "cell_area": round(area, 3),
        "utilization": round(total / (width * height), 4),
        "target_utilization": args.utilization,
        "pin_layer": args.pin_layer,
        "pins": pins,
        "north_order": north,
        "south_order": south,
    }
    write(out / "plan.json", json.dumps(plan, indent=1) + "\n")
    print(f"{args.top}: cells {len(cells)}, area {area:.1f} um2 with scan, "
          f"core {width:.3f} x {height:.3f} um, utilization {plan['utilization']:.3f}")


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
LINK_PINS = ["link{k}_tx_data", "link{k}_tx_valid", "link{k}_tx_ready",
             "link{k}_rx_ready", "link{k}_rx_valid", "link{k}_rx_data"]
REGISTER_PINS = ["reg_aw*", "reg_w*", "reg_b*", "reg_ar*", "reg_r*", "reg_irq",
                 "clk_reg_out", "rst_core_n", "rst_reg_n"]
TEST_PINS = ["test_mode", "scan_en", "scan_in", "scan_out"]
LANE_CHAINS = 3
LANE_TO_TOP = [("phy_tx_data", "phy_tx{n}_data"), ("phy_tx_burst", "phy_tx{n}_burst"),
               ("phy_rx_data", "phy_rx{n}_data"), ("phy_rx_burst", "phy_rx{n}_burst"),
               ("clk_rx", "clk_rx{n}"), ("rst_rx_n", "rst_rx{n}_n")]


def on_row(value, origin):
    return round(origin + math.ceil(round((value - origin) / ROW_HEIGHT, 6)) * ROW_HEIGHT, 3)


def on_site(value, origin):
    return round(origin + round((value - origin) / SITE_WIDTH) * SITE_WIDTH, 3)


def on_grid(value, step, offset=0.0):
    return round(offset + math.ceil(round((value - offset) / step, 6)) * step, 3)


# Lanes stand on the sites and on the top's M5 tracks (0.012 + k * 0.048 um),
# which their pins then meet: upright at multiples of 0.432 um, mirrored half
# a step off. SRAM pins are on M4 at 0.108 + k * 0.096 um from the macro's
# corner, so the SRAM stands at a multiple of 0.048 um in y, and in x where
# an M5 track crosses its pin edge.
LANE_GRID = 0.432
TRACK_PITCH = 0.048
SRAM_X_OFFSET = {"R0": 0.0, "MY": 0.040}


def place_group(pins, start, end, pitch, taken=()):
    """Spread over [start, end], or centred there at the pitch if that is wider."""
    need = len(pins) * pitch
    if end - start < need:
        middle = (start + end) / 2
        start, end = middle - need / 2, middle + need / 2
    return spread(pins, start, end, taken)


def plan_top(args):
    macros = lefdef.read_lef(args.lef)
    cells = lefdef.netlist_cells(args.netlist, args.top)
    area, blocks = cell_area(cells, macros, args.keep_plain)
    lane_plan = json.loads(pathlib.Path(args.lane_plan).read_text())
    lane_width, lane_height = lane_plan["die"][2], lane_plan["die"][3]
    sram = macros[args.sram]
    margin = args.margin[0]
    channel = args.channel

    # Lane row along the south edge, in PHY lane order, keep-out after lane 1
    lanes = sorted(blocks.get("pa_lane", []), key=lambda n: int(re.search(r"(\d+)$", n).group(1)))
    if len(lanes) != 8:
        raise SystemExit(f"floorplan: expected eight lanes, found {lanes}")
    lane_y = on_row(margin + args.south_strip, margin)
    places = {}
    x = on_site(margin + channel, margin)
    keepout = None
    for index, name in enumerate(lanes):
        x = on_grid(x, LANE_GRID, LANE_GRID / 2 if index % 2 else 0.0)
        places[name] = {"x": x, "y": lane_y, "orient": "MY" if index % 2 else "R0"}
        x += lane_width + channel
        if index == args.keepout_after:
            keepout = (round(x, 3), 0.0, round(x + args.keepout[0], 3), args.keepout[1])
            x += args.keepout[0] + channel
        x = on_site(x, margin)
    die_width = round(x + margin, 3)
    lane_top = lane_y + lane_height

    # SRAM pairs above the channel between each link's lanes, pins facing in
    srams = {}
    for name in blocks.get(args.sram, []):
        link = int(re.search(r"u_link(\d+)", name).group(1))
        side = int(re.search(r"g_lane\[(\d)\]", name).group(1))
        srams[(link, side)] = name
    if len(srams) != 8:
        raise SystemExit(f"floorplan: expected eight SRAMs, found {len(srams)}")
    sram_y = on_grid(on_row(lane_top + args.sram_halo, margin), TRACK_PITCH)
    channels = []
    for link in range(4):
        west = places[lanes[2 * link]]
        centre = west["x"] + lane_width + channel / 2
        channels.append(centre)
        places[srams[(link, 0)]] = {"x": on_grid(centre - args.sram_gap / 2 - sram.width - TRACK_PITCH,
                                                 TRACK_PITCH, SRAM_X_OFFSET["MY"]),
                                    "y": sram_y, "orient": "MY"}
        places[srams[(link, 1)]] = {"x": on_grid(centre + args.sram_gap / 2, TRACK_PITCH, SRAM_X_OFFSET["R0"]),
                                    "y": sram_y, "orient": "R0"}

    # North strip: tall enough for the SRAMs and the top's cells at the
    # planned utilization, the channels left out.
    core_width = die_width - 2 * margin
    sram_blocked = 8 * (sram.width + 2 * args.sram_halo) * (sram.height + 2 * args.sram_halo)
    south_free = (core_width - args.keepout[0] - 2 * channel) * args.south_strip
    pocket = (args.keepout[0] + 2 * channel) * max(lane_top - args.keepout[1], 0)
    needed = area / args.top_utilization
    strip = (needed + sram_blocked - south_free - pocket) / core_width
    strip = max(strip, sram.height + 2 * args.sram_halo + args.rows_above)
    die_height = on_row(lane_top + strip, margin) + margin
    die = (0.0, 0.0, die_width, round(die_height, 3))
    core_box = (margin, margin, round(die_width - margin, 3), round(die_height - margin, 3))

    # Regional gates: one above each lane's core clock pin, one above each
    # link's SRAM pair, and the divider gate at the trunk's midpoint.
    lane_clock = lane_plan["pins"]["clk_core"]["x"]
    gates = {}
    for index, name in enumerate(lanes):
        place = places[name]
        pin_x = place["x"] + (lane_width - lane_clock if place["orient"] == "MY" else lane_clock)
        gates[f"u_lane_gate{index}.u_gate.u_icg"] = (on_site(pin_x, margin),
                                                     on_row(lane_top + args.sram_halo, margin))
    for link in range(4):
        gates[f"u_link_gate{link}.u_gate.u_icg"] = (
            on_site(channels[link], margin),
            on_row(sram_y + sram.height + args.sram_halo, margin))
    lane_gate_x = [gates[f"u_lane_gate{i}.u_gate.u_icg"][0] for i in (0, 7)]
    trunk_x = sum(lane_gate_x) / 2
    gates["u_clock_divider.u_gate.u_icg"] = (on_site(trunk_x, margin),
                                             on_row(die_height - margin - 2.16, margin))

    # Pins: each link above its lanes, registers at the trunk's entry, the
    # lanes' chain ports above their lanes' own, the other test pins above the
    # keep-out, PHY pins under their lanes' pins.
    ports = dict(netlist_ports(args.netlist, args.top))
    def named(patterns):
        found, _ = order_pins(list(ports.items()), [patterns])
        return found

    def lane_x(index, lane_pin):
        place = places[lanes[index]]
        rel = lane_plan["pins"][lane_pin]["x"]
        return round(place["x"] + (lane_width - rel if place["orient"] == "MY" else rel), 3)

    pins = {}
    for index in range(len(lanes)):
        for chain in range(LANE_CHAINS):
            for stem in ("scan_in", "scan_out"):
                top_name = f"{stem}[{LANE_CHAINS * index + chain}]"
                pins[top_name] = {"side": "north", "x": lane_x(index, f"{stem}[{chain}]"),
                                  "y": die[3]}
    trunk_pin = PIN_OFFSET + round((trunk_x - PIN_OFFSET) / PIN_PITCH) * PIN_PITCH
    pins["clk_core"] = {"side": "north", "x": round(trunk_pin, 3), "y": die[3]}
    taken = [place["x"] for place in pins.values()]

    pitch = 2 * PIN_PITCH
    register_pins = named(REGISTER_PINS)
    register_half = len(register_pins) * pitch * 3 / 2
    register_span = (trunk_x - register_half, trunk_x + register_half)
    north = []
    test_span = (keepout[0] + 1, keepout[2] - 1)
    north.append((test_span, [p for p in named(TEST_PINS) if p not in pins]))
    for link in range(4):
        left = places[lanes[2 * link]]["x"] + 1
        right = places[lanes[2 * link + 1]]["x"] + lane_width - 1
        if left < register_span[1] and register_span[0] < right:
            if trunk_x > (left + right) / 2:
                right = register_span[0] - 1
            else:
                left = register_span[1] + 1
        north.append(((left, right), named([p.format(k=link) for p in LINK_PINS])))
    north.append((register_span, register_pins))
    north.sort(key=lambda item: item[0][0])

    for (start, end), group in north:
        for name, x in place_group(group, start, end, pitch, taken):
            pins[name] = {"side": "north", "x": x, "y": die[3]}
    for index, name in enumerate(lanes):
        place = places[name]
        for lane_pin, where in lane_plan["pins"].items():
            stem, bit = bit_key(lane_pin)
            for lane_stem, top_stem in LANE_TO_TOP:
                if stem == lane_stem:
                    top_name = top_stem.format(n=index) + (f"[{bit}]" if bit >= 0 else "")
                    pins[top_name] = {"side": "south", "x": lane_x(index, lane_pin), "y": 0.0}
    pins["clk_tx"] = {"side": "south", "x": round(keepout[0] - channel / 2, 3), "y": 0.0}
    pins["rst_tx_n"] = {"side": "south", "x": round(keepout[2] + channel / 2, 3), "y": 0.0}
    missing = [p for p in ports if p not in pins]
    if missing:
        raise SystemExit(f"floorplan: no edge for ports {missing[:10]}")

    # Scripts
    out = pathlib.Path(args.out_dir)
    outline = banner("outline.tcl", f"{args.top} die, core and rows")
    outline += (f"\ninitialize_floorplan -site {args.site} \\\n"
                f"  -die_area  {{{die[0]} {die[1]} {die[2]} {die[3]}}} \\\n"
                f"  -core_area {{{core_box[0]} {core_box[1]} {core_box[2]} {core_box[3]}}}\n")
    macro_tcl = banner("macros.tcl", f"{args.top} lanes, SRAMs, keep-out and gate sites")
    macro_tcl += "\n# Lanes, odd ones mirrored so that both lanes of a link face its SRAMs\n"
    for name in lanes:
        place = places[name]
        macro_tcl += (f"place_macro -macro_name {name} -location {{{place['x']} {place['y']}}} "
                      f"-orientation {place['orient']} -exact\n")
    macro_tcl += "\n# SRAM pairs, pins facing the release logic between them\n"
    for key in sorted(srams):
        name = srams[key]
        place = places[name]
        tcl_name = name.replace("[", "\\[").replace("]", "\\]")
        macro_tcl += (f"place_macro -macro_name {{{tcl_name}}} -location {{{place['x']} {place['y']}}} "
                      f"-orientation {place['orient']} -exact\n")
    macro_tcl += "\n# PHY PLL keep-out, cells and signal layers\n"
    box = " ".join(str(v) for v in keepout)
    macro_tcl += f"create_blockage -region {{{box}}}\n"
    macro_tcl += f"cut_rows_at {{{box}}}\n"
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        macro_tcl += f"create_obstruction -region {{{box}}} -layer {layer}\n"
    macro_tcl += "\n# Channels between lanes take buffers only\n"
    channel_boxes = []
    for index, name in enumerate(lanes[:-1]):
        left = places[name]["x"] + lane_width
        right = places[lanes[index + 1]]["x"]
        if index == args.keepout_after:
            channel_boxes += [(left, keepout[0]), (keepout[2], right)]
        else:
            channel_boxes.append((left, right))
    channel_boxes += [(margin, places[lanes[0]]["x"]),
                      (places[lanes[-1]]["x"] + lane_width, core_box[2])]
    for left, right in channel_boxes:
        macro_tcl += (f"create_blockage -soft -region {{{round(left, 3)} {lane_y} "
                      f"{round(right, 3)} {round(lane_top, 3)}}}\n")
    gate_tcl = banner("gates.tcl", f"{args.top} regional and divider gate sites")
    gate_tcl += "\n# Lane gates above each lane's core clock pin, link gates above the SRAMs\n"
    for name, (x, y) in gates.items():
        gate_tcl += f"place_gate {name} {x} {y}\n"

    pin_tcl = banner("pins.tcl", f"{args.top} pins, links north, PHY south")
    for side in ("north", "south"):
        pin_tcl += f"\n# {side.capitalize()} edge\n"
        for name, place in sorted(pins.items(), key=lambda item: item[1]["x"]):
            if place["side"] == side:
                pin_tcl += (f"place_pin -pin_name {{{name}}} -layer {args.pin_layer} "
                            f"-location {{{place['x']} {place['y']}}} -force_to_die_boundary\n")

    write(out / "outline.tcl", outline)
    write(out / "macros.tcl", macro_tcl)
    write(out / "gates.tcl", gate_tcl)
    write(out / "pins.tcl", pin_tcl)
    north_order = [n for n, p in sorted(pins.items(), key=lambda i: i[1]["x"]) if p["side"] == "north"]
    south_order = [n for n, p in sorted(pins.items(), key=lambda i: i[1]["x"]) if p["side"] == "south"]
    plan = {
        "design": args.top,
        "die": die,
        "core": core_box,
        "cell_area": round(area, 3),
        "max_utilization": 0.70,
        "pin_layer": args.pin_layer,
        "pins": pins,
        "north_order": north_order,
        "south_order": south_order,
        "macros": {name: place for name, place in places.items()},
        "keepouts": [{"name": "phy_pll", "box": keepout}],
        "gates": {name: list(xy) for name, xy in gates.items()},
        "trunk_entry_x": round(trunk_x, 3),
    }
    write(out / "plan.json", json.dumps(plan, indent=1) + "\n")
    print(f"{args.top}: die {die[2]:.3f} x {die[3]:.3f} um, north strip {strip:.2f} um, "
          f"cell area {area:.1f} um2 with scan, keep-out {keepout}")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--tap-cell", default="TAPCELL_ASAP7_75t_R")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--keep-plain", nargs="*", default=[])
    parser.add_argument("--pin-layer", default="M5")
    parser.add_argument("--pin-margin", type=float, default=2.0)
    # lane
    parser.add_argument("--utilization", type=float, default=0.58)
    parser.add_argument("--aspect", type=float, default=1.667)
    parser.add_argument("--width-step", type=float, default=0.432)
    parser.add_argument("--margin", type=float, nargs=2, default=[1.08, 1.08])
    # A rebuilt lane keeps the outline and pins of the one that the top places
    parser.add_argument("--core-size", type=float, nargs=2)
    # top
    parser.add_argument("--lane-plan")
    parser.add_argument("--sram", default="fakeregfile_32x46")
    parser.add_argument("--channel", type=float, default=8.0)
    parser.add_argument("--keepout", type=float, nargs=2, default=[45.0, 60.0])
    parser.add_argument("--keepout-after", type=int, default=1)
    parser.add_argument("--south-strip", type=float, default=5.4)
    parser.add_argument("--sram-gap", type=float, default=16.0)
    parser.add_argument("--sram-halo", type=float, default=2.0)
    parser.add_argument("--rows-above", type=float, default=4.32)
    parser.add_argument("--top-utilization", type=float, default=0.55)
    args = parser.parse_args()
    if args.level == "lane":
        plan_lane(args)
    else:
        plan_top(args)


if __name__ == "__main__":
    main()
