import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent

# the implementation chain is the longest, so it starts first
stages = [
    # place and route take longer than a landing allows, so they run in make pnr and make seeds
    ("implementation", ["make", "--no-print-directory", "packed"]),
    ("top", ["make", "--no-print-directory", "top"]),
    ("lint", ["make", "--no-print-directory", "lint"]),
    ("model", ["make", "--no-print-directory", "model-test"]),
    ("unit-engine", ["make", "--no-print-directory", "unit-engine"]),
    ("unit-link", ["make", "--no-print-directory", "unit-link"]),
    ("unit-sequencer", ["make", "--no-print-directory", "unit-sequencer"]),
    ("unit-detector", ["make", "--no-print-directory", "unit-detector"]),
    ("unit-host", ["make", "--no-print-directory", "unit-host"]),
    ("unit-capture", ["make", "--no-print-directory", "unit-capture"]),
    ("unit-common", ["make", "--no-print-directory", "unit-common"]),
    ("unit-ecp5", ["make", "--no-print-directory", "unit-ecp5"]),
    ("unit-management", ["make", "--no-print-directory", "unit-management"]),
    ("unit-flash", ["make", "--no-print-directory", "unit-flash"]),
    ("faults", ["make", "--no-print-directory", "mutants"]),
]


def run(name, command, log_dir, timeout):
    log = log_dir / f"{name}.log"
    start = time.monotonic()
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, cwd=root, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return name, code, time.monotonic() - start, log


def last_count(log):
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if " passed, " in line and " failed" in line]
    return lines[-1].strip() if lines else ""


parser = argparse.ArgumentParser()
parser.add_argument("--jobs", type=int, default=6)
parser.add_argument("--timeout", type=int, default=7200)
parser.add_argument("--only", nargs="*")
arguments = parser.parse_args()

log_dir = root / "build" / "ci"
log_dir.mkdir(parents=True, exist_ok=True)
chosen = [stage for stage in stages if not arguments.only or stage[0] in arguments.only]

passed = failed = 0
with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    futures = [pool.submit(run, name, command, log_dir, arguments.timeout)
               for name, command in chosen]
    for future in concurrent.futures.as_completed(futures):
        name, code, seconds, log = future.result()
        verdict = "PASS" if code == 0 else "FAIL"
        detail = last_count(log)
        print(f"{verdict} {name:16s} {seconds:7.0f} s  {detail}", flush=True)
        if code == 0:
            passed += 1
        else:
            failed += 1
            tail = log.read_text(errors="replace").splitlines()[-25:]
            print("\n".join("    " + line for line in tail), flush=True)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
