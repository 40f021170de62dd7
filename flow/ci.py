import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import threading
import time

root = pathlib.Path(__file__).resolve().parent.parent


def make(*targets):
    return ["make", "--no-print-directory", *targets]


# The top-level cases have a share of the cores to themselves, because they
# take longest. The other stages start longest first, by their times alone.
top = ("top", make("top"))
stages = [
    ("faults", make("mutants")),
    # place and route take longer than a landing allows, so they run in make pnr and make seeds
    ("implementation", make("packed")),
    ("unit-sequencer", make("unit-sequencer")),
    ("unit-flash", make("unit-flash")),
    ("unit-common", make("unit-common")),
    ("unit-capture", make("unit-capture")),
    ("unit-link", make("unit-link")),
    ("model", make("model-test")),
    ("unit-ecp5", make("unit-ecp5")),
    ("unit-host", make("unit-host")),
    ("unit-engine", make("unit-engine")),
    ("unit-detector", make("unit-detector")),
    ("lint", make("lint")),
    ("unit-management", make("unit-management")),
]


def run(name, command, log_dir, timeout):
    log = log_dir / f"{name}.log"
    start = time.monotonic()
    with log.open("w") as handle:
        process = subprocess.Popen(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        # wait4 also gives the processor time of everything the stage ran
        _, status, usage = os.wait4(process.pid, 0)
        process.returncode = os.waitstatus_to_exitcode(status)
        expired = not timer.is_alive()
        timer.cancel()
    code = "time-out" if expired else process.returncode
    return name, code, time.monotonic() - start, usage.ru_utime + usage.ru_stime, log


def last_count(log):
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if " passed, " in line and " failed" in line]
    return lines[-1].strip() if lines else ""


parser = argparse.ArgumentParser()
parser.add_argument("--cores", type=int, default=os.cpu_count() or 1)
parser.add_argument("--jobs", type=int, default=4, help="stages at once besides the top-level cases")
parser.add_argument("--timeout", type=int, default=7200)
parser.add_argument("--only", nargs="*")
arguments = parser.parse_args()

log_dir = root / "build" / "ci"
log_dir.mkdir(parents=True, exist_ok=True)
chosen = [stage for stage in [top] + stages if not arguments.only or stage[0] in arguments.only]

# the top-level cases run on the cores that the other stages leave
top_jobs = max(1, arguments.cores - arguments.jobs)
started = time.monotonic()
passed = failed = 0
with concurrent.futures.ThreadPoolExecutor(1) as top_pool, \
        concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    futures = [top_pool.submit(run, name, command + [f"TOP_JOBS={top_jobs}"], log_dir, arguments.timeout)
               if (name, command) == top else pool.submit(run, name, command, log_dir, arguments.timeout)
               for name, command in chosen]
    for future in concurrent.futures.as_completed(futures):
        name, code, seconds, processor, log = future.result()
        verdict = "PASS" if code == 0 else "FAIL"
        detail = last_count(log)
        print(f"{verdict} {name:16s} {seconds:7.0f} s {processor:8.0f} s cpu  {detail}", flush=True)
        if code == 0:
            passed += 1
        else:
            failed += 1
            tail = log.read_text(errors="replace").splitlines()[-25:]
            print("\n".join("    " + line for line in tail), flush=True)

print(f"continuous integration took {time.monotonic() - started:.0f} s")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
