# ==============================================================================
# test_mark_picture.py : group boxes on small pictures
# ==============================================================================

import pathlib
import random
import struct
import subprocess
import sys
import zlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "mark_picture.py"
sys.path.insert(0, str(ROOT / "scripts"))
import mark_picture  # noqa: E402

MAGENTA = (255, 0, 255)

# Die of 100 x 20 um on 200 x 40 pixels
LEF = """MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 0.5 ;
END DFFHQNx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 0.5 ;
END INVx1_ASAP7_75t_R
MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2.0 BY 0.5 ;
END NAND2x1_ASAP7_75t_R
END LIBRARY
"""
COMPONENTS = [
    ("spare_link2_pmc_dff3", "DFFHQNx1_ASAP7_75t_R", 10000, 5000, "N"),
    ("spare_link2_pmc_inv0", "INVx1_ASAP7_75t_R", 14000, 8000, "FS"),
    ("spare_regs_nand1", "NAND2x1_ASAP7_75t_R", 60000, 12000, "E"),
    ("u_func", "INVx1_ASAP7_75t_R", 40000, 5000, "N"),
]

# Padded by 2 um; the NAND is turned, so it stands 0.5 um wide and 2 um tall
OUTLINES = [(16, 19, 33, 33), (116, 8, 124, 19)]


def def_text(components=COMPONENTS, die="DIEAREA ( 0 0 ) ( 100000 20000 ) ;"):
    lines = ["VERSION 5.8 ;", "DESIGN totana_pa ;", "UNITS DISTANCE MICRONS 1000 ;", die,
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# PNG writer with every filter type
# ------------------------------------------------------------------------------
# Blue stays below 255, so no pixel starts out magenta
def pixels(width, height, channels):
    noise = random.Random(7)
    rows = []
    for row in range(height):
        line = bytearray()
        for column in range(width):
            line += bytes((noise.randrange(256), noise.randrange(256), row * 5 % 256, 200)[:channels])
        rows.append(line)
    return rows


def paeth(left, above, corner):
    guess = left + above - corner
    distances = [abs(guess - left), abs(guess - above), abs(guess - corner)]
    return (left, above, corner)[distances.index(min(distances))]


def filtered(line, previous, kind, channels):
    out = bytearray([kind])
    for index, value in enumerate(line):
        left = line[index - channels] if index >= channels else 0
        corner = previous[index - channels] if index >= channels else 0
        above = previous[index]
        guess = [0, left, above, (left + above) // 2, paeth(left, above, corner)][kind]
        out.append((value - guess) & 255)
    return out


def png(rows, width, channels, colour=None):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    colour = {3: 2, 4: 6}[channels] if colour is None else colour
    raw = bytearray()
    previous = bytearray(width * channels)
    for index, line in enumerate(rows):
        raw += filtered(line, previous, index % 5, channels)
        previous = line
    stream = zlib.compress(bytes(raw))
    half = len(stream) // 2
    return (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, colour, 0, 0, 0))
            + chunk(b"IDAT", stream[:half]) + chunk(b"IDAT", stream[half:]) + chunk(b"IEND", b""))


def run(tmp_path, picture, definition=None, *options):
    (tmp_path / "plain.png").write_bytes(picture)
    (tmp_path / "top.def").write_text(definition or def_text())
    (tmp_path / "cells.lef").write_text(LEF)
    result = subprocess.run([sys.executable, str(SCRIPT), "--png", str(tmp_path / "plain.png"),
                             "--def", str(tmp_path / "top.def"), "--lef", str(tmp_path / "cells.lef"),
                             "--out", str(tmp_path / "marked.png"), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines(), result.stderr


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("channels", [3, 4])
def test_groups_are_outlined(tmp_path, channels):
    rows = pixels(200, 40, channels)
    code, lines, errors = run(tmp_path, png(rows, 200, channels))
    assert code == 0, errors
    assert lines[-1] == f"marked 2 groups of 3 cells on {tmp_path / 'marked.png'}"

    marked = mark_picture.read_png(tmp_path / "marked.png")
    assert (marked.width, marked.height, marked.channels) == (200, 40, channels)
    for row in range(40):
        for column in range(200):
            on_line = any(left <= column <= right and top <= row <= bottom
                          and (column <= left + 1 or column >= right - 1 or row <= top + 1 or row >= bottom - 1)
                          for left, top, right, bottom in OUTLINES)
            start = column * channels
            got = tuple(marked.rows[row][start:start + channels])
            expected = MAGENTA + (255,) if on_line else tuple(rows[row][start:start + channels])
            assert got == expected[:channels], (column, row)


def test_no_match_fails(tmp_path):
    code, _, errors = run(tmp_path, png(pixels(200, 40, 3), 200, 3), None, "--pattern", r"^keep_(.+)_\w+$")
    assert code == 1
    assert "no instance" in errors
    assert not (tmp_path / "marked.png").exists()


def test_bad_aspect_fails(tmp_path):
    code, _, errors = run(tmp_path, png(pixels(200, 42, 3), 200, 3))
    assert code == 1
    assert "aspect" in errors
    assert not (tmp_path / "marked.png").exists()


def test_grey_picture_fails(tmp_path):
    rows = [bytearray(200) for _ in range(40)]
    code, _, errors = run(tmp_path, png(rows, 200, 1, colour=0))
    assert code == 1
    assert "not 8-bit RGB or RGBA" in errors


def test_damaged_picture_fails(tmp_path):
    picture = bytearray(png(pixels(200, 40, 3), 200, 3))
    picture[60] ^= 1
    code, _, errors = run(tmp_path, bytes(picture))
    assert code == 1
    assert "bad checksum" in errors


def test_layout_without_die_fails(tmp_path):
    code, _, errors = run(tmp_path, png(pixels(200, 40, 3), 200, 3), def_text(die=""))
    assert code == 1
    assert "no die area" in errors


def test_unreadable_component_fails(tmp_path):
    components = COMPONENTS[:3] + [("u_func", "INVx1_ASAP7_75t_R", "4e4", 5000, "N")]
    code, _, errors = run(tmp_path, png(pixels(200, 40, 3), 200, 3), def_text(components))
    assert code == 1
    assert "'4e4' is no integer" in errors


def test_cell_without_size_fails(tmp_path):
    components = COMPONENTS + [("spare_regs_xor0", "XOR2x1_ASAP7_75t_R", 62000, 12000, "N")]
    code, _, errors = run(tmp_path, png(pixels(200, 40, 3), 200, 3), def_text(components))
    assert code == 1
    assert "XOR2x1_ASAP7_75t_R of spare_regs_xor0 has no SIZE" in errors
