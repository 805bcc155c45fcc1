# ==============================================================================
# test_spare_cells.py : spare cell check on small layouts
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spare_cells.py"

GROUPS = ([f"link{link}_{unit}" for link in range(4) for unit in ("pmc", "deskew")]
          + ["regs"] + [f"strip{index}" for index in range(4)])
BASE_GROUP = [
    ("dff",   "SDFHx1_ASAP7_75t_R",  5),
    ("nand",  "NAND2x1_ASAP7_75t_R", 2),
    ("nor",   "NOR2x1_ASAP7_75t_R",  2),
    ("xor",   "XOR2x1_ASAP7_75t_R",  2),
    ("xnor",  "XNOR2x1_ASAP7_75t_R", 1),
    ("inv",   "INVx1_ASAP7_75t_R",   2),
    ("mux",   "AO22x1_ASAP7_75t_R",  1),
    ("ao21",  "AO21x1_ASAP7_75t_R",  1),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai21", "OAI21x1_ASAP7_75t_R", 1),
]
PINS = {
    "SDFHx1_ASAP7_75t_R":  (["CLK", "D", "SE", "SI"], ["QN"]),
    "NAND2x1_ASAP7_75t_R": (["A", "B"], ["Y"]),
    "NOR2x1_ASAP7_75t_R":  (["A", "B"], ["Y"]),
    "XOR2x1_ASAP7_75t_R":  (["A", "B"], ["Y"]),
    "XNOR2x1_ASAP7_75t_R": (["A", "B"], ["Y"]),
    "INVx1_ASAP7_75t_R":   (["A"], ["Y"]),
    "AO22x1_ASAP7_75t_R":  (["A1", "A2", "B1", "B2"], ["Y"]),
    "AO21x1_ASAP7_75t_R":  (["A1", "A2", "B"], ["Y"]),
    "AOI21x1_ASAP7_75t_R": (["A1", "A2", "B"], ["Y"]),
    "AOI22x1_ASAP7_75t_R": (["A1", "A2", "B1", "B2"], ["Y"]),
    "OAI21x1_ASAP7_75t_R": (["A1", "A2", "B"], ["Y"]),
    "TIELOx1_ASAP7_75t_R": ([], ["L"]),
    "BUFx2_ASAP7_75t_R":   (["A"], ["Y"]),
}
TIE_LOADS = 16


def lef_text():
    lines = []
    for master, (inputs, outputs) in PINS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", "  SIZE 1.0 BY 0.27 ;"]
        for pin, direction in [(pin, "INPUT") for pin in inputs] + [(pin, "OUTPUT") for pin in outputs]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", f"  END {pin}"]
        lines.append(f"END {master}")
    return "\n".join(lines) + "\nEND LIBRARY\n"


def layout(copies=None):
    """Components and nets of every group, each with two base groups."""
    components = {"u_func": "BUFx2_ASAP7_75t_R"}
    nets = {}
    for group in GROUPS:
        index = {}
        loads = TIE_LOADS
        ties = 0
        for _ in range((copies or {}).get(group, 2)):
            for role, master, count in BASE_GROUP:
                for _ in range(count):
                    name = f"spare_{group}_{role}{index.setdefault(role, 0)}"
                    index[role] += 1
                    components[name] = master
                    for pin in PINS[master][0]:
                        if loads == TIE_LOADS:
                            components[f"spare_{group}_tie{ties}"] = "TIELOx1_ASAP7_75t_R"
                            net = f"spare_{group}_low{ties}"
                            nets[net] = [(f"spare_{group}_tie{ties}", "L")]
                            ties += 1
                            loads = 0
                        nets[net].append((name, pin))
                        loads += 1
    return components, nets


def def_text(components, nets):
    lines = ["VERSION 5.8 ;", "DESIGN totana_pa ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 517752 112320 ) ;", f"COMPONENTS {len(components)} ;"]
    for number, (name, master) in enumerate(components.items()):
        lines.append(f"    - {name} {master} + PLACED ( {1080 + 540 * (number % 400)} {97200 + 270 * (number // 400)} ) N ;")
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(tmp_path, components, nets, *options, lef=None):
    (tmp_path / "cells.lef").write_text(lef if lef is not None else lef_text())
    (tmp_path / "top.def").write_text(def_text(components, nets))
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "top.def"),
                             "--lef", str(tmp_path / "cells.lef"), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_clean_layout_passes(tmp_path):
    code, lines = run(tmp_path, *layout())
    assert code == 0, lines
    assert lines[-1] == "spare cells: PASS, 13 groups, every input tied and every output open"
    assert lines[1].split()[0] == "link0_pmc"
    assert lines[1].split()[-6:] == ["10", "14", "4", "2", "8", "7"]


def test_table_is_restructured_text(tmp_path):
    code, lines = run(tmp_path, *layout(), "--table")
    assert code == 0, lines
    assert lines[0].startswith("=====") and lines[2] == lines[0]
    assert lines[1].split()[:4] == ["Group", "Place", "(um)", "Flops"]
    assert lines[-2].split()[0] == "total" and lines[-1] == lines[0]


def test_untied_input_fails(tmp_path):
    components, nets = layout()
    for pins in nets.values():
        if ("spare_link1_pmc_nand0", "B") in pins:
            pins.remove(("spare_link1_pmc_nand0", "B"))
    code, lines = run(tmp_path, components, nets)
    assert code == 1
    assert lines[-1] == "spare cells: FAIL, spare_link1_pmc_nand0/B is not tied"


def test_input_on_logic_fails(tmp_path):
    components, nets = layout()
    for pins in nets.values():
        if ("spare_regs_inv1", "A") in pins:
            pins.remove(("spare_regs_inv1", "A"))
    nets["functional"] = [("u_func", "Y"), ("spare_regs_inv1", "A")]
    code, lines = run(tmp_path, components, nets)
    assert code == 1
    assert lines[-1] == "spare cells: FAIL, spare_regs_inv1/A is not tied"


def test_connected_output_fails(tmp_path):
    components, nets = layout()
    nets["used"] = [("spare_link2_deskew_nor0", "Y"), ("u_func", "A")]
    code, lines = run(tmp_path, components, nets)
    assert code == 1
    assert lines[-1] == "spare cells: FAIL, spare_link2_deskew_nor0/Y drives u_func/A on used"


def test_tie_on_logic_fails(tmp_path):
    components, nets = layout()
    nets["spare_strip1_low0"].append(("u_func", "A"))
    code, lines = run(tmp_path, components, nets)
    assert code == 1
    assert lines[-1] == "spare cells: FAIL, spare_strip1_tie0/L ties u_func/A, which is no spare cell"


def test_missing_group_fails(tmp_path):
    components, nets = layout()
    components = {name: master for name, master in components.items() if not name.startswith("spare_strip3_")}
    nets = {name: pins for name, pins in nets.items() if not name.startswith("spare_strip3_")}
    code, lines = run(tmp_path, components, nets)
    assert code == 1
    assert lines[-1] == "spare cells: FAIL, group strip3 is missing"


def test_short_group_fails(tmp_path):
    code, lines = run(tmp_path, *layout({"link3_deskew": 1}))
    assert code == 1
    assert lines[-1] == ("spare cells: FAIL, link 3 holds 15 flops, 18 needed; "
                         "21 two-input, 24 needed; 3 multiplexers, 4 needed; 42 gates, 50 needed")


def test_unknown_master_fails(tmp_path):
    lef = lef_text().replace("MACRO AO22x1_ASAP7_75t_R", "MACRO AO22x9_ASAP7_75t_R")
    code, lines = run(tmp_path, *layout(), lef=lef)
    assert code == 1
    assert lines[-1].startswith("spare cells: FAIL, layout unreadable (pin spare_link0_pmc_mux0/A1")
