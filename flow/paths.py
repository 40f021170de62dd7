#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from sdf import Netlist, Sdf, SdfError, slowest

# clock ports of the cells that are timed, the rest of their ports carry data
CLOCK_PORTS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_RAMW": set(),
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK", "ECLK"},
    "SIOLOGIC": {"CLK"},
}

# pins, clock buffers and PLLs end a path, because the design has no I/O
# constraints and no data path runs through the clock tree
UNTIMED = {"TRELLIS_IO", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "USRMCLK"}

MAX_FREQUENCY = re.compile(r"Max frequency for clock\s+'(.+?)': ([0-9.]+) MHz")
CHAIN = re.compile(r"^chain\[\d+\]$")


class PathError(Exception):
    pass


def clock_name(net):
    return net.replace("$glbnet$", "")


def read_periods(report, options):
    periods = {}
    if report:
        path = Path(report)
        if not path.is_file():
            raise PathError(f"report {path} is missing")
        fmax = json.loads(path.read_text()).get("fmax")
        if not isinstance(fmax, dict):
            raise PathError(f"report {path} has no 'fmax' section")
        for net, entry in fmax.items():
            periods[clock_name(net)] = 1000.0 / float(entry["constraint"])
    for option in options:
        net, _, value = option.rpartition("=")
        try:
            periods[clock_name(net)] = 1000.0 / float(value)
        except ValueError:
            raise PathError(f"--clock {option} is not NET=MHZ")
    if not periods:
        raise PathError("no clock periods: give --report or --clock")
    return periods


def read_log(path):
    path = Path(path)
    if not path.is_file():
        raise PathError(f"nextpnr log {path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        found = MAX_FREQUENCY.search(line)
        if found:
            figures[clock_name(found[1])] = 1000.0 / float(found[2])
    if not figures:
        raise PathError(f"nextpnr log {path} has no 'Max frequency for clock' line")
    return figures


def unit(cell):
    hierarchy = cell.split(".")[:-1]
    if cell.startswith("$") or not hierarchy:
        return "top"
    if CHAIN.match(hierarchy[0]):
        return ".".join(hierarchy[:2])
    return re.sub(r"\[\d+\]$", "", hierarchy[0])


def build_graph(sdf, netlist):
    for cell, kind in sdf.cells.items():
        if kind not in CLOCK_PORTS and kind not in UNTIMED:
            raise PathError(f"cell {cell} has type {kind}, which the tool does not know how to time")

    fanout = defaultdict(list)
    launches = []
    for driver, sinks in sdf.sinks.items():
        for sink, delay in sinks:
            worst = slowest(delay)
            fanout[driver].append((sink, worst, worst, 0))
    for cell, source, target, delay in sdf.arcs:
        kind = sdf.cells[cell]
        if kind in UNTIMED:
            continue
        if source in CLOCK_PORTS[kind]:
            launches.append((netlist.clock(cell, source), (cell, target), slowest(delay)))
        else:
            # a carry chain counts as one logic level
            fanout[(cell, source)].append(((cell, target), slowest(delay), 0.0, 0 if source == "FCI" else 1))

    # nextpnr writes one check for each edge of the data, so the larger setup is kept
    setups = {}
    for cell, port, clock_port, setup in sdf.checks:
        kind = sdf.cells[cell]
        if kind in UNTIMED:
            continue
        if clock_port not in CLOCK_PORTS[kind]:
            raise PathError(f"setup check of {cell}.{port} against {clock_port}, not a clock port of {kind}")
        key = (netlist.clock(cell, clock_port), (cell, port))
        setups[key] = max(setup, setups.get(key, setup))
    endpoints = [(clock, node, setup) for (clock, node), setup in setups.items()]
    return fanout, launches, endpoints


def topological_order(fanout):
    indegree = defaultdict(int)
    for edges in fanout.values():
        for target, *_ in edges:
            indegree[target] += 1
    ready = [node for node in fanout if indegree[node] == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for target, *_ in fanout.get(node, ()):
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    looped = [node for node, count in indegree.items() if count > 0]
    if looped:
        raise PathError(f"combinational loop through {len(looped)} pins, for example {'.'.join(looped[0])}")
    return order


def propagate(clock, order, fanout, launches):
    arrival = {}
    for net, node, delay in launches:
        if net == clock and (node not in arrival or delay > arrival[node][0]):
            arrival[node] = (delay, 0.0, 0, node[0])
    for node in order:
        state = arrival.get(node)
        if state is None:
            continue
        time, routing, levels, origin = state
        for target, delay, wire, level in fanout.get(node, ()):
            current = arrival.get(target)
            if current is None or time + delay > current[0]:
                arrival[target] = (time + delay, routing + wire, levels + level, origin)
    return arrival


def analyse(clock, period, order, fanout, launches, endpoints):
    arrival = propagate(clock, order, fanout, launches)
    paths = []
    for net, node, setup in endpoints:
        if net != clock or node not in arrival:
            continue
        time, routing, levels, origin = arrival[node]
        delay = time + setup
        paths.append({"slack": period - delay, "delay": delay, "routing": routing, "levels": levels,
                      "start": origin, "end": node[0]})
    if not paths:
        raise PathError(f"clock {clock} has no timed endpoints")
    paths.sort(key=lambda path: path["slack"])
    return paths


def group(paths):
    groups = defaultdict(list)
    for path in paths:
        groups[(unit(path["start"]), unit(path["end"]))].append(path)
    rows = []
    for (launch, capture), members in groups.items():
        share = sum(path["routing"] for path in members) / sum(path["delay"] for path in members)
        levels = [path["levels"] for path in members]
        rows.append((members[0]["slack"], launch, capture, len(members), share, min(levels), max(levels)))
    return sorted(rows)


def print_clock(clock, period, paths, worst, reference):
    delay = paths[0]["delay"]
    failing = sum(1 for path in paths if path["slack"] < 0)
    print(f"## {clock}")
    print()
    print(f"period {period:.3f} ns ({1000.0 / period:.2f} MHz), fmax {1000.0 / delay:.2f} MHz")
    print(f"worst path {delay:.3f} ns, nextpnr {reference:.3f} ns ({1000.0 / reference:.2f} MHz), "
          f"difference {delay - reference:+.3f} ns")
    print(f"from {paths[0]['start']}")
    print(f"to {paths[0]['end']}")
    print(f"failing endpoints {failing} of {len(paths)}, worst {min(worst, len(paths))} grouped")
    print()
    print("| launch unit | capture unit | paths | worst slack (ns) | routing share | logic levels |")
    print("| --- | --- | ---: | ---: | ---: | ---: |")
    for slack, launch, capture, count, share, low, high in group(paths[:worst]):
        levels = str(low) if low == high else f"{low}-{high}"
        print(f"| {launch} | {capture} | {count} | {slack:.3f} | {100 * share:.0f} % | {levels} |")
    print()


def main():
    parser = argparse.ArgumentParser(description="worst register-to-register paths per clock of a routed design")
    parser.add_argument("--sdf", required=True, help="nextpnr-ecp5 --sdf of the routed design")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--log", required=True, help="nextpnr log with the Max frequency lines")
    parser.add_argument("--report", help="nextpnr --report, its fmax section gives the clock periods")
    parser.add_argument("--clock", action="append", default=[], metavar="NET=MHZ",
                        help="clock frequency, overrides the report")
    parser.add_argument("--worst", type=int, default=600, help="endpoints per clock to group")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ns allowed against nextpnr")
    args = parser.parse_args()

    try:
        periods = read_periods(args.report, args.clock)
        figures = read_log(args.log)
        sdf = Sdf(args.sdf)
        netlist = Netlist(args.routed)
        fanout, launches, endpoints = build_graph(sdf, netlist)
        order = topological_order(fanout)
        results = {clock: analyse(clock, period, order, fanout, launches, endpoints)
                   for clock, period in sorted(periods.items())}
        missing = [clock for clock in results if clock not in figures]
        if missing:
            raise PathError(f"nextpnr log has no Max frequency line for {', '.join(missing)}")
    except (PathError, SdfError) as error:
        print(f"paths: {error}", file=sys.stderr)
        sys.exit(1)

    for clock, paths in results.items():
        print_clock(clock, periods[clock], paths, args.worst, figures[clock])
    untimed = sorted({net for net, *_ in launches + endpoints} - set(periods))
    if untimed:
        print(f"clocks without a period, not timed: {', '.join(untimed)}")
        print()

    problems = [f"clock {clock}: worst path {paths[0]['delay']:.3f} ns, nextpnr {figures[clock]:.3f} ns"
                for clock, paths in results.items()
                if abs(paths[0]["delay"] - figures[clock]) > args.tolerance]
    for problem in problems:
        print(f"paths: {problem}, more than {args.tolerance} ns apart", file=sys.stderr)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
