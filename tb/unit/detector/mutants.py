import argparse
import csv
import difflib
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SEED = 1
TABLE = HERE / "mutants.tsv"
FIELDS = ["id", "file", "line", "text", "operator", "note"]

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
    ("threshold entry moves while requested", "rtl/detector.sv",
     "else if (threshold_ready && fetch_busy)\n      threshold_entry <=",
     "else if (threshold_request && fetch_busy)\n      threshold_entry <="),
    ("threshold request held after its answer", "rtl/detector.sv",
     "      threshold_request <= 1'b0;\n    end else begin",
     "      threshold_request <= threshold_entry[2:0] != 3'd7;\n    end else begin"),
    ("threshold request dropped before its answer", "rtl/detector.sv",
     "      threshold_request <= fetch_busy;", "      threshold_request <= fetch_busy && !threshold_request;"),
    ("threshold fetch runs on after the slot", "rtl/detector.sv",
     "fetch_busy <= threshold_entry[2:0] != 3'd7;", "fetch_busy <= 1'b1;"),
    ("threshold fetch started between slots", "rtl/detector.sv",
     "    end else if (phase == IDLE && detect_start) begin\n      fetch_busy <=",
     "    end else if (phase == IDLE && !threshold_request) begin\n      fetch_busy <="),
    ("threshold word taken without ready", "rtl/detector.sv",
     "assign beta_shift = (threshold_ready && fetch_busy)", "assign beta_shift = (threshold_request && fetch_busy)"),
    ("held links left out of the threshold entry", "rtl/detector.sv",
     "threshold_entry <= {2'(count_links(fresh_start | held_start) - 3'd1), 3'd0};",
     "threshold_entry <= {2'(count_links(fresh_start) - 3'd1), 3'd0};"),
    ("short-format tie to the later hypothesis", "rtl/detector.sv",
     "assign run_larger = lambda_hold > write_outcome.lambda;", "assign run_larger = lambda_hold >= write_outcome.lambda;"),
    ("short-format threshold compare strict", "rtl/detector.sv",
     "lambda_hold >= ack_read.lambda", "lambda_hold > ack_read.lambda"),
    ("short-format length left out of the threshold", "rtl/detector.sv",
     "{1'b1, 5'd0, !total_meta.length_one, total_meta.class_index}", "{1'b1, 5'd0, 1'b0, total_meta.class_index}"),
    ("class without the SR occasion", "rtl/detector.sv",
     "page_entry[42:41] + {1'b0, page_entry[46] && page_entry[42:41] != 2'd0};", "page_entry[42:41];"),
    ("second run of a user decided", "rtl/detector.sv",
     "(run_continues ? write_outcome.conflict : seen_delay[6])", "(run_continues ? write_outcome.conflict : 1'b0)"),
    ("record byte 6 left zero", "rtl/detector.sv",
     "7'd0, code_verdict.short_format, 8'h00}", "7'd0, 1'b0, 8'h00}"),
    ("bit 0 cleared for a DTX short-format user", "rtl/detector.sv",
     "choose_verdict.chosen_sr <= (state != 2'd2) && (chosen_sr || compare_ack.short_sr);",
     "choose_verdict.chosen_sr <= (state != 2'd2) && (chosen_sr || (state == 2'd1 && compare_ack.short_sr));"),
    ("short-format sinr with the format 1 length", "rtl/detector.sv",
     "ack_hold.length_one ? {ack_hold.lambda, 1'b0}", "1'b0 ? {ack_hold.lambda, 1'b0}"),
    ("short-format b0 from the sign of C", "rtl/detector.sv",
     "write_outcome.i_negative <= total_meta.short_format ? total_meta.b0 : c_i_hold[46];",
     "write_outcome.i_negative <= c_i_hold[46];"),
]


# operators of the drawn rows, each applied to its first match on the line
def invert_condition(text):
    match = re.search(r"\bif\s*\((.*)\)", text)
    if not match:
        return None
    return text[:match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]


def swap_arithmetic(text):
    for old, new in ((" + ", " - "), (" - ", " + ")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def swap_logic(text):
    for old, new in ((" & ", " | "), (" | ", " & "), (" && ", " || "), (" || ", " && ")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def swap_compare(text):
    # the search starts after a nonblocking assignment, whose <= is no comparison
    assignment = re.match(r"\s*[\w.\[\]:+\-' ]+?\s<=\s", text)
    start = assignment.end() if assignment else 0
    match = re.compile(r" (>=|<=|>|<|==|!=) ").search(text, start)
    if not match:
        return None
    new = {">=": ">", "<=": "<", ">": ">=", "<": "<=", "==": "!=", "!=": "=="}[match.group(1)]
    return text[:match.start(1)] + new + text[match.end(1):]


def off_by_one(text):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", text)
    if not match:
        return None
    return text[:match.start()] + str(int(match.group(1)) + 1) + text[match.end():]


def drop_assignment(text):
    match = re.search(r"(<=|=)\s*([^;]+);", text)
    if not match or "==" in text[match.start():match.start() + 2]:
        return None
    return text[:match.start(2)] + "'0" + text[match.end(2):]


OPERATORS = {
    "invert-condition": invert_condition,
    "swap-arithmetic": swap_arithmetic,
    "swap-logic": swap_logic,
    "swap-compare": swap_compare,
    "off-by-one": off_by_one,
    "drop-assignment": drop_assignment,
}


def read_table(table):
    if not table.exists():
        return []
    with table.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(table, rows):
    with table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def locate(lines, row):
    # by text, nearest to the recorded line, so that edits above it do not move the fault
    matches = [number for number, line in enumerate(lines) if line.strip() == row["text"]]
    if not matches:
        return None
    return min(matches, key=lambda number: abs(number - (int(row["line"]) - 1)))


def plant(lines, row):
    """The lines with the fault of a drawn row, or None when it no longer applies."""
    index = locate(lines, row)
    if index is None:
        return None
    changed = OPERATORS[row["operator"]](lines[index])
    if changed is None or changed == lines[index]:
        return None
    return lines[:index] + [changed] + lines[index + 1:]


def code_line(line):
    stripped = line.strip()
    return bool(stripped) and not stripped.startswith("//")


def draw(arguments):
    rows = read_table(arguments.table)
    path = arguments.rtl / arguments.file
    lines = path.read_text().splitlines(keepends=True)
    chosen = set()
    for span in arguments.lines or []:
        first, last = (int(x) for x in span.split("-"))
        chosen.update(range(first, last + 1))
    if arguments.since:
        # the lines that differ from an earlier version of the file
        earlier = arguments.since.read_text().splitlines(keepends=True)
        matcher = difflib.SequenceMatcher(None, earlier, lines, autojunk=False)
        for tag, _, _, first, last in matcher.get_opcodes():
            if tag in ("replace", "insert"):
                chosen.update(range(first + 1, last + 1))
    candidates = [n for n in sorted(chosen) if n <= len(lines) and code_line(lines[n - 1])]
    generator = random.Random(arguments.seed)
    names = sorted(OPERATORS)
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    added = attempts = 0
    while added < arguments.count and attempts < 10000:
        attempts += 1
        number = generator.choice(candidates)
        row = {"id": str(next_id), "file": arguments.file, "line": str(number),
               "text": lines[number - 1].strip(), "operator": generator.choice(names), "note": ""}
        if any(r["file"] == row["file"] and r["line"] == row["line"] for r in rows):
            continue
        if plant(lines, row) is None:
            continue
        rows.append(row)
        next_id += 1
        added += 1
        print(f"row {row['id']}: {row['file']}:{row['line']} {row['operator']}")
    write_table(arguments.table, rows)
    if added < arguments.count:
        sys.exit(f"only {added} rows drawn")


RTL = ["rtl/pucch_pkg.sv", "rtl/common/ebr_primitive.sv", "rtl/common/ebr_registered_ram.sv",
       "rtl/common/dsp_multiply.sv", "rtl/detector/detector_pkg.sv", "rtl/detector/detector_weight.sv", "rtl/detector.sv"]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def last_line(path):
    lines = Path(path).read_text().strip().splitlines()
    return lines[-1] if lines else ""


def replace_text(text, replacement):
    def change(content):
        if content.count(text) != 1:
            return None, f"pattern found {content.count(text)} times"
        return content.replace(text, replacement), None
    return change


def replace_row(row):
    def change(content):
        planted = plant(content.splitlines(keepends=True), row)
        if planted is None:
            return None, f"operator {row['operator']} does not apply to line {row['line']}, or the line is gone"
        return "".join(planted), None
    return change


def mutant(work, source, index, name, path, change):
    directory = work / f"mutant{index}"
    shutil.rmtree(directory, ignore_errors=True)
    for item in RTL:
        target = directory / item
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source / item, target)
    target = directory / path
    content, error = change(target.read_text())
    if error:
        return False, f"{name}: {error}"
    target.write_text(content)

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
        ("threshold requests missing",
         lambda text: "".join(line for line in text.splitlines(keepends=True) if not line.startswith("REQUEST"))),
        ("protocol violation counted", lambda text: text.replace("PROTOCOL 0", "PROTOCOL 1")),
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


def faults(arguments):
    work = arguments.work.resolve()
    source = arguments.rtl.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if run([sys.executable, str(HERE / "cases.py"), str(work / "case"), "--seed", str(SEED)],
           work / "cases.log") != 0:
        print("cannot generate the case")
        print("0 passed, 1 failed")
        return 1

    # the unmodified design must pass first, or nothing below means anything
    reference = mutant(work, source, 0, "unmodified", "rtl/detector.sv",
                       replace_text("module detector", "module detector"))
    baseline = (work / "mutant0" / "check.log").read_text() if (work / "mutant0" / "check.log").exists() else ""
    if not baseline.strip().endswith(" 0 failed"):
        print(f"unmodified design does not pass: {reference[1]}")
        print("0 passed, 1 failed")
        return 1
    shutil.copy(work / "mutant0" / "case" / "observed.txt", work / "case" / "observed.txt")

    jobs = [(name, path, replace_text(text, replacement)) for name, path, text, replacement in MUTANTS]
    rows = [row for row in read_table(arguments.table) if not arguments.only or row["id"] in arguments.only]
    for row in rows:
        if row["note"].startswith("equivalent"):
            print(f"row {row['id']}: listed as equivalent, not run ({row['note']})")
    jobs += [(f"row {row['id']} {row['operator']} at {row['file']}:{row['line']}", row["file"], replace_row(row))
             for row in rows if not row["note"].startswith("equivalent")]
    with ThreadPoolExecutor(max_workers=8) as pool:
        futures = [pool.submit(mutant, work, source, i + 1, *job) for i, job in enumerate(jobs)]
        results = [f.result() for f in futures]
    results += checker_cases(work)

    passed = sum(1 for caught, _ in results if caught)
    for _, message in results:
        print(message)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


def main():
    # the work directory alone runs every fault, as make mutants does
    if len(sys.argv) > 1 and sys.argv[1] == "draw":
        parser = argparse.ArgumentParser()
        parser.add_argument("command")
        parser.add_argument("--seed", type=int, required=True)
        parser.add_argument("--count", type=int, default=1)
        parser.add_argument("--file", default="rtl/detector.sv")
        parser.add_argument("--lines", nargs="+", help="line spans such as 310-420")
        parser.add_argument("--since", type=Path, help="earlier version of the file, whose changed lines are drawn")
        parser.add_argument("--rtl", type=Path, default=ROOT)
        parser.add_argument("--table", type=Path, default=TABLE)
        draw(parser.parse_args())
        return 0
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=Path)
    parser.add_argument("--rtl", type=Path, default=ROOT, help="directory that holds rtl/")
    parser.add_argument("--only", nargs="*", help="ids of drawn rows")
    parser.add_argument("--table", type=Path, default=TABLE)
    return faults(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
