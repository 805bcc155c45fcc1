#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : changed fan-in cones between two netlists
# ==============================================================================
"""Compare the routed netlist of a level with its patched synthesized netlist.

Every register, clock gate and macro keeps its RTL name through layout, so
each register input, macro input and output port is an endpoint that both
netlists name alike. Each net gets the values of its function under one set
of random values on the register and macro outputs and the input ports, and
the set of those that it depends on. An endpoint whose values or support
differ is changed. The patch for the routed database is the patched
netlist's cone of each changed endpoint, cut at every net whose function the
routed netlist already has, with the registers that only the patch has.
"""

import argparse
import hashlib
import random
import json
import pathlib
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)")
PATTERNS   = 16384
MASK       = (1 << PATTERNS) - 1
DIRECTIONS = {}
FUNCTIONS  = {}


# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
def lef_directions(paths):
    """Pin directions of every macro in the LEF files, by master and pin."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\((\S+)\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\((\S+)\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                text = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", text)
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b1\b", "MASK", text)
                functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+|\S")


def pin_direction(master, pin):
    """Direction of a pin, or of the bits of a bus pin."""
    pins = DIRECTIONS.get(master, {})
    if pin in pins:
        return pins[pin]
    return pins.get(pin + "[0]")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat structural netlist: ports, and cells with named connections."""

    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            self._statement(statement)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                direction = pin_direction(master, pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: no direction for {master}/{pin}")
                for bit, net in enumerate(nets):
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                    if direction == "output":
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    @staticmethod
    def _statements(body):
        statement = []
        for token in TOKEN.findall(body):
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    def _statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                msb = int(names[1])
                lsb = int(names[3])
                width = range(min(msb, lsb), max(msb, lsb) + 1)
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width is None:
                    self.ports[unescape(name)] = head
                else:
                    for bit in width:
                        self.ports[f"{unescape(name)}[{bit}]"] = head
            return
        if head in ("wire", "inout"):
            return
        master = head
        name = unescape(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ".":
                pin = tokens[position + 1]
                nets = []
                position += 3
                depth = 0
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.append(unescape(token))
                    position += 1
                pins[pin] = nets
            position += 1
        self.cells[name] = (master, pins)

    def is_anchor(self, cell):
        master = self.cells[cell][0]
        return bool(SEQUENTIAL.match(master)) or "ASAP7" not in master

    def endpoints(self):
        """Register and macro inputs and output ports, by a shared key."""
        points = {}
        for net, loads in self.loads.items():
            for cell, pin in loads:
                if cell == "port" or self.is_anchor(cell):
                    points[(cell, pin)] = net
        return points


# ------------------------------------------------------------------------------
# Functions of nets
# ------------------------------------------------------------------------------
def anchor_value(name):
    seed = hashlib.sha256(name.encode()).digest()
    return random.Random(seed).getrandbits(PATTERNS)


class Values:
    """Random-pattern values and anchor support of each net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                self.memo[top] = (0, frozenset())
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port" or self.netlist.is_anchor(cell):
                name = f"{cell}/{pin}"
                self.memo[top] = (anchor_value(name), frozenset([name]))
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            inputs = {p: n[0] for p, n in pins.items() if pin_direction(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTIONS.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_cones: no function for {master}/{pin}")
            env = {p: self.memo[n][0] for p, n in inputs.items()}
            value = eval(function, {"MASK": MASK}, {"v": env}) & MASK
            support = frozenset().union(*(self.memo[n][1] for n in inputs.values()))
            self.memo[top] = (value, support)
            stack.pop()
        return self.memo[net]


# Random values can agree for functions that differ only on rare inputs, such
# as two decodes of one wide address, so a match is proved on the full truth
# table wherever the support is small enough, and refused where it is not.
EXACT_INPUTS = 20


def variable_pattern(index, size):
    period = 1 << (index + 1)
    unit = ((1 << (1 << index)) - 1) << (1 << index)
    width = period
    while width < size:
        unit |= unit << width
        width *= 2
    return unit


def truth_table(netlist, net, order):
    """Values of a net over every assignment of the anchors in order."""
    size = 1 << len(order)
    full = (1 << size) - 1
    variables = {name: variable_pattern(index, size) for index, name in enumerate(order)}
    memo = {}
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(top)
        if driver is None:
            memo[top] = 0
            stack.pop()
            continue
        cell, pin = driver
        if cell == "port" or netlist.is_anchor(cell):
            name = f"{cell}/{pin}"
            if name not in variables:
                raise ValueError(name)
            memo[top] = variables[name]
            stack.pop()
            continue
        master, pins = netlist.cells[cell]
        inputs = {p: n[0] for p, n in pins.items() if pin_direction(master, p) == "input"}
        missing = [n for n in inputs.values() if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        env = {p: memo[n] for p, n in inputs.items()}
        memo[top] = eval(FUNCTIONS[master][pin], {"MASK": full}, {"v": env}) & full
        stack.pop()
    return memo[net]


def proved_equal(left, left_net, right, right_net, support):
    """True only if both nets have the same function over the support."""
    if len(support) > EXACT_INPUTS:
        return False
    order = sorted(support)
    try:
        return truth_table(left, left_net, order) == truth_table(right, right_net, order)
    except ValueError:
        return False


# Random values also agree where a difference needs many inputs at one value,
# such as a count that moves only while no flush is asked for. Where the
# support is too large for a truth table, both cones go to a SAT solver as
# one miter, and only a proof of no difference keeps the endpoint.
SAT_SOLVER  = ["z3", "-dimacs", "-T:120"]


def miter_differs(left, left_net, right, right_net):
    """True unless the solver proves both nets equal for every anchor value."""
    variables = {}
    clauses = []

    def variable(key):
        if key not in variables:
            variables[key] = len(variables) + 1
        return variables[key]

    def encode(netlist, side, net):
        stack = [net]
        while stack:
            top = stack[-1]
            key = (side, top)
            if key in variables:
                stack.pop()
                continue
            driver = netlist.driver.get(top)
            if driver is None:
                clauses.append([-variable(key)])
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port" or netlist.is_anchor(cell):
                variables[key] = variable(("anchor", f"{cell}/{pin}"))
                stack.pop()
                continue
            master, pins = netlist.cells[cell]
            inputs = sorted((p, n[0]) for p, n in pins.items() if pin_direction(master, p) == "input")
            missing = [n for _, n in inputs if (side, n) not in variables]
            if missing:
                stack.extend(missing)
                continue
            output = variable(key)
            function = FUNCTIONS[master][pin]
            for row in range(1 << len(inputs)):
                env = {p: (row >> index) & 1 for index, (p, _) in enumerate(inputs)}
                value = eval(function, {"MASK": 1}, {"v": env}) & 1
                clause = [-variables[(side, n)] if env[p] else variables[(side, n)] for p, n in inputs]
                clause.append(output if value else -output)
                clauses.append(clause)
            stack.pop()
        return variables[(side, net)]

    left_output = encode(left, "left", left_net)
    right_output = encode(right, "right", right_net)
    clauses.append([left_output, right_output])
    clauses.append([-left_output, -right_output])
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
        handle.write(f"p cnf {len(variables)} {len(clauses)}\n")
        for clause in clauses:
            handle.write(" ".join(map(str, clause)) + " 0\n")
        path = handle.name
    try:
        result = subprocess.run(SAT_SOLVER + [path], capture_output=True, text=True).stdout
    finally:
        pathlib.Path(path).unlink()
    return "s UNSATISFIABLE" not in result.splitlines()


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
def tcl_word(text):
    if re.fullmatch(r"[\w.$/:-]+", text):
        return text
    return "{" + text + "}"


def pin_net(netlist, cell, pin):
    """The net on one pin, or on one bit of a bus pin."""
    master, pins = netlist.cells[cell]
    base = re.sub(r"\[\d+\]$", "", pin)
    nets = pins.get(base) if base in pins else pins.get(pin)
    if nets is None:
        return None
    if len(nets) == 1:
        return nets[0]
    bit = int(pin.rsplit("[", 1)[1][:-1])
    return nets[len(nets) - 1 - bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports that layout added or rewired, left out of the comparison")
    parser.add_argument("--prefix", default="eco",
                        help="name prefix of the cells that the patch adds; its nets take the "
                             "prefix without a trailing underscore and then _net")
    parser.add_argument("--prove-reuse", action="store_true",
                        help="reuse a routed net of large support once the SAT miter proves it equal")
    parser.add_argument("--tcl", required=True, help="patch for the database")
    parser.add_argument("--report", required=True, help="summary, JSON")
    args = parser.parse_args()

    net_prefix = args.prefix.rstrip("_") + "_net"
    DIRECTIONS.update(lef_directions(args.lef))
    FUNCTIONS.update(liberty_functions(args.lib))
    routed = Netlist(args.routed)
    patched = Netlist(args.patched)

    routed_anchors = {c for c in routed.cells if routed.is_anchor(c)}
    patched_anchors = {c for c in patched.cells if patched.is_anchor(c)}
    added = sorted(patched_anchors - routed_anchors)
    removed = sorted(c for c in routed_anchors - patched_anchors)
    if removed:
        print("eco_cones: registers or macros removed: " + " ".join(removed[:10]), file=sys.stderr)
        return 1
    if set(routed.ports) != set(patched.ports):
        print("eco_cones: the ports differ", file=sys.stderr)
        return 1

    def inserted(key):
        return key[0] == "port" and any(re.fullmatch(p.replace("*", ".*"), key[1])
                                        for p in args.inserted)

    # Changed endpoints
    routed_values = Values(routed)
    patched_values = Values(patched)
    changed = []
    for key, net in sorted(patched.endpoints().items()):
        cell, pin = key
        if cell in added or inserted(key):
            if cell in added:
                changed.append(key)
            continue
        routed_net = pin if cell == "port" else pin_net(routed, cell, pin)
        if routed_net is None:
            print(f"eco_cones: {cell}/{pin} is not connected in the routed netlist", file=sys.stderr)
            return 1
        # Structural supports differ wherever synthesis kept a redundant
        # input, so only the values and the new registers decide.
        value, support = patched_values.net(net)
        routed_value, routed_support = routed_values.net(routed_net)
        if value != routed_value or any(anchor.rsplit("/", 1)[0] in added for anchor in support):
            changed.append(key)
        elif len(support | routed_support) <= EXACT_INPUTS:
            if not proved_equal(patched, net, routed, routed_net, support | routed_support):
                changed.append(key)
        elif miter_differs(patched, net, routed, routed_net):
            changed.append(key)

    # Nets of the routed netlist by function, for reuse
    # A buffer's or inverter's input is preferred to its output, so a copied
    # gate joins a tree at its root.
    known = {}
    for net, driver in sorted(routed.driver.items()):
        value = routed_values.net(net)
        cell = driver[0]
        buffered = cell != "port" and routed.cells[cell][0].startswith(("BUF", "HB"))
        if value not in known or (known[value][1] and not buffered):
            known[value] = (net, buffered)
    known = {value: entry[0] for value, entry in known.items()}

    # Clock and scan pins of new registers follow a register that shares
    # their clock in the patched netlist.
    siblings = {}
    for cell in added:
        master, pins = patched.cells[cell]
        net = pins["CLK"][0]
        names = sorted(c for c, p in patched.loads.get(net, [])
                       if p == "CLK" and c not in added and c != "port")
        if not names:
            print(f"eco_cones: no register shares the clock of {cell}", file=sys.stderr)
            return 1
        siblings[cell] = names

    # Cones, cut at known functions
    cells = []
    copied = set()
    reused = set()
    refused = set()

    # A routed net stands in for a patched net only when the two are proved
    # equal: by truth table, or with --prove-reuse also by the SAT miter
    # where the support is larger. Release 1.1 was laid out without it.
    proofs = {}

    def matches(net, routed_net, support):
        if len(support) <= EXACT_INPUTS:
            return proved_equal(patched, net, routed, routed_net, support)
        if not args.prove_reuse:
            return False
        if net not in proofs:
            proofs[net] = not miter_differs(patched, net, routed, routed_net)
        return proofs[net]

    def net_ref(net):
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        cell, pin = driver
        if cell in added:
            return f"anchor {tcl_word(cell)} {pin}"
        value = patched_values.net(net)
        if value in known and matches(net, known[value], value[1]):
            reused.add(known[value])
            return f"db {tcl_word(known[value])}"
        if value in known:
            refused.add(net)
        if cell == "port" or patched.is_anchor(cell):
            raise SystemExit(f"eco_cones: anchor {cell}/{pin} has no net in the routed netlist")
        if cell not in copied:
            copied.add(cell)
            cells.append(cell)
            master, pins = patched.cells[cell]
            for p, nets in pins.items():
                if pin_direction(master, p) == "input":
                    net_ref(nets[0])
        return f"new {tcl_word(net_prefix + net.strip('_').replace('$', '_'))}"

    endpoint_lines = []
    for cell, pin in changed:
        net = pin if cell == "port" else pin_net(patched, cell, pin)
        if cell in added and pin == "CLK":
            continue
        reference = net_ref(net)
        if cell not in added:
            endpoint_lines.append(f"  {{{tcl_word(cell)} {tcl_word(pin)} {{{reference}}}}}")
        else:
            endpoint_lines.append(f"  {{{tcl_word(cell)} {tcl_word(pin)} {{{reference}}}}}")

    lines = ["# Generated by flow/eco_cones.py from the routed and the patched netlists", ""]
    lines.append("set eco_registers {")
    for cell in added:
        master = patched.cells[cell][0]
        names = " ".join(tcl_word(n) for n in siblings[cell])
        lines.append(f"  {{{tcl_word(cell)} {master} {{{names}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in cells:
        master, pins = patched.cells[cell]
        name = args.prefix + cell.strip("_").replace("$", "_")
        connections = []
        for p, nets in sorted(pins.items()):
            if pin_direction(master, p) == "output":
                connections.append(f"{p} {{new {tcl_word(net_prefix + nets[0].strip('_').replace('$', '_'))}}}")
            else:
                connections.append(f"{p} {{{net_ref(nets[0])}}}")
        lines.append(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    lines.extend(endpoint_lines)
    lines.append("}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    masters = {}
    for cell in cells:
        kind = re.sub(r"x\d.*$", "", patched.cells[cell][0])
        masters[kind] = masters.get(kind, 0) + 1
    summary = {
        "registers_added": added,
        "endpoints_changed": len([c for c in changed if c[0] not in added]),
        "endpoints": [f"{c}/{p}" for c, p in changed if c not in added],
        "cells_copied": len(cells),
        "nets_reused": len(reused),
        "matches_refused": len(refused),
        "masters": dict(sorted(masters.items())),
    }
    pathlib.Path(args.report).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eco_cones: {len(added)} registers added, {summary['endpoints_changed']} endpoints "
          f"changed, {len(cells)} cells copied, {len(reused)} routed nets reused, "
          f"{len(refused)} matches refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
