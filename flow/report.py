#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO",
               "IOLOGIC", "SIOLOGIC", "CLKDIVF", "ECLKSYNCB", "DCCA"]
SYNTH_CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4"]

# nextpnr log lines that fail a run unless waived
LOG_FAULTS = [
    (re.compile(r"^ERROR: (.*)"), "error"),
    (re.compile(r"^Warning: (net '.*' does not exist in design, ignoring clock constraint)"), "constraint ignored"),
    (re.compile(r"^Warning: (.*Overriding derived constraint.*)"), "constraint conflict"),
    (re.compile(r"^Info: (\d+ Hold/min time violations.*)"), "hold"),
    (re.compile(r"^Warning: (.*Hold/min time violation.*)"), "hold"),
]


class Summary:
    def __init__(self):
        self.lines = []
        self.faults = []
        self.timing = []

    def add(self, text=""):
        self.lines.append(text)

    def fault(self, text):
        self.faults.append(text)
        self.lines.append(f"FAIL  {text}")


def clock_name(net):
    name = net.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def load_json(path, what, summary):
    try:
        return json.loads(Path(path).read_text())
    except FileNotFoundError:
        summary.fault(f"{what} {path} is missing")
    except json.JSONDecodeError as error:
        summary.fault(f"{what} {path} is not valid JSON: {error}")
    return None


def section(data, key, what, summary):
    if not isinstance(data, dict) or key not in data:
        summary.fault(f"{what} has no '{key}' section")
        return None
    return data[key]


def clocks_without_paths(path):
    # clocks that nextpnr found no register-to-register path in, such as a
    # clock that drives only output registers
    try:
        text = Path(path).read_text(errors="replace")
    except FileNotFoundError:
        return set()
    return {clock_name(name) for name in re.findall(r"^Info: Clock '(.*)' has no interior paths$", text, re.M)}


def report_timing(report, required, no_paths, summary):
    fmax = section(report, "fmax", "nextpnr report", summary)
    if fmax is None:
        return
    if not fmax:
        summary.fault("nextpnr report lists no clock")
        return
    summary.add("Clock                          Fmax MHz   Target MHz  Setup")
    seen = {}
    for net, values in sorted(fmax.items(), key=lambda item: clock_name(item[0])):
        name = clock_name(net)
        try:
            achieved = float(values["achieved"])
            target = float(values["constraint"])
        except (KeyError, TypeError, ValueError):
            summary.fault(f"clock {name} has no achieved or constraint figure")
            continue
        seen[name] = target
        verdict = "pass" if achieved >= target else "FAIL"
        summary.add(f"{name:30s} {achieved:9.2f} {target:11.2f}   {verdict}")
        if achieved < target:
            summary.timing.append(f"clock {name} reaches {achieved:.2f} MHz of {target:.2f} MHz")
    for name, target in required.items():
        if name not in seen and name in no_paths:
            summary.add(f"{name:30s} no register-to-register path to time")
        elif name not in seen:
            summary.fault(f"required clock {name} has no timing result")
        elif abs(seen[name] - target) > 0.001 * target:
            summary.fault(f"clock {name} is constrained to {seen[name]:.3f} MHz, expected {target:.3f} MHz")


def report_globals(path, required, summary):
    # a clock left off the global network is routed as an ordinary net or,
    # for a global net, not at all
    try:
        text = Path(path).read_text(errors="replace")
    except FileNotFoundError:
        summary.fault(f"nextpnr log {path} is missing")
        return
    routed = {clock_name(name): int(index)
              for name, index in re.findall(r"^Info:\s+routing clock net (\S+) using global (\d+)$", text, re.M)}
    summary.add("")
    for name in sorted(required):
        if name in routed:
            summary.add(f"{name:30s} global {routed[name]}")
        else:
            summary.fault(f"clock {name} is not routed on a global network")


def report_utilization(report, summary):
    used = section(report, "utilization", "nextpnr report", summary)
    if used is None:
        return
    summary.add("")
    summary.add("Resource          Used  Available")
    for kind in UTILIZATION:
        entry = used.get(kind)
        if not isinstance(entry, dict) or "used" not in entry or "available" not in entry:
            summary.fault(f"utilization has no figure for {kind}")
            continue
        summary.add(f"{kind:15s} {entry['used']:6d} {entry['available']:10d}")
        if entry["used"] > entry["available"]:
            summary.fault(f"{kind} uses {entry['used']} of {entry['available']}")


def report_synthesis(path, top, summary):
    stat = load_json(path, "yosys statistics", summary)
    if stat is None:
        return
    modules = section(stat, "modules", "yosys statistics", summary)
    if modules is None:
        return
    key = "\\" + top if top else None
    if key not in modules:
        if top or len(modules) != 1:
            summary.fault(f"yosys statistics have no module {top or '(top not given)'}")
            return
        key = next(iter(modules))
    cells = modules[key].get("num_cells_by_type")
    if not isinstance(cells, dict):
        summary.fault("yosys statistics have no cell counts")
        return
    summary.add("")
    summary.add(f"Synthesis of {key.lstrip(chr(92))}")
    for kind in SYNTH_CELLS:
        summary.add(f"{kind:15s} {cells.get(kind, 0):6d}")


def report_log(path, waivers, summary, packed=False):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except FileNotFoundError:
        summary.fault(f"nextpnr log {path} is missing")
        return
    if not any(line.startswith("Info: Program finished normally") for line in lines):
        summary.fault("nextpnr log does not end normally")
    hold_lines = 0
    summary.add("")
    for line in lines:
        for pattern, kind in LOG_FAULTS:
            match = pattern.match(line)
            if not match:
                continue
            text = match.group(1)
            if kind == "hold":
                hold_lines += 1
                summary.timing.append(f"hold: {text}")
                continue
            if kind == "error" and text.startswith("Max frequency for clock"):
                continue
            waiver = next((waiver for waiver in waivers if waiver in text), None)
            if waiver is not None:
                summary.add(f"waived  {kind}: {text}")
            else:
                summary.fault(f"{kind}: {text}")
    if not packed:
        summary.add(f"Hold (min delay) violations reported by nextpnr: {hold_lines}")


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr-ecp5 run and fail on any timing fault.")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", help="nextpnr log, checked for errors, ignored constraints and hold violations")
    parser.add_argument("--stat", help="yosys stat -json output")
    parser.add_argument("--top", help="top module name in the yosys statistics")
    parser.add_argument("--clock", action="append", default=[], metavar="NET=MHZ",
                        help="a clock that must be timed, at this constraint")
    parser.add_argument("--waive", action="append", default=[], metavar="TEXT",
                        help="accept a log fault containing TEXT, listed as waived")
    parser.add_argument("--summary", help="also write the summary to this file")
    parser.add_argument("--global", dest="globals", action="append", default=[], metavar="NET",
                        help="a clock that the log must show routed on a global network")
    parser.add_argument("--packed", action="store_true",
                        help="the run stopped after packing (--pack-only), so it has no timing to report")
    parser.add_argument("--timing-recorded", action="store_true",
                        help="list unmet timing without failing (the run used --timing-allow-fail)")
    args = parser.parse_args()

    summary = Summary()
    required = {}
    for item in args.clock:
        name, _, value = item.partition("=")
        try:
            required[name] = float(value)
        except ValueError:
            parser.error(f"--clock {item}: expected NET=MHZ")

    report = load_json(args.report, "nextpnr report", summary)
    no_paths = clocks_without_paths(args.log) if args.log else set()
    if report is not None:
        if args.packed:
            if required:
                parser.error("--packed takes no --clock, because a packed design has no timing")
            summary.add("Packed only: no placement, routing or timing")
        else:
            report_timing(report, required, no_paths, summary)
        report_utilization(report, summary)
    if args.globals:
        if not args.log:
            parser.error("--global needs --log")
        report_globals(args.log, args.globals, summary)
    if args.stat:
        report_synthesis(args.stat, args.top, summary)
    if args.log:
        report_log(args.log, args.waive, summary, args.packed)

    summary.add("")
    if not args.packed and summary.timing:
        summary.add(f"TIMING: NOT MET ({len(summary.timing)} items)")
        for item in summary.timing:
            summary.add(f"  {item}")
        if not args.timing_recorded:
            summary.faults.extend(summary.timing)
    elif not args.packed:
        summary.add("TIMING: MET")
    if summary.faults:
        summary.add(f"RESULT: FAIL ({len(summary.faults)} faults)")
        for fault in summary.faults:
            summary.add(f"  {fault}")
    else:
        summary.add("RESULT: PASS")
    text = "\n".join(summary.lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        Path(args.summary).write_text(text)
    return 1 if summary.faults else 0


if __name__ == "__main__":
    sys.exit(main())
