import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SEED = 1

# (name, file, text, replacement)
MUTANTS = [
    ("tie goes to SR", "rtl/detector.sv",
     "compare_sr_larger <= sr_scaled > ack_scaled;", "compare_sr_larger <= sr_scaled >= ack_scaled;"),
    ("held weights ignored", "rtl/detector.sv",
     "held_start[k] = eligible && !fresh_start[k] && has_weights[k];",
     "held_start[k] = 1'b0;"),
    ("rejoin ignored", "rtl/detector.sv",
     "& ~link_rejoined;", ";"),
    ("drop not kept to the end of the slot", "rtl/detector.sv",
     "assign out_drop = eth_in_reset || (drop_active && out_word.kind != RESULT_EVENT);",
     "assign out_drop = eth_in_reset;"),
    ("reset between two records not dropped", "rtl/detector.sv",
     " || (eth_in_reset && !between_slots))", ")"),
    ("dropped records not counted", "rtl/detector.sv",
     "results_discarded <= results_discarded + 32'd1;", "results_discarded <= results_discarded;"),
    ("user lookup window too short", "rtl/detector.sv",
     "for (int i = 0; i < 3; i++)\n        if (recent_valid[i]", "for (int i = 0; i < 2; i++)\n        if (recent_valid[i]"),
    ("sinr scale", "rtl/detector.sv",
     "(24'(ratio_log) <<< 3) + (24'(ratio_log) <<< 1)", "(24'(ratio_log) <<< 3)"),
    ("sinr upper clamp", "rtl/detector.sv", "sinr = 8'h7F;", "sinr = 8'h7E;"),
    ("sinr lower clamp", "rtl/detector.sv", "sinr = 8'h81;", "sinr = 8'h82;"),
    ("one-bit HARQ-ACK from C_I", "rtl/detector.sv",
     "((bits == 2'd1) ? chosen.sum_negative", "((bits == 2'd1) ? chosen.i_negative"),
    ("threshold compare strict", "rtl/detector.sv",
     ">= threshold[total_meta.hopping]", "> threshold[total_meta.hopping]"),
    ("exponent off by one", "rtl/detector/detector_weight.sv",
     "base_exponent[lane] <= 6'd8 + measure_shift;", "base_exponent[lane] <= 6'd9 + measure_shift;"),
    ("divisor not limited to Q", "rtl/detector/detector_weight.sv",
     "limit_divisor <= (select_sum > {32'd0, select_count}) ? select_sum : {32'd0, select_count};",
     "limit_divisor <= select_sum | 48'd1;"),
    ("partial latency short", "rtl/detector.sv",
     "localparam int DATA_DELAY = PARTIAL_READ_LATENCY;", "localparam int DATA_DELAY = PARTIAL_READ_LATENCY - 1;"),
    ("ready ignored", "rtl/detector.sv",
     "assign out_taken = out_valid && (out_drop || record_ready);", "assign out_taken = out_valid;"),
    ("events inside a slot", "rtl/detector.sv",
     "assign event_ready = out_free && between_slots && !discard_hold;",
     "assign event_ready = out_free && !discard_hold;"),
    ("tables not cleared behind the report", "rtl/detector.sv",
     "table_clear = (phase == CLEAR) || decide_valid;", "table_clear = (phase == CLEAR);"),
    ("held flag missing", "rtl/detector.sv",
     "4'b0000, |held_links, no_link, no_page, 1'b0, 7'd0,", "4'b0000, 1'b0, no_link, no_page, 1'b0, 7'd0,"),
    ("saturated threshold shift", "rtl/detector.sv",
     "shift_overflow ? '1 : shift_value;\n        2'd1", "shift_value;\n        2'd1"),
]

RTL = ["rtl/pucch_pkg.sv", "rtl/common/ebr_primitive.sv", "rtl/common/ebr_registered_ram.sv",
       "rtl/detector/detector_pkg.sv", "rtl/detector/detector_weight.sv", "rtl/detector.sv"]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def last_line(path):
    lines = Path(path).read_text().strip().splitlines()
    return lines[-1] if lines else ""


def mutant(work, index, name, path, text, replacement):
    directory = work / f"mutant{index}"
    shutil.rmtree(directory, ignore_errors=True)
    for source in RTL:
        target = directory / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, target)
    target = directory / path
    content = target.read_text()
    if content.count(text) != 1:
        return False, f"{name}: pattern found {content.count(text)} times"
    target.write_text(content.replace(text, replacement))

    build = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--Mdir", str(directory / "obj"), "-o", "tb_detector",
                 *[str(directory / s) for s in RTL], str(HERE / "tb_detector.sv"),
                 "--top-module", "tb_detector"], directory / "build.log")
    if build != 0:
        return True, f"{name}: caught (does not build)"
    case = directory / "case"
    shutil.copytree(work / "case", case)
    run([str(directory / "obj" / "tb_detector"), f"+case={case}"], directory / "simulation.log")
    checked = run([sys.executable, str(HERE / "check.py"), str(case)], directory / "check.log")
    summary = last_line(directory / "check.log")
    if checked != 0:
        return True, f"{name}: caught ({summary})"
    return False, f"{name}: NOT caught ({summary})"


def checker_cases(work):
    """The checker itself on damaged observed files."""
    results = []
    good = work / "case" / "observed.txt"
    damaged = [
        ("observed file missing", None),
        ("END line missing", lambda text: text.replace("END\n", "")),
        ("one record changed", lambda text: text.replace("WORD 1 0", "WORD 1 1", 1)),
        ("one slot missing", lambda text: text.replace("SLOT 3\n", "", 1)),
        ("unknown line", lambda text: text + "GARBAGE\n"),
    ]
    for index, (name, change) in enumerate(damaged):
        directory = work / f"checker{index}"
        shutil.rmtree(directory, ignore_errors=True)
        shutil.copytree(work / "case", directory)
        if change is None:
            (directory / "observed.txt").unlink()
        else:
            (directory / "observed.txt").write_text(change(good.read_text()))
        code = run([sys.executable, str(HERE / "check.py"), str(directory)], directory / "check.log")
        caught = code != 0
        results.append((caught, f"checker, {name}: {'caught' if caught else 'NOT caught'}"))
    return results


def main():
    work = Path(sys.argv[1]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if run([sys.executable, str(HERE / "cases.py"), str(work / "case"), "--seed", str(SEED)],
           work / "cases.log") != 0:
        print("cannot generate the case")
        print("0 passed, 1 failed")
        return 1

    # the unmodified design must pass first, or nothing below means anything
    reference = mutant(work, 0, "unmodified", "rtl/detector.sv", "module detector", "module detector")
    baseline = (work / "mutant0" / "check.log").read_text() if (work / "mutant0" / "check.log").exists() else ""
    if not baseline.strip().endswith(" 0 failed"):
        print(f"unmodified design does not pass: {reference[1]}")
        print("0 passed, 1 failed")
        return 1
    shutil.copy(work / "mutant0" / "case" / "observed.txt", work / "case" / "observed.txt")

    with ThreadPoolExecutor(max_workers=8) as pool:
        futures = [pool.submit(mutant, work, i + 1, *m) for i, m in enumerate(MUTANTS)]
        results = [f.result() for f in futures]
    results += checker_cases(work)

    passed = sum(1 for caught, _ in results if caught)
    for _, message in results:
        print(message)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
