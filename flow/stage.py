#!/usr/bin/env python3
import argparse
import fcntl
import hashlib
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

# how each known tool reports its version
VERSION_QUERY = {
    "yosys": ["yosys", "-V"],
    "nextpnr-ecp5": ["nextpnr-ecp5", "--version"],
    "ecppack": ["ecppack", "--version"],
    "verilator": ["verilator", "--version"],
    "iverilog": ["iverilog", "-V"],
}


def fail(message, code=2):
    print(f"stage: {message}", file=sys.stderr)
    sys.exit(code)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def filelist_entries(path):
    # slang -F semantics: paths are relative to the list itself, options skipped
    base = Path(path).parent
    entries = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line or line.startswith(("-", "+")):
            continue
        entry = Path(line)
        entries.append(str(entry if entry.is_absolute() else base / entry))
    return entries


def tool_version(query):
    try:
        result = subprocess.run(query, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"cannot query tool version with '{shlex.join(query)}': {error}")
    text = (result.stdout + result.stderr).strip()
    if result.returncode != 0 or not text:
        fail(f"tool version query '{shlex.join(query)}' failed (exit {result.returncode})")
    return text.splitlines()[0][:200]


def main():
    parser = argparse.ArgumentParser(
        description="Run a command unless the hashes of its inputs, the command line, the chosen "
        "environment variables and the tool versions match the stamp of its last successful run.",
        usage="%(prog)s --stamp FILE [--in FILE]... [--in-filelist FILE]... --out FILE... "
        "[--env NAME]... [--tool 'CMD ARGS']... -- command args")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--in", dest="inputs", action="append", default=[])
    parser.add_argument("--in-filelist", action="append", default=[])
    parser.add_argument("--out", dest="outputs", action="append", default=[])
    parser.add_argument("--env", action="append", default=[])
    parser.add_argument("--tool", action="append", default=[])
    parser.add_argument("--force", action="store_true")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no command given after --")
    if not args.outputs:
        fail("a stage needs at least one --out")

    # two make runs that share a stage (the CI's packing and the seeds, both
    # after synthesis) would otherwise run it at once into the same outputs;
    # the second waits here and then finds the stamp of the first
    stamp = Path(args.stamp)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    lock = open(stamp.with_name(stamp.name + ".lock"), "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    inputs = list(args.inputs)
    for filelist in args.in_filelist:
        if not Path(filelist).is_file():
            fail(f"input file list {filelist} is missing")
        inputs.append(filelist)
        inputs.extend(filelist_entries(filelist))

    record = {"command": command, "inputs": {}, "environment": {}, "tools": {}}
    for path in inputs:
        if not Path(path).is_file():
            fail(f"input {path} is missing")
        record["inputs"][path] = file_hash(path)
    for name in args.env:
        record["environment"][name] = os.environ.get(name)

    queries = [shlex.split(tool) for tool in args.tool]
    program = Path(command[0]).name
    if program in VERSION_QUERY:
        queries.append(VERSION_QUERY[program])
    for query in queries:
        record["tools"][shlex.join(query)] = tool_version(query)

    digest = hashlib.sha256(json.dumps(record, sort_keys=True).encode()).hexdigest()

    if stamp.is_file() and not args.force:
        try:
            previous = json.loads(stamp.read_text())
        except json.JSONDecodeError:
            previous = {}
        outputs_intact = all(
            Path(path).is_file() and previous.get("outputs", {}).get(path) == file_hash(path)
            for path in args.outputs
        )
        if previous.get("digest") == digest and outputs_intact:
            print(f"stage: {stamp.name} up to date, skipped")
            return 0

    stamp.unlink(missing_ok=True)
    print(f"stage: running {shlex.join(command)}", flush=True)
    status = subprocess.run(command).returncode
    if status != 0:
        print(f"stage: command failed with exit {status}", file=sys.stderr)
        return status

    missing = [path for path in args.outputs if not Path(path).is_file()]
    if missing:
        fail(f"command succeeded but did not write {', '.join(missing)}", code=1)

    record["digest"] = digest
    record["outputs"] = {path: file_hash(path) for path in args.outputs}
    stamp.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
