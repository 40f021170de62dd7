#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TB = ROOT / "tb" / "top"
BUILD = ROOT / "build" / "tb"
CASES = ROOT / "tests" / "cases"
CASE_BUILD = ROOT / "build" / "cases"
SUMMARY = re.compile(r"^\s*(\d+) passed, (\d+) failed\s*$", re.M)

TB_FILES = ["tb_top_pkg.sv", "link_tx.sv", "rgmii_host.sv", "capture_board.sv", "tb_top.sv"]
STREAM_CHECKER = ROOT / "tb" / "unit" / "sequencer" / "stream_checker.sv"
SDRAM_MODEL = ROOT / "tb" / "unit" / "capture" / "sdram_model.sv"
BENCH_MODELS = [ROOT / "tb" / "models" / "spi_flash.sv", ROOT / "tb" / "models" / "mdio_phy_top.sv"]

# ports that tb_top declares itself: name -> (direction, width)
FIXED_PORTS = {"ref_clk": ("input", 1)}
for link in range(4):
    FIXED_PORTS[f"link{link}_clk_p"] = ("input", 1)
    FIXED_PORTS[f"link{link}_data_p"] = ("input", 5)
FIXED_PORTS.update({
    "eth_txc": ("output", 1), "eth_tx_ctl": ("output", 1), "eth_txd": ("output", 4),
    "eth_rxc": ("input", 1), "eth_rx_ctl": ("input", 1), "eth_rxd": ("input", 4),
    "eth_mdc": ("output", 1), "eth_mdio": ("inout", 1), "eth_phy_rst_n": ("output", 1),
    "led": ("output", 4), "reconfig_n": ("output", 1),
    "flash_cs_n": ("output", 1), "flash_mosi": ("output", 1), "flash_miso": ("input", 1),
})


class Failure(Exception):
    pass


def run(command, log=None, cwd=ROOT, env=None, timeout=None):
    printable = " ".join(str(part) for part in command)
    print(f"+ {printable}", flush=True)
    started = time.time()
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, env=env, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError as error:
        raise Failure(f"cannot run {command[0]}: {error}")
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        if log:
            Path(log).write_text(output)
        raise Failure(f"{Path(str(command[0])).name} timed out after {timeout} s")
    if log:
        Path(log).write_text(result.stdout)
    result.elapsed = time.time() - started
    return result


def require(result, what, log=None):
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-25:])
        where = f" (log {log})" if log else ""
        raise Failure(f"{what} failed with exit code {result.returncode}{where}\n{tail}")


# sources

def rtl_sources(directories):
    """files.f of each directory in its order, else every .sv file with the packages first"""
    files = []
    for directory in directories:
        directory = Path(directory)
        if not directory.is_dir():
            raise Failure(f"no RTL directory {directory}")
        listing = directory / "files.f"
        if listing.is_file():
            for line in listing.read_text().splitlines():
                line = line.split("//")[0].strip()
                if line and not line.startswith(("-", "+")):
                    path = directory / line
                    if not path.is_file():
                        raise Failure(f"{listing} names {line}, which does not exist")
                    files.append(path)
        else:
            found = sorted(directory.rglob("*.sv"))
            packages = sorted((f for f in found if f.name.endswith("_pkg.sv")), key=lambda f: f.name != "pucch_pkg.sv")
            files += packages + [f for f in found if f not in packages]
    if not files:
        raise Failure("no RTL sources found")
    return files


def top_ports(files):
    """ANSI port list of pucch_top: name -> (direction, width)"""
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        match = re.search(r"\bmodule\s+pucch_top\b(?:\s+import\s[^;]*;)?\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;",
                          text, re.S)
        if not match:
            continue
        ports = {}
        direction = None
        width = 1
        for item in match.group(1).split(","):
            item = " ".join(item.split())
            declared = re.match(r"^(input|output|inout)\b\s*(.*)$", item)
            if declared:
                direction, rest = declared.groups()
                packed = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
                width = abs(int(packed.group(1)) - int(packed.group(2))) + 1 if packed else 1
                if re.search(r"\[[^\]]*[A-Za-z_][^\]]*\]", rest):
                    raise Failure(f"{path}: port widths of pucch_top must be numeric: {item}")
                rest = re.sub(r"\[[^\]]*\]", " ", rest)
            else:
                rest = item
            words = rest.split()
            if direction is None or not words or not re.match(r"^[A-Za-z_]\w*$", words[-1]):
                raise Failure(f"{path}: cannot parse the pucch_top port '{item}'")
            ports[words[-1]] = (direction, width)
        return ports
    raise Failure("module pucch_top not found in the RTL sources")


def port_includes(ports, directory, skip_inouts=False):
    """declarations for the ports that tb_top does not drive itself, and their X checks"""
    for name, (direction, width) in FIXED_PORTS.items():
        if name not in ports:
            raise Failure(f"pucch_top has no port {name}")
        if ports[name] != (direction, width):
            raise Failure(f"pucch_top port {name} is {ports[name]}, expected {(direction, width)}")
    declarations = []
    checks = []
    for name, (direction, width) in ports.items():
        if direction == "input":
            if name not in FIXED_PORTS:
                raise Failure(f"pucch_top input {name} is not in the port table, so the testbench cannot drive it")
            continue
        if name not in FIXED_PORTS:
            packed = f" [{width - 1}:0]" if width > 1 else ""
            declarations.append(f"{'tri1' if direction == 'inout' else 'wire'}{packed} {name};")
        if direction == "output" or not skip_inouts:
            checks.append(f"check_known(\"{name}\", ^{name});")
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "tb_top_ports.svh").write_text("\n".join(declarations) + "\n")
    (directory / "tb_xcheck_ports.svh").write_text("\n".join(checks) + "\n")


# verilator build

def primitive_models():
    models = sorted((ROOT / "sim" / "ecp5").glob("*.sv"))
    if not models:
        raise Failure("no ECP5 primitive models in sim/ecp5")
    return models


def verilator_build(name, sources, args, extra=(), jobs=None):
    obj = BUILD / f"obj_{name}"
    generated = BUILD / f"gen_{name}"
    if obj.exists():
        shutil.rmtree(obj)
    obj.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", str(jobs or args.jobs), "--top-module", "tb_top",
               "-Mdir", obj, "-o", "Vtb_top", f"-I{TB}", f"-I{generated}"]
    # -O2 pays for its longer compile on the RTL cases, not on the one netlist case
    command += ["-CFLAGS", "-O1" if name == "netlist" else "-O2"]
    command += list(extra)
    command += [f"+define+{define}" for define in args.define]
    # the netlist is synthesized with the full-size memory
    row_bits = 12 if name == "netlist" else args.capture_row_bits
    command += [f"-GCAPTURE_ROW_BITS={row_bits}", f"-GRX_CLOCK_DELAY_PS={args.rx_clock_delay_ps}"]
    for model in [SDRAM_MODEL] + BENCH_MODELS:
        if not model.is_file():
            raise Failure(f"no bench model at {model}")
    checker = [] if name == "netlist" else [str(STREAM_CHECKER)]
    command += [str(source) for source in sources] + checker + [str(m) for m in [SDRAM_MODEL] + BENCH_MODELS]
    command += [str(TB / f) for f in TB_FILES]
    log = BUILD / f"build_{name}.log"
    result = run(command, log=log)
    require(result, f"Verilator build ({name})", log)
    print(f"built {obj / 'Vtb_top'} in {result.elapsed:.0f} s", flush=True)
    return obj / "Vtb_top"


def hazard_check_compiled(variant):
    """the hazard check of the accumulator bank must be in the model, not left out by a define"""
    text = "".join(path.read_text(errors="replace") for path in (BUILD / f"obj_{variant}").glob("*.cpp"))
    if "hazard: address" not in text:
        print("FAILED: the accumulator hazard check is not compiled into the simulation")
        return False
    print("accumulator hazard check compiled in")
    return True


# cases

def model_env(args):
    env = dict(os.environ)
    env["PYTHONPATH"] = str(args.model_root) + (os.pathsep + env["PYTHONPATH"] if env.get("PYTHONPATH") else "")
    return env


def generate_case(case, args):
    source = args.cases_dir / f"{case}.json"
    if not source.is_file():
        raise Failure(f"no case file {source}")
    if ADDITIONS in json.loads(source.read_text()):
        return generate_with_additions(case, source, args)
    target = CASE_BUILD / case
    if target.exists():
        shutil.rmtree(target)
    log = BUILD / "run" / case / "case.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    result = run([sys.executable, "-m", "model.case", source, target], log=log, cwd=args.model_root,
                 env=model_env(args))
    require(result, f"case generation for {case}", log)
    for needed in ["host.txt"] + [f"link{k}.txt" for k in range(4)]:
        if not (target / needed).is_file():
            raise Failure(f"case {case}: the generator wrote no {needed}")
    return target


def simulate(binary, case, case_dir, variant, args, plusargs=()):
    run_dir = BUILD / "run" / case / variant
    run_dir.mkdir(parents=True, exist_ok=True)
    observed = run_dir / "observed.txt"
    if observed.exists():
        observed.unlink()
    command = [binary, f"+case_dir={case_dir}", f"+observed={observed}", f"+timeout_us={args.timeout_us}"]
    command += list(plusargs) + rx_clock_plusargs(case) + list(args.plusarg)
    log = run_dir / "sim.log"
    result = run(command, log=log, cwd=run_dir, timeout=args.wall_timeout)
    for line in result.stdout.splitlines():
        if line.startswith("host: slot") or line.startswith("ERROR") or "%Error" in line or "%Fatal" in line:
            print(f"  [{case}] {line}")
    simulation_ok = result.returncode == 0
    if not simulation_ok:
        print(f"  [{case}] simulation exited with {result.returncode} (log {log})")
    return simulation_ok, observed, run_dir


def check_case(case, case_dir, observed, run_dir, args):
    if not observed.is_file():
        raise Failure(f"case {case}: no observed output")
    log = run_dir / "check.log"
    result = run([sys.executable, "-m", "model.check", case_dir, observed], log=log, cwd=args.model_root,
                 env=model_env(args))
    summary = SUMMARY.findall(result.stdout)
    if not summary:
        raise Failure(f"case {case}: the checker printed no 'N passed, M failed' line (log {log})")
    passed, failed = (int(n) for n in summary[-1])
    print(f"  [{case}] checker: {passed} passed, {failed} failed")
    if result.returncode != 0 and failed == 0:
        raise Failure(f"case {case}: the checker exited with {result.returncode} (log {log})")
    return passed, failed


def latency_lines(observed):
    return [line.split() for line in observed.read_text().splitlines() if line.startswith("LAT ")]


def run_case(binary, case, variant, args, plusargs=()):
    case_dir = generate_case(case, args)
    simulation_ok, observed, run_dir = simulate(binary, case, case_dir, variant, args, plusargs)
    passed, failed = check_case(case, case_dir, observed, run_dir, args)
    if not simulation_ok:
        failed += 1
    if observed.is_file():
        for _, slot, value in latency_lines(observed):
            print(f"  [{case}] slot {slot} latency {float(value) / 1000:.2f} us")
    return passed, failed


def is_boot_case(case, args):
    try:
        return "chains" in json.loads((args.cases_dir / f"{case}.json").read_text())
    except (OSError, ValueError):
        return False


RX_PARAMETERS = ("rx_confirm_cycles", "rx_search_cycles", "rx_search_frames")


# receive clock insertion
# Every build delays eth_rxc at the pins by the figure that flow/rx_setting.py
# adds to the routed Δ. The older receive cases give the whole Δ in the PHY's
# skew, so they run without it, and the rx_clock cases sweep it over the
# range of the search list.
INSERTION = ("RXC insertion left out of the SDF", "Value")
RX_CLOCK_DELAY_PS = {
    "top_ci_rx_aligned": 0, "top_ci_rx_delayed": 0, "top_ci_rx_unconfirmed": 0,
    "top_ci_rx_clock_minus_300": -300, "top_ci_rx_clock_1500": 1500, "top_ci_rx_clock_3300": 3300,
}


def rx_clock_delay_ps():
    sys.path.insert(0, str(ROOT / "flow"))
    import budget
    try:
        return round(1000.0 * budget.nanoseconds(budget.figure(ROOT / "doc" / "pins.rst", *INSERTION)))
    except budget.BudgetError as error:
        raise Failure(f"the receive clock insertion: {error}")


def rx_clock_plusargs(case):
    return [f"+rx_clock_delay_ps={RX_CLOCK_DELAY_PS[case]}"] if case in RX_CLOCK_DELAY_PS else []


def rx_parameters(case, args):
    """the receive setting's times that a boot case shortens, or None"""
    given = json.loads((args.cases_dir / f"{case}.json").read_text())
    values = tuple(given.get(key) for key in RX_PARAMETERS)
    if values == (None, None, None):
        return None
    if None in values or not all(isinstance(v, int) and v > 0 for v in values):
        raise Failure(f"case {case}: {', '.join(RX_PARAMETERS)} must all be given as positive numbers")
    return values


def boot_model(args):
    if str(args.model_root) not in sys.path:
        sys.path.insert(0, str(args.model_root))
    import model.boot
    return model.boot


def run_boot_case(binaries, case, variant, args):
    """Each boot is one run from a flash file to a flash dump. The runner plays the configuration
    logic: power-up loads the image at 0, a reconfig_n pulse the next boot address of the live
    image, and an image that fails its check is replaced by the one at 0. binaries maps each
    role to its simulation, or to the Failure of its build."""
    boot = boot_model(args)
    source = args.cases_dir / f"{case}.json"
    target = CASE_BUILD / case
    if target.exists():
        shutil.rmtree(target)
    log = BUILD / "run" / case / "case.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    result = run([sys.executable, "-m", "model.boot", source, target], log=log, cwd=args.model_root,
                 env=model_env(args))
    require(result, f"boot case generation for {case}", log)
    expected = json.loads((target / "expected.json").read_text())
    upgrade = bytes.fromhex(expected["upgrade"])
    passed = failed = 0
    for number, chain in enumerate(expected["chains"]):
        flash_file = Path(chain["initial"])
        next_base = 0
        for index, entry in enumerate(chain["boots"]):
            label = f"{chain['name']} boot {index}"
            before = boot.read_flash(flash_file)
            loaded = boot.load_image(before, next_base)
            if loaded is None:
                print(f"  [{case}] {label}: no valid image to load, the device stays unconfigured")
                failed += 1
                break
            run_dir = BUILD / "run" / case / variant / f"chain{number}" / f"boot{index}"
            run_dir.mkdir(parents=True, exist_ok=True)
            observed, dump, report_path = run_dir / "observed.txt", run_dir / "flash.hex", run_dir / "boot.txt"
            for stale in (observed, dump, report_path):
                if stale.exists():
                    stale.unlink()
            binary = binaries.get(loaded[1], Failure(f"no build of role {loaded[1]} for this case"))
            if isinstance(binary, Failure):
                print(f"  [{case}] {label}: FAILED, {binary}")
                failed += 1
                break
            command = [binary, f"+case_dir={entry['directory']}", f"+observed={observed}",
                       f"+timeout_us={expected['timeout_us']}", f"+flash_load={flash_file}",
                       f"+flash_dump={dump}", f"+boot_report={report_path}", "+drain_us=0"]
            command += entry.get("plusargs", []) + rx_clock_plusargs(case) + list(args.plusarg)
            if args.coverage:
                command.append(f"+verilator+coverage+file+{run_dir / 'coverage.dat'}")
            result = run(command, log=run_dir / "sim.log", cwd=run_dir, timeout=args.wall_timeout)
            for line in result.stdout.splitlines():
                if line.startswith(("ERROR", "flash: request", "phy:")) or "%Error" in line or "%Fatal" in line:
                    print(f"  [{case}] {label}: {line}")
            problems = []
            ended = None
            if result.returncode != 0:
                problems.append(f"simulation exited with {result.returncode} (log {run_dir / 'sim.log'})")
            if not observed.is_file() or not observed.read_text().rstrip().endswith("END"):
                problems.append("the host wrote no END")
            if not dump.is_file() or not report_path.is_file():
                problems.append("no flash dump or boot report")
            else:
                try:
                    report = boot.read_report(report_path)
                    ended = report["STOP"][0]
                    after = boot.read_flash(dump)
                    problems += boot.check_boot(entry, loaded, before, after, report, upgrade,
                                                expected["phy_reset_cycles"])
                except (boot.BootError, ValueError) as error:
                    problems.append(str(error))
            role = "golden" if loaded[1] == 0 else "upgrade"
            fell_back = ", after a fallback" if loaded[3] else ""
            if problems:
                failed += 1
                print(f"  [{case}] {label} ({role} at {loaded[0]:06x}{fell_back}): FAILED")
                for problem in problems[:8]:
                    print(f"  [{case}]   {problem}")
                break
            passed += 1
            print(f"  [{case}] {label} ({role} at {loaded[0]:06x}{fell_back}): ended by {ended}, ok")
            flash_file = dump
            next_base = loaded[2] if ended == "reconfig" else 0
    return passed, failed


# wall seconds of each CI case with -O2, one case per core. The longest start
# first, and a case not listed here counts as the longest.
CASE_SECONDS = {
    "top_ci_capture_wrap": 650, "top_ci_dr2_stale": 624, "top_ci_capture_read": 598,
    "top_ci_capture_reset": 553, "top_ci_capture": 534, "top_ci_faults": 519, "top_ci_dp_reset": 499,
    "top_ci_domain_resets": 476, "top_ci_link3_reset": 469, "top_ci_resets": 433,
    "top_ci_flash_healthy": 306, "top_ci_flash_power_marks": 294, "top_ci_dr7_bank": 287,
    "top_ci_flash_unconfirmed": 287, "top_ci_slot_jump": 277, "top_ci_flash_install": 277,
    "top_ci_traffic": 272, "top_ci_flash_interrupted": 271, "top_ci_dr8_eth_reset": 264,
    "top_ci_dr3_no_noise": 263, "top_ci_flash_power_erases": 261, "top_ci_flash_hang": 258,
    "top_ci_latency": 237, "top_ci_flash_confirm_refused": 215, "top_ci_rx_aligned": 203,
    "top_ci_flash_full_log": 148, "top_ci_rx_delayed": 133, "top_smoke": 132,
    "top_ci_flash_resets": 127, "top_ci_flash_recover": 121, "top_ci_flash_damaged": 100,
    "top_ci_flash_refused": 36, "top_ci_rx_unconfirmed": 29, "top_ci_mdio": 28,
    "top_ci_links_reset_rejoin": 305, "top_ci_enable_records": 286, "top_ci_links_reset_records": 229,
    "top_ci_enable_rejoin": 227, "top_ci_enable_status": 219,
}


def longest_first(cases):
    return sorted(cases, key=lambda case: -CASE_SECONDS.get(case, float("inf")))


def timed(work, case, *arguments):
    started = time.time()
    try:
        passed, failed = work(*arguments)
    except Failure as error:
        print(f"  [{case}] FAILED: {error}")
        passed, failed = 0, 1
    return passed, failed, time.time() - started


def ci_cases(directory):
    cases = []
    for path in sorted(directory.glob("top_*.json")):
        try:
            in_ci = json.loads(path.read_text()).get("ci", True)
        except (OSError, ValueError) as error:
            raise Failure(f"cannot read {path}: {error}")
        if "_full" not in path.stem and in_ci:
            cases.append(path.stem)
        elif "_full" not in path.stem:
            # a known miss stays out of the CI set and is named on every run
            miss = json.loads(path.read_text()).get("miss", "no reason given")
            print(f"not in the CI set: {path.stem}: {miss}", flush=True)
    if not cases:
        raise Failure(f"no top_*.json cases in {directory}")
    return cases


# Cases of the symbol cost and the alignment buffer overflow. Their case files hold an
# "additions" entry beside the generator's fields. The generator takes one resource list for
# every page, so a case with page layouts of its own is generated once per layout, and each
# slot is taken from the run of its page's layout. Refused pages, host lines and the expected
# overflow flags and link rules are then added to the generated files.

ADDITIONS = "additions"
CASE_SECONDS.update({"top_ci_hop_end_limit": 540, "top_ci_overflow": 600, "top_ci_overflow_clear": 460})


def case_model(args):
    if str(args.model_root) not in sys.path:
        sys.path.insert(0, str(args.model_root))
    import model.case
    import model.frames
    return model.case, model.frames


def sequencer_reference():
    folder = str(ROOT / "tb" / "unit" / "sequencer")
    if folder not in sys.path:
        sys.path.insert(0, folder)
    import reference
    return reference


def short_users(per_rb, start):
    """Users of hopping two-symbol short-format resources, hop 0 in RB r0 at symbol start and hop 1
    at the next symbol half the RBs further on, per_rb[r0] resources for each r0: users of two
    bits, then one of one bit and one of SR alone as the count needs."""
    entries = []
    rbs = len(per_rb)
    for rb0, count in enumerate(per_rb):
        configurations = [(2, False)] * (count // 4) + [(1, False)] * (count % 4 // 2) + [(0, True)] * (count % 2)
        for index, (bits, sr) in enumerate(configurations):
            entries.append({"format": "short", "user": len(entries), "rb0": rb0, "rb1": (rb0 + rbs // 2) % rbs,
                            "hopping": True, "l0": start, "length": 2, "m0": index % 12, "bits": bits, "sr": sr})
    if len(entries) > 256:
        raise Failure(f"{len(entries)} short-format users in one page")
    return entries


def cost_broken(generator, entries, n_rb):
    resources = generator.explicit_resources(entries)
    counts = {}
    for resource in resources:
        for _, rb, first, count in resource.hops():
            counts[(rb, first + count - 1)] = counts.get((rb, first + count - 1), 0) + 1
    return sequencer_reference().count_breaks(counts, len(resources), n_rb)


def densest_layout(generator, n_rb, rbs, start):
    """The most resources in RBs 0 to rbs - 1, spread evenly, that the symbol cost accepts, and
    the same with one resource more, which it refuses."""
    per_rb = [0] * rbs
    while True:
        more = list(per_rb)
        more[more.index(min(more))] += 1
        if sum(more) > 512:
            raise Failure(f"the symbol cost accepts 512 resources in {rbs} RBs of {n_rb}")
        if cost_broken(generator, short_users(more, start), n_rb):
            return short_users(per_rb, start), short_users(more, start)
        per_rb = more


def splice_layouts(target, parts, generator, link_frames):
    """Takes every paged slot from the run of its page's layout (page k uses layout k mod n)."""
    runs = [json.loads((part / "expected.json").read_text()) for part in parts]
    expected = runs[0]
    if len({run["period_ns"] for run in runs}) != 1:
        raise Failure("the layouts give different symbol periods; the case must set symbol_period_ns")
    layout_of = {}
    for number, entry in enumerate(e for e in expected["slots"] if e["paged"]):
        layout_of[entry["slot"]] = number % len(parts)
    for index, entry in enumerate(expected["slots"]):
        if entry["slot"] in layout_of:
            expected["slots"][index] = runs[layout_of[entry["slot"]]]["slots"][index]

    scripts = [(part / "host.txt").read_text().splitlines() for part in parts]
    if len({len(lines) for lines in scripts}) != 1:
        raise Failure("the host scripts of the layouts differ in length")
    host = []
    section = 0
    for number, lines in enumerate(zip(*scripts)):
        if lines[0].startswith("# slot "):
            section = layout_of.get(int(lines[0].split()[2]), 0)
        if len(set(lines)) > 1 and lines[0].split()[:1] not in (["B"], ["C"]):
            raise Failure(f"host scripts of the layouts differ at line {number + 1} outside a page")
        host.append(lines[section])
    (target / "host.txt").write_text("\n".join(host) + "\n")

    for link in range(4):
        files = [link_frames.read_link(part / f"link{link}.txt") for part in parts]
        header, stops, frames = files[0]
        if any([frame[:2] for frame in other[2]] != [frame[:2] for frame in frames] for other in files):
            raise Failure(f"link {link}: the layouts send different frames")
        frames = [files[layout_of.get(frame[0], 0)][2][index] for index, frame in enumerate(frames)]
        link_frames.write_link(target / f"link{link}.txt", link, header["start_ns"], header["period_ns"],
                               header["ppm"], frames, stops)
    return expected


def generate_with_additions(case, source, args):
    generator, link_frames = case_model(args)
    given = json.loads(source.read_text())
    additions = given.pop(ADDITIONS)
    given["name"] = case
    layouts = additions.get("layouts") or [None]
    target = CASE_BUILD / case
    if target.exists():
        shutil.rmtree(target)
    run_dir = BUILD / "run" / case
    run_dir.mkdir(parents=True, exist_ok=True)

    parts = []
    for number, layout in enumerate(layouts):
        config = dict(given)
        if layout is not None:
            config["resources"], _ = densest_layout(generator, given["n_rb"], layout["rbs"], layout["start"])
            print(f"  [{case}] layout {number}: {len(generator.explicit_resources(config['resources']))} resources "
                  f"in {layout['rbs']} RBs, hops ending at {layout['start']} and {layout['start'] + 1}", flush=True)
        config_path = run_dir / f"layout{number}.json"
        config_path.write_text(json.dumps(config, indent=1))
        part = target if len(layouts) == 1 else CASE_BUILD / f"{case}.layout{number}"
        if part.exists():
            shutil.rmtree(part)
        log = run_dir / f"case_layout{number}.log"
        result = run([sys.executable, "-m", "model.case", config_path, part], log=log, cwd=args.model_root,
                     env=model_env(args))
        require(result, f"case generation for {case}, layout {number}", log)
        parts.append(part)
    if len(parts) > 1:
        target.mkdir(parents=True)
        expected = splice_layouts(target, parts, generator, link_frames)
    else:
        expected = json.loads((target / "expected.json").read_text())
    host = (target / "host.txt").read_text().splitlines()
    entries = {entry["slot"]: entry for entry in expected["slots"]}

    def insert(lines, slot, after=True):
        marker = f"WAITSLOT {slot}"
        if marker not in host:
            raise Failure(f"case {case}: the host never waits for slot {slot}")
        position = host.index(marker) + (1 if after else 0)
        host[position:position] = lines

    # a refused page for slot n is written and committed during slot n - 1, as a page would be
    paged = [entry for entry in expected["slots"] if entry["paged"]]
    for number, refused in enumerate(additions.get("refused", [])):
        slot = refused["slot"]
        if slot not in entries or entries[slot]["paged"]:
            raise Failure(f"case {case}: the slot {slot} of a refused page must be an unpaged case slot")
        _, over = densest_layout(generator, given["n_rb"], refused["rbs"], refused["start"])
        resources = generator.explicit_resources(over)
        if not cost_broken(generator, over, given["n_rb"]):
            raise Failure(f"case {case}: the refused page keeps to the symbol cost")
        page_id = 0xE0 + number
        header = list(paged[0]["header"])
        header[0] = slot | page_id << 16
        header[1] = header[1] & ~0x3FF | len(resources)
        words = [word for resource in resources for word in resource.words()]
        status = 16 + 7
        lines = [f"# page for slot {slot} with one resource over the symbol cost, refused"]
        lines += generator.bursts(link_frames.PAGE_HEADER, header)
        lines += generator.bursts(link_frames.PAGE_RESOURCES, words)
        lines += [f"C {page_id:x} {status}", f"R 34 {slot << 16 | page_id << 8 | status:x}"]
        insert(lines, (slot - 1) % 65536)

    for step in additions.get("host", []):
        if "after" in step:
            insert(step["lines"], step["after"])
        else:
            insert(step["lines"], step["before"], after=False)

    overflow = additions.get("overflow", {})
    for key, value in (("set", True), ("either", "either")):
        for slot in overflow.get(key, []):
            if slot not in entries:
                raise Failure(f"case {case}: overflow expected in slot {slot}, which the case does not send")
            entries[slot]["overflow"] = value
    for rule in additions.get("link_rules", []):
        for slot in rule["slots"]:
            letters = list(entries[slot]["rules"])
            letters[rule["link"]] = rule["rule"]
            entries[slot]["rules"] = "".join(letters)

    (target / "host.txt").write_text("\n".join(host) + "\n")
    (target / "expected.json").write_text(json.dumps(expected, indent=1))
    return target


# coverage

def coverage_report(data_files, rtl_dirs):
    info = BUILD / "coverage.info"
    result = run(["verilator_coverage", "--write-info", info] + data_files, log=BUILD / "coverage.log")
    require(result, "verilator_coverage")
    roots = [str(Path(d).resolve()) for d in rtl_dirs]
    per_file = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = str(Path(line[3:]).resolve())
            current = path if any(path.startswith(root + os.sep) for root in roots) else None
            if current:
                per_file.setdefault(current, {})
        elif line.startswith("DA:") and current:
            number, hits = line[3:].split(",")[:2]
            lines = per_file[current]
            lines[int(number)] = max(lines.get(int(number), 0), int(hits))
    total = sum(len(lines) for lines in per_file.values())
    if total == 0:
        raise Failure("coverage data holds no RTL lines")
    covered = sum(1 for lines in per_file.values() for hits in lines.values() if hits > 0)
    for path, lines in sorted(per_file.items()):
        hit = sum(1 for hits in lines.values() if hits > 0)
        print(f"  {os.path.relpath(path, ROOT)}: {hit}/{len(lines)} lines")
    for directory in rtl_dirs:
        for path in sorted(Path(directory).rglob("*.sv")):
            if str(path.resolve()) not in per_file:
                print(f"  {os.path.relpath(path, ROOT)}: not in the simulated design")
    percent = 100.0 * covered / total
    print(f"RTL line coverage: {covered}/{total} = {percent:.1f}% (target 90%)")
    return percent


# netlist

def cell_model_check(args):
    """the models of the cells that cells_sim.v leaves out, against the RTL they were synthesized from"""
    directory = BUILD / "cell_models"
    directory.mkdir(parents=True, exist_ok=True)
    netlist = directory / "cell_models_netlist.v"
    source = TB / "tb_cell_models.sv"
    datdir = Path(run(["yosys-config", "--datdir"]).stdout.strip()) / "ecp5"
    multiply = ROOT / "rtl" / "common" / "dsp_multiply.sv"
    script = (f"read_slang --empty-blackboxes -v {datdir / 'cells_bb.v'} {multiply} {source} --top cell_models; "
              f"synth_ecp5 -top cell_models; "
              f"rename cell_models cell_models_netlist; write_verilog -noattr {netlist}")
    result = run(["yosys", "-q", "-l", directory / "yosys.log", "-p", script], log=directory / "yosys.out")
    require(result, "yosys synthesis of the cell model test", directory / "yosys.log")
    text = netlist.read_text()
    for cell in ("DP16KD", "MULT18X18D"):
        if cell not in text:
            raise Failure(f"the cell model test maps to no {cell}")
    if "REG_OUTPUT_CLK" not in text:
        raise Failure("the cell model test has no multiplier with its output register")
    obj = directory / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", str(args.jobs), "--top-module", "tb_cell_models", "-Mdir", obj, "-o", "Vtb_cell_models",
               f"-I{datdir}", TB / "dp16kd.sv", ROOT / "sim" / "ecp5" / "mult18x18d.sv", datdir / "cells_sim.v",
               netlist, multiply, source]
    require(run(command, log=directory / "build.log"), "Verilator build of the cell model test",
            directory / "build.log")
    result = run([obj / "Vtb_cell_models"], log=directory / "sim.log", cwd=directory)
    summary = SUMMARY.findall(result.stdout)
    if not summary:
        raise Failure(f"the cell model test printed no summary (log {directory / 'sim.log'})")
    passed, failed = (int(n) for n in summary[-1])
    for line in result.stdout.splitlines():
        if line.startswith(("ERROR", "cell models")):
            print(f"  {line}")
    if result.returncode != 0 and failed == 0:
        failed = 1
    return passed, failed


def netlist_build(rtl_files, args):
    directory = BUILD / "netlist"
    directory.mkdir(parents=True, exist_ok=True)
    netlist = directory / "pucch_top_netlist.v"
    datdir = run(["yosys-config", "--datdir"]).stdout.strip()
    blackboxes = Path(datdir) / "ecp5" / "cells_bb.v"
    script = (f"read_slang --empty-blackboxes -v {blackboxes} {' '.join(str(f) for f in rtl_files)} "
              f"--top pucch_top; synth_ecp5 -top pucch_top; write_verilog -noattr {netlist}")
    log = directory / "yosys.log"
    result = run(["yosys", "-q", "-l", log, "-p", script], log=directory / "yosys.out")
    require(result, "yosys synthesis", log)
    cells = Path(datdir) / "ecp5" / "cells_sim.v"
    if not cells.is_file():
        raise Failure(f"no ECP5 cell models at {cells}")
    # The block RAM in cells_sim.v is an empty black box, so the own model is
    # read first and the later declaration must be the one Verilator drops.
    models = [TB / "dp16kd.sv", TB / "trellis_io.sv", TB / "tbuf.sv"]
    binary = verilator_build("netlist", [netlist] + models + [cells] + primitive_models(), args,
                             extra=[f"-I{Path(datdir) / 'ecp5'}", "+define+NETLIST"])
    log = (BUILD / "build_netlist.log").read_text()
    text = netlist.read_text()
    for cell in ("DP16KD", "TRELLIS_IO"):
        if cell in text and not re.search(rf"\.vh?:\d+:\d+: Duplicate declaration of module: '{cell}'", log):
            raise Failure(f"the {cell} model did not replace the one of cells_sim.v")
    return binary


# four-state run

def icarus_run(rtl_files, ports, args):
    """Icarus cannot read the RTL's named assignment patterns, so by default the RTL goes
    through the project's own front end (read_slang) and is written out as plain Verilog.
    That front end turns 'z into 'x, so the inouts are left out of the check there."""
    directory = BUILD / "icarus"
    directory.mkdir(parents=True, exist_ok=True)
    generated = BUILD / "gen_icarus"
    port_includes(ports, generated, skip_inouts=not args.icarus_direct)
    if args.icarus_direct:
        sources = list(rtl_files)
    else:
        elaborated = directory / "pucch_top_elaborated.v"
        datdir = run(["yosys-config", "--datdir"]).stdout.strip()
        blackboxes = Path(datdir) / "ecp5" / "cells_bb.v"
        script = (f"read_slang --empty-blackboxes -v {blackboxes} {' '.join(str(f) for f in rtl_files)} "
                  f"--top pucch_top; hierarchy -top pucch_top; proc; bwmuxmap; opt_clean; "
                  f"write_verilog -noattr {elaborated}")
        result = run(["yosys", "-q", "-l", directory / "yosys.log", "-p", script], log=directory / "yosys.out")
        require(result, "yosys elaboration", directory / "yosys.log")
        # the RTL places DP16KD directly under SYNTHESIS, which read_slang defines
        sources = [elaborated, TB / "dp16kd.sv"]
    image = directory / "tb_xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", image, "-s", "tb_xcheck", f"-I{generated}",
               f"-DSETTLE_US={args.settle_us}", f"-DRUN_US={args.xcheck_us}"]
    command += [f"-D{define}" for define in args.define]
    command += sources + primitive_models() + [TB / "tb_xcheck.sv"]
    result = run(command, log=directory / "iverilog.log")
    require(result, "Icarus compile", directory / "iverilog.log")
    result = run(["vvp", "-n", image], log=directory / "vvp.log", cwd=directory, timeout=args.wall_timeout)
    for line in result.stdout.splitlines():
        if line.startswith(("ERROR", "four-state")):
            print(f"  {line}")
    summary = SUMMARY.findall(result.stdout)
    if not summary:
        raise Failure(f"four-state run printed no summary (log {directory / 'vvp.log'})")
    passed, failed = (int(n) for n in summary[-1])
    print(f"four-state run: {passed} passed, {failed} failed")
    if result.returncode != 0 and failed == 0:
        failed = 1
    return passed, failed


def main():
    global BUILD, CASE_BUILD
    parser = argparse.ArgumentParser(description="top-level testbench of pucch_top")
    parser.add_argument("cases", nargs="*", help="case names in tests/cases (default: the CI cases)")
    parser.add_argument("--coverage", action="store_true", help="line coverage of the RTL")
    parser.add_argument("--netlist", action="store_true", help="smoke case on the synthesized netlist")
    parser.add_argument("--netlist-case", default="top_smoke")
    parser.add_argument("--icarus", action="store_true", help="four-state run of the outputs after reset")
    parser.add_argument("--icarus-direct", action="store_true",
                        help="give the RTL to Icarus as it is, inouts included")
    parser.add_argument("--settle-us", type=int, default=40)
    parser.add_argument("--xcheck-us", type=int, default=60)
    parser.add_argument("--rtl", action="append", help="RTL directory (default rtl/)")
    parser.add_argument("--model-root", type=Path, default=ROOT,
                        help="directory that holds the model package")
    parser.add_argument("--cases-dir", type=Path, default=CASES)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--timeout-us", type=int, default=20000, help="simulated time limit per case")
    parser.add_argument("--wall-timeout", type=int, default=7200, help="wall-clock limit per run, seconds")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--build", type=Path, default=BUILD,
                        help="build folder; generated cases go to its cases/ unless it is the default")
    parser.add_argument("--capture-row-bits", type=int, default=1,
                        help="SDRAM row bits of the simulated ring; 12 is the 256 Mbit part")
    args = parser.parse_args()
    if args.build.resolve() != BUILD.resolve():
        BUILD = args.build.resolve()
        CASE_BUILD = BUILD / "cases"
    args.model_root = args.model_root.resolve()
    args.cases_dir = args.cases_dir.resolve()
    rtl_dirs = [Path(d).resolve() for d in (args.rtl or [ROOT / "rtl"])]

    passed = failed = 0
    try:
        BUILD.mkdir(parents=True, exist_ok=True)
        args.rx_clock_delay_ps = rx_clock_delay_ps()
        rtl_files = rtl_sources(rtl_dirs)
        ports = top_ports(rtl_files)
        port_includes(ports, BUILD / "gen_rtl")

        if args.icarus:
            p, f = icarus_run(rtl_files, ports, args)
            passed, failed = passed + p, failed + f

        cases = args.cases or ([] if (args.icarus or args.netlist) and not args.coverage else ci_cases(args.cases_dir))
        if cases:
            variant = "coverage" if args.coverage else "rtl"
            extra = ["--coverage-line"] if args.coverage else []
            port_includes(ports, BUILD / f"gen_{variant}")
            boot_cases = [case for case in cases if is_boot_case(case, args)]
            # one build per role, and the cases that shorten the receive setting's times get
            # builds of their own (golden role) with those parameters
            builds = {(0, None): (variant, [])}
            if boot_cases:
                builds[(1, None)] = (f"{variant}_upgrade", ["-GIMAGE_ROLE=1"])
            shortened = {}
            for case in boot_cases:
                try:
                    shortened[case] = rx_parameters(case, args)
                except (Failure, OSError, ValueError) as error:
                    shortened[case] = Failure(str(error))
            for values in sorted({v for v in shortened.values() if isinstance(v, tuple)}):
                builds[(0, values)] = (f"{variant}_rx_{'_'.join(str(v) for v in values)}",
                                       ["+define+RX_SETTING"] + [f"-G{name.upper()}={value}"
                                                                 for name, value in zip(RX_PARAMETERS, values)])
            for name, _ in builds.values():
                port_includes(ports, BUILD / f"gen_{name}")
            jobs = max(1, args.jobs // len(builds))
            with concurrent.futures.ThreadPoolExecutor(max_workers=len(builds)) as pool:
                started = {key: pool.submit(verilator_build, name, rtl_files + primitive_models(), args,
                                            extra + ["+define+SYNC_JITTER"] + more, jobs)
                           for key, (name, more) in builds.items()}
                built = {}
                for key, future in started.items():
                    try:
                        built[key] = future.result()
                    except Failure as error:
                        if key[1] is None:
                            raise
                        print(f"FAILED: {error}")
                        built[key] = Failure(f"the build with {', '.join(RX_PARAMETERS)} {key[1]} failed")
            binary = built[(0, None)]

            def role_binaries(case):
                values = shortened.get(case)
                if isinstance(values, Failure):
                    return {0: values, 1: values}
                return {role: built[(role, values)] for role in (0, 1) if (role, values) in built}

            if hazard_check_compiled(variant):
                passed += 1
            else:
                failed += 1
            plusargs = {}
            for case in cases:
                plusargs[case] = [f"+verilator+coverage+file+{BUILD / 'run' / case / variant / 'coverage.dat'}"] \
                    if args.coverage else []
            seconds = {}
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                futures = {case: pool.submit(timed, run_boot_case, case, role_binaries(case), case, variant, args)
                           if case in boot_cases
                           else pool.submit(timed, run_case, case, binary, case, variant, args, plusargs[case])
                           for case in longest_first(cases)}
                for case in cases:
                    p, f, seconds[case] = futures[case].result()
                    passed, failed = passed + p, failed + f
            print("case wall times:")
            for case in sorted(cases, key=lambda case: -seconds[case]):
                print(f"  {case:28s} {seconds[case]:6.0f} s")
            if args.coverage:
                data = [str(BUILD / "run" / case / variant / "coverage.dat") for case in cases
                        if case not in boot_cases]
                missing = [d for d in data if not Path(d).is_file()]
                for case in boot_cases:
                    found = sorted(str(f) for f in (BUILD / "run" / case / variant).glob("chain*/boot*/coverage.dat"))
                    if not found:
                        missing.append(str(BUILD / "run" / case / variant))
                    data += found
                if missing:
                    raise Failure(f"no coverage data from {', '.join(missing)}")
                percent = coverage_report(data, rtl_dirs)
                if percent < 90.0:
                    print("coverage below the 90% target")
                    failed += 1
                else:
                    passed += 1

        if args.netlist:
            p, f = cell_model_check(args)
            passed, failed = passed + p, failed + f
            port_includes(ports, BUILD / "gen_netlist")
            binary = netlist_build(rtl_files, args)
            p, f = run_case(binary, args.netlist_case, "netlist", args)
            passed, failed = passed + p, failed + f
    except Failure as error:
        print(f"FAILED: {error}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
