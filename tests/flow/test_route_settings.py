import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "flow" / "route_settings.py"
SETTINGS = ["router2/histCongWeight=2.0", "router2/bbMargin/x=6"]


def run(*args):
    return subprocess.run([sys.executable, str(TOOL), *map(str, args)], capture_output=True, text=True)


def placed(path, router="router2", extra=None):
    settings = {"router": router, "seed": "1"}
    settings.update(extra or {})
    path.write_text(json.dumps({"modules": {"top": {"settings": settings, "cells": {}}}}))
    return path


def test_settings_written(tmp_path):
    design = placed(tmp_path / "placed.json")
    result = run(design, *SETTINGS)
    assert result.returncode == 0, result.stderr
    settings = json.loads(design.read_text())["modules"]["top"]["settings"]
    assert settings["router2/histCongWeight"] == "2.0"
    assert settings["router2/bbMargin/x"] == "6"
    assert settings["seed"] == "1"


def test_check_passes_on_written_values(tmp_path):
    design = placed(tmp_path / "routed.json",
                    extra={"router2/histCongWeight": "2.000000", "router2/bbMargin/x": "6"})
    result = run("--check", design, *SETTINGS)
    assert result.returncode == 0, result.stderr


def test_check_fails_on_default_router_settings(tmp_path):
    design = placed(tmp_path / "routed.json",
                    extra={"router2/histCongWeight": "1.000000", "router2/bbMargin/x": "3"})
    result = run("--check", design, *SETTINGS)
    assert result.returncode != 0
    assert "histCongWeight=1.000000" in result.stderr


def test_check_fails_on_default_congestion_growth(tmp_path):
    wanted = SETTINGS + ["router2/currCongWeightMult=1.3"]
    design = placed(tmp_path / "routed.json",
                    extra={"router2/histCongWeight": "2.000000", "router2/bbMargin/x": "6",
                           "router2/currCongWeightMult": "2.000000"})
    result = run("--check", design, *wanted)
    assert result.returncode != 0
    assert "currCongWeightMult=2.000000" in result.stderr


def test_check_fails_when_setting_missing(tmp_path):
    design = placed(tmp_path / "routed.json")
    result = run("--check", design, *SETTINGS)
    assert result.returncode != 0


@pytest.mark.parametrize("bad", ["placer/x=1", "router2/histCongWeight", "router2/histCongWeight=two"])
def test_bad_setting_refused(tmp_path, bad):
    design = placed(tmp_path / "placed.json")
    before = design.read_text()
    result = run(design, bad)
    assert result.returncode != 0
    assert design.read_text() == before


def test_other_router_refused(tmp_path):
    design = placed(tmp_path / "placed.json", router="router1")
    result = run(design, *SETTINGS)
    assert result.returncode != 0
