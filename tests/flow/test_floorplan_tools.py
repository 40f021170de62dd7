import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FLOW = ROOT / "flow"
sys.path.insert(0, str(FLOW))

import placement_png  # noqa: E402


def run(script, *args):
    return subprocess.run([sys.executable, str(FLOW / script), *map(str, args)],
                          capture_output=True, text=True, timeout=60)


def cell(kind, bel=None, **connections):
    body = {"type": kind, "attributes": {}, "connections": connections}
    if bel:
        body["attributes"]["NEXTPNR_BEL"] = bel
    return body


def design(tmp_path, cells):
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"pucch_top": {"cells": cells}}}))
    return path


def tilegrid(tmp_path, tiles, others=()):
    grid = {f"R{y}C{x}:PLC2": {"type": "PLC2"} for x, y in tiles}
    grid.update({f"R{y}C{x}:CIB_EBR": {"type": "CIB_EBR"} for x, y in others})
    path = tmp_path / "tilegrid.json"
    path.write_text(json.dumps(grid))
    return path


def floorplan(tmp_path, boxes=True):
    path = tmp_path / "floorplan.py"
    text = "plan = []\n"
    if boxes:
        text += 'boxes = {\n    "sequencer": ((2, 2, 3, 3), ("sequencer.",)),\n}\n'
    path.write_text(text)
    return path


# reference pairs of Sharma, Wu and Dalal (2005), table 1
@pytest.mark.parametrize("first, second, expected", [
    ((50, 2.6772, -79.7751), (50, 0, -82.7485), 2.0425),
    ((50, 0, 0), (50, -1, 2), 2.3669),
    ((50, 2.5, 0), (73, 25, -18), 27.1492),
    ((60.2574, -34.0099, 36.2677), (60.4626, -34.1751, 39.4387), 1.2644),
])
def test_colour_difference_matches_reference(first, second, expected):
    assert placement_png.ciede2000(first, second) == pytest.approx(expected, abs=1e-4)


def test_unit_palette_is_distinct():
    palette = {**placement_png.UNIT_COLOURS,
               **{f"spare{index}": colour for index, colour in enumerate(placement_png.SPARE_COLOURS)}}
    assert placement_png.check_palette(palette) >= placement_png.MINIMUM_DIFFERENCE


def test_palette_check_fails_on_close_colours():
    # the hashed colours that capture and detector had before
    with pytest.raises(ValueError, match="capture and detector"):
        placement_png.check_palette({"capture": (150, 94, 134), "detector": (146, 83, 107)})


def test_palette_check_fails_on_colour_near_background():
    with pytest.raises(ValueError, match="background"):
        placement_png.check_palette({"sequencer": (30, 30, 30)})


def test_carry_cells_take_the_unit_of_their_nets():
    cells = {
        "sequencer.count": cell("TRELLIS_FF", Q=[10]),
        "$nextpnr_CCU2C_1$CCU2_COMB0": cell("TRELLIS_COMB", A0=[10], FCO=[11]),
        "$nextpnr_CCU2C_1$CCU2_COMB1": cell("TRELLIS_COMB", FCI=[11]),
        "$nextpnr_CCU2C_2$CCU2_COMB0": cell("TRELLIS_COMB", A0=[20]),
        "data_pin[3].drive": cell("TRELLIS_FF"),
        "partial_data_LUT4": cell("TRELLIS_COMB"),
    }
    units = placement_png.cell_units(cells)
    assert units["$nextpnr_CCU2C_1$CCU2_COMB0"] == "sequencer"
    assert units["$nextpnr_CCU2C_1$CCU2_COMB1"] == "sequencer"
    assert units["$nextpnr_CCU2C_2$CCU2_COMB0"] == "(top)"
    assert units["data_pin[3].drive"] == "sdram_pins"
    assert units["partial_data_LUT4"] == "(top)"


def test_picture_is_drawn_with_boxes(tmp_path):
    routed = design(tmp_path, {
        "sequencer.a": cell("TRELLIS_COMB", "X2/Y2/SLICEA.K0"),
        "chain[0].engine.b": cell("TRELLIS_FF", "X5/Y5/SLICEA.FF0"),
    })
    result = run("placement_png.py", routed, tmp_path / "out.png", "--by", "unit", "--legend",
                 "--floorplan", floorplan(tmp_path))
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "out.png").read_bytes().startswith(b"\x89PNG")
    assert "#dcd300  sequencer" in result.stdout


def test_picture_fails_without_placement(tmp_path):
    result = run("placement_png.py", design(tmp_path, {"sequencer.a": cell("TRELLIS_COMB")}),
                 tmp_path / "out.png", "--by", "unit")
    assert result.returncode != 0
    assert "no placed cell" in result.stderr


def test_utilization_by_region(tmp_path):
    routed = design(tmp_path, {
        "sequencer.a": cell("TRELLIS_COMB", "X2/Y2/SLICEA.K0"),
        "sequencer.b": cell("TRELLIS_FF", "X3/Y3/SLICEA.FF0"),
        "sequencer.c": cell("TRELLIS_COMB", "X5/Y5/SLICEA.K0"),
        "chain[0].engine.d": cell("TRELLIS_COMB", "X3/Y2/SLICEA.K1"),
        "sequencer.memory": cell("DP16KD", "X4/Y22/EBR0"),
    })
    result = run("utilization.py", routed, "--floorplan", floorplan(tmp_path),
                 "--tilegrid", tilegrid(tmp_path, [(2, 2), (3, 2), (2, 3), (3, 3), (5, 5),
                                                   (70, 2), (2, 60), (70, 60)]))
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    device = next(line for line in lines if line.startswith("| device "))
    assert "| 64 | 3 (5%) | 1 (2%) |" in device
    quarter = next(line for line in lines if line.startswith("| upper left "))
    assert "| 40 | 3 (8%) | 1 (2%) |" in quarter
    box = next(line for line in lines if line.startswith("| box sequencer "))
    # four tiles of eight sites, three logic cells, two of them the sequencer's own, one outside
    assert "| 32 | 2 (6%) | 1 (3%) | 2 (67%) | 1 |" in box
    unit = next(line for line in lines if line.startswith("| sequencer "))
    assert unit.endswith("| 22 |  |")


EVERY_QUARTER = [(2, 2), (70, 2), (2, 60), (70, 60)]


def test_utilization_fails_on_cell_off_the_logic_tiles(tmp_path):
    routed = design(tmp_path, {"sequencer.a": cell("TRELLIS_COMB", "X7/Y7/SLICEA.K0")})
    result = run("utilization.py", routed, "--floorplan", floorplan(tmp_path),
                 "--tilegrid", tilegrid(tmp_path, EVERY_QUARTER, others=[(7, 7)]))
    assert result.returncode != 0
    assert "no logic tile" in result.stderr


def test_utilization_fails_on_unplaced_design(tmp_path):
    routed = design(tmp_path, {"sequencer.a": cell("TRELLIS_COMB")})
    result = run("utilization.py", routed, "--floorplan", floorplan(tmp_path),
                 "--tilegrid", tilegrid(tmp_path, EVERY_QUARTER))
    assert result.returncode != 0
    assert "no placement" in result.stderr


def test_utilization_fails_without_boxes(tmp_path):
    routed = design(tmp_path, {"sequencer.a": cell("TRELLIS_COMB", "X2/Y2/SLICEA.K0")})
    result = run("utilization.py", routed, "--floorplan", floorplan(tmp_path, boxes=False),
                 "--tilegrid", tilegrid(tmp_path, EVERY_QUARTER))
    assert result.returncode != 0
    assert "no boxes" in result.stderr


def test_utilization_fails_on_region_without_logic(tmp_path):
    routed = design(tmp_path, {"sequencer.a": cell("TRELLIS_COMB", "X2/Y2/SLICEA.K0")})
    result = run("utilization.py", routed, "--floorplan", floorplan(tmp_path),
                 "--tilegrid", tilegrid(tmp_path, [(2, 2)]))
    assert result.returncode != 0
    assert "holds no logic tile" in result.stderr
