import argparse
import json
import os
import sys

from . import capture, frames
from .case import written_bank
from .fixed import (Engine, DetectorState, detect, decode_record, FLAG_NO_PAGE, FLAG_NO_LINK, FLAG_HELD,
                    FLAG_OVERFLOW)
from .page import LINKS, Page, symbol_plan
from .sequences import Bank

EVENT_LATE = 1
EVENT_LOST = 2
EVENT_REJOINED = 3
EVENT_DISCARDED = 4
SHOWN = 8
FLAG_OVERFLOW = 0x10
RECORD_OVERFLOW = 0x200
# bytes 1 and 2 (state, SR, bits and SINR) of a record depend on the overwritten elements
OVERFLOW_COMPARED = 0xFF0000FFFFFFFFFF


class InputError(Exception):
    pass


def ahead(a, b):
    """a is after b in modulo-65,536 slot order."""
    return 0 < (a - b) % 65536 < 32768


def parse_observed(path):
    slots = {}
    order = []
    events = []
    responses = []
    latencies = []
    ring = None
    errors = []
    ended = False
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if ended:
                raise ValueError("line after END")
            key = fields[0]
            if key == "SLOT" and len(fields) == 6:
                slot = int(fields[1])
                if not 0 <= slot < 65536:
                    raise ValueError("slot out of range")
                if slot in slots:
                    raise ValueError(f"slot {slot} reported twice")
                current = {"slot": slot, "valid": int(fields[2], 16), "used": int(fields[3], 16),
                           "flags": int(fields[4], 16), "count": int(fields[5]), "records": [],
                           "line": number}
                slots[slot] = current
                order.append(slot)
            elif key == "REC" and len(fields) == 2 and len(fields[1]) == 16:
                if current is None:
                    raise ValueError("record before any SLOT")
                current["records"].append(int(fields[1], 16))
            elif key == "EVENT" and len(fields) == 2 and len(fields[1]) == 16:
                word = int(fields[1], 16)
                events.append({"code": word >> 56, "link": word >> 48 & 0xFF, "slot": word >> 32 & 0xFFFF,
                               "argument": word & 0xFFFFFFFF, "line": number})
            elif key == "RESP" and len(fields) >= 3:
                responses.append({"seq": int(fields[1]), "status": int(fields[2]),
                                  "values": [int(v, 16) for v in fields[3:]], "line": number})
            elif key == "LAT" and len(fields) == 3:
                latencies.append((int(fields[1]), int(fields[2])))
            elif key == "RING" and len(fields) == 2:
                ring = int(fields[1])
            elif key == "END" and len(fields) == 1:
                ended = True
            else:
                raise ValueError("unknown or malformed line")
        except ValueError as error:
            errors.append(f"{path}:{number}: {error}: {line!r}")
    if not ended:
        errors.append(f"{path}: no END line")
    return {"slots": slots, "order": order, "events": events, "responses": responses,
            "latencies": latencies, "ring": ring, "errors": errors}


def read_value(text):
    """A read's expected value: an integer, or for v/m and a|b the (value, mask) pairs accepted."""
    if "/" not in text and "|" not in text:
        return int(text, 16)
    accepted = []
    for part in text.split("|"):
        value, _, mask = part.partition("/")
        accepted.append((int(value, 16), int(mask, 16) if mask else 0xFFFFFFFF))
    return accepted


def read_matches(got, value):
    if isinstance(value, list):
        return any(got & mask == want for want, mask in value)
    return got == value


def shown_value(value):
    if isinstance(value, list):
        return " or ".join(f"{want:x} under {mask:x}" for want, mask in value)
    return f"{value:x}"


def script_expectations(path):
    """Expected (command, status, value) per request of the host script, in order."""
    expected = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            key = fields[0]
            if key == "W":
                expected.append(("W", int(fields[3]) if len(fields) > 3 else 0, None, number))
            elif key == "R":
                expected.append(("R", int(fields[3]) if len(fields) > 3 else 0,
                                 None if fields[2] == "*" else read_value(fields[2]), number))
            elif key == "B":
                expected.append(("B", 0, None, number))
            elif key == "RB":
                expected.append(("RB", int(fields[3]) if len(fields) > 3 else 0, None, number))
            elif key == "C":
                expected.append(("C", int(fields[2]), None, number))
            elif key in ("RESYNC", "DOMAIN_RESET"):
                expected.append((key, 0, None, number))
            elif key not in ("GO", "WAITSLOT", "WAITNS", "POLL"):
                raise InputError(f"{path}:{number}: unknown command {key}")
    return expected


def load_links(case_dir, expected):
    """(slot, symbol) -> words per link, for every frame the links were given."""
    tables = []
    for link in range(LINKS):
        header, _, link_frames = frames.read_link(os.path.join(case_dir, f"link{link}.txt"))
        if header["link"] != link:
            raise InputError(f"link{link}.txt names link {header['link']}")
        table = {}
        for slot, symbol, n_rb, flags, words in link_frames:
            if n_rb != expected["n_rb"]:
                raise InputError(f"link{link}.txt: frame {slot}/{symbol} has n_rb {n_rb}")
            table[(slot, symbol)] = words
        tables.append(table)
    for entry in expected["slots"]:
        for link in range(LINKS):
            for symbol in range(14):
                if (entry["slot"], symbol) not in tables[link]:
                    raise InputError(f"link{link}.txt lacks frame {entry['slot']}/{symbol}")
    return tables


def describe(word):
    fields = decode_record(word)
    return (f"user {fields['user']} state {fields['state']} sr {fields['sr']} bits {fields['bits']} "
            f"b1 {fields['b1']} b0 {fields['b0']} chosen_sr {fields['chosen_sr']} sinr {fields['sinr']} "
            f"used {fields['used']:x} held {fields['held']:x} slot {fields['slot']} short {fields['short']}")


class Checker:
    def __init__(self, case_dir, observed_path):
        self.case_dir = case_dir
        self.observed_path = observed_path
        self.passed = 0
        self.failed = 0
        self.messages = []

    def result(self, name, problems):
        if problems:
            self.failed += 1
            self.messages.append(f"FAIL {name}")
            self.messages += ["    " + p for p in problems[:SHOWN]]
            if len(problems) > SHOWN:
                self.messages.append(f"    ... {len(problems) - SHOWN} more")
        else:
            self.passed += 1

    def run(self):
        with open(os.path.join(self.case_dir, "expected.json")) as handle:
            expected = json.load(handle)
        if expected.get("format") != 1:
            raise InputError("expected.json: unknown format")
        script = script_expectations(os.path.join(self.case_dir, "host.txt"))
        tables = load_links(self.case_dir, expected)
        observed = parse_observed(self.observed_path)
        initial_banks = [Bank.from_json(b) for b in expected["banks"]]
        reset_banks = [[Bank.from_json(b) for b in banks] for banks in expected.get("reset_banks", [])]
        banks = list(initial_banks)
        writes = [w for w in expected.get("bank_writes", []) if w["status"] == 0]
        dp_resets = expected.get("dp_resets", [])
        n_rb = expected["n_rb"]

        rejoins = {}
        for event in observed["events"]:
            if event["code"] == EVENT_REJOINED and event["link"] < LINKS:
                rejoins.setdefault(event["slot"], set()).add(event["link"])
        skipped = {}

        engine = Engine()
        state = DetectorState()
        entries = expected["slots"]
        eth_resets = expected.get("eth_resets", [])
        run_state = [None] * LINKS
        known = set()
        for index, entry in enumerate(entries):
            slot = entry["slot"]
            known.add(slot)
            for link in rejoins.get(slot, ()):
                state.clear_link(link)
            if slot in dp_resets:
                state = DetectorState()
                banks = list(reset_banks[dp_resets.index(slot)] if reset_banks else initial_banks)
            for write in writes:
                if write["before_slot"] == slot:
                    banks[write["bank"]] = written_bank(banks[write["bank"]], write)
            seen = observed["slots"].get(slot)
            page = None
            results = None
            if entry["paged"]:
                page = Page.from_words(entry["header"], entry["resources"])
                plan = symbol_plan(page, n_rb)
                y_i, y_q = frames.slot_elements(tables, slot, n_rb)
                results = engine.run_slot(page, plan, y_i, y_q, banks[page.bank])

            if (entry["kind"] != "case" or entry.get("optional")) and seen is None:
                continue
            name = f"slot {slot} ({entry['kind']})"
            problems = []
            if entry.get("absent"):
                if seen is not None:
                    problems.append("reported after a dp_clk reset before any page was committed")
                self.result(name, problems)
                continue
            if seen is None:
                excused = any((slot - reset) % 65536 <= 2 or (reset - slot) % 65536 <= 1 for reset in eth_resets)
                if excused and not entry.get("required"):
                    self.messages.append(f"note: {name} missing during an eth_clk reset")
                    self.passed += 1
                    continue
                self.result(name, ["missing from the observed results"])
                continue

            rules = entry["rules"]
            for link in range(LINKS):
                bit = seen["valid"] >> link & 1
                rule = rules[link]
                if rule == "V" and not bit:
                    problems.append(f"link {link} must be valid (rule {rules})")
                if rule == "I" and bit:
                    problems.append(f"link {link} must be invalid (rule {rules})")
                if rule == "E":
                    if run_state[link] == "valid" and not bit:
                        problems.append(f"link {link} invalid again after it had returned (rule {rules})")
                    run_state[link] = "valid" if bit else (run_state[link] or "invalid")
                else:
                    run_state[link] = None
            if seen["valid"] >> LINKS:
                problems.append(f"valid mask {seen['valid']:x} names a link above 3")

            if seen["flags"] & FLAG_NO_LINK and seen["valid"]:
                problems.append("no-link flag set while links are valid")
            if entry.get("no_link") and (not seen["flags"] & FLAG_NO_LINK or seen["valid"] or seen["used"]):
                problems.append(f"valid {seen['valid']:x}, used {seen['used']:x}, flags {seen['flags']:x}: "
                                f"expected a slot without an active link (byte 6 zero, byte 7 bit 2)")

            # a case names the slots of an overwritten symbol; every other slot must not be flagged
            overflow = entry.get("overflow", False)
            flagged = bool(seen["flags"] & FLAG_OVERFLOW)
            if overflow != "either" and flagged != bool(overflow):
                problems.append(f"flags {seen['flags']:x}: overflow flag {int(flagged)}, expected {int(bool(overflow))}")
            # only symbols of links that the slot uses are checked, and a slot without an active link uses none
            if flagged and seen["flags"] & FLAG_NO_LINK:
                problems.append(f"flags {seen['flags']:x}: overflow flag in a slot without an active link")
            overwritten = flagged and bool(overflow)

            if page is None:
                if not seen["flags"] & FLAG_NO_PAGE:
                    problems.append(f"flags {seen['flags']:x}: no-page flag missing")
                if seen["count"] or seen["records"]:
                    problems.append(f"{seen['count']} records for a slot without a page")
                self.result(name, problems)
                continue

            partials, sums, counts = results
            result, state = detect(page, partials, sums, counts, seen["valid"], state, slot, banks[page.bank],
                                   overflow=overwritten)
            if seen["valid"] == 0 and seen["count"] == 0 and seen["flags"] & FLAG_NO_PAGE:
                self.messages.append(f"note: {name} skipped with no valid link, page dropped")
                skipped[slot] = page.page_id
                # a link that rejoins in a slot makes the slot run with its page
                if rejoins.get(slot):
                    problems.append(f"page dropped although links {sorted(rejoins[slot])} rejoined in the slot")
                self.result(name, problems)
                continue
            if seen["flags"] & FLAG_NO_PAGE:
                problems.append(f"flags {seen['flags']:x}: no-page flag set for a paged slot")
            if seen["used"] != result.used:
                problems.append(f"used links {seen['used']:x}, model {result.used:x} "
                                f"(noise counts {[int(c) for c in counts]}, q_min {page.q_min})")
            if (seen["flags"] & FLAG_HELD) != (result.flags & FLAG_HELD):
                problems.append(f"held flag {seen['flags'] >> 3 & 1}, model {result.flags >> 3 & 1}")
            if seen["count"] != len(seen["records"]):
                problems.append(f"count {seen['count']} but {len(seen['records'])} REC lines")
            if len(seen["records"]) != len(result.records):
                problems.append(f"{len(seen['records'])} records, model {len(result.records)}")
            for position, (got, want) in enumerate(zip(seen["records"], result.records)):
                if overwritten:
                    want |= RECORD_OVERFLOW
                    if got & OVERFLOW_COMPARED != want & OVERFLOW_COMPARED:
                        problems.append(f"record {position}: {got:016x} != model {want:016x} "
                                        f"outside bytes 1 and 2 of a slot with an overwritten symbol")
                    continue
                if got != want:
                    problems.append(f"record {position}: {got:016x} != model {want:016x}")
                    problems.append(f"    observed {describe(got)}")
                    problems.append(f"    model    {describe(want)}")
            self.result(name, problems)

        problems = list(observed["errors"])
        last = entries[-1]["slot"]
        for slot in observed["order"]:
            if slot in known:
                continue
            seen = observed["slots"][slot]
            if slot in expected.get("skipped_slots", []):
                # a slot the links jumped over may carry only its header
                if seen["count"] or not seen["flags"] & FLAG_NO_PAGE:
                    problems.append(f"slot {slot}, which the links skipped, has records or no no-page flag")
            elif not ahead(slot, last) and not ahead(entries[0]["slot"], slot):
                problems.append(f"slot {slot}: not a slot of the case")
            elif seen["count"] or not seen["flags"] & FLAG_NO_PAGE:
                problems.append(f"slot {slot} outside the case has records or no no-page flag")
        self.result("stream", problems)

        problems = []
        loss_links = expected.get("loss_links", 0)
        first_case = next(e["slot"] for e in entries if e["kind"] == "case")
        drops = {(d["slot"], d["page_id"]): 0 for d in expected.get("drop_events", [])}
        # the page of a slot that ran without a link is dropped with an event as well
        drops.update({(slot, page_id): 0 for slot, page_id in skipped.items()})
        allowed = {(r["slot"], r["link"]): 0 for r in expected.get("rejoin_events", [])}
        for event in observed["events"]:
            code = event["code"]
            startup = not ahead(event["slot"], (first_case - 1) % 65536)
            # a run that goes on after the links have sent their last frame sees them lost
            silent = code == EVENT_LOST and ahead(event["slot"], last)
            if code == EVENT_REJOINED and (event["slot"], event["link"]) in allowed:
                allowed[(event["slot"], event["link"])] += 1
            elif code in (EVENT_LOST, EVENT_REJOINED):
                if event["link"] >= LINKS or not (startup or silent or loss_links >> event["link"] & 1):
                    problems.append(f"line {event['line']}: link {event['link']} lost or rejoined without a fault")
            elif code == EVENT_DISCARDED:
                if not eth_resets:
                    problems.append(f"line {event['line']}: results discarded without an eth_clk reset")
            elif code == EVENT_LATE and (event["slot"], event["argument"]) in drops and event["link"] == 0:
                drops[(event["slot"], event["argument"])] += 1
            else:
                problems.append(f"line {event['line']}: unexpected event code {code} "
                                f"(link {event['link']}, slot {event['slot']}, argument {event['argument']:x})")
        for (slot, page_id), count in drops.items():
            if count != 1:
                problems.append(f"{count} drop events for page {page_id:x} of slot {slot}, expected one")
        for (slot, link), count in allowed.items():
            if count != 1:
                problems.append(f"{count} rejoin events for link {link} in slot {slot}, expected one")
        self.result("events", problems)

        problems = []
        responses = observed["responses"]
        if len(responses) != len(script):
            problems.append(f"{len(responses)} responses for {len(script)} requests in host.txt")
        for want, got in zip(script, responses):
            command, status, value, number = want
            if command == "DOMAIN_RESET":
                continue
            if got["status"] != status:
                problems.append(f"host.txt:{number} {command}: status {got['status']}, expected {status}")
            elif value is not None and (not got["values"] or not read_matches(got["values"][0], value)):
                shown = f"{got['values'][0]:x}" if got["values"] else "nothing"
                problems.append(f"host.txt:{number} R: read {shown}, expected {shown_value(value)}")
        self.result("responses", problems)

        if expected.get("capture"):
            try:
                for name, found in capture.check(self.case_dir, expected, responses, observed["ring"]):
                    self.result(name, found)
            except capture.CaptureError as error:
                self.result("capture", [str(error)])

        limit = expected.get("latency_limit_ns")
        if limit is not None:
            problems = []
            if not observed["latencies"]:
                problems.append("no LAT lines")
            for slot, value in observed["latencies"]:
                if value > limit:
                    problems.append(f"slot {slot}: latency {value} ns above {limit} ns")
            if observed["latencies"]:
                worst = max(observed["latencies"], key=lambda item: item[1])
                self.messages.append(f"note: worst latency {worst[1]} ns in slot {worst[0]}")
            self.result("latency", problems)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.check")
    parser.add_argument("case_dir")
    parser.add_argument("observed")
    args = parser.parse_args(argv)
    checker = Checker(args.case_dir, args.observed)
    try:
        checker.run()
    except (InputError, frames.LinkFileError, OSError, ValueError, KeyError) as error:
        checker.messages.append(f"FAIL inputs: {error}")
        checker.failed += 1
    for message in checker.messages:
        print(message)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed or not checker.passed else 0


if __name__ == "__main__":
    sys.exit(main())
