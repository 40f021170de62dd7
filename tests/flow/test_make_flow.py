import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]


def make_dry_run(*arguments, makefile=None):
    # the commands make would run, without running them
    if shutil.which("make") is None:
        pytest.fail("make is not on the path")
    command = ["make", "--no-print-directory", "-n", "-B"]
    if makefile is not None:
        command += ["-f", str(makefile)]
    result = subprocess.run(command + list(arguments), cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout


def pnr_command(text):
    lines = [line for line in text.replace("\\\n", " ").splitlines() if "flow/pnr.sh" in line]
    assert len(lines) == 1, text
    # from the script on, with the run's own folder made neutral
    command = lines[0][lines[0].index("bash flow/pnr.sh"):]
    return " ".join(re.sub(r"pnr-(enforce|record)-", "pnr-MODE-", command).split())


def report_command(text):
    lines = [line for line in text.replace("\\\n", " ").splitlines() if "flow/report.py" in line]
    assert len(lines) == 1, text
    return lines[0]


def check_release_route_is_the_recorded_one(makefile=None):
    enforce = make_dry_run("pnr-netlist", "TIMING=enforce", "SEED=3", makefile=makefile)
    record = make_dry_run("pnr-netlist", "TIMING=record", "SEED=3", makefile=makefile)
    # nextpnr-ecp5 routes differently when only timing/allowFail differs, so
    # the release run must call place and route exactly as the recorded run
    assert pnr_command(enforce) == pnr_command(record)
    assert "--seed 3" in pnr_command(enforce)
    # and the release run alone fails on unmet timing
    assert "--timing-recorded" in report_command(record)
    assert "--timing-recorded" not in report_command(enforce)


def test_release_route_is_the_recorded_one():
    check_release_route_is_the_recorded_one()


def test_flash_images_are_routed_as_recorded_and_checked():
    text = make_dry_run("flash-pnr-1", "UPGRADE_SEED=5")
    assert "--allow-timing-fail" in pnr_command(text)
    assert "--seed 5" in pnr_command(text)
    report = report_command(text)
    assert "--timing-recorded" not in report
    for clock in ("dp_clk=75", "mem_clk=100", "eth_clk=125", "chain[3].receiver.link_clk=125"):
        assert f"--clock {clock}" in report


def test_route_check_fails_when_release_flags_differ(tmp_path):
    # a Makefile whose release run leaves out --timing-allow-fail, as the flow
    # once did, must fail the check above
    text = (ROOT / "Makefile").read_text()
    changed = text.replace("--seed $(SEED) --allow-timing-fail \\",
                           "--seed $(SEED) $(if $(filter record,$(TIMING)),--allow-timing-fail,) \\")
    assert changed != text, "the pnr-netlist recipe no longer has the line this test changes"
    makefile = tmp_path / "Makefile"
    makefile.write_text(changed)
    with pytest.raises(AssertionError):
        check_release_route_is_the_recorded_one(makefile)
