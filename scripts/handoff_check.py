#!/usr/bin/env python3
# ==============================================================================
# handoff_check.py : hand-off views of one level read back
# ==============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
TIMER = "openroad"
SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "handoff_check.tcl"
MESSAGE = re.compile(r"\b(WARNING|ERROR|Warning|Error)\b")
EDGE_PS = 0.05


class Check:
    def __init__(self):
        self.failed = 0

    def expect(self, good, text):
        print(f"{'pass' if good else 'FAIL'}  {text}")
        self.failed += not good


def netlist_ports(path, module):
    """Ports of the module in declaration order, with direction and bits."""
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {module} in {path}")
    ports = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(1), re.M):
        span = sorted((int(low), int(high))) if high else None
        bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + 1)] if span else [name]
        ports.append((name, direction, high, low, bits))
    return ports


def write_wrapper(ports, level, path):
    lines = [f"module {level}_chip ({', '.join(name for name, *_ in ports)});"]
    for name, direction, high, low, _ in ports:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in ports)
    lines += [f"  {level} u_block (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def run_session(log, env, kit):
    """One fresh timer session, its messages, and those on the kit's own files."""
    with open(log, "w") as handle:
        threads = os.environ.get("THREADS", "4")
        result = subprocess.run([TIMER, "-no_splash", "-exit", "-threads", threads, str(SCRIPT)],
                                env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1800)
    messages = [line for line in pathlib.Path(log).read_text().splitlines() if MESSAGE.search(line)]
    on_kit = [line for line in messages if any(path in line for path in kit)]
    return result.returncode, [line for line in messages if line not in on_kit], on_kit


def read_report(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("\t")
        rows.setdefault(words[0], []).append(words[1:])
    return rows


def edges_of(generated, master):
    """Edges of the master clock that make the generated waveform, or None."""
    period, (rise, fall) = master
    own_period, (own_rise, own_fall) = generated
    found = []
    for time in (own_rise, own_fall, own_rise + own_period):
        for index in range(1, 64):
            edge = (rise if index % 2 else fall) + ((index - 1) // 2) * period
            if abs(edge - time) < EDGE_PS:
                found.append(index)
                break
        else:
            return None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="hand-off folder of the level")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--lib", nargs="+", required=True, help="slow Liberty of the cells and macros")
    parser.add_argument("--view", nargs="*", default=[], help="CORNER=FILE in place of a hand-off Liberty view")
    args = parser.parse_args()

    level = args.level
    views = pathlib.Path(args.views).resolve()
    out = pathlib.Path(args.out_dir).resolve()
    out.mkdir(parents=True, exist_ok=True)
    liberty = {corner: views / f"{level}_{corner}.lib" for corner in CORNERS}
    kit = [path for path in args.lib if views.parent not in pathlib.Path(path).resolve().parents]
    liberty.update(dict(item.split("=", 1) for item in args.view))
    check = Check()

    # Wrapper
    try:
        ports = netlist_ports(views / f"{level}.v", level)
    except (OSError, ValueError) as error:
        print(f"handoff check: FAIL, netlist unreadable ({error})")
        sys.exit(1)
    write_wrapper(ports, level, out / "wrapper.v")
    directions = {bit: direction for _, direction, _, _, bits in ports for bit in bits}

    # Netlist sessions, one a mode
    clocks = []
    for mode in MODES:
        log = out / f"netlist_{mode}.log"
        code, messages, on_kit = run_session(log, {
            "SESSION": "netlist", "DESIGN": level, "TOP": level,
            "LEF_FILES": " ".join(args.lef), "LIB_FILES": " ".join(args.lib),
            "NETLIST": str(views / f"{level}.v"), "SPEF_FILE": str(views / f"{level}.spef"),
            "SDC_DIR": str(views), "SDC_FILE": f"{level}_{mode}.sdc",
            "REPORT": str(out / f"netlist_{mode}.tsv")}, kit)
        check.expect(code == 0, f"{mode}: netlist, constraints and parasitics read, {log.name}")
        check.expect(not messages, f"{mode}: no warning or error in the session ({len(messages)})")
        for line in messages[:10]:
            print(f"      {line}")
        if on_kit:
            print(f"note  {len(on_kit)} warnings on the kit's own Liberty files, not judged here")
        if code != 0:
            continue
        rows = read_report(out / f"netlist_{mode}.tsv")
        loaded = [name for name, loads in rows.get("unannotated", []) if loads != "0"]
        idle = len(rows.get("unannotated", [])) - len(loaded)
        check.expect(not loaded, f"{mode}: every loaded net annotated from the SPEF "
                                 f"({idle} drivers without a load have no wire) {loaded[:4]}")
        gaps = [line for line, in rows.get("setup", []) if line]
        if gaps:
            print(f"note  {mode}: gaps in the constraints, not judged here: {gaps[0]} {' '.join(gaps[1:3])} ...")
        if mode == "func":
            clocks = rows.get("clock", [])

    # Clocks at the cell's pins, from the functional constraints
    port_clocks = {}
    generated = {}
    inside = []
    for name, period, waveform, is_generated, sources in clocks:
        kinds = [source.split(":", 1) for source in sources.split()]
        shape = (float(period), tuple(float(edge) for edge in waveform.split()))
        if not kinds or any(kind != "port" for kind, _ in kinds):
            inside.append(name)
        elif is_generated == "1":
            generated[name] = (shape, [pin for _, pin in kinds])
        else:
            port_clocks[name] = (shape, [pin for _, pin in kinds])
    check.expect(bool(port_clocks), f"clocks at ports: {' '.join(port_clocks) or 'none'}")
    if inside:
        print(f"note  clocks inside the cell, carried by its arcs: {' '.join(inside)}")

    lines = []
    for name, ((period, waveform), pins) in port_clocks.items():
        lines.append(f"create_clock -name {name} -period {period:.3f} -waveform {{{waveform[0]:.3f} {waveform[1]:.3f}}} "
                     f"[get_ports {{{' '.join(pins)}}}]")
    masters = {}
    for name, (shape, pins) in generated.items():
        fits = {master: edges_of(shape, master_shape)
                for master, (master_shape, _) in port_clocks.items()}
        fits = {master: edges for master, edges in fits.items() if edges}
        check.expect(len(fits) == 1, f"{name}: generated on a port, edges of {' '.join(fits) or 'no'} port clock")
        if len(fits) != 1:
            continue
        master, edges = next(iter(fits.items()))
        masters[name] = (master, pins)
        lines.append(f"create_generated_clock -name {name} -source [get_ports {port_clocks[master][1][0]}] "
                     f"-edges {{{' '.join(map(str, edges))}}} [get_ports {{{' '.join(pins)}}}]")
    (out / "clocks.sdc").write_text("\n".join(lines) + "\n")
    clock_ports = {pin for _, pins in port_clocks.values() for pin in pins}
    clock_ports |= {pin for _, pins in generated.values() for pin in pins}

    # View sessions, one a corner
    for corner in CORNERS:
        log = out / f"views_{corner}.log"
        report = out / f"views_{corner}.tsv"
        code, messages, _ = run_session(log, {
            "SESSION": "views", "DESIGN": level, "TOP": f"{level}_chip",
            "LEF_FILES": f"{args.lef[0]} {views / f'{level}.lef'}", "LIB_FILES": str(liberty[corner]),
            "NETLIST": str(out / "wrapper.v"), "SDC_FILE": str(out / "clocks.sdc"), "REPORT": str(report)}, [])
        check.expect(code == 0, f"{corner}: LEF and Liberty view read as one cell, {log.name}")
        check.expect(not messages, f"{corner}: no warning or error in the session ({len(messages)})")
        for line in messages[:10]:
            print(f"      {line}")
        if code != 0:
            continue
        rows = read_report(report)
        lef = {name: direction for name, direction in rows.get("lef", [])}
        lib = {name: direction for name, direction, _ in rows.get("lib", [])}
        lib_clocks = {name for name, _, clock in rows.get("lib", []) if clock == "1"}
        arcs = rows.get("arc", [])
        reached = {(pin, clock) for pin, clock in rows.get("reached", [])}

        for source, found in (("LEF", lef), ("Liberty", lib)):
            missing = sorted(set(directions) - set(found))
            extra = sorted(set(found) - set(directions))
            turned = sorted(pin for pin in set(found) & set(directions) if found[pin] != directions[pin])
            check.expect(not (missing or extra or turned),
                         f"{corner}: {source} pins equal the {len(directions)} netlist ports "
                         f"(missing {missing[:4]}, extra {extra[:4]}, direction {turned[:4]})")

        check.expect(lib_clocks == clock_ports,
                     f"{corner}: Liberty clock pins equal the clock ports of the constraints "
                     f"(only Liberty {sorted(lib_clocks - clock_ports)}, only constraints {sorted(clock_ports - lib_clocks)})")

        strays = [(start, end, role) for start, end, role in arcs
                  if end not in lib or (start != "-" and start not in lib)
                  or (role != "combinational" and start != "-" and start not in lib_clocks)
                  or (start == "-" and end not in lib_clocks)]
        check.expect(arcs and not strays,
                     f"{corner}: {len(arcs)} arcs between ports, checks and launches on clock pins {strays[:3]}")

        for name, (master, pins) in masters.items():
            source = port_clocks[master][1][0]
            check.expect(any(start == source and end in pins for start, end, _ in arcs),
                         f"{corner}: {name} has an arc from {source}, its master's port")

        unreached = sorted(f"{pin}:{name}" for name, (_, pins) in port_clocks.items()
                           for pin in pins if (pin, name) not in reached)
        check.expect(not unreached, f"{corner}: every port clock reaches its pin of the cell {unreached[:4]}")

        if corner == CORNERS[0]:
            timed = {name for start, end, _ in arcs for name in (start, end)}
            idle = []
            for name, _, _, _, bits in ports:
                left = [bit for bit in bits if bit not in timed]
                idle += [name] if left and len(left) == len(bits) > 1 else left
            print(f"note  ports without an arc in the view: {' '.join(idle) or 'none'}")

    if check.failed:
        print(f"handoff check: FAIL, {check.failed} items of {level}")
        sys.exit(1)
    print(f"handoff check: pass, {level}")


if __name__ == "__main__":
    main()
