#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import struct
import sys
import zlib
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


def unit_colour(name):
    digest = hashlib.sha256(name.encode()).digest()
    return tuple(80 + digest[i] % 176 for i in range(3))


def main():
    parser = argparse.ArgumentParser(description="Draw cell placement from a routed nextpnr-ecp5 JSON.")
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--by", choices=["type", "unit"], default="type",
                        help="colour by cell type or by top-level instance name")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--legend", action="store_true", help="draw the colour of each key beside the device")
    args = parser.parse_args()

    design = json.loads(Path(args.routed).read_text())
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"placement_png: expected one module in {args.routed}, found {len(modules)}")
    cells = next(iter(modules.values())).get("cells", {})

    tiles = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        x, y = int(match.group(1)), int(match.group(2))
        if args.by == "unit":
            unit = name.split(".", 1)[0] if "." in name else "(top)"
            tiles.setdefault((x, y), {}).setdefault(unit, 0)
            tiles[(x, y)][unit] += 1
        else:
            tiles.setdefault((x, y), {}).setdefault(cell["type"], 0)
            tiles[(x, y)][cell["type"]] += 1
    if placed == 0:
        sys.exit(f"placement_png: no placed cell in {args.routed}")

    legend = {}
    colours = {}
    for (x, y), counts in tiles.items():
        if args.by == "unit":
            key = max(counts, key=counts.get)
            colour = unit_colour(key)
        else:
            key = min(counts, key=lambda kind: PRIORITY.index(kind) if kind in PRIORITY else len(PRIORITY))
            colour = TYPE_COLOURS.get(key, OTHER)
        colours[(x, y)] = colour
        legend[key] = colour

    device_width = COLUMNS * args.scale
    keys = sorted(legend)
    panel = 0
    if args.legend:
        panel = 16 + 8 * max(len(key) for key in keys) + 8
    width, height = device_width + panel, max(ROWS * args.scale, 8 + 14 * len(keys))
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), colour in colours.items():
        for row in range(y * args.scale, min((y + 1) * args.scale, height)):
            for column in range(x * args.scale, min((x + 1) * args.scale, width)):
                pixels[row][column] = colour

    # legend: a swatch and the key in glyphs of 3 x 5 dots, two pixels a dot
    if args.legend:
        for index, key in enumerate(keys):
            top = 6 + 14 * index
            left = device_width + 6
            for row in range(top, top + 7):
                for column in range(left, left + 7):
                    pixels[row][column] = legend[key]
            for position, character in enumerate(key.upper()):
                glyph = GLYPHS.get(character, GLYPHS[" "])
                for bit, value in enumerate(glyph):
                    if value != "1":
                        continue
                    row = top - 1 + 2 * (bit // 3)
                    column = left + 12 + 8 * position + 2 * (bit % 3)
                    for dy in range(2):
                        for dx in range(2):
                            pixels[row + dy][column + dx] = TEXT
    write_png(args.png, width, height, pixels)

    print(f"{placed} placed cells on {len(tiles)} tiles, written to {args.png}")
    for key, colour in sorted(legend.items()):
        print(f"  #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
