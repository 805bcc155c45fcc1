# ==============================================================================
# lefdef.py : readers for LEF macros, DEF and netlists
# ==============================================================================

import re
from dataclasses import dataclass, field


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)   # name -> (direction, use)


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin and words[0] == "USE":
                    macro.pins[pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    box: tuple = (0, 0, 0, 0)


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)          # (x, y, sites, step)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)          # name -> [(inst, pin)]
    special_layers: dict = field(default_factory=dict)  # net -> set of layers
    blockages: list = field(default_factory=list)     # (x0, y0, x1, y1)


def _statements(text, section):
    """Statements of one DEF section, each as a list of words."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text,
                      re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r"^\s*-\s", body, flags=re.M)
            if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()

    match = re.search(r"^DESIGN (\S+)", text, re.M)
    design.name = match.group(1) if match else ""
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design.units = int(match.group(1)) if match else 1000
    unit = float(design.units)

    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        design.die = tuple(int(v) / unit for v in match.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in row.groups())
        design.rows.append((x / unit, y / unit, count_x, step_x / unit))

    for words in _statements(text, "COMPONENTS"):
        comp = Component(words[0], words[1])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                comp.status = word
                comp.x = int(words[index + 2]) / unit
                comp.y = int(words[index + 3]) / unit
                comp.orient = words[index + 5]
        design.components[comp.name] = comp

    for words in _statements(text, "PINS"):
        pin = Pin(words[0], words[words.index("NET") + 1] if "NET" in words else "")
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER" and not pin.layer:
                pin.layer = words[index + 1]
                pin.box = tuple(int(words[index + k]) / unit for k in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin.x = int(words[index + 2]) / unit
                pin.y = int(words[index + 3]) / unit
        design.pins[pin.name] = pin

    for words in _statements(text, "NETS"):
        name = words[0]
        joined = " ".join(words[1:])
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split("+")[0])

    for words in _statements(text, "SPECIALNETS"):
        design.special_layers[words[0]] = set(
            words[index + 1] for index, word in enumerate(words)
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words))

    for words in _statements(text, "BLOCKAGES"):
        joined = " ".join(words)
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined):
            design.blockages.append(tuple(int(v) / unit for v in rect.groups()))

    return design


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def netlist_cells(path, module):
    """Instance name -> cell name, for the leaf instances of one module."""
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[\w$\[\]\.]+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = pattern.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                cells[match.group(2).strip().lstrip("\\")] = match.group(1)
    return cells
