#!/usr/bin/env python3
# ==============================================================================
# mark_picture.py : boxes around cell groups on a layout picture
# ==============================================================================

import argparse
import math
import pathlib
import re
import struct
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import lefdef  # noqa: E402

PATTERN   = r"^spare_(.+?)_[a-z]+\d+$"
PAD       = 2.0
LINE      = 2
MAGENTA   = (255, 0, 255)
TOLERANCE = 0.02

SIGNATURE = b"\x89PNG\r\n\x1a\n"
CHANNELS  = {2: 3, 6: 4}
PLACED    = ("PLACED", "FIXED", "FIRM", "COVER")
TURNED    = ("E", "W", "FE", "FW")
ORIENTS   = ("N", "S", "FN", "FS") + TURNED


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------
class Picture:
    def __init__(self, width, height, channels, rows):
        self.width = width
        self.height = height
        self.channels = channels
        self.rows = rows

    def paint(self, column, row, colour):
        start = column * self.channels
        self.rows[row][start:start + 3] = bytes(colour)
        if self.channels == 4:
            self.rows[row][start + 3] = 255


def chunks(data, path):
    if not data.startswith(SIGNATURE):
        raise InputError(f"{path} is not a PNG")
    position = len(SIGNATURE)
    while position + 12 <= len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        crc = data[position + 8 + length:position + 12 + length]
        if len(body) != length or len(crc) != 4:
            raise InputError(f"{path} is cut short in a {kind!r} chunk")
        if struct.unpack(">I", crc)[0] != zlib.crc32(kind + body):
            raise InputError(f"{path} has a bad checksum in a {kind!r} chunk")
        yield kind, body
        if kind == b"IEND":
            return
        position += 12 + length
    raise InputError(f"{path} has no IEND chunk")


def unfilter(data, width, height, channels, path):
    stride = width * channels
    if len(data) != height * (stride + 1):
        raise InputError(f"{path} holds {len(data)} image bytes, {height * (stride + 1)} expected")
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = data[start]
        line = bytearray(data[start + 1:start + 1 + stride])
        if kind == 1:
            for index in range(channels, stride):
                line[index] = (line[index] + line[index - channels]) & 255
        elif kind == 2:
            line = bytearray((value + above) & 255 for value, above in zip(line, previous))
        elif kind == 3:
            for index in range(stride):
                left = line[index - channels] if index >= channels else 0
                line[index] = (line[index] + ((left + previous[index]) >> 1)) & 255
        elif kind == 4:
            for index in range(stride):
                if index >= channels:
                    left = line[index - channels]
                    corner = previous[index - channels]
                else:
                    left = corner = 0
                above = previous[index]
                guess = left + above - corner
                to_left, to_above, to_corner = abs(guess - left), abs(guess - above), abs(guess - corner)
                if to_left <= to_above and to_left <= to_corner:
                    nearest = left
                elif to_above <= to_corner:
                    nearest = above
                else:
                    nearest = corner
                line[index] = (line[index] + nearest) & 255
        elif kind != 0:
            raise InputError(f"{path} row {row} has filter type {kind}")
        rows.append(line)
        previous = line
    return rows


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = None
    stream = []
    for kind, body in chunks(data, path):
        if header is None and kind != b"IHDR":
            raise InputError(f"{path} does not begin with IHDR")
        if kind == b"IHDR":
            if header is not None or len(body) != 13:
                raise InputError(f"{path} has a bad IHDR")
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            stream.append(body)
        elif kind[:1].isupper() and kind not in (b"PLTE", b"IEND"):
            raise InputError(f"{path} has an unknown critical chunk {kind!r}")

    width, height, depth, colour, compression, method, interlace = header
    if depth != 8 or colour not in CHANNELS:
        raise InputError(f"{path} is {depth}-bit colour type {colour}, not 8-bit RGB or RGBA")
    if compression != 0 or method != 0 or interlace != 0:
        raise InputError(f"{path} is interlaced or of an unknown method")
    if not width or not height or not stream:
        raise InputError(f"{path} holds no image")
    channels = CHANNELS[colour]
    rows = unfilter(zlib.decompress(b"".join(stream)), width, height, channels, path)
    return Picture(width, height, channels, rows)


def write_png(path, picture):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    colour = {channels: colour for colour, channels in CHANNELS.items()}[picture.channels]
    header = struct.pack(">IIBBBBB", picture.width, picture.height, 8, colour, 0, 0, 0)
    raw = b"".join(b"\x00" + bytes(line) for line in picture.rows)
    with open(path, "wb") as handle:
        handle.write(SIGNATURE + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# DEF and LEF
# ------------------------------------------------------------------------------
def number(word, path, line):
    try:
        return int(word)
    except ValueError:
        raise InputError(f"{path}:{line}: {word!r} is no integer") from None


def component(words, path, line):
    """Name, master and lower-left place of one statement, or None if unplaced."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise InputError(f"{path}:{line}: component statement not understood")
    name, master = words[1].replace("\\", ""), words[2]
    for index, word in enumerate(words):
        if word in PLACED:
            place = words[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                raise InputError(f"{path}:{line}: place of {name} not understood")
            return name, master, (number(place[1], path, line), number(place[2], path, line), place[4])
    return name, master, None


def read_def(path):
    units = die = declared = None
    components = []
    inside = False
    statement = []
    with open(path) as handle:
        for line, text in enumerate(handle, 1):
            words = text.split()
            if not words or words[0].startswith("#"):
                continue

            # Components
            if inside:
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise InputError(f"{path}:{line}: component statement left open")
                    break
                statement += words
                if statement[-1] == ";":
                    components.append(component(statement, path, line))
                    statement = []
                continue

            # Header
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or words[4] != ";":
                    raise InputError(f"{path}:{line}: UNITS not understood")
                units = number(words[3], path, line)
            elif words[0] == "DIEAREA":
                points = re.fullmatch(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text.strip())
                if not points:
                    raise InputError(f"{path}:{line}: DIEAREA not understood")
                corners = [tuple(map(int, pair)) for pair in re.findall(r"(-?\d+)\s+(-?\d+)", points.group(1))]
                if len(corners) < 2:
                    raise InputError(f"{path}:{line}: DIEAREA has one point")
                xs, ys = zip(*corners)
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                if len(words) != 3 or words[2] != ";":
                    raise InputError(f"{path}:{line}: COMPONENTS not understood")
                declared = number(words[1], path, line)
                inside = True
        else:
            raise InputError(f"{path} has no complete COMPONENTS section")

    if not units or units <= 0:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    if die is None or die[2] <= die[0] or die[3] <= die[1]:
        raise InputError(f"{path} has no die area")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return units, tuple(corner / units for corner in die), components


def groups(components, units, macros, pattern):
    """Bounding box in microns and cell count of each group."""
    boxes = {}
    for name, master, place in components:
        match = pattern.search(name)
        if not match:
            continue
        if place is None:
            raise InputError(f"{name} is not placed")
        macro = macros.get(master)
        if macro is None or macro.width <= 0 or macro.height <= 0:
            raise InputError(f"{master} of {name} has no SIZE in the LEF files")
        x, y, orient = place[0] / units, place[1] / units, place[2]
        width, height = (macro.height, macro.width) if orient in TURNED else (macro.width, macro.height)
        group = match.group(1)
        if group not in boxes:
            boxes[group] = [x, y, x + width, y + height, 0]
        box = boxes[group]
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
        box[4] += 1
    return boxes


# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------
def draw(picture, die, box):
    """Outline of one box in microns, drawn inside its padded edge."""
    scale_x = picture.width / (die[2] - die[0])
    scale_y = picture.height / (die[3] - die[1])
    left = max(0, math.floor((box[0] - die[0]) * scale_x))
    right = min(picture.width - 1, math.ceil((box[2] - die[0]) * scale_x) - 1)
    top = max(0, math.floor((die[3] - box[3]) * scale_y))
    bottom = min(picture.height - 1, math.ceil((die[3] - box[1]) * scale_y) - 1)
    if left > right or top > bottom:
        return None

    for step in range(LINE):
        for column in range(left, right + 1):
            picture.paint(column, min(top + step, bottom), MAGENTA)
            picture.paint(column, max(bottom - step, top), MAGENTA)
        for row in range(top, bottom + 1):
            picture.paint(min(left + step, right), row, MAGENTA)
            picture.paint(max(right - step, left), row, MAGENTA)
    return left, top, right, bottom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True, help="picture of the die area alone")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", default=PATTERN, help="instance names, group as first capture")
    parser.add_argument("--pad", type=float, default=PAD, help="margin around each group in um")
    args = parser.parse_args()

    try:
        pattern = re.compile(args.pattern)
        if pattern.groups < 1:
            raise InputError(f"pattern {args.pattern} has no group to capture")
        picture = read_png(args.png)
        units, die, components = read_def(args.def_file)
        macros = lefdef.read_lef(args.lef)
        boxes = groups(components, units, macros, pattern)
    except re.error as error:
        sys.exit(f"mark_picture: pattern not understood ({error})")
    except (InputError, OSError, ValueError, IndexError, zlib.error, struct.error) as error:
        sys.exit(f"mark_picture: {error}")

    if not boxes:
        sys.exit(f"mark_picture: no instance of {args.def_file} matches {args.pattern}")

    # The picture must show the die and nothing around it
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    picture_ratio = picture.width / picture.height
    if abs(picture_ratio / die_ratio - 1) > TOLERANCE:
        sys.exit(f"mark_picture: picture {picture.width} x {picture.height} has aspect {picture_ratio:.3f}, "
                 f"die {die_ratio:.3f}")

    print(f"{'Group':<16} {'Cells':>5}  {'Box (um)':<32} {'Pixels'}")
    for group, (x0, y0, x1, y1, count) in sorted(boxes.items()):
        padded = (x0 - args.pad, y0 - args.pad, x1 + args.pad, y1 + args.pad)
        pixels = draw(picture, die, padded)
        if pixels is None:
            sys.exit(f"mark_picture: group {group} lies off the die")
        area = f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}"
        print(f"{group:<16} {count:>5}  {area:<32} {' '.join(map(str, pixels))}")
    write_png(args.out, picture)
    print(f"marked {len(boxes)} groups of {sum(box[4] for box in boxes.values())} cells on {args.out}")


if __name__ == "__main__":
    main()
