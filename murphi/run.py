import pathlib
import re
import subprocess
import sys
import time

here = pathlib.Path(__file__).resolve().parent
build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/murphi").resolve()
build.mkdir(parents=True, exist_ok=True)
time_limit = 300
error_limit = 1000000


# the verifier goes on past errors, so that a fault can be told from a
# finding of the unchanged model. With one thread the search is breadth
# first, and the first trace of each error is its shortest.
def check(source_text, name, max_errors):
    model = build / f"{name}.m"
    model.write_text(source_text)
    c_file = build / f"{name}.c"
    binary = build / name
    subprocess.run(["rumur", "--quiet", "--threads", "1", "--deadlock-detection", "stuck",
                    "--max-errors", str(max_errors), "--output", str(c_file), str(model)],
                   check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(binary), str(c_file),
                    "-lpthread"], check=True)
    start = time.monotonic()
    result = subprocess.run([str(binary)], capture_output=True, text=True,
                            timeout=time_limit)
    elapsed = time.monotonic() - start
    (build / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.stdout, elapsed


def explored(text):
    for line in text.splitlines():
        if "states," in line and "rules fired" in line:
            return line.strip()
    return None


# shortest trace in rules fired and number of traces, per error
def errors(text):
    found = {}
    for trace in text.split("The following is the error trace for the error:")[1:]:
        lines = [line.strip() for line in trace.splitlines() if line.strip()]
        body = trace.split("End of the error trace.")[0]
        steps = len(re.findall(r'^Rule ".*fired\.$', body, re.MULTILINE))
        shortest, count = found.get(lines[0], (steps, 0))
        found[lines[0]] = (min(shortest, steps), count + 1)
    return found


def complete(text):
    match = re.search(r"(\d+) error\(s\) found", text)
    return explored(text) is not None and (match is None or int(match.group(1)) < error_limit)


def summary(found):
    return "; ".join(f"'{error}' {steps} rules ({count} traces)"
                     for error, (steps, count) in sorted(found.items(), key=lambda e: e[1][0]))


passed = failed = 0
unchanged = {}

# each model must hold
for model in sorted(here.glob("*.m")):
    text, elapsed = check(model.read_text(), model.stem, error_limit)
    states = explored(text)
    found = errors(text)
    unchanged[model.name] = found
    if not complete(text):
        failed += 1
        unchanged[model.name] = None
        print(f"FAIL {model.name}: run did not finish")
    elif "No error found" in text and not found:
        passed += 1
        print(f"PASS {model.name}: {states} ({elapsed:.1f} s)")
    else:
        failed += 1
        print(f"FAIL {model.name}: {states} ({elapsed:.1f} s); {summary(found)}")

# each planted fault must report its error, by a shorter trace than any the
# unchanged model has for that error
for number, line in enumerate((here / "faults.txt").read_text().splitlines()):
    if not line.strip() or line.startswith("#"):
        continue
    model_name, old, new, expected = line.split("|")
    source = (here / model_name).read_text()
    if source.count(old) != 1:
        failed += 1
        print(f"FAIL fault {number}: text not found once in {model_name}")
        continue
    if unchanged.get(model_name) is None:
        failed += 1
        print(f"FAIL fault {number} in {model_name}: the unchanged model did not finish")
        continue
    max_errors = error_limit
    text, elapsed = check(source.replace(old, new), f"fault{number}", max_errors)
    found = {error: steps for error, (steps, count) in errors(text).items() if expected in error}
    before = [steps for error, (steps, count) in unchanged[model_name].items() if expected in error]
    if not found:
        failed += 1
        print(f"FAIL fault {number} in {model_name}: '{expected}' not reported ({elapsed:.1f} s)")
    elif before and min(found.values()) >= min(before):
        failed += 1
        print(f"FAIL fault {number} in {model_name}: '{expected}' in {min(found.values())} rules,"
              f" no shorter than the unchanged model's {min(before)} ({elapsed:.1f} s)")
    else:
        passed += 1
        against = f", unchanged model {min(before)}" if before else ""
        print(f"PASS fault {number} in {model_name}: found '{expected}' in "
              f"{min(found.values())} rules{against} ({elapsed:.1f} s)")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
