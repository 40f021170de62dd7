import json
from pathlib import Path

import numpy as np
import pytest

from model import case, check, frames, observed
from model.fixed import Engine, decode_record
from model.page import RESOURCES, Page, symbol_plan
from model.sequences import Bank

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
BLANKET = {"pattern": "light", "count": 4, "sr": 0, "shifts": [0, 3, 6, 9], "lengths": [14]}
LIGHT = {"pattern": "light", "count": 3}


def generate(tmp_path, config, name):
    path = tmp_path / f"{name}.json"
    path.write_text(json.dumps(config))
    out = tmp_path / name
    expected = case.generate(case.load_config(str(path)), str(out))
    (out / "observed.txt").write_text(observed.synthesize(str(out)))
    return out, expected


def run_check(case_dir, text, name="observed_edit.txt"):
    path = case_dir / name
    path.write_text(text)
    checker = check.Checker(str(case_dir), str(path))
    checker.run()
    return checker


def paged(expected):
    return {s["slot"]: s for s in expected["slots"] if s["paged"]}


def drop_slot(text, slot):
    lines = text.splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith(f"SLOT {slot} "))
    end = start + 1
    while lines[end].startswith("REC"):
        end += 1
    return "\n".join(lines[:start] + lines[end:]) + "\n"


def test_first_stale_page_writes_every_address(tmp_path):
    config = json.loads((CASES / "top_ci_dr2_stale.json").read_text())
    out, expected = generate(tmp_path, config, "stale")
    tables = check.load_links(str(out), expected)
    banks = [Bank.from_json(b) for b in expected["banks"]]
    first, *others = [s for s in expected["slots"] if s["paged"]]
    page = Page.from_words(first["header"], first["resources"])
    assert len(page.resources) == RESOURCES
    assert all(len(s["resources"]) // 2 < RESOURCES for s in others)
    assert len({tuple(s["resources"]) for s in [first] + others}) == 1 + len(others)

    engine = Engine()
    y_i, y_q = frames.slot_elements(tables, first["slot"], expected["n_rb"])
    engine.run_slot(page, symbol_plan(page, expected["n_rb"]), y_i, y_q, banks[page.bank])
    assert not np.all(engine.acc[:, :, 0:2] == 0, axis=(1, 2)).any()
    assert not np.all(engine.acc[:, :, 2:4] == 0, axis=(1, 2)).any()

    # later slots must decide, or the stale words would not show in the records
    assert all(s["nominal"]["used"] == 0xF for s in others)


def test_no_noise_slot_holds_or_stays_undecided(tmp_path):
    config = json.loads((CASES / "top_ci_dr3_no_noise.json").read_text())
    _, expected = generate(tmp_path, config, "no_noise")
    slots = paged(expected)
    first, _, _, blanket, _ = sorted(slots)
    assert slots[first]["noise_count"] == 0 and slots[blanket]["noise_count"] == 0
    assert all(decode_record(int(r, 16))["state"] == 2 for r in slots[first]["nominal"]["records"])
    assert slots[blanket]["nominal"]["flags"] & 0x8
    assert all(decode_record(int(r, 16))["held"] == 0xF for r in slots[blanket]["nominal"]["records"])

    config["users"] = [{key: value for key, value in users.items() if key != "lengths"}
                       for users in config["users"]]
    _, expected = generate(tmp_path, config, "default_lengths")
    assert all(s["noise_count"] > 0 for s in paged(expected).values())


def test_bank_writes(tmp_path):
    config = {"n_rb": 1, "slots": 5, "first_slot": 20, "lead_slots": 1, "trail_slots": 1, "seed": 5,
              "users": LIGHT, "page": {"q_min": 40, "bank": [0, 0, 0, 1, 1]},
              "bank_writes": [{"slot": 22, "bank": 0}, {"slot": 22, "bank": 1}, {"slot": 24, "bank": 1}]}
    out, expected = generate(tmp_path, config, "banks")
    assert [w["status"] for w in expected["bank_writes"]] == [3, 0, 3]
    script = (out / "host.txt").read_text().splitlines()
    commit = script.index("C 3 0")
    assert script[commit + 1].startswith("W 20") and script[commit + 1].endswith(" 3")
    assert script[commit + 2].startswith("W 21") and script[commit + 2].endswith(" 0")
    text = (out / "observed.txt").read_text()
    checker = run_check(out, text)
    assert checker.failed == 0

    # the checker must use the written word from slot 23 on
    expected["bank_writes"][1]["status"] = 3
    (out / "expected.json").write_text(json.dumps(expected))
    checker = run_check(out, text)
    assert checker.failed >= 1 and any("slot 23" in m for m in checker.messages)

    config["bank_writes"] = [{"slot": 24, "bank": 0}]
    with pytest.raises(case.CaseError):
        generate(tmp_path, config, "racy")


def test_commit_repeated_across_eth_reset(tmp_path):
    config = {"n_rb": 1, "slots": 4, "first_slot": 40, "lead_slots": 1, "trail_slots": 1, "seed": 6,
              "users": LIGHT, "page": {"q_min": 40},
              "resets": [{"after_slot": 41, "mask": "0x2", "commit": True}]}
    out, expected = generate(tmp_path, config, "eth")
    script = (out / "host.txt").read_text().splitlines()
    commit = script.index("C 3 0")
    assert script[commit:commit + 5] == ["C 3 0", "DOMAIN_RESET 2", "C 3 1", "RESYNC", "C 3 0"]
    text = (out / "observed.txt").read_text()
    assert run_check(out, text).failed == 0
    assert run_check(out, drop_slot(text, 41)).failed == 0
    checker = run_check(out, drop_slot(text, 42))
    assert checker.failed == 1 and any("missing" in m for m in checker.messages)


def test_dp_reset(tmp_path):
    config = {"n_rb": 1, "slots": 7, "first_slot": 60, "lead_slots": 1, "trail_slots": 1, "seed": 7,
              "users": [LIGHT, LIGHT, BLANKET, LIGHT], "page": {"q_min": 40},
              "resets": [{"after_slot": 61, "mask": "0x1"}], "unpaged_slots": [62, 63, 64]}
    out, expected = generate(tmp_path, config, "dp")
    entries = {s["slot"]: s for s in expected["slots"]}
    assert [s for s in entries if entries[s].get("absent")] == []
    assert [s for s in entries if entries[s].get("optional")] == [60, 61, 62, 63, 64]
    assert all(decode_record(int(r, 16))["state"] == 2 for r in entries[65]["nominal"]["records"])
    script = (out / "host.txt").read_text().splitlines()
    reset = script.index("DOMAIN_RESET 1")
    assert script[reset + 2] == "W 8 0" and script.index("W 8 1", reset) < script.index("C 4 0")
    text = (out / "observed.txt").read_text()
    assert run_check(out, text).failed == 0
    assert run_check(out, drop_slot(text, 60)).failed == 0

    # a header of a slot before the first new page may come or not, but never with records
    assert "SLOT 62 f 0 3 0" in text
    assert run_check(out, drop_slot(text, 62)).failed == 0
    checker = run_check(out, text.replace("SLOT 62 f 0 3 0", "SLOT 62 f 0 3 1\nREC 0000000000000000"))
    assert checker.failed == 1 and any("without a page" in m for m in checker.messages)

    # without the reset of the noise state the model holds the old weights in slot 65
    expected["dp_resets"] = []
    (out / "expected.json").write_text(json.dumps(expected))
    checker = run_check(out, text)
    assert checker.failed >= 1 and any("slot 65" in m for m in checker.messages)

    config["unpaged_slots"] = [63, 64]
    with pytest.raises(case.CaseError):
        generate(tmp_path, config, "paged_after_reset")


def test_link_enable_writes(tmp_path):
    config = {"n_rb": 1, "slots": 5, "first_slot": 80, "lead_slots": 1, "trail_slots": 1, "seed": 8,
              "users": LIGHT, "page": {"q_min": 40},
              "enable_writes": [{"after_slot": 80, "value": "0x0", "delay_ns": 15000},
                                {"after_slot": 82, "value": "0xF", "delay_ns": 10000}]}
    out, expected = generate(tmp_path, config, "enable")
    entries = {s["slot"]: s for s in expected["slots"]}
    assert [s for s in entries if entries[s].get("no_link")] == [81, 82]
    assert entries[81]["rules"] == "IIII" and entries[83]["rules"] == "VVVV"
    assert not entries[81]["paged"] and entries[83]["paged"]
    assert [(d["slot"], d["page_id"]) for d in expected["drop_events"]] == [(81, 2), (82, 3)]
    assert expected["rejoin_events"] == [{"slot": 83, "link": k} for k in range(4)]
    script = (out / "host.txt").read_text().splitlines()
    first = script.index("WAITSLOT 80")
    assert script[first + 1:first + 3] == ["WAITNS 15000", "W 24 0"]
    again = script.index("WAITSLOT 82")
    assert script[again + 1:again + 3] == ["WAITNS 10000", "W 24 f"]
    assert again + 3 < script.index("C 4 0")
    text = (out / "observed.txt").read_text()
    assert run_check(out, text).failed == 0

    # a slot without a link carries byte 6 zero and byte 7 bit 2
    assert "SLOT 81 0 0 7 0" in text
    checker = run_check(out, text.replace("SLOT 81 0 0 7 0", "SLOT 81 0 0 3 0"))
    assert checker.failed == 1 and any("without an active link" in m for m in checker.messages)
    checker = run_check(out, text.replace("SLOT 82 0 0 7 0", "SLOT 82 f f 3 0"))
    assert checker.failed == 1 and any("must be invalid" in m for m in checker.messages)

    # each dropped page gives one event, and each link allowed again one rejoin event
    drop = f"EVENT {1 << 56 | 82 << 32 | 3:016x}\n"
    assert drop in text
    checker = run_check(out, text.replace(drop, ""))
    assert checker.failed == 1 and any("0 drop events" in m for m in checker.messages)
    rejoin = f"EVENT {3 << 56 | 2 << 48 | 83 << 32:016x}\n"
    assert rejoin in text
    checker = run_check(out, text.replace(rejoin, ""))
    assert checker.failed == 1 and any("0 rejoin events for link 2" in m for m in checker.messages)
    checker = run_check(out, text.replace(rejoin, rejoin + rejoin))
    assert checker.failed == 1 and any("2 rejoin events" in m for m in checker.messages)

    config["enable_writes"].append({"after_slot": 82, "value": 3})
    with pytest.raises(case.CaseError):
        generate(tmp_path, config, "twice")


def test_page_dropped_without_a_link(tmp_path):
    config = {"n_rb": 1, "slots": 4, "first_slot": 90, "lead_slots": 1, "trail_slots": 1, "seed": 9,
              "users": LIGHT, "page": {"q_min": 40}, "resets": [{"after_slot": 91, "mask": "0xF0"}]}
    out, expected = generate(tmp_path, config, "skipped")
    text = (out / "observed.txt").read_text()
    events = ""
    for slot in (91, 92):
        page = Page.from_words(paged(expected)[slot]["header"], paged(expected)[slot]["resources"])
        text = drop_slot(text, slot).replace("END\n", f"SLOT {slot} 0 0 7 0\nEND\n")
        events += f"EVENT {1 << 56 | slot << 32 | page.page_id:016x}\n"
    checker = run_check(out, text)
    assert checker.failed == 1 and any("0 drop events for page 3 of slot 92" in m for m in checker.messages)
    dropped = text.replace("END\n", events + "END\n")
    assert run_check(out, dropped).failed == 0

    # a slot in which a link rejoined runs with its page
    rejoined = dropped.replace("END\n", f"EVENT {3 << 56 | 92 << 32:016x}\nEND\n")
    checker = run_check(out, rejoined)
    assert checker.failed == 1 and any("rejoined in the slot" in m for m in checker.messages)


def test_masked_reads(tmp_path):
    out, _ = generate(tmp_path, {"n_rb": 1, "slots": 1, "lead_slots": 1, "trail_slots": 1, "users": LIGHT,
                                 "page": {"q_min": 40}}, "masked")
    script = (out / "host.txt").read_text().replace("WAITSLOT", "R 38 0/ff0000\nR 40 2/3|3/3\nWAITSLOT", 1)
    (out / "host.txt").write_text(script)
    text = observed.synthesize(str(out))
    lines = text.splitlines()
    status = [i for i, line in enumerate(lines) if line.startswith("RESP")]
    number = len(check.script_expectations(str(out / "host.txt")))
    first = next(n for n, want in enumerate(check.script_expectations(str(out / "host.txt"))) if want[0] == "R"
                 and isinstance(want[2], list))
    assert len(status) == number

    def answered(slot_status, link_status):
        edited = list(lines)
        edited[status[first]] = f"RESP {first + 1} 0 {slot_status:x}"
        edited[status[first + 1]] = f"RESP {first + 2} 0 {link_status:x}"
        return "\n".join(edited) + "\n"

    assert run_check(out, answered(0x1234, 0x10002)).failed == 0
    assert run_check(out, answered(0x1234, 0x3)).failed == 0
    checker = run_check(out, answered(0xFF1234, 0x2))
    assert checker.failed == 1 and any("expected 0 under ff0000" in m for m in checker.messages)
    checker = run_check(out, answered(0x1234, 0x1))
    assert checker.failed == 1 and any("expected 2 under 3 or 3 under 3" in m for m in checker.messages)


def test_settings_users_and_early_pages(tmp_path):
    config = {"n_rb": 1, "slots": 3, "first_slot": 95, "lead_slots": 1, "trail_slots": 1, "seed": 10,
              "page": {"q_min": 40}, "users": {"pattern": "light", "count": 4, "first_user": 252},
              "registers": {"WAIT_LIMIT": 524, "WATCH_WINDOW": 20}, "early_pages": [96]}
    out, expected = generate(tmp_path, config, "settings")
    registers = dict(expected["registers"])
    assert registers[0x20] == 524 and registers[0x14] == 20 and registers[0x10] == 6000 * 75 // 1000
    first = paged(expected)[95]
    assert sorted({int(w) >> 0 & 0xFF for w in first["resources"][1::2]}) == [252, 253, 254, 255]
    script = (out / "host.txt").read_text().splitlines()
    # the page of 96 goes into the shadow right after the commit for 95, before GO
    assert script.index("C 1 0") < script.index("# slot 96, written ahead") < script.index("GO")
    assert all(not line.startswith("B ") for line in script[script.index("# slot 96"):script.index("C 2 0")])
    assert run_check(out, (out / "observed.txt").read_text()).failed == 0

    for change in ({"registers": {"N_RB": 3}}, {"users": {"pattern": "light", "count": 5, "first_user": 252}},
                   {"early_pages": [95]}):
        with pytest.raises(case.CaseError):
            generate(tmp_path, {**config, **change}, "refused")
