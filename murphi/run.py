import pathlib
import subprocess
import sys
import time

here = pathlib.Path(__file__).resolve().parent
build = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/murphi").resolve()
build.mkdir(parents=True, exist_ok=True)
time_limit = 300


def check(source_text, name):
    model = build / f"{name}.m"
    model.write_text(source_text)
    c_file = build / f"{name}.c"
    binary = build / name
    subprocess.run(["rumur", "--quiet", "--threads", "1", "--deadlock-detection", "stuck",
                    "--output", str(c_file), str(model)], check=True)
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


passed = failed = 0

# each model must hold
for model in sorted(here.glob("*.m")):
    text, elapsed = check(model.read_text(), model.stem)
    states = explored(text)
    if "No error found" in text and states:
        passed += 1
        print(f"PASS {model.name}: {states} ({elapsed:.1f} s)")
    else:
        failed += 1
        print(f"FAIL {model.name}: no clean result")

# each planted fault must be found
for number, line in enumerate((here / "faults.txt").read_text().splitlines()):
    if not line.strip() or line.startswith("#"):
        continue
    model_name, old, new, expected = line.split("|")
    source = (here / model_name).read_text()
    if source.count(old) != 1:
        failed += 1
        print(f"FAIL fault {number}: text not found once in {model_name}")
        continue
    text, elapsed = check(source.replace(old, new), f"fault{number}")
    if expected in text and "error trace" in text:
        passed += 1
        print(f"PASS fault {number} in {model_name}: found '{expected}'")
    else:
        failed += 1
        print(f"FAIL fault {number} in {model_name}: '{expected}' not reported")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
