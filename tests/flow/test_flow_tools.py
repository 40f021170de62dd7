import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STAGE = ROOT / "flow" / "stage.py"
REPORT = ROOT / "flow" / "report.py"


def stage(tmp_path, *extra, command=None):
    command = command or [sys.executable, "-c",
                          "import sys; open(sys.argv[2], 'w').write(open(sys.argv[1]).read().upper())",
                          str(tmp_path / "in.txt"), str(tmp_path / "out.txt")]
    return subprocess.run(
        [sys.executable, str(STAGE), "--stamp", str(tmp_path / "stamps" / "x.stamp"),
         "--in", str(tmp_path / "in.txt"), "--out", str(tmp_path / "out.txt"), *extra, "--", *command],
        capture_output=True, text=True, timeout=60)


def test_stage_runs_skips_and_reruns(tmp_path):
    (tmp_path / "in.txt").write_text("abc")
    first = stage(tmp_path)
    assert first.returncode == 0, first.stderr
    assert "running" in first.stdout
    assert (tmp_path / "out.txt").read_text() == "ABC"

    second = stage(tmp_path)
    assert "up to date, skipped" in second.stdout

    # a new date alone does not rerun, new content does
    (tmp_path / "in.txt").write_text("abc")
    assert "skipped" in stage(tmp_path).stdout
    (tmp_path / "in.txt").write_text("abd")
    assert "running" in stage(tmp_path).stdout
    assert (tmp_path / "out.txt").read_text() == "ABD"

    # a missing or edited output reruns
    (tmp_path / "out.txt").unlink()
    assert "running" in stage(tmp_path).stdout
    (tmp_path / "out.txt").write_text("edited")
    assert "running" in stage(tmp_path).stdout

    # so does a changed command line or environment variable
    assert "running" in stage(tmp_path, "--env", "STAGE_TEST_VALUE").stdout


def test_stage_shared_by_two_runs_runs_once(tmp_path):
    (tmp_path / "in.txt").write_text("abc")
    runs = tmp_path / "runs.txt"
    command = [sys.executable, "-c",
               "import sys, time; open(sys.argv[1], 'a').write('run\\n'); time.sleep(2); "
               "open(sys.argv[2], 'w').write('done')", str(runs), str(tmp_path / "out.txt")]
    arguments = [sys.executable, str(STAGE), "--stamp", str(tmp_path / "stamps" / "x.stamp"),
                 "--in", str(tmp_path / "in.txt"), "--out", str(tmp_path / "out.txt"), "--", *command]
    processes = [subprocess.Popen(arguments, stdout=subprocess.PIPE, text=True) for _ in range(2)]
    outputs = [process.communicate(timeout=60)[0] for process in processes]
    assert all(process.returncode == 0 for process in processes)
    assert runs.read_text() == "run\n", outputs
    assert sum("up to date, skipped" in output for output in outputs) == 1


def test_stage_failure_leaves_no_stamp(tmp_path):
    (tmp_path / "in.txt").write_text("abc")
    result = stage(tmp_path, command=[sys.executable, "-c", "raise SystemExit(3)"])
    assert result.returncode == 3
    assert not (tmp_path / "stamps" / "x.stamp").exists()


def test_stage_needs_its_output(tmp_path):
    (tmp_path / "in.txt").write_text("abc")
    result = stage(tmp_path, command=[sys.executable, "-c", "pass"])
    assert result.returncode == 1
    assert "did not write" in result.stderr


def test_stage_missing_input_fails(tmp_path):
    result = stage(tmp_path)
    assert result.returncode == 2
    assert "missing" in result.stderr


def test_stage_broken_tool_query_fails(tmp_path):
    (tmp_path / "in.txt").write_text("abc")
    result = stage(tmp_path, "--tool", "false")
    assert result.returncode == 2
    assert "version query" in result.stderr


UTILIZATION = {kind: {"used": 1, "available": 10} for kind in [
    "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "IOLOGIC",
    "SIOLOGIC", "CLKDIVF", "ECLKSYNCB", "DCCA"]}
GOOD_LOG = "Info: Max frequency for clock '$glbnet$dp_clk': 90.00 MHz (PASS at 75.00 MHz)\n" \
           "Info: Program finished normally.\n"


def run_report(tmp_path, report, log=GOOD_LOG, *extra):
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "nextpnr.log").write_text(log)
    return subprocess.run(
        [sys.executable, str(REPORT), "--report", str(tmp_path / "report.json"), "--log",
         str(tmp_path / "nextpnr.log"), *extra],
        capture_output=True, text=True, timeout=60)


def good_report(achieved=90.0):
    return {"fmax": {"$glbnet$dp_clk": {"achieved": achieved, "constraint": 75.0}}, "utilization": UTILIZATION}


def test_report_passes(tmp_path):
    result = run_report(tmp_path, good_report(), GOOD_LOG, "--clock", "dp_clk=75")
    assert result.returncode == 0, result.stdout
    assert "RESULT: PASS" in result.stdout
    assert "Hold (min delay) violations reported by nextpnr: 0" in result.stdout


def test_report_fails_on_slow_clock(tmp_path):
    result = run_report(tmp_path, good_report(70.0))
    assert result.returncode == 1
    assert "clock dp_clk reaches 70.00 MHz of 75.00 MHz" in result.stdout


def test_report_fails_on_missing_section(tmp_path):
    report = good_report()
    del report["utilization"]
    result = run_report(tmp_path, report)
    assert result.returncode == 1
    assert "no 'utilization' section" in result.stdout


def test_report_fails_on_missing_clock(tmp_path):
    result = run_report(tmp_path, good_report(), GOOD_LOG, "--clock", "eth_clk=125")
    assert result.returncode == 1
    assert "required clock eth_clk has no timing result" in result.stdout


def test_report_lists_clock_without_paths(tmp_path):
    log = "Info: Clock '$glbnet$eth_txc_clk' has no interior paths\n" + GOOD_LOG
    result = run_report(tmp_path, good_report(), log, "--clock", "eth_txc_clk=125")
    assert result.returncode == 0, result.stdout
    assert "eth_txc_clk                    no register-to-register path to time" in result.stdout
    other = run_report(tmp_path, good_report(), log, "--clock", "mem_clk=100")
    assert other.returncode == 1
    assert "required clock mem_clk has no timing result" in other.stdout


def test_report_fails_on_hold_violation(tmp_path):
    log = "Info: 2 Hold/min time violations (showing 10 worst paths):\n" + GOOD_LOG
    result = run_report(tmp_path, good_report(), log)
    assert result.returncode == 1
    assert "hold: 2 Hold/min time violations" in result.stdout


def test_report_fails_on_ignored_constraint(tmp_path):
    log = "Warning: net 'link_clk[3]' does not exist in design, ignoring clock constraint\n" + GOOD_LOG
    result = run_report(tmp_path, good_report(), log)
    assert result.returncode == 1
    waived = run_report(tmp_path, good_report(), log, "--waive", "link_clk[3]")
    assert waived.returncode == 0
    assert "waived  constraint ignored" in waived.stdout


def test_report_fails_on_unfinished_log(tmp_path):
    result = run_report(tmp_path, good_report(), "Info: Running Static placer...\n")
    assert result.returncode == 1
    assert "does not end normally" in result.stdout


def test_report_fails_on_missing_report(tmp_path):
    (tmp_path / "nextpnr.log").write_text(GOOD_LOG)
    result = subprocess.run([sys.executable, str(REPORT), "--report", str(tmp_path / "absent.json")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "is missing" in result.stdout


PACKED_LOG = "Info: Device utilisation:\nInfo: Program finished normally.\n"


def test_report_packed_passes(tmp_path):
    result = run_report(tmp_path, {"critical_paths": [], "fmax": {}, "utilization": UTILIZATION},
                        PACKED_LOG, "--packed")
    assert result.returncode == 0, result.stdout
    assert "Packed only" in result.stdout
    assert "TIMING" not in result.stdout


def test_report_packed_fails_when_over_full(tmp_path):
    utilization = dict(UTILIZATION)
    utilization["DP16KD"] = {"used": 209, "available": 208}
    result = run_report(tmp_path, {"fmax": {}, "utilization": utilization}, PACKED_LOG, "--packed")
    assert result.returncode == 1
    assert "DP16KD uses 209 of 208" in result.stdout


def test_report_packed_needs_utilization(tmp_path):
    result = run_report(tmp_path, {"fmax": {}}, PACKED_LOG, "--packed")
    assert result.returncode == 1
    assert "no 'utilization' section" in result.stdout


def test_report_packed_fails_on_pack_error(tmp_path):
    log = "ERROR: IO 'sdram_dq[0]' is unconstrained in LPF\n"
    result = run_report(tmp_path, {"fmax": {}, "utilization": UTILIZATION}, log, "--packed")
    assert result.returncode == 1
    assert "unconstrained" in result.stdout


def test_report_packed_refuses_clocks(tmp_path):
    result = run_report(tmp_path, {"fmax": {}, "utilization": UTILIZATION}, PACKED_LOG,
                        "--packed", "--clock", "dp_clk=75")
    assert result.returncode == 2


GLOBAL_LOG = ("Info:     routing clock net $glbnet$eth_clk using global 1\n"
              "Info:     routing clock net dp_clk using global 0\n") + GOOD_LOG


def test_report_passes_with_clock_on_global(tmp_path):
    result = run_report(tmp_path, good_report(), GLOBAL_LOG, "--global", "dp_clk", "--global", "eth_clk")
    assert result.returncode == 0, result.stdout
    assert "global 0" in result.stdout


def test_report_fails_on_clock_off_the_globals(tmp_path):
    result = run_report(tmp_path, good_report(), GLOBAL_LOG, "--global", "mem_clk")
    assert result.returncode == 1
    assert "clock mem_clk is not routed on a global network" in result.stdout
