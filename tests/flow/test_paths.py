import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "flow" / "paths.py"


def escape(name):
    return re.sub(r"([$\\\[\]:])", r"\\\1", name)


def delay(ns):
    ps = round(ns * 1000)
    return f"({ps}:{ps}:{ps}) ({ps}:{ps}:{ps})"


class Design:
    """A routed design as nextpnr-ecp5 writes it to SDF, with its netlist."""

    def __init__(self):
        self.cells = {}
        self.wires = []
        self.netnames = {}
        self.bit = 10
        self.clocks = {name: self.buffer(name) for name in ("dp_clk", "eth_clk")}

    def cell(self, name, kind, arcs=(), checks=(), clock=None):
        self.cells[name] = {"type": kind, "arcs": list(arcs), "checks": list(checks), "clock": clock}

    def buffer(self, name):
        self.bit += 1
        self.netnames[name] = {"bits": [self.bit], "hide_name": 0, "attributes": {}}
        self.cell(f"{name}_buffer", "DCCA", [("CLKI", "CLKO", 0.0)])
        return self.bit

    def flop(self, name, clock, setup=0.1, ports=("M",)):
        self.cell(name, "TRELLIS_FF", [("CLK", "Q", 0.5)], [(port, setup) for port in ports], clock)
        self.wire(f"{clock}_buffer", "CLKO", name, "CLK", 0.0)
        return name

    def lut(self, name, inputs="AB"):
        self.cell(name, "TRELLIS_COMB", [(port, "F", 0.2) for port in inputs])
        return name

    def carry(self, name):
        self.cell(f"{name}$CCU2_COMB0", "TRELLIS_COMB", [("A", "FCO", 0.4), ("FCI", "FCO", 0.06)])
        self.cell(f"{name}$CCU2_COMB1", "TRELLIS_COMB", [("FCI", "F", 0.3), ("A", "F", 0.2)])
        self.wire(f"{name}$CCU2_COMB0", "FCO", f"{name}$CCU2_COMB1", "FCI", 0.0)

    def wire(self, driver, port, sink, sink_port, ns):
        self.wires.append((driver, port, sink, sink_port, ns))

    def sdf(self):
        lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
                 '  (PROGRAM "nextpnr")', "  (DIVIDER /)", "  (TIMESCALE 1ps)",
                 "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
        for driver, port, sink, sink_port, ns in self.wires:
            lines.append(f"        (INTERCONNECT {escape(driver + '/' + port)} {escape(sink + '/' + sink_port)} "
                         f"{delay(ns)})")
        lines += ["      )", "    )", "  )"]
        for name, cell in self.cells.items():
            lines += ["  (CELL", f'    (CELLTYPE "{cell["type"]}")', f"    (INSTANCE {escape(name)})"]
            if cell["arcs"]:
                lines += ["    (DELAY", "      (ABSOLUTE"]
                lines += [f"        (IOPATH {source} {target} {delay(ns)})" for source, target, ns in cell["arcs"]]
                lines += ["      )", "    )"]
            if cell["checks"]:
                lines.append("    (TIMINGCHECK")
                for port, setup in cell["checks"]:
                    for edge in ("posedge", "negedge"):
                        lines.append(f"      (SETUPHOLD ({edge} {port}) (posedge CLK) "
                                     f"({round(setup * 1000)}:{round(setup * 1000)}:{round(setup * 1000)}) (0:0:0))")
                lines.append("    )")
            lines.append("    )")
        lines.append(")")
        return "\n".join(lines) + "\n"

    def netlist(self):
        cells = {}
        for name, cell in self.cells.items():
            connections = {"CLK": [self.clocks[cell["clock"]]]} if cell["clock"] else {}
            cells[name] = {"type": cell["type"], "parameters": {"CLKMUX": "CLK"}, "attributes": {},
                           "port_directions": {port: "input" for port in connections},
                           "connections": connections}
        return {"creator": "test", "modules": {"top": {"ports": {}, "cells": cells, "netnames": self.netnames}}}

    def write(self, directory, dp_mhz=92.59, eth_mhz=666.67):
        (directory / "routed.sdf").write_text(self.sdf())
        (directory / "routed.json").write_text(json.dumps(self.netlist()))
        (directory / "nextpnr.log").write_text(
            f"Warning: Max frequency for clock                     'dp_clk': {dp_mhz:.2f} MHz (FAIL at 100.00 MHz)\n"
            f"Info: Max frequency for clock                    'eth_clk': {eth_mhz:.2f} MHz (PASS at 125.00 MHz)\n")
        (directory / "report.json").write_text(json.dumps({"fmax": {"dp_clk": {"achieved": 92.6, "constraint": 100}}}))
        return directory


def sample_design():
    design = Design()
    # alpha to beta through one LUT: 0.5 + 1.0 + 0.2 + 2.0 + 0.1 = 3.8 ns, 3.0 ns of routing
    design.flop("alpha.q", "dp_clk")
    design.lut("alpha.mix")
    design.flop("beta.r", "dp_clk")
    design.wire("alpha.q", "Q", "alpha.mix", "A", 1.0)
    design.wire("alpha.mix", "F", "beta.r", "M", 2.0)
    # alpha into chain[2].engine through a carry: 0.5 + 0.5 + 0.4 + 0.3 + 1.0 = 2.7 ns
    design.carry("alpha.sum")
    design.flop("chain[2].engine.x", "dp_clk", setup=0.0, ports=("DI",))
    design.wire("alpha.q", "Q", "alpha.sum$CCU2_COMB0", "A", 0.5)
    design.wire("alpha.sum$CCU2_COMB1", "F", "chain[2].engine.x", "DI", 1.0)
    # chain[2].engine to chain[2].bank direct: 0.5 + 8.0 + 0.2 = 8.7 ns
    design.flop("chain[2].engine.y", "dp_clk")
    design.flop("chain[2].bank.z", "dp_clk", setup=0.2)
    design.wire("chain[2].engine.y", "Q", "chain[2].bank.z", "M", 8.0)
    # gamma: the long input of the LUT wins, 0.5 + 9.0 + 0.2 + 1.0 + 0.1 = 10.8 ns and 10.3 ns
    design.flop("gamma.s", "dp_clk")
    design.lut("gamma.l")
    design.flop("gamma.t", "dp_clk", ports=("M", "CE"))
    design.flop("gamma.u", "dp_clk")
    design.wire("gamma.s", "Q", "gamma.l", "A", 9.0)
    design.wire("beta.r", "Q", "gamma.l", "B", 0.3)
    design.wire("gamma.l", "F", "gamma.t", "M", 1.0)
    design.wire("gamma.l", "F", "gamma.u", "M", 0.5)
    # chain-level glue and generate blocks
    design.flop("chain[2].glue_q", "dp_clk")
    design.wire("chain[2].engine.y", "Q", "chain[2].glue_q", "M", 1.5)
    design.flop("lane[1].drive_q", "eth_clk")
    design.flop("lane[0].sample_q", "eth_clk", setup=0.0)
    design.wire("lane[1].drive_q", "Q", "lane[0].sample_q", "M", 1.0)
    # a crossing from eth_clk into gamma is not timed
    design.wire("lane[1].drive_q", "Q", "gamma.t", "CE", 20.0)
    return design


def run(directory, *extra, sdf=None, routed=None, log=None):
    result = subprocess.run(
        [sys.executable, str(TOOL), "--sdf", str(sdf or directory / "routed.sdf"),
         "--routed", str(routed or directory / "routed.json"), "--log", str(log or directory / "nextpnr.log"),
         "--report", str(directory / "report.json"), "--clock", "eth_clk=125", *extra],
        capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def rows(output, clock):
    section = output.split(f"## {clock}\n", 1)[1].split("\n## ", 1)[0]
    table = {}
    for line in section.splitlines():
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if len(cells) == 6 and cells[2].isdigit():
            table[(cells[0], cells[1])] = cells[2:]
    return section, table


def test_groups_slack_and_routing_share(tmp_path):
    code, output = run(sample_design().write(tmp_path))
    assert code == 0, output
    section, table = rows(output, "dp_clk")
    assert "period 10.000 ns (100.00 MHz), fmax 92.59 MHz" in section
    assert "worst path 10.800 ns, nextpnr 10.800 ns" in section
    assert "from gamma.s\nto gamma.t\n" in section
    assert "failing endpoints 2 of 6" in section
    assert table == {
        ("gamma", "gamma"): ["2", "-0.800", "92 %", "1"],
        ("chain[2].engine", "chain[2].bank"): ["1", "1.300", "92 %", "0"],
        ("chain[2].engine", "chain[2]"): ["1", "7.900", "71 %", "0"],
        ("alpha", "beta"): ["1", "6.200", "79 %", "1"],
        ("alpha", "chain[2].engine"): ["1", "7.300", "56 %", "1"],
    }
    assert list(table)[0] == ("gamma", "gamma")
    section, table = rows(output, "eth_clk")
    assert "failing endpoints 0 of 1" in section
    assert table == {("lane", "lane"): ["1", "6.500", "67 %", "0"]}


def test_worst_limits_the_groups(tmp_path):
    code, output = run(sample_design().write(tmp_path), "--worst", "1")
    assert code == 0, output
    section, table = rows(output, "dp_clk")
    assert "failing endpoints 2 of 6, worst 1 grouped" in section
    assert table == {("gamma", "gamma"): ["1", "-0.800", "93 %", "1"]}


def test_disagreement_with_nextpnr_fails(tmp_path):
    code, output = run(sample_design().write(tmp_path, dp_mhz=95.0))
    assert code == 1
    assert "worst path 10.800 ns, nextpnr 10.526 ns" in output
    assert "paths: clock dp_clk: worst path 10.800 ns, nextpnr 10.526 ns, more than 0.1 ns apart" in output


def test_clock_missing_from_log_fails(tmp_path):
    directory = sample_design().write(tmp_path)
    log = directory / "nextpnr.log"
    log.write_text(log.read_text().splitlines()[0] + "\n")
    code, output = run(directory)
    assert code == 1
    assert "nextpnr log has no Max frequency line for eth_clk" in output


def test_unparsable_sdf_line_fails(tmp_path):
    directory = sample_design().write(tmp_path)
    sdf = directory / "routed.sdf"
    lines = sdf.read_text().splitlines()
    lines.insert(12, "        (INTERCONNECT alpha.q/Q beta.r/M (1000:1000) (1000:1000))")
    sdf.write_text("\n".join(lines) + "\n")
    code, output = run(directory)
    assert code == 1
    assert "routed.sdf:13: cannot parse SDF line: (INTERCONNECT alpha.q/Q" in output


def test_missing_inputs_fail(tmp_path):
    directory = sample_design().write(tmp_path)
    code, output = run(directory, sdf=tmp_path / "none.sdf")
    assert code == 1 and "SDF file" in output and "none.sdf is missing" in output
    code, output = run(directory, routed=tmp_path / "none.json")
    assert code == 1 and "routed netlist" in output and "none.json is missing" in output
    code, output = run(directory, log=tmp_path / "none.log")
    assert code == 1 and "nextpnr log" in output and "none.log is missing" in output


def test_unknown_cell_type_fails(tmp_path):
    design = sample_design()
    design.cell("delta.wide", "ALU54B", [("A0", "R0", 1.0)])
    code, output = run(design.write(tmp_path))
    assert code == 1
    assert "cell delta.wide has type ALU54B, which the tool does not know how to time" in output


def test_clock_without_endpoints_fails(tmp_path):
    code, output = run(sample_design().write(tmp_path), "--clock", "mem_clk=100")
    assert code == 1
    assert "clock mem_clk has no timed endpoints" in output
