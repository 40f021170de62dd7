import argparse
import json
import os
import sys

from .check import script_expectations


def synthesize(case_dir):
    """The observed.txt that a faultless run of the case would give, from its nominal results."""
    with open(os.path.join(case_dir, "expected.json")) as handle:
        expected = json.load(handle)
    lines = []
    for entry in expected["slots"]:
        if entry["kind"] == "trail" or entry.get("absent"):
            continue
        nominal = entry["nominal"]
        flags = nominal["flags"] | 0x1
        lines.append(f"SLOT {entry['slot']} {nominal['valid']:x} {nominal['used']:x} {flags:x} "
                     f"{len(nominal['records'])}")
        lines += [f"REC {word}" for word in nominal["records"]]
        if entry["paged"] and expected.get("latency_limit_ns"):
            lines.append(f"LAT {entry['slot']} {int(expected['latency_limit_ns']) // 2}")
    for drop in expected.get("drop_events", []):
        lines.append(f"EVENT {1 << 56 | drop['slot'] << 32 | drop['page_id']:016x}")
    for rejoin in expected.get("rejoin_events", []):
        lines.append(f"EVENT {3 << 56 | rejoin['link'] << 48 | rejoin['slot'] << 32:016x}")
    for seq, (command, status, value, _) in enumerate(script_expectations(os.path.join(case_dir, "host.txt")), 1):
        if isinstance(value, list):
            value = value[0][0]
        shown = f" {value:x}" if value is not None else ""
        lines.append(f"RESP {seq} {status}{shown}")
    lines.append("END")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.observed")
    parser.add_argument("case_dir")
    parser.add_argument("out")
    args = parser.parse_args(argv)
    with open(args.out, "w") as handle:
        handle.write(synthesize(args.case_dir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
