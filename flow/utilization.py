#!/usr/bin/env python3
"""Logic use of a routed nextpnr-ecp5 design by region of the floorplan and by unit."""
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

from placement_png import COLUMNS, ROWS, cell_units, load_cells, read_boxes, tile_of

TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"
SLICE_CELLS = ("TRELLIS_COMB", "TRELLIS_FF")

# every logic tile holds four slices of two LUTs and two flip-flops
CELLS_PER_TILE = 8

# quarters of the device, split at the middle column and row
QUARTERS = {
    "upper left": (0, 0, COLUMNS // 2 - 1, ROWS // 2 - 1),
    "upper right": (COLUMNS // 2, 0, COLUMNS - 1, ROWS // 2 - 1),
    "lower left": (0, ROWS // 2, COLUMNS // 2 - 1, ROWS - 1),
    "lower right": (COLUMNS // 2, ROWS // 2, COLUMNS - 1, ROWS - 1),
}


def logic_tiles(path):
    grid = json.loads(Path(path).read_text())
    tiles = set()
    for name, tile in grid.items():
        if tile.get("type") == "PLC2":
            match = re.match(r"R(\d+)C(\d+):", name)
            if not match:
                raise ValueError(f"logic tile {name} has no row and column")
            tiles.add((int(match.group(2)), int(match.group(1))))
    if not tiles:
        raise ValueError(f"no logic tile in {path}")
    return tiles


def inside(tile, box):
    x0, y0, x1, y1 = box
    return x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--floorplan", default=str(Path(__file__).with_name("floorplan.py")),
                        help="pre-place script whose boxes are the regions")
    parser.add_argument("--tilegrid", default=TILEGRID, help="Trellis tile grid of the device")
    args = parser.parse_args()

    try:
        cells = load_cells(args.routed)
        boxes = read_boxes(args.floorplan)
        tiles = logic_tiles(args.tilegrid)
    except (OSError, ValueError, SyntaxError) as error:
        sys.exit(f"utilization: {error}")

    # every logic cell must sit on a logic tile of the grid
    placed = {}
    for name, cell in cells.items():
        if cell.get("type") not in SLICE_CELLS:
            continue
        tile = tile_of(cell)
        if tile is None:
            sys.exit(f"utilization: {name} has no placement, is {args.routed} placed?")
        if tile not in tiles:
            sys.exit(f"utilization: {name} sits on X{tile[0]}/Y{tile[1]}, which is no logic tile of the grid")
        placed[name] = (cell["type"], tile)
    if not placed:
        sys.exit(f"utilization: no logic cell in {args.routed}")
    units = cell_units(cells)

    regions = {"device": ((0, 0, COLUMNS - 1, ROWS - 1), ())}
    regions.update({name: (box, ()) for name, box in QUARTERS.items()})
    regions.update({f"box {name}": (box, prefixes) for name, (box, prefixes) in boxes.items()})

    print("| Region | Columns | Rows | Logic sites | LUT cells | Flip-flops | Own cells | Own cells outside |")
    print("|---|---|---|---|---|---|---|---|")
    for region, (box, prefixes) in regions.items():
        sites = CELLS_PER_TILE * sum(1 for tile in tiles if inside(tile, box))
        if sites == 0:
            sys.exit(f"utilization: region {region} holds no logic tile of the grid")
        used = Counter(kind for kind, tile in placed.values() if inside(tile, box))
        own = [name for name in placed if prefixes and name.startswith(tuple(prefixes))]
        own_inside = sum(1 for name in own if inside(placed[name][1], box))
        share = f"{own_inside:,} ({100 * own_inside / max(1, sum(used.values())):.0f}%)" if prefixes else ""
        outside = str(len(own) - own_inside) if prefixes else ""
        print(f"| {region} | {box[0]} to {box[2]} | {box[1]} to {box[3]} | {sites:,} "
              f"| {used['TRELLIS_COMB']:,} ({100 * used['TRELLIS_COMB'] / sites:.0f}%) "
              f"| {used['TRELLIS_FF']:,} ({100 * used['TRELLIS_FF'] / sites:.0f}%) | {share} | {outside} |")

    # where each unit settled, and the rows of its fixed block RAMs and multipliers
    print()
    print("| Unit | LUT cells | Flip-flops | Columns (5% to 95%) | Rows (5% to 95%) | DP16KD rows | MULT18X18D rows |")
    print("|---|---|---|---|---|---|---|")
    for unit in sorted(set(units.values())):
        mine = [placed[name] for name in placed if units[name] == unit]
        if not mine:
            continue
        kinds = Counter(kind for kind, _ in mine)
        columns = [tile[0] for _, tile in mine]
        rows = [tile[1] for _, tile in mine]
        fixed = {kind: sorted({tile_of(cell)[1] for name, cell in cells.items()
                               if units[name] == unit and cell.get("type") == kind and tile_of(cell)})
                 for kind in ("DP16KD", "MULT18X18D")}
        print(f"| {unit} | {kinds['TRELLIS_COMB']:,} | {kinds['TRELLIS_FF']:,} "
              f"| {percentile(columns, 0.05)} to {percentile(columns, 0.95)} "
              f"| {percentile(rows, 0.05)} to {percentile(rows, 0.95)} "
              f"| {', '.join(map(str, fixed['DP16KD']))} | {', '.join(map(str, fixed['MULT18X18D']))} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
