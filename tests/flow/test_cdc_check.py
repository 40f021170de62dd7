import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "flow" / "cdc_check.py"

SPEC_ROWS = [
    ("``link_clk[k]``", "``dp_clk``", "frame words, async FIFO", "8 ns", "``chain[k].receiver.crossing``"),
    ("``eth_clk``", "``dp_clk``", "register requests, async FIFO", "8 ns", "``fifo``"),
    ("``eth_clk``", "``dp_clk``", "level and Gray count, 2 flops", "8 ns",
     "``rx.level_sync``, ``fifo.u_wr_ptr_sync``"),
    ("``dp_clk``", "``eth_clk``", "records, async FIFO", "8 ns", "``host.record_fifo``"),
    ("``dp_clk``", "``eth_clk``", "reset seen, reset synchronizer", "8 ns", "``seen``"),
    ("``ref_clk``", "all", "resets, reset synchronizers", "none", "``hold_sync``"),
]
COLUMNS = ["From", "To", "Signals and method", "Bound", "Synchronizer or signal"]


def write_spec(path, rows=SPEC_ROWS, columns=COLUMNS):
    widths = [20, 16, 30, 8, 44][:len(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Design", "======", "", "Clock crossings", "---------------", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(columns, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, "", "The bound is the shorter of the two clock periods.", ""]
    path.write_text("\n".join(lines))
    return path


class Design:
    """A packed nextpnr-ecp5 netlist built cell by cell."""

    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.bit = 10
        self.arrivals = []
        self.ref = self.pad("ref_clk")
        self.lock = self.net("pll_lock")
        self.idle = self.net("idle")
        clocks = {"CLKOP": "dp_clk", "CLKOS": "eth_clk"}
        outputs = {port: self.net(name) for port, name in clocks.items()}
        self.cell("u_pll", "EHXPLLL", {"CLKI": self.ref}, {**outputs, "LOCK": self.lock})
        self.clock = {name: self.buffer(outputs[port], name) for port, name in clocks.items()}

    def net(self, name, **attributes):
        self.bit += 1
        self.netnames[name] = {"bits": [self.bit], "hide_name": 0, "attributes": attributes}
        return self.bit

    def cell(self, name, kind, inputs, outputs, parameters=None):
        self.cells[name] = {
            "type": kind,
            "parameters": parameters or {},
            "attributes": {},
            "port_directions": {**{port: "input" for port in inputs}, **{port: "output" for port in outputs}},
            "connections": {**{port: [bit] for port, bit in inputs.items()},
                            **{port: [bit] for port, bit in outputs.items()}},
        }

    def pad(self, name):
        bit = self.net(f"{name}$TRELLIS_IO_IN")
        self.cell(f"{name}$tr_io", "TRELLIS_IO", {}, {"O": bit})
        return bit

    def buffer(self, bit, name):
        out = self.net(f"$glbnet${name}")
        self.cell(f"$gbuf${name}", "DCCA", {"CLKI": bit}, {"CLKO": out})
        return out

    def link_clock(self, link):
        receiver = f"chain[{link}].receiver"
        edge = self.net(f"{receiver}.link_eclk")
        self.cell(f"{receiver}.edge_sync", "ECLKSYNCB", {"ECLKI": self.pad(f"link{link}_clk_p")}, {"ECLKO": edge})
        divided = self.net(f"{receiver}.link_divided")
        self.cell(f"{receiver}.divider", "CLKDIVF", {"CLKI": edge}, {"CDIVX": divided})
        self.clock[f"link_clk[{link}]"] = self.buffer(divided, f"{receiver}.link_clk")

    def flop(self, q_name, domain, data, port="M", reset=None, asynchronous=False, **attributes):
        q = self.net(q_name, **attributes)
        inputs = {"CLK": self.clock[domain], port: data}
        if reset is not None:
            inputs["LSR"] = reset
        parameters = {"SRMODE": "ASYNC" if asynchronous else "LSR_OVER_CE"}
        self.cell(f"{q_name}_TRELLIS_FF_Q", "TRELLIS_FF", inputs, {"Q": q}, parameters)
        return q

    def lut(self, name, *inputs):
        out = self.net(name)
        self.cell(f"{name}_LUT4_Z", "TRELLIS_COMB", dict(zip("ABCD", inputs)), {"F": out})
        return out

    def arrive(self, q_name, port, low, high):
        self.arrivals.append((f"{q_name}_TRELLIS_FF_Q", port, low, high))

    def synchronizer(self, instance, source_domain, target_domain, sources, delays=None):
        outputs = []
        for index, source in enumerate(sources):
            first = self.flop(f"{instance}.sync_q1[{index}]", target_domain, source, async_reg="true")
            outputs.append(self.flop(f"{instance}.sync_q2[{index}]", target_domain, first, async_reg="true"))
            high = (delays or {}).get(index, 1.2 + 0.1 * index)
            self.arrive(f"{instance}.sync_q1[{index}]", "M", high - 0.08, high)
        return outputs

    def write(self, directory, report=True, sections=("fmax", "detailed_net_timings")):
        module = {"ports": {}, "cells": self.cells, "netnames": self.netnames}
        routed = directory / "routed.json"
        routed.write_text(json.dumps({"creator": "test", "modules": {"top": module}}))
        content = {
            "fmax": {"$glbnet$dp_clk": {"achieved": 90.0, "constraint": 75.0},
                     "$glbnet$eth_clk": {"achieved": 150.0, "constraint": 125.0}},
            "detailed_net_timings": [
                {"net": f"n{number}", "driver": "d", "port": "Q", "event": "posedge",
                 "endpoints": [{"cell": cell, "port": port, "event": "posedge", "delay": [low, high]}]}
                for number, (cell, port, low, high) in enumerate(self.arrivals)],
        }
        path = directory / "report.json"
        if report:
            path.write_text(json.dumps({key: value for key, value in content.items() if key in sections}))
        return routed, path


def run(routed, report, spec, *extra):
    result = subprocess.run(
        [sys.executable, str(CHECKER), "--routed", str(routed), "--report", str(report), "--spec", str(spec),
         *extra],
        capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def rows(output):
    table = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) >= 8 and fields[-1] in ("pass", "FAIL") and "->" not in line:
            table[fields[2]] = line
    return table


def clean_design(delays=None):
    design = Design()
    level = design.flop("tx.level", "eth_clk", design.lut("tx.next", design.idle))
    design.synchronizer("rx.level_sync", "eth_clk", "dp_clk", [level], delays)
    return design


def test_synchronized_level_passes(tmp_path):
    routed, report = clean_design().write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 0, output
    line = rows(output)["rx.level_sync"]
    assert line.split()[:2] == ["eth_clk", "dp_clk"]
    assert "2 flops" in line and "1.200" in line and "8.000" in line
    assert "1 passed, 0 failed" in output


def test_crossing_into_ordinary_flop_fails(tmp_path):
    design = clean_design()
    level = design.flop("tx.count", "eth_clk", design.idle)
    design.flop("rx.count", "dp_clk", level)
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1, output
    assert "FAIL  eth_clk -> dp_clk  rx.count: unsynchronized" in output
    assert "from tx.count" in output
    assert "1 passed, 1 failed" in output


def test_delay_at_the_bound_fails(tmp_path):
    for delay, verdict in ((7.9, "pass"), (8.0, "FAIL"), (9.3, "FAIL")):
        directory = tmp_path / str(delay)
        directory.mkdir()
        routed, report = clean_design({0: delay}).write(directory)
        code, output = run(routed, report, write_spec(directory / "spec.rst"))
        assert rows(output)["rx.level_sync"].split()[-1] == verdict, output
        assert code == (0 if verdict == "pass" else 1)
        if verdict == "FAIL":
            assert f"delay {delay:.3f} ns reaches the bound" in output


def test_gray_bus_delay_and_skew(tmp_path):
    design = Design()
    gray = [design.flop(f"fifo.wr_gray[{index}]", "eth_clk", design.idle) for index in range(3)]
    design.synchronizer("fifo.u_wr_ptr_sync", "eth_clk", "dp_clk", gray, {0: 1.0, 1: 2.5, 2: 1.5})
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 0, output
    fields = rows(output)["fifo.u_wr_ptr_sync"].split()
    assert fields[3] == "3" and "Gray" in fields[4]
    assert fields[-4:] == ["2.500", "1.580", "8.000", "pass"]


def test_missing_report_section_fails(tmp_path):
    routed, report = clean_design().write(tmp_path, sections=("fmax",))
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "report has no 'detailed_net_timings' section" in output


def test_missing_inputs_fail(tmp_path):
    routed, report = clean_design().write(tmp_path, report=False)
    spec = write_spec(tmp_path / "spec.rst")
    code, output = run(routed, report, spec)
    assert code == 1 and "report" in output and "is missing" in output
    code, output = run(tmp_path / "none.json", routed, spec)
    assert code == 1 and "routed netlist" in output and "is missing" in output


def test_missing_delay_fails(tmp_path):
    design = clean_design()
    design.arrivals = [("tx.level_TRELLIS_FF_Q", "M", 0.5, 0.6)]
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "no routed delay for rx.level_sync.sync_q1[0]_TRELLIS_FF_Q.M in the report" in output


def test_no_crossing_fails(tmp_path):
    design = Design()
    design.flop("b", "dp_clk", design.flop("a", "dp_clk", design.idle))
    design.arrive("b", "M", 0.5, 0.6)
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "no clock domain crossing found" in output


def test_logic_before_synchronizer_fails(tmp_path):
    design = Design()
    first = design.flop("tx.a", "eth_clk", design.idle)
    second = design.flop("tx.b", "eth_clk", design.idle)
    mixed = design.lut("tx.either", first, second)
    design.flop("rx.sync.sync_q1[0]", "dp_clk", mixed, port="DI", async_reg="true")
    design.arrive("rx.sync.sync_q1[0]", "DI", 2.0, 2.1)
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "rx.sync.sync_q1: logic before synchronizer" in output


def test_unknown_cell_fails(tmp_path):
    design = clean_design()
    design.cell("odd", "TRELLIS_SOMETHING", {"A": design.idle}, {})
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "cell odd has unknown type TRELLIS_SOMETHING" in output


def test_report_of_another_run_fails(tmp_path):
    design = clean_design()
    design.arrive("elsewhere", "M", 1.0, 1.1)
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "report names 1 cells that the netlist lacks" in output


def test_unlisted_pair_fails_and_unused_row_warns(tmp_path):
    routed, report = clean_design().write(tmp_path)
    listed = [row for row in SPEC_ROWS if row[0] != "``eth_clk``"]
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst", listed))
    assert code == 1
    assert "FAIL    eth_clk -> dp_clk  not in the specification: rx.level_sync" in output
    assert "warning dp_clk -> eth_clk  (records, async FIFO) is listed but was not found" in output


def test_unused_row_fails_with_every_row(tmp_path):
    routed, report = clean_design().write(tmp_path)
    extra = SPEC_ROWS + [("``mem_clk``", "``eth_clk``", "capture readout, FIFO", "8 ns", "``readout_fifo``")]
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst", extra))
    assert code == 0, output
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst", extra), "--every-row")
    assert code == 1
    assert "FAIL    mem_clk -> eth_clk  (capture readout, FIFO) is listed but was not found" in output


def test_wrong_bound_in_spec_fails(tmp_path):
    routed, report = clean_design().write(tmp_path)
    wrong = [(a, b, c, "10 ns" if b == "``dp_clk``" and a == "``eth_clk``" else d, e)
             for a, b, c, d, e in SPEC_ROWS]
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst", wrong))
    assert code == 1
    assert "specification bound 10.0 ns for eth_clk -> dp_clk is not the shorter period 8.00 ns" in output


def test_spec_without_table_fails(tmp_path):
    routed, report = clean_design().write(tmp_path)
    spec = tmp_path / "spec.rst"
    spec.write_text("Clock crossings\n---------------\n\nEvery crossing is synchronized.\n")
    code, output = run(routed, report, spec)
    assert code == 1 and "Clock crossings section has no table" in output


def test_fifo_memory_and_return_path(tmp_path):
    design = Design()
    write_gray = design.flop("fifo.wr_gray[0]", "eth_clk", design.idle)
    read_gray = design.flop("fifo.rd_gray[0]", "dp_clk", design.idle)
    design.synchronizer("fifo.u_wr_ptr_sync", "eth_clk", "dp_clk", [write_gray])
    design.synchronizer("fifo.u_rd_ptr_sync", "dp_clk", "eth_clk", [read_gray])
    data = design.flop("fifo.wr_data[0]", "eth_clk", design.idle)
    read_address = design.flop("fifo.rd_ptr[0]", "dp_clk", design.idle)
    word = design.net("fifo.memory.0.0_DO[0]")
    design.cell("fifo.memory.0.0$DPRAM_COMB0", "TRELLIS_COMB",
                {"A": read_address, "WD": data, "WAD0": write_gray, "WRE": design.idle,
                 "WCK": design.clock["eth_clk"]},
                {"F": word}, {"MODE": "DPRAM"})
    design.flop("fifo.rd_data[0]", "dp_clk", word, port="DI")
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 0, output
    table = rows(output)
    assert "FIFO memory, LUT RAM" in table["fifo"]
    assert table["fifo.u_rd_ptr_sync"].split()[:2] == ["dp_clk", "eth_clk"]
    assert "listed  dp_clk -> eth_clk" in output


def test_memory_read_outside_fifo_fails(tmp_path):
    design = clean_design()
    word = design.net("table.0.0_DO[0]")
    design.cell("table.0.0$DPRAM_COMB0", "TRELLIS_COMB",
                {"A": design.idle, "WD": design.idle, "WCK": design.clock["eth_clk"]},
                {"F": word}, {"MODE": "DPRAM"})
    design.flop("lookup[0]", "dp_clk", word, port="DI")
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "lookup: unsynchronized" in output


def test_reset_synchronizers(tmp_path):
    design = clean_design()
    reset = design.flop("dp_rst", "dp_clk", design.idle)
    first = design.flop("seen.release_q[0]", "eth_clk", design.idle, reset=reset, asynchronous=True,
                        async_reg="true")
    second = design.flop("seen.release_q[1]", "eth_clk", first, reset=reset, asynchronous=True,
                         async_reg="true")
    design.flop("dp_in_reset", "eth_clk", second, reset=reset, asynchronous=True)
    for name, high in (("seen.release_q[0]", 1.5), ("seen.release_q[1]", 2.5), ("dp_in_reset", 3.5)):
        design.arrive(name, "LSR", high - 0.1, high)
    hold = design.lut("hold", design.lock)
    design.flop("hold_sync.release_q[0]", "dp_clk", design.idle, reset=hold, asynchronous=True, async_reg="true")
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 0, output
    table = rows(output)
    assert table["seen"].split()[3:] == ["1", "reset", "sync", "3.500", "-", "8.000", "pass"]
    assert table["hold_sync"].split()[:2] == ["ref_clk", "dp_clk"]
    assert table["hold_sync"].split()[-2:] == ["none", "pass"]


def test_asynchronous_reset_into_ordinary_flop_fails(tmp_path):
    design = clean_design()
    reset = design.flop("dp_rst", "dp_clk", design.idle)
    design.flop("state", "eth_clk", design.idle, reset=reset, asynchronous=True)
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "state: asynchronous reset from another domain" in output


def test_clock_constraint_mismatch_fails(tmp_path):
    routed, report = clean_design().write(tmp_path)
    content = json.loads(report.read_text())
    content["fmax"]["$glbnet$eth_clk"]["constraint"] = 100.0
    report.write_text(json.dumps(content))
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "clock eth_clk is constrained to 100.00 MHz, eth_clk runs at 125.00" in output


def test_unknown_clock_fails(tmp_path):
    design = clean_design()
    stray = design.pad("aux_clk")
    design.clock["aux"] = stray
    design.flop("aux.q", "aux", design.idle)
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "clock aux_clk belongs to no known domain" in output


def test_unreadable_report_entry_fails(tmp_path):
    routed, report = clean_design().write(tmp_path)
    content = json.loads(report.read_text())
    content["detailed_net_timings"][0]["endpoints"][0]["delay"] = "late"
    report.write_text(json.dumps(content))
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst"))
    assert code == 1
    assert "cannot be read" in output


PROJECT_SPEC = ROOT / "doc" / "specification.rst"


def receive_toggle_design():
    design = Design()
    design.clock["eth_rx_clk"] = design.buffer(design.pad("eth_rxc"), "eth_rx_clock")
    toggles = [design.flop(f"host_port.mac_rx.{kind}_toggle", "eth_rx_clk",
                           design.lut(f"host_port.mac_rx.{kind}_next", design.idle))
               for kind in ("frame", "good")]
    design.synchronizer("management.toggle_sync", "eth_rx_clk", "dp_clk", toggles)
    return design


def without_pair(text, source, target):
    """the specification with the Clock crossings rows of one domain pair left out"""
    lines = text.splitlines(keepends=True)
    kept = []
    dropping = False
    for line in lines:
        if line.startswith(f"``{source}``") and line.split()[1] == f"``{target}``":
            dropping = True
            continue
        if dropping and line.startswith(" ") and line.strip():
            continue
        dropping = False
        kept.append(line)
    return "".join(kept)


def test_receive_toggles_are_listed_in_the_specification(tmp_path):
    routed, report = receive_toggle_design().write(tmp_path)
    code, output = run(routed, report, PROJECT_SPEC)
    assert code == 0, output
    line = rows(output)["management.toggle_sync"]
    assert line.split()[:4] == ["eth_rx_clk", "dp_clk", "management.toggle_sync", "2"]
    assert "2 flops" in line and line.split()[-2:] == ["8.000", "pass"]
    assert "listed  eth_rx_clk -> dp_clk" in output


def test_receive_toggles_without_their_row_fail(tmp_path):
    text = PROJECT_SPEC.read_text()
    spec = tmp_path / "spec.rst"
    spec.write_text(without_pair(text, "eth_rx_clk", "dp_clk"))
    assert len(spec.read_text().splitlines()) == len(text.splitlines()) - 2
    routed, report = receive_toggle_design().write(tmp_path)
    code, output = run(routed, report, spec)
    assert code == 1
    assert "FAIL    eth_rx_clk -> dp_clk  not in the specification: management.toggle_sync" in output


def link_design(buses, link=0):
    """dp_clk buses into link_clk[link], each a (synchronizer instance, source register) pair"""
    design = Design()
    design.link_clock(link)
    for instance, source in buses:
        bits = [design.flop(f"{source}[{index}]", "dp_clk", design.idle) for index in range(6)]
        design.synchronizer(instance, "dp_clk", f"link_clk[{link}]", bits)
    return design


N_RB = ("chain[0].receiver.n_rb_sync", "chain[0].local_n_rb")


def without_row(text, name):
    """the specification without the Clock crossings row that names name, and the count of lines left out"""
    kept = []
    removed = 0
    dropping = False
    for line in text.splitlines(keepends=True):
        if not line.startswith(" ") and f"``{name}``" in line:
            dropping = True
            removed += 1
            continue
        if dropping and line.startswith(" ") and line.strip():
            removed += 1
            continue
        dropping = False
        kept.append(line)
    return "".join(kept), removed


def test_n_rb_is_listed_in_the_specification(tmp_path):
    routed, report = link_design([N_RB]).write(tmp_path)
    code, output = run(routed, report, PROJECT_SPEC)
    assert code == 0, output
    line = rows(output)["chain[0].receiver.n_rb_sync"]
    assert line.split()[:4] == ["dp_clk", "link_clk[0]", "chain[0].receiver.n_rb_sync", "6"]
    assert "2 flops" in line and line.split()[-2:] == ["8.000", "pass"]
    assert "listed  dp_clk -> link_clk[0]" in output


def test_n_rb_without_its_row_fails(tmp_path):
    text, removed = without_row(PROJECT_SPEC.read_text(), "chain[k].receiver.n_rb_sync")
    assert removed == 2
    # the restart row still joins the two domains
    assert "restart, async reset" in text
    spec = tmp_path / "spec.rst"
    spec.write_text(text)
    routed, report = link_design([N_RB]).write(tmp_path)
    code, output = run(routed, report, spec)
    assert code == 1
    assert ("FAIL  dp_clk -> link_clk[0]  chain[0].receiver.n_rb_sync: no row of the Clock crossings table "
            "names chain[0].receiver.n_rb_sync") in output
    assert "FAIL    dp_clk -> link_clk[0]  not in the specification: chain[0].receiver.n_rb_sync" in output
    assert "0 passed, 1 failed" in output


def test_new_bus_between_listed_domains_fails(tmp_path):
    design = link_design([N_RB, ("chain[0].receiver.mode_sync", "chain[0].local_mode")])
    routed, report = design.write(tmp_path)
    code, output = run(routed, report, PROJECT_SPEC)
    assert code == 1
    table = rows(output)
    assert table["chain[0].receiver.n_rb_sync"].split()[-1] == "pass"
    assert table["chain[0].receiver.mode_sync"].split()[-1] == "FAIL"
    assert ("chain[0].receiver.mode_sync: no row of the Clock crossings table "
            "names chain[0].receiver.mode_sync") in output
    assert "1 passed, 1 failed" in output


def test_synchronizer_of_another_link_fails(tmp_path):
    routed, report = link_design([("chain[1].receiver.n_rb_sync", "chain[1].local_n_rb")]).write(tmp_path)
    code, output = run(routed, report, PROJECT_SPEC)
    assert code == 1
    assert re.search(r"chain\[1\]\.receiver\.n_rb_sync: row \d+ names chain\[1\]\.receiver\.n_rb_sync "
                     r"for another link than dp_clk -> link_clk\[0\]", output), output


@pytest.mark.parametrize("cell, message", [
    ("rx.level_sync", "cannot read the synchronizer or signal cell 'rx.level_sync'"),
    ("``rx.level_sync`` and the rest", "cannot read the synchronizer or signal cell"),
    ("``rx.level_sync``; ``rx.other``", "cannot read the synchronizer or signal cell"),
    ("``rx level``", "cannot read the synchronizer or signal cell"),
    ("", "row 3 of the Clock crossings table names no synchronizer or signal"),
    ("``chain[k].rx.level_sync``", "row 3 of the Clock crossings table names a link k"),
])
def test_unreadable_name_cell_fails(tmp_path, cell, message):
    routed, report = clean_design().write(tmp_path)
    broken = [row[:4] + (cell,) if row[2].startswith("level") else row for row in SPEC_ROWS]
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst", broken))
    assert code == 1
    assert message in output


@pytest.mark.parametrize("text", ["level and Gray count", "level, two flip-flops", "level, held, 2 flops x"])
def test_unreadable_method_fails(tmp_path, text):
    routed, report = clean_design().write(tmp_path)
    broken = [(a, b, text if c.startswith("level") else c, d, e) for a, b, c, d, e in SPEC_ROWS]
    code, output = run(routed, report, write_spec(tmp_path / "spec.rst", broken))
    assert code == 1
    assert "cannot read the method of row 3 of the Clock crossings table" in output


def test_table_without_name_column_fails(tmp_path):
    routed, report = clean_design().write(tmp_path)
    spec = write_spec(tmp_path / "spec.rst", [row[:4] for row in SPEC_ROWS], COLUMNS[:4])
    code, output = run(routed, report, spec)
    assert code == 1
    assert "Clock crossings table has the columns" in output


def fifo_design():
    design = Design()
    write_gray = design.flop("fifo.wr_gray[0]", "eth_clk", design.idle)
    read_gray = design.flop("fifo.rd_gray[0]", "dp_clk", design.idle)
    design.synchronizer("fifo.u_wr_ptr_sync", "eth_clk", "dp_clk", [write_gray])
    design.synchronizer("fifo.u_rd_ptr_sync", "dp_clk", "eth_clk", [read_gray])
    word = design.net("fifo.memory.0.0_DO[0]")
    design.cell("fifo.memory.0.0$DPRAM_COMB0", "TRELLIS_COMB",
                {"A": read_gray, "WD": design.flop("fifo.wr_data[0]", "eth_clk", design.idle),
                 "WAD0": write_gray, "WCK": design.clock["eth_clk"]},
                {"F": word}, {"MODE": "DPRAM"})
    design.flop("fifo.rd_data[0]", "dp_clk", word, port="DI")
    return design


def reset_design():
    design = Design()
    reset = design.flop("eth_rst", "eth_clk", design.idle)
    design.flop("seen.release_q[0]", "dp_clk", design.idle, reset=reset, asynchronous=True, async_reg="true")
    design.arrive("seen.release_q[0]", "LSR", 1.4, 1.5)
    return design


def pin_design():
    design = Design()
    state = design.flop("tx.state", "eth_clk", design.idle)
    led = design.flop("status_led", "dp_clk", state)
    design.cell("status_led$tr_io", "TRELLIS_IO", {"I": led}, {})
    design.arrive("status_led", "M", 0.9, 1.0)
    return design


@pytest.mark.parametrize("build, name, kind, right, wrong, other", [
    (clean_design, "rx.level_sync", "2 flops", "level, 2 flops", "level, async FIFO", "FIFO"),
    (fifo_design, "fifo", "FIFO", "words, async FIFO", "words, 2 flops", "2 flops"),
    (reset_design, "seen", "reset", "reset seen, reset synchronizer", "reset seen, 2 flops", "2 flops"),
    (pin_design, "status_led", "held", "status LED, held", "status LED, reset synchronizer", "reset"),
])
def test_method_must_agree(tmp_path, build, name, kind, right, wrong, other):
    routed, report = build().write(tmp_path)
    for text, code_expected in ((right, 0), (wrong, 1)):
        spec = write_spec(tmp_path / "spec.rst", [("``eth_clk``", "``dp_clk``", text, "8 ns", f"``{name}``")])
        code, output = run(routed, report, spec)
        assert code == code_expected, output
    assert f"row 1 lists {name} as {other}, but it crosses as {kind}" in output


def test_row_of_other_domains_fails(tmp_path):
    routed, report = clean_design().write(tmp_path)
    spec = write_spec(tmp_path / "spec.rst", [("``dp_clk``", "``eth_clk``", "level, 2 flops", "8 ns",
                                               "``rx.level_sync``")])
    code, output = run(routed, report, spec)
    assert code == 1
    assert "rx.level_sync: row 1 names rx.level_sync for dp_clk -> eth_clk only" in output


def test_unused_name_fails_with_every_row(tmp_path):
    routed, report = clean_design().write(tmp_path)
    spec = write_spec(tmp_path / "spec.rst", [("``eth_clk``", "``dp_clk``", "level, 2 flops", "8 ns",
                                               "``rx.level_sync``, ``rx.other_sync``")])
    code, output = run(routed, report, spec)
    assert code == 0, output
    assert "warning eth_clk -> dp_clk  (level, 2 flops) names rx.other_sync, which no crossing uses" in output
    code, output = run(routed, report, spec, "--every-row")
    assert code == 1
    assert "FAIL    eth_clk -> dp_clk  (level, 2 flops) names rx.other_sync, which no crossing uses" in output
    assert "1 passed, 1 failed" in output
