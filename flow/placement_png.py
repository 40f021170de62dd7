#!/usr/bin/env python3
import argparse
import ast
import json
import math
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

# LFE5U-85F tile grid
COLUMNS = 127
ROWS = 96

BACKGROUND = (24, 24, 24)
TYPE_COLOURS = {
    "MULT18X18D": (230, 60, 60),
    "ALU54B": (230, 60, 60),
    "DP16KD": (245, 160, 40),
    "EHXPLLL": (220, 80, 220),
    "TRELLIS_FF": (70, 130, 230),
    "TRELLIS_COMB": (120, 190, 240),
    "TRELLIS_RAMW": (120, 220, 160),
    "IOLOGIC": (150, 150, 150),
    "SIOLOGIC": (150, 150, 150),
    "TRELLIS_IO": (200, 200, 200),
}
OTHER = (90, 200, 90)
PRIORITY = list(TYPE_COLOURS)
TEXT = (230, 230, 230)

# Unit colours are taken from Kelly's colours of maximum contrast, and the
# spares for units not listed were found by a search over the RGB cube. Every
# pair differs by at least MINIMUM_DIFFERENCE in CIEDE2000, also against the
# background and the white of the text and box outlines.
UNIT_COLOURS = {
    "chain[0]": (0xA1, 0xCA, 0xF1),
    "chain[1]": (0xF3, 0x84, 0x00),
    "chain[2]": (0x00, 0x88, 0x56),
    "chain[3]": (0x87, 0x56, 0x92),
    "sequencer": (0xDC, 0xD3, 0x00),
    "detector": (0x00, 0xB7, 0xC7),
    "host_port": (0x00, 0x67, 0xA5),
    "capture": (0xD8, 0x1B, 0x60),
    "register_file": (0xF9, 0x93, 0x79),
    "flash": (0x88, 0x2D, 0x17),
    "management": (0xC2, 0xB2, 0x80),
    "clock_reset": (0xE2, 0x58, 0x22),
    "sdram_pins": (0x65, 0x45, 0x22),
    "(top)": (0x84, 0x84, 0x82),
}
SPARE_COLOURS = [(0x00, 0xFF, 0x88), (0xFF, 0x88, 0xFF)]
MINIMUM_DIFFERENCE = 15.0

# 3 x 5 glyphs for the legend, one string of three bits per row
GLYPHS = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111", "0": "111101101101111", "1": "010110010010111",
    "2": "110001010100111", "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100111101111", "7": "111001010010010", "8": "111101111101111", "9": "111101111001110",
    "[": "110100100100110", "]": "011001001001011", "(": "010100100100010", ")": "010001001001010",
    "_": "000000000000111", ".": "000000000000010", "$": "011110010011110", "-": "000000111000000",
    " ": "000000000000000",
}


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def lab(rgb):
    # sRGB to CIELAB under D65
    def linear(channel):
        channel /= 255.0
        return channel / 12.92 if channel <= 0.04045 else ((channel + 0.055) / 1.055) ** 2.4

    red, green, blue = (linear(channel) for channel in rgb)
    x = (0.4124564 * red + 0.3575761 * green + 0.1804375 * blue) / 0.95047
    y = 0.2126729 * red + 0.7151522 * green + 0.0721750 * blue
    z = (0.0193339 * red + 0.1191920 * green + 0.9503041 * blue) / 1.08883

    def f(t):
        return t ** (1 / 3) if t > (6 / 29) ** 3 else t / (3 * (6 / 29) ** 2) + 4 / 29

    return 116 * f(y) - 16, 500 * (f(x) - f(y)), 200 * (f(y) - f(z))


def ciede2000(first, second):
    # colour difference of two CIELAB colours (Sharma, Wu and Dalal, 2005)
    l1, a1, b1 = first
    l2, a2, b2 = second
    mean_chroma = (math.hypot(a1, b1) + math.hypot(a2, b2)) / 2
    g = 0.5 * (1 - math.sqrt(mean_chroma ** 7 / (mean_chroma ** 7 + 25 ** 7)))
    a1, a2 = (1 + g) * a1, (1 + g) * a2
    c1, c2 = math.hypot(a1, b1), math.hypot(a2, b2)
    h1 = math.degrees(math.atan2(b1, a1)) % 360 if c1 else 0.0
    h2 = math.degrees(math.atan2(b2, a2)) % 360 if c2 else 0.0

    if c1 * c2 == 0:
        dh = 0.0
    elif abs(h2 - h1) <= 180:
        dh = h2 - h1
    else:
        dh = h2 - h1 - 360 if h2 > h1 else h2 - h1 + 360
    dl, dc = l2 - l1, c2 - c1
    dh_big = 2 * math.sqrt(c1 * c2) * math.sin(math.radians(dh / 2))

    mean_l, mean_c = (l1 + l2) / 2, (c1 + c2) / 2
    if c1 * c2 == 0:
        mean_h = h1 + h2
    elif abs(h1 - h2) <= 180:
        mean_h = (h1 + h2) / 2
    else:
        mean_h = (h1 + h2 + 360) / 2 if h1 + h2 < 360 else (h1 + h2 - 360) / 2
    t = (1 - 0.17 * math.cos(math.radians(mean_h - 30)) + 0.24 * math.cos(math.radians(2 * mean_h))
         + 0.32 * math.cos(math.radians(3 * mean_h + 6)) - 0.20 * math.cos(math.radians(4 * mean_h - 63)))
    rotation = 30 * math.exp(-(((mean_h - 275) / 25) ** 2))
    rc = 2 * math.sqrt(mean_c ** 7 / (mean_c ** 7 + 25 ** 7))
    sl = 1 + 0.015 * (mean_l - 50) ** 2 / math.sqrt(20 + (mean_l - 50) ** 2)
    sc = 1 + 0.045 * mean_c
    sh = 1 + 0.015 * mean_c * t
    rt = -math.sin(math.radians(2 * rotation)) * rc
    return math.sqrt((dl / sl) ** 2 + (dc / sc) ** 2 + (dh_big / sh) ** 2 + rt * (dc / sc) * (dh_big / sh))


def closest_pair(colours):
    # the two entries of {name: rgb} that are hardest to tell apart, with their difference
    names = sorted(colours)
    worst = None
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            difference = ciede2000(lab(colours[first]), lab(colours[second]))
            if worst is None or difference < worst[0]:
                worst = (difference, first, second)
    return worst


def check_palette(colours):
    # fail on two colours, or a colour and the background or text, too close to tell apart
    named = dict(colours)
    named["background"] = BACKGROUND
    named["text"] = TEXT
    difference, first, second = closest_pair(named)
    if difference < MINIMUM_DIFFERENCE:
        raise ValueError(f"colours of {first} and {second} differ by {difference:.1f} (CIEDE2000), "
                         f"below {MINIMUM_DIFFERENCE}")
    return difference


def unit_of(name):
    # the unit a named cell belongs to, or None for a cell that nextpnr named itself
    if name.startswith("$"):
        return None
    top = name.split(".", 1)[0]
    if re.fullmatch(r"(data_pin|control_ddr)\[\d+\]", top) or top == "sdram_clock":
        return "sdram_pins"
    if "." not in name:
        return "(top)"
    return top


def cell_units(cells):
    """Unit of every cell. nextpnr names the halves of a carry cell itself, so
    those take the unit most common among the named cells on their nets,
    following carry chains through other such cells."""
    units = {name: unit_of(name) for name in cells}
    members = {}
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    members.setdefault(bit, []).append(name)
    # constant and other wide nets say nothing about a cell's unit
    local = {bit: names for bit, names in members.items() if len(names) <= 64}
    neighbours = {}
    for names in local.values():
        for name in names:
            neighbours.setdefault(name, set()).update(names)

    seen = set()
    for start in cells:
        if units[start] is not None or start in seen:
            continue
        group, votes, queue = [], Counter(), [start]
        seen.add(start)
        while queue:
            name = queue.pop()
            group.append(name)
            for other in neighbours.get(name, ()):
                if units[other] is not None:
                    votes[units[other]] += 1
                elif other not in seen:
                    seen.add(other)
                    queue.append(other)
        unit = votes.most_common(1)[0][0] if votes else "(top)"
        for name in group:
            units[name] = unit
    return units


def assign_colours(keys):
    colours, spare = {}, list(SPARE_COLOURS)
    for key in sorted(keys):
        if key in UNIT_COLOURS:
            colours[key] = UNIT_COLOURS[key]
        elif spare:
            colours[key] = spare.pop(0)
        else:
            raise ValueError(f"no colour left for unit {key}, give it one in UNIT_COLOURS")
    check_palette(colours)
    return colours


def read_boxes(path):
    # the boxes dictionary of the pre-place script, read without running it
    for node in ast.walk(ast.parse(Path(path).read_text())):
        if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == "boxes" for target in node.targets):
            return ast.literal_eval(node.value)
    raise ValueError(f"no boxes dictionary in {path}")


def load_cells(path):
    design = json.loads(Path(path).read_text())
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise ValueError(f"expected one module in {path}, found {len(modules)}")
    return next(iter(modules.values())).get("cells", {})


def tile_of(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def draw_text(pixels, top, left, text):
    # glyphs of 3 x 5 dots, two pixels a dot
    for position, character in enumerate(text.upper()):
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for bit, value in enumerate(glyph):
            if value != "1":
                continue
            row = top - 1 + 2 * (bit // 3)
            column = left + 8 * position + 2 * (bit % 3)
            for dy in range(2):
                for dx in range(2):
                    pixels[row + dy][column + dx] = TEXT


def outline(pixels, left, top, right, bottom):
    for column in range(left, right + 1):
        pixels[top][column] = TEXT
        pixels[bottom][column] = TEXT
    for row in range(top, bottom + 1):
        pixels[row][left] = TEXT
        pixels[row][right] = TEXT


def main():
    parser = argparse.ArgumentParser(description="Draw cell placement from a routed nextpnr-ecp5 JSON.")
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--by", choices=["type", "unit"], default="type",
                        help="colour by cell type or by unit")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--legend", action="store_true", help="draw the colour of each key beside the device")
    parser.add_argument("--floorplan", help="pre-place script whose boxes are drawn as white outlines")
    args = parser.parse_args()

    try:
        cells = load_cells(args.routed)
        boxes = read_boxes(args.floorplan) if args.floorplan else {}
    except (OSError, ValueError, SyntaxError) as error:
        sys.exit(f"placement_png: {error}")
    units = cell_units(cells) if args.by == "unit" else {}

    tiles = {}
    placed = 0
    for name, cell in cells.items():
        tile = tile_of(cell)
        if tile is None:
            continue
        placed += 1
        key = units[name] if args.by == "unit" else cell["type"]
        tiles.setdefault(tile, Counter())[key] += 1
    if placed == 0:
        sys.exit(f"placement_png: no placed cell in {args.routed}")

    # a tile takes the colour of its largest unit, or of its highest cell type
    if args.by == "unit":
        chosen = {tile: counts.most_common(1)[0][0] for tile, counts in tiles.items()}
        try:
            legend = assign_colours(set(chosen.values()))
        except ValueError as error:
            sys.exit(f"placement_png: {error}")
    else:
        chosen = {tile: min(counts, key=lambda kind: PRIORITY.index(kind) if kind in PRIORITY else len(PRIORITY))
                  for tile, counts in tiles.items()}
        legend = {key: TYPE_COLOURS.get(key, OTHER) for key in set(chosen.values())}

    device_width = COLUMNS * args.scale
    keys = sorted(legend)
    labels = keys + (["boxes"] if boxes else [])
    panel = 16 + 8 * max(len(label) for label in labels) + 8 if args.legend else 0
    width, height = device_width + panel, max(ROWS * args.scale, 8 + 14 * len(labels))
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), key in chosen.items():
        for row in range(y * args.scale, min((y + 1) * args.scale, height)):
            for column in range(x * args.scale, min((x + 1) * args.scale, width)):
                pixels[row][column] = legend[key]

    for (x0, y0, x1, y1), _ in boxes.values():
        outline(pixels, x0 * args.scale, y0 * args.scale,
                min((x1 + 1) * args.scale, device_width) - 1, min((y1 + 1) * args.scale, height) - 1)

    if args.legend:
        left = device_width + 6
        for index, label in enumerate(labels):
            top = 6 + 14 * index
            if label in legend:
                for row in range(top, top + 7):
                    for column in range(left, left + 7):
                        pixels[row][column] = legend[label]
            else:
                outline(pixels, left, top, left + 6, top + 6)
            draw_text(pixels, top, left + 12, label)
    write_png(args.png, width, height, pixels)

    print(f"{placed} placed cells on {len(tiles)} tiles, written to {args.png}")
    for key in keys:
        colour = legend[key]
        print(f"  #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {key}")
    if args.by == "unit":
        difference, first, second = closest_pair({**legend, "background": BACKGROUND, "text": TEXT})
        print(f"closest colours: {first} and {second}, CIEDE2000 {difference:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
