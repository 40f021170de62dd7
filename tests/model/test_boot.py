import json
from pathlib import Path

import pytest

from model import boot

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
BOOT_CASES = sorted(p for p in CASES.glob("top_*.json") if "chains" in json.loads(p.read_text()))


def flash_with_log(count, last_alive):
    flash = boot.blank_flash()
    flash[boot.START_LOG:boot.START_LOG + boot.PAGE] = boot.log_page(count, last_alive)
    return flash


def write_case(tmp_path, **fields):
    given = {"chains": [{"boots": [{"role": 0, "end": "script", "steps": ["decision"]}]}]}
    given.update(fields)
    path = tmp_path / "case.json"
    path.write_text(json.dumps(given))
    return boot.load_config(str(path))


# start log

@pytest.mark.parametrize("count, alive", [(0, False), (1, False), (1, True), (5, False), (128, True)])
def test_log_round_trip(count, alive):
    assert boot.log_state(flash_with_log(count, alive)) == (count, alive)


def test_cut_program_counts_as_written():
    flash = flash_with_log(3, False)
    flash[boot.START_LOG + 5] = 0xA7
    flash[boot.START_LOG + 6] = 0xFE
    assert boot.log_state(flash) == (4, False)


def test_log_count_stops_at_first_erased_start_mark():
    flash = flash_with_log(4, True)
    flash[boot.START_LOG + 2] = 0xFF
    assert boot.log_state(flash)[0] == 1


def test_earlier_failed_start_may_stay_in_the_log():
    before = flash_with_log(3, False)
    after = bytearray(before)
    after[boot.START_LOG + 6] = 0x00
    assert boot.check_log(after, 4, False, before) == []


def test_log_check_passes_its_own_page():
    assert boot.check_log(flash_with_log(7, True), 7, True) == []
    assert boot.check_log(flash_with_log(0, False), 0, False) == []


@pytest.mark.parametrize("change, expected", [
    (lambda f: f.__setitem__(boot.START_LOG + 8, 0x00), "count 5, expected 4"),
    (lambda f: f.__setitem__(boot.START_LOG + 7, 0x00), "alive mark of slot 3 written, expected erased"),
    (lambda f: f.__setitem__(boot.START_LOG + 9, 0x00), "written beyond slot 3"),
    (lambda f: f.__setitem__(boot.START_LOG + 200, 0x12), "written beyond slot 3"),
    (lambda f: f.__setitem__(boot.START_LOG + 3, 0xFF), "slot 1 of the start log changed"),
])
def test_log_check_fails_on_a_bad_page(change, expected):
    before = flash_with_log(4, False)
    flash = bytearray(before)
    change(flash)
    problems = boot.check_log(flash, 4, False, before)
    assert any(expected in problem for problem in problems), problems


# regions the port may change

REPORT = {"STOP": ["script", "0"], "FLASH": ["0", "0", "0", "0"], "PHYRESET": ["1", "1500"], "ERRORS": ["0"]}
GOLDEN = (0, 0, boot.UPGRADE_BASE, False)


def problems_after(change, entry=None):
    before = flash_with_log(2, True)
    after = bytearray(before)
    change(after)
    entry = entry or {"role": 0, "end": "script"}
    return boot.check_boot(entry, GOLDEN, before, after, REPORT, b"", 1500)


@pytest.mark.parametrize("address", [boot.UPGRADE_BASE + 17, boot.RECORD + 3, boot.START_LOG + 255])
def test_allowed_regions_may_change(address):
    assert problems_after(lambda f: f.__setitem__(address, 0x00)) == []


@pytest.mark.parametrize("address, what", [
    (0x000123, "golden region"),
    (boot.UPGRADE_END, "unused region"),
    (boot.START_LOG - 1, "unused region"),
    (boot.START_LOG + boot.PAGE, "start log sector beyond the log page"),
    (boot.RECORD - 1, "start log sector beyond the log page"),
    (boot.RECORD + 4, "boot record sector beyond the record"),
    (boot.FLASH_SIZE - 1, "boot record sector beyond the record"),
])
def test_other_regions_must_not_change(address, what):
    problems = problems_after(lambda f: f.__setitem__(address, 0x00))
    assert any(what in problem for problem in problems), problems


def test_log_sector_may_only_be_erased_beyond_the_page():
    def cut(flash):
        flash[boot.START_LOG + boot.PAGE:boot.RECORD] = b"\x5a" * (boot.RECORD - boot.START_LOG - boot.PAGE)
    before = flash_with_log(2, True)
    cut(before)
    after = bytearray(before)
    after[boot.START_LOG:boot.RECORD] = b"\xff" * (boot.RECORD - boot.START_LOG)
    entry = {"role": 0, "end": "script"}
    assert boot.check_boot(entry, GOLDEN, before, after, REPORT, b"", 1500) == []
    problems = problems_after(cut)
    assert any("changed without an erase" in problem for problem in problems), problems
    assert problems_after(cut, {"role": 0, "end": "script", "log_erase_cut": True}) == []


def test_boot_check_reads_the_log_expectation():
    entry = {"role": 0, "end": "script", "log": [3, False]}
    problems = problems_after(lambda f: f.__setitem__(boot.START_LOG + 4, 0x00), entry)
    assert problems == []
    problems = problems_after(lambda f: None, entry)
    assert problems == ["start log count 2, expected 3"]


def test_write_counts_are_checked():
    report = dict(REPORT, FLASH=["1", "2", "0", "0"])
    flash = flash_with_log(0, False)
    problems = boot.check_boot({"role": 0, "end": "script", "erases": 0, "programs": 2}, GOLDEN, flash, flash,
                               report, b"", 1500)
    assert problems == ["1 erases at the flash, expected 0"]


# records and preloads

def test_record_given_in_hexadecimal(tmp_path):
    assert "trial" not in boot.RECORDS
    config = write_case(tmp_path, preload={"record": "5f505543", "log": [1, True]})
    expected = boot.generate(config, str(tmp_path / "out"))
    flash = boot.read_flash(expected["chains"][0]["initial"])
    assert bytes(flash[boot.RECORD:boot.RECORD + 4]) == bytes([0x5F, 0x50, 0x55, 0x43])
    assert boot.log_state(flash) == (1, True)


@pytest.mark.parametrize("record", ["trial", "5f5055", "5f50554300", "zz505543"])
def test_bad_records_are_refused(tmp_path, record):
    config = write_case(tmp_path, preload={"record": record})
    with pytest.raises(boot.BootError):
        boot.generate(config, str(tmp_path / "out"))


@pytest.mark.parametrize("log", [[129, True], [0, True], [3], [2, 1], "full"])
def test_bad_log_preloads_are_refused(tmp_path, log):
    config = write_case(tmp_path, preload={"log": log})
    with pytest.raises(boot.BootError):
        boot.generate(config, str(tmp_path / "out"))


def test_unknown_record_expectation_is_refused(tmp_path):
    config = write_case(tmp_path, chains=[{"boots": [{"role": 0, "end": "script", "record": "trial"}]}])
    with pytest.raises(boot.BootError):
        boot.generate(config, str(tmp_path / "out"))


# receive setting

def test_windows_of_the_timing_table():
    # PHY that delays RXC: d - delta from -0.6 to +0.6 ns with setting 0, margin 0.6 ns at tap 0
    assert boot.window_margin_ps(0, 0, 2000, 1400, 4000) == 600
    assert boot.window_margin_ps(0, 24, 2000, 1400, 4000) == 0
    assert boot.window_margin_ps(0, 25, 2000, 1400, 4000) < 0
    # edge-aligned RXC: +1.1 to +2.5 ns with setting 1, taps 44 to 100, margin 0.7 ns at 72
    assert boot.window_margin_ps(1, 72, 0, 1100, 3600) == 700
    assert boot.window_margin_ps(1, 44, 0, 1100, 3600) == 0
    assert boot.window_margin_ps(1, 100, 0, 1100, 3600) == 0
    assert boot.window_margin_ps(1, 43, 0, 1100, 3600) < 0
    assert boot.window_margin_ps(1, 101, 0, 1100, 3600) < 0
    # edge-aligned RXC beyond delta 1.1 ns with setting 0 at tap 0
    assert boot.window_margin_ps(0, 0, 1100, 1100, 3600) == 0
    assert boot.window_margin_ps(0, 0, 1800, 1100, 3600) == 700
    # the wrong pairing never works at tap 0
    assert boot.window_margin_ps(1, 0, 2000, 1400, 4000) < 0


@pytest.mark.parametrize("aligned", [False, True])
def test_search_list_leaves_a_margin_over_the_delta_range(aligned):
    for delta in range(-300, 3301, 25):
        if aligned:
            margins = [boot.window_margin_ps(f, t, delta, 1100, 3600) for f, t in boot.SEARCH_LIST]
        else:
            margins = [boot.window_margin_ps(f, t, 2000 + delta, 1400, 4000) for f, t in boot.SEARCH_LIST]
        assert max(margins) >= 300, (delta, margins)


def test_search_outcome_stops_at_the_first_working_entry():
    outcomes = boot.search_outcomes(4100, 1400, 4000)
    assert outcomes == [(0, boot.STATUS_MASK), ((4 << 20) | (1 << 18) | (72 << 8), boot.CONTROL_MASK)]


def test_search_outcome_keeps_marginal_entries():
    outcomes = boot.search_outcomes(2600, 1400, 4000)
    positions = [value >> 20 for value, _ in outcomes]
    assert positions == [0, 1, 2]


def test_search_outcome_refuses_a_phy_beyond_the_list():
    with pytest.raises(boot.BootError):
        boot.search_outcomes(6500, 1400, 4000)


def test_receive_settings_need_the_case_times(tmp_path):
    config = write_case(tmp_path)
    with pytest.raises(boot.BootError, match="rx_confirm_cycles"):
        boot.receive_settings({"skew_ps": 2000}, config, "boot")


def test_receive_settings_refuse_a_slow_host(tmp_path):
    config = write_case(tmp_path, rx_confirm_cycles=1500, rx_search_cycles=3000, rx_search_frames=4)
    with pytest.raises(boot.BootError, match="fewer than 4 frames"):
        boot.receive_settings({"every_us": 11}, config, "boot")


def test_receive_bounds(tmp_path):
    config = write_case(tmp_path, rx_confirm_cycles=1500, rx_search_cycles=3000, rx_search_frames=4)
    settings = boot.receive_settings({"every_us": 8}, config, "boot")
    # 30 us start, ten windows of 40 us each behind a setting of 6.8 us, an interval and an answer
    assert "+resync_limit_us=517" in settings["plusargs"]
    # 20 us and a setting of 6.8 us, an interval and an answer
    assert settings["regain_limit_us"] == 45


# the case files

@pytest.mark.parametrize("path", BOOT_CASES, ids=lambda p: p.stem)
def test_boot_cases_generate(tmp_path, path):
    assert boot.main([str(path), str(tmp_path / path.stem)]) == 0
