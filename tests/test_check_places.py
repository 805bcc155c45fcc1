# ==============================================================================
# test_check_places.py : lane and SRAM places on small layouts
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_places.py"

LANE_X = [9072, 65880, 175824, 232632, 289440, 346248, 403056, 459864]
SRAMS = {"u_link0.u_deskew.g_lane\\[0\\].u_ram.u_ram": (47800, "FN"),
         "u_link0.u_deskew.g_lane\\[1\\].u_ram.u_ram": (69888, "N")}


def components():
    places = {}
    for lane, x in enumerate(LANE_X):
        places[f"u_lane{lane}"] = ["pa_lane", "FIXED", x, 6480, "N" if lane % 2 == 0 else "FN"]
    for name, (x, orient) in SRAMS.items():
        places[name] = ["fakeregfile_32x46", "FIXED", x, 88032, orient]
    places["_1042_"] = ["NAND2x1_ASAP7_75t_R", "PLACED", 120000, 97200, "N"]
    return places


def def_text(places, die="( 0 0 ) ( 517752 112320 )"):
    lines = ["VERSION 5.8 ;", "DESIGN totana_pa ;", "UNITS DISTANCE MICRONS 1000 ;"]
    if die:
        lines.append(f"DIEAREA {die} ;")
    lines.append(f"COMPONENTS {len(places)} ;")
    for name, (master, status, x, y, orient) in places.items():
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(tmp_path, new_text):
    (tmp_path / "reference.def").write_text(def_text(components()))
    (tmp_path / "new.def").write_text(new_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--reference", str(tmp_path / "reference.def"),
                             "--def", str(tmp_path / "new.def")], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_equal_places_pass(tmp_path):
    code, lines = run(tmp_path, def_text(components()))
    assert code == 0, lines
    assert lines[-1] == "places: PASS, 8 lanes in place, 0 of 2 SRAMs moved, die equal"


def test_moved_lane_fails(tmp_path):
    places = components()
    places["u_lane5"][2] += 270
    code, lines = run(tmp_path, def_text(places))
    assert code == 1
    assert lines[-1] == ("places: FAIL, u_lane5 moved from (346.248, 6.480) FN "
                         "to (346.518, 6.480) FN")


def test_reoriented_lane_fails(tmp_path):
    places = components()
    places["u_lane2"][4] = "FN"
    code, lines = run(tmp_path, def_text(places))
    assert code == 1
    assert lines[-1] == "places: FAIL, u_lane2 reoriented from N to FN"


def test_missing_lane_fails(tmp_path):
    places = components()
    del places["u_lane7"]
    code, lines = run(tmp_path, def_text(places))
    assert code == 1
    assert lines[-1] == "places: FAIL, u_lane7 is missing"


def test_moved_sram_passes_with_report(tmp_path):
    places = components()
    name = "u_link0.u_deskew.g_lane\\[1\\].u_ram.u_ram"
    places[name][2] = 70968
    code, lines = run(tmp_path, def_text(places))
    assert code == 0, lines
    assert f"sram {name} moved from (69.888, 88.032) N to (70.968, 88.032) N" in lines
    assert lines[-1] == "places: PASS, 8 lanes in place, 1 of 2 SRAMs moved, die equal"


def test_other_die_fails(tmp_path):
    code, lines = run(tmp_path, def_text(components(), die="( 0 0 ) ( 517752 114480 )"))
    assert code == 1
    assert lines[-1].startswith("places: FAIL, die (0.0, 0.0, 517.752, 114.48) differs")


def test_missing_die_fails(tmp_path):
    code, lines = run(tmp_path, def_text(components(), die=""))
    assert code == 1
    assert lines[-1] == "places: FAIL, the new top has no DIEAREA"
