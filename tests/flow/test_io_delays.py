import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
IO_DELAYS = ROOT / "flow" / "io_delays.py"
RX_SETTING = ROOT / "flow" / "rx_setting.py"
BUDGET = ROOT / "doc" / "pins.rst"
PACKAGE = ROOT / "rtl" / "rx_default_pkg.sv"

sys.path.insert(0, str(ROOT / "flow"))
import budget  # noqa: E402
import rx_setting  # noqa: E402

RECEIVE = ["eth_rx_ctl", "eth_rxd[0]", "eth_rxd[1]", "eth_rxd[2]", "eth_rxd[3]"]
TRANSMIT = ["eth_txc", "eth_tx_ctl", "eth_txd[0]", "eth_txd[1]", "eth_txd[2]", "eth_txd[3]"]


def escape(name):
    return re.sub(r"([$\\\[\]:])", r"\\\1", name)


def delay(ns):
    ps = round(ns * 1000)
    return f"({ps}:{ps}:{ps}) ({ps}:{ps}:{ps})"


class Design:
    """The I/O paths of pucch_top as nextpnr-ecp5 writes them to SDF, with the routed netlist."""

    def __init__(self):
        self.cells = {}
        self.wires = {}
        self.netnames = {}
        self.bit = 10

        self.buffer("clock_reset.mem_clock_buffer", "mem_clk")
        self.buffer("clock_reset.dp_clock_buffer", "dp_clk")
        self.buffer("eth_rx_clock_buffer", "eth_rx_clock")
        self.buffer("clock_reset.eth_clock_buffer", "eth_clk")

        # SDRAM data pins: pins 0 and 1 with a fabric enable flop, inverter and
        # T, the others with the tristate register of their I/O logic, each
        # against the output register
        self.pads = {}
        for index in range(32):
            pin = f"sdram_dq[{index}]$tr_io" if index < 2 else f"data_pin[{index}].pad"
            self.pad(pin, f"sdram_dq[{index}]")
            self.cell(pin, "TRELLIS_IO")
            self.cell(f"{pin}$IOL", "SIOLOGIC", arcs=[("CLK", "RXDATA0", 0.5)], clock="mem_clk")
            self.wire("clock_reset.mem_clock_buffer", "CLKO", f"{pin}$IOL", "CLK", 0.0)
            self.wire(f"{pin}$IOL", "IOLDO", pin, "IOLDO", 0.1)
            if index >= 2:
                self.wire(f"{pin}$IOL", "IOLTO", pin, "IOLTO", 0.05)
                continue
            flop = f"data_pin[{index}].drive_TRELLIS_FF_Q"
            self.cell(f"{pin}$invert_T", "TRELLIS_COMB", arcs=[("A", "F", 0.2)])
            self.cell(flop, "TRELLIS_FF", arcs=[("CLK", "Q", 0.4)], setups=[("M", 0.0)], clock="mem_clk")
            self.wire("clock_reset.mem_clock_buffer", "CLKO", flop, "CLK", 0.0)
            self.wire(flop, "Q", f"{pin}$invert_T", "A", 0.5)
            self.wire(f"{pin}$invert_T", "F", pin, "T", 1.0 + index)

        # SPI clock through USRMCLK and the MISO sample
        self.cell("flash.u_mclk", "USRMCLK")
        self.cell("flash.u_spi.spi_clock_TRELLIS_FF_Q", "TRELLIS_FF", arcs=[("CLK", "Q", 0.4)], clock="dp_clk")
        self.wire("clock_reset.dp_clock_buffer", "CLKO", "flash.u_spi.spi_clock_TRELLIS_FF_Q", "CLK", 0.0)
        self.wire("flash.u_spi.spi_clock_TRELLIS_FF_Q", "Q", "flash.u_mclk", "PADDO", 2.6)
        self.cell("flash_miso$tr_io", "TRELLIS_IO")
        self.cell("flash.u_spi.miso_q_TRELLIS_FF_Q", "TRELLIS_FF", arcs=[("CLK", "Q", 0.4)], setups=[("M", 0.1)],
                  clock="dp_clk")
        self.wire("clock_reset.dp_clock_buffer", "CLKO", "flash.u_spi.miso_q_TRELLIS_FF_Q", "CLK", 0.0)
        self.wire("flash_miso$tr_io", "O", "flash.u_spi.miso_q_TRELLIS_FF_Q", "M", 2.4)

        # RGMII receive: eth_rxc through its DCCA, every input through its DELAYF
        self.cell("eth_rxc$tr_io", "TRELLIS_IO")
        self.wire("eth_rxc$tr_io", "O", "eth_rx_clock_buffer", "CLKI", 0.25)
        for name in RECEIVE:
            pin = f"{name}$tr_io"
            self.cell(pin, "TRELLIS_IO")
            self.cell(f"{pin}$IOL", "SIOLOGIC", arcs=[("CLK", "RXDATA0", 0.5), ("CLK", "INDD", 0.5)],
                      setups=[("DI", 0.1)], clock="eth_rx_clock")
            self.wire("eth_rx_clock_buffer", "CLKO", f"{pin}$IOL", "CLK", 0.0)
            self.wire(pin, "O", f"{pin}$IOL", "PADDI", 0.05)
            self.wire(f"{pin}$IOL", "INDD", f"{pin}$IOL", "DI", 0.1)

        # RGMII transmit: every pin an ODDRX1F on eth_clk
        for name in TRANSMIT:
            pin = f"{name}$tr_io"
            self.cell(pin, "TRELLIS_IO")
            self.cell(f"{pin}$IOL", "SIOLOGIC", setups=[("TXDATA0", 0.1), ("TXDATA1", 0.1)], clock="eth_clk",
                      ports=("TXDATA0", "TXDATA1"))
            self.wire("clock_reset.eth_clock_buffer", "CLKO", f"{pin}$IOL", "CLK", 0.0)
            self.wire(f"{pin}$IOL", "IOLDO", pin, "IOLDO", 0.1)

        # MDC, MDIO out with its enable through an inverter, MDIO sample
        for flop in ("mdc", "mdio_out", "mdio_drive", "read_shift"):
            name = f"management.{flop}_TRELLIS_FF_Q"
            self.cell(name, "TRELLIS_FF", arcs=[("CLK", "Q", 0.4)], setups=[("M", 0.0)], clock="dp_clk")
            self.wire("clock_reset.dp_clock_buffer", "CLKO", name, "CLK", 0.0)
        self.cell("eth_mdc$tr_io", "TRELLIS_IO")
        self.cell("eth_mdio$tr_io", "TRELLIS_IO")
        self.cell("eth_mdio$tr_io$invert_T", "TRELLIS_COMB", arcs=[("A", "F", 0.2)])
        self.wire("management.mdc_TRELLIS_FF_Q", "Q", "eth_mdc$tr_io", "I", 2.0)
        self.wire("management.mdio_out_TRELLIS_FF_Q", "Q", "eth_mdio$tr_io", "I", 2.5)
        self.wire("management.mdio_drive_TRELLIS_FF_Q", "Q", "eth_mdio$tr_io$invert_T", "A", 1.0)
        self.wire("eth_mdio$tr_io$invert_T", "F", "eth_mdio$tr_io", "T", 1.5)
        self.wire("eth_mdio$tr_io", "O", "management.read_shift_TRELLIS_FF_Q", "M", 2.8)

        # links: forwarded clock through the ECLKSYNCB and the edge clock buffer
        for link in range(4):
            clock_pin = f"link{link}_clk_p$tr_io"
            sync = f"chain[{link}].receiver.edge_sync"
            edge = f"chain[{link}].receiver.link_eclk$eclk$buffer"
            divider = f"chain[{link}].receiver.divider"
            self.cell(clock_pin, "TRELLIS_IO")
            self.cell(sync, "ECLKSYNCB")
            self.cell(edge, "TRELLIS_ECLKBUF")
            self.cell(divider, "CLKDIVF")
            self.wire(clock_pin, "O", sync, "ECLKI", 0.25)
            self.wire(sync, "ECLKO", edge, "ECLKI", 0.1)
            self.wire(edge, "ECLKO", divider, "CLKI", 0.0)
            for lane in range(5):
                pin = f"link{link}_data_p[{lane}]$tr_io"
                self.cell(pin, "TRELLIS_IO")
                self.cell(f"{pin}$IOL", "IOLOGIC", arcs=[("CLK", "RXDATA0", 0.5), ("CLK", "INDD", 0.5)],
                          setups=[("DI", 0.1)])
                self.wire(edge, "ECLKO", f"{pin}$IOL", "ECLK", 0.0)
                self.wire(pin, "O", f"{pin}$IOL", "PADDI", 0.05)
                self.wire(f"{pin}$IOL", "INDD", f"{pin}$IOL", "DI", 0.1)

    def pad(self, cell, port):
        self.bit += 1
        self.pads[cell] = (port, self.bit)

    def buffer(self, name, net):
        self.bit += 1
        self.netnames[net] = {"bits": [self.bit], "hide_name": 0, "attributes": {}}
        self.cell(name, "DCCA", arcs=[("CLKI", "CLKO", 0.0)], clock_out=net)

    def cell(self, name, kind, arcs=(), setups=(), clock=None, clock_out=None, ports=()):
        self.cells[name] = {"type": kind, "arcs": list(arcs), "setups": list(setups), "clock": clock,
                            "clock_out": clock_out, "ports": list(ports)}

    def wire(self, driver, port, sink, sink_port, ns):
        self.wires[(sink, sink_port)] = (driver, port, ns)

    def sdf(self):
        lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
                 '  (PROGRAM "nextpnr")', "  (DIVIDER /)", "  (TIMESCALE 1ps)",
                 "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
        for (sink, sink_port), (driver, port, ns) in self.wires.items():
            lines.append(f"        (INTERCONNECT {escape(driver + '/' + port)} {escape(sink + '/' + sink_port)} "
                         f"{delay(ns)})")
        lines += ["      )", "    )", "  )"]
        for name, cell in self.cells.items():
            lines += ["  (CELL", f'    (CELLTYPE "{cell["type"]}")', f"    (INSTANCE {escape(name)})"]
            if cell["arcs"]:
                lines += ["    (DELAY", "      (ABSOLUTE"]
                lines += [f"        (IOPATH {source} {target} {delay(ns)})" for source, target, ns in cell["arcs"]]
                lines += ["      )", "    )"]
            if cell["setups"]:
                lines.append("    (TIMINGCHECK")
                for port, setup in cell["setups"]:
                    ps = round(setup * 1000)
                    for edge in ("posedge", "negedge"):
                        lines.append(f"      (SETUPHOLD ({edge} {port}) (posedge CLK) ({ps}:{ps}:{ps}) (0:0:0))")
                lines.append("    )")
            lines.append("    )")
        lines.append(")")
        return "\n".join(lines) + "\n"

    def netlist(self):
        cells = {}
        for name, cell in self.cells.items():
            connections = {}
            if cell["clock"]:
                connections["CLK"] = self.netnames[cell["clock"]]["bits"]
            if cell["clock_out"]:
                connections["CLKO"] = self.netnames[cell["clock_out"]]["bits"]
            if name in getattr(self, "pads", {}):
                connections["B"] = [self.pads[name][1]]
            for port in cell["ports"]:
                connections[port] = [1]
            attributes = {"LOC": "A5"} if cell["type"] == "TRELLIS_IO" else {}
            cells[name] = {"type": cell["type"], "parameters": {"CLKMUX": "CLK"}, "attributes": attributes,
                           "port_directions": {port: "input" for port in connections}, "connections": connections}
        # nextpnr-ecp5 writes no ports, only the nets on the pads
        netnames = dict(self.netnames)
        for port, bit in self.pads.values():
            netnames[port] = {"bits": [bit], "hide_name": 0, "attributes": {}}
        return {"creator": "test", "modules": {"top": {"ports": {}, "cells": cells, "netnames": netnames}}}

    def write(self, directory):
        (directory / "routed.sdf").write_text(self.sdf())
        (directory / "routed.json").write_text(json.dumps(self.netlist()))
        return directory


def doctored_budget(directory, old, new):
    text = BUDGET.read_text()
    assert text.count(old) == 1, old
    path = directory / "pins.rst"
    path.write_text(text.replace(old, new))
    return path


def io_delays(directory, budget_path=BUDGET, sdf=None):
    result = subprocess.run(
        [sys.executable, str(IO_DELAYS), "--sdf", str(sdf or directory / "routed.sdf"),
         "--routed", str(directory / "routed.json"), "--budget", str(budget_path)],
        capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def rows(output):
    table = {}
    for line in output.splitlines():
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if len(cells) == 5 and cells[4] in ("pass", "FAIL"):
            table[cells[0].split(",")[0]] = cells[1:]
    return table


def test_budget_rows_are_read_from_the_pin_plan():
    # each allowance stands once in the budget, and the checks read it there
    assert budget.nanoseconds(budget.figure(BUDGET, "Data output enable", "Setup")) == 3.5
    assert budget.nanoseconds(budget.figure(BUDGET, "SCK flop to USRMCLK", "Budget (ns)")) == 20
    assert budget.nanoseconds(budget.figure(BUDGET, "MISO pin to sample flop", "Budget (ns)")) == 10
    assert budget.nanoseconds(budget.figure(BUDGET, "Spread of Δ over the receive inputs", "Allowance")) == 0.5
    assert budget.nanoseconds(budget.figure(BUDGET, "Margin of the reset setting", "Allowance")) == 0.3
    assert budget.nanoseconds(budget.figure(BUDGET, "DELAYF step", "Value")) == 0.025
    assert budget.nanoseconds(budget.figure(BUDGET, "RXC insertion left out of the SDF", "Value")) == 3.0
    assert budget.window(budget.figure(BUDGET, "[1] = 0, RXC delayed", "d − Δ allowed")) == (-0.6, 0.6)
    assert budget.window(budget.figure(BUDGET, "[1] = 1, edge-aligned", "d − Δ allowed")) == (1.1, 2.5)


def test_read_loop_of_the_flash_adds_up():
    rows = {row[0]: row[1] for section, header, table in budget.read_tables(BUDGET)
            if header == ["Part of the read loop", "Budget (ns)"] for row in table}
    total = rows.pop("Total")
    assert abs(sum(float(value) for value in rows.values()) - float(total)) < 1e-9


def test_routed_delays_within_their_allowances(tmp_path):
    code, output = io_delays(Design().write(tmp_path))
    assert code == 0, output
    table = rows(output)
    # enable 0.0 + 0.4 + 0.5 + 0.2 + 2.0 against data 0.0 + 0.1
    assert table["SDRAM output enable after data"] == ["data_pin[1].drive_TRELLIS_FF_Q to sdram_dq[1]",
                                                       "3.000", "3.500", "pass"]
    assert table["SPI clock"][1:] == ["3.000", "20.000", "pass"]
    assert table["MISO sample"][1:] == ["2.500", "10.000", "pass"]
    assert table["RGMII receive"][1:] == ["0.000", "0.500", "pass"]
    assert "| eth_rxd[3] | 0.250 to 0.250 | 0.150 to 0.150 | 0.100 to 0.100 |" in output
    assert "32 pins" in output
    # transmit: no routed spread, 0.4 of the output cells and 0.1 of the board
    assert table["RGMII transmit skew at the PHY pins"][1:] == ["0.500", "0.600", "pass"]
    # MDC 0.4 + 2.0, MDIO enable 0.4 + 1.0 + 0.2 + 1.5, MDIO sample 2.8
    assert table["MDC pin path"] == ["management.mdc_TRELLIS_FF_Q to eth_mdc", "2.400", "15.000", "pass"]
    assert table["MDIO output pin path"] == ["management.mdio_drive_TRELLIS_FF_Q to eth_mdio", "3.100", "15.000",
                                             "pass"]
    assert table["MDIO input pin path"][1:] == ["2.800", "15.000", "pass"]
    assert table["MDC and MDIO skew at the pins"] == ["MDIO latest less MDC earliest", "0.700", "15.000", "pass"]
    assert "| MDIO setup to MDC rising | 202.300 | pass |" in output
    assert "| MDIO hold after MDC rising | 97.500 | pass |" in output
    assert "| PHY data after MDC rising | 121.800 | pass |" in output
    # links: clock 0.25 + 0.1, data 0.05 + 0.1, plus 0.3 and 0.2 assumed
    assert table["Link clock to data offset and skews"][1:] == ["0.700", "1.975", "pass"]
    assert table["Link lane spread and skews"][1:] == ["3.675", "96.000", "pass"]
    assert "| link3_data_p[4] | 0.350 to 0.350 | 0.150 to 0.150 | 0.200 to 0.200 |" in output
    assert "No arc in the SDF, taken as zero in the link clock: ECLKSYNCB, TRELLIS_ECLKBUF" in output


def test_late_output_enable_fails(tmp_path):
    design = Design()
    design.wire("sdram_dq[0]$tr_io$invert_T", "F", "sdram_dq[0]$tr_io", "T", 2.6)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert rows(output)["SDRAM output enable after data"][1:] == ["3.600", "3.500", "FAIL"]
    assert "io_delays: SDRAM output enable after data, 32 pins, mem_clk: 3.600 ns over 3.500 ns" in output


def test_lowered_allowances_fail(tmp_path):
    directory = Design().write(tmp_path)
    cases = [
        ("SCK flop to USRMCLK                        20", "SCK flop to USRMCLK                        2.9",
         "SPI clock"),
        ("MISO pin to sample flop                    10", "MISO pin to sample flop                    2.4",
         "MISO sample"),
        ("Data output enable    pin driven by 8.0                   3.5",
         "Data output enable    pin driven by 8.0                   2.9", "SDRAM output enable after data"),
    ]
    for old, new, check in cases:
        code, output = io_delays(directory, doctored_budget(tmp_path, old, new))
        assert code == 1, check
        assert rows(output)[check][3] == "FAIL", output
        assert sum(row[3] == "FAIL" for row in rows(output).values()) == 1


def test_slow_miso_route_fails(tmp_path):
    design = Design()
    design.wire("flash_miso$tr_io", "O", "flash.u_spi.miso_q_TRELLIS_FF_Q", "M", 10.0)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert rows(output)["MISO sample"][1:] == ["10.100", "10.000", "FAIL"]


def test_spread_of_receive_inputs_fails(tmp_path):
    design = Design()
    design.wire("eth_rxd[2]$tr_io", "O", "eth_rxd[2]$tr_io$IOL", "PADDI", 0.65)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert rows(output)["RGMII receive"][1:] == ["0.600", "0.500", "FAIL"]


def test_missing_budget_row_fails(tmp_path):
    directory = Design().write(tmp_path)
    path = doctored_budget(tmp_path, "Spread of Δ over the receive inputs", "Spread over the inputs")
    code, output = io_delays(directory, path)
    assert code == 1
    assert "pins.rst has no table row 'Spread of Δ over the receive inputs'" in output


def test_missing_pin_fails(tmp_path):
    design = Design()
    del design.cells["flash_miso$tr_io"]
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "cell flash_miso$tr_io is not in the SDF" in output


def test_data_pin_missing_from_the_sdf_fails(tmp_path):
    design = Design()
    directory = design.write(tmp_path)
    del design.cells["sdram_dq[1]$tr_io"]
    (directory / "routed.sdf").write_text(design.sdf())
    code, output = io_delays(directory)
    assert code == 1
    assert "cell sdram_dq[1]$tr_io is not in the SDF" in output


def test_enable_through_an_unknown_cell_fails(tmp_path):
    design = Design()
    design.cell("sdram_dq[1]$tr_io$invert_T", "DP16KD", arcs=[("A", "F", 0.2)])
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "is driven by sdram_dq[1]$tr_io$invert_T/F (DP16KD), which the check does not follow" in output


def test_receive_input_without_its_delay_fails(tmp_path):
    design = Design()
    design.wire("eth_rxd[1]$tr_io$IOL", "PADDI", "eth_rxd[1]$tr_io$IOL", "DI", 0.0)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "eth_rxd[1]$tr_io$IOL/DI comes from eth_rxd[1]$tr_io$IOL/PADDI, not through its DELAYF" in output


def test_unparsable_sdf_line_fails(tmp_path):
    directory = Design().write(tmp_path)
    sdf = directory / "routed.sdf"
    lines = sdf.read_text().splitlines()
    lines.insert(12, "        (INTERCONNECT a/Q b/M (1000:1000) (1000:1000))")
    sdf.write_text("\n".join(lines) + "\n")
    code, output = io_delays(directory)
    assert code == 1
    assert "routed.sdf:13: cannot parse SDF line" in output


def test_missing_inputs_fail(tmp_path):
    directory = Design().write(tmp_path)
    code, output = io_delays(directory, sdf=tmp_path / "none.sdf")
    assert code == 1 and "none.sdf is missing" in output
    (directory / "routed.json").unlink()
    code, output = io_delays(directory)
    assert code == 1 and "routed.json is missing" in output
    code, output = io_delays(Design().write(tmp_path), tmp_path / "none.rst")
    assert code == 1 and "none.rst is missing" in output


def rx_setting_run(directory, *arguments, budget_path=BUDGET):
    result = subprocess.run(
        [sys.executable, str(RX_SETTING), "--sdf", str(directory / "routed.sdf"), "--budget", str(budget_path),
         *arguments], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


INSERTION_ROW = "RXC insertion left out of the SDF           3.0 ns (a)"


def test_write_takes_the_middle_of_setting_0(tmp_path):
    directory = Design().write(tmp_path)
    written = tmp_path / "rx_default_pkg.sv"
    code, output = rx_setting_run(directory, "--write", str(written))
    assert code == 0, output
    assert "routed Δ 0.100 to 0.100 ns over 5 receive inputs, insertion 3.000 ns" in output
    assert "Δ 3.100 to 3.100 ns, middle 3.100 ns" in output
    assert written.read_text() == (
        "// written by flow/rx_setting.py from the SDF of a routed run\n"
        "package rx_default_pkg;\n"
        "  localparam bit RX_DEFAULT_FPGA_DELAY = 1'b0;\n"
        "  localparam int RX_DEFAULT_TAPS = 124;\n"
        "endpackage\n")
    code, output = rx_setting_run(directory, "--check", str(written))
    assert code == 0, output
    assert "committed setting 0 at 124 taps" in output and "margin 0.600 ns" in output


def test_nearest_tap_is_written(tmp_path):
    design = Design()
    design.wire("eth_rxc$tr_io", "O", "eth_rx_clock_buffer", "CLKI", 0.263)
    written = tmp_path / "rx_default_pkg.sv"
    code, output = rx_setting_run(design.write(tmp_path), "--write", str(written))
    assert code == 0, output
    # 0.113 + 3.0 ns is 124.52 taps
    assert rx_setting.read_package(written) == (0, 125)


def test_insertion_is_read_from_the_budget(tmp_path):
    directory = Design().write(tmp_path)
    written = tmp_path / "rx_default_pkg.sv"
    path = doctored_budget(tmp_path, INSERTION_ROW, INSERTION_ROW.replace("3.0 ns", "2.0 ns"))
    code, output = rx_setting_run(directory, "--write", str(written), budget_path=path)
    assert code == 0, output
    assert "insertion 2.000 ns" in output
    assert rx_setting.read_package(written) == (0, 84)


def test_missing_insertion_row_fails(tmp_path):
    directory = Design().write(tmp_path)
    written = tmp_path / "rx_default_pkg.sv"
    path = doctored_budget(tmp_path, INSERTION_ROW + "\n", "")
    code, output = rx_setting_run(directory, "--write", str(written), budget_path=path)
    assert code == 1
    assert "has no table row 'RXC insertion left out of the SDF'" in output
    assert not written.exists()
    code, output = rx_setting_run(directory, "--check", str(PACKAGE), budget_path=path)
    assert code == 1
    assert "has no table row 'RXC insertion left out of the SDF'" in output


def test_insertion_in_other_units_fails(tmp_path):
    path = doctored_budget(tmp_path, INSERTION_ROW, INSERTION_ROW.replace("3.0 ns", "3.0 us"))
    code, output = rx_setting_run(Design().write(tmp_path), "--check", str(PACKAGE), budget_path=path)
    assert code == 1
    assert "figure '3.0 us (a)' is not in ns or ps" in output


def test_check_adds_the_insertion_too(tmp_path):
    # the setting of the routed Δ alone, as written before the insertion was known
    committed = tmp_path / "rx_default_pkg.sv"
    committed.write_text(rx_setting.TEXT.format(fpga_delay=0, taps=4))
    code, output = rx_setting_run(Design().write(tmp_path), "--check", str(committed))
    assert code == 1
    assert "committed setting 0 at 4 taps" in output and "margin -2.400 ns" in output
    assert "for Δ 3.100 to 3.100 ns" in output


def test_insertion_beyond_the_taps_refuses_the_write(tmp_path):
    # 0.1 + 3.4 ns needs 140 taps, and 127 keep 0.275 ns
    written = tmp_path / "rx_default_pkg.sv"
    path = doctored_budget(tmp_path, INSERTION_ROW, INSERTION_ROW.replace("3.0 ns", "3.4 ns"))
    code, output = rx_setting_run(Design().write(tmp_path), "--write", str(written), budget_path=path)
    assert code == 1
    assert "setting 0 at 127 taps (3.175 ns): margin 0.275 ns" in output
    assert "no tap of setting 0 keeps 0.300 ns" in output
    assert not written.exists()


def test_half_a_tap_rounds_up_and_ends_clamp():
    window = {0: (-0.6, 0.6), 1: (1.1, 2.5)}
    assert rx_setting.reset_taps(window, 0.025, (0.1125, 0.1125)) == 5
    assert rx_setting.reset_taps(window, 0.025, (0.1, 0.1249)) == 4
    assert rx_setting.reset_taps(window, 0.025, (-0.2, -0.1)) == 0
    assert rx_setting.reset_taps(window, 0.025, (3.5, 3.6)) == 127


def test_moved_delta_fails_the_committed_setting(tmp_path):
    written = tmp_path / "rx_default_pkg.sv"
    code, output = rx_setting_run(Design().write(tmp_path), "--write", str(written))
    assert code == 0, output
    design = Design()
    design.wire("eth_rxc$tr_io", "O", "eth_rx_clock_buffer", "CLKI", 0.6)
    code, output = rx_setting_run(design.write(tmp_path), "--check", str(written))
    assert code == 1
    assert "committed setting 0 at 124 taps" in output and "margin 0.250 ns" in output
    assert "less than 0.300 ns" in output


def test_committed_setting_1_is_judged_in_its_own_window(tmp_path):
    # setting 1 has no tap for Δ = 3.1 ns, so the budget here has no insertion
    path = doctored_budget(tmp_path, INSERTION_ROW, INSERTION_ROW.replace("3.0 ns", "0.0 ns"))
    committed = tmp_path / "rx_default_pkg.sv"
    committed.write_text(rx_setting.TEXT.format(fpga_delay=1, taps=72))
    code, output = rx_setting_run(Design().write(tmp_path), "--check", str(committed), budget_path=path)
    # 1.8 - 0.1 = 1.7 ns in the window 1.1 to 2.5 ns
    assert code == 0, output
    assert "margin 0.600 ns" in output
    committed.write_text(rx_setting.TEXT.format(fpga_delay=1, taps=56))
    code, output = rx_setting_run(Design().write(tmp_path), "--check", str(committed), budget_path=path)
    assert code == 1
    assert "margin 0.200 ns" in output


def test_raised_margin_fails(tmp_path):
    written = tmp_path / "rx_default_pkg.sv"
    directory = Design().write(tmp_path)
    code, output = rx_setting_run(directory, "--write", str(written))
    assert code == 0, output
    path = doctored_budget(tmp_path, "Margin of the reset setting                 0.3 ns at least",
                           "Margin of the reset setting                 0.7 ns at least")
    code, output = rx_setting_run(directory, "--check", str(written), budget_path=path)
    assert code == 1
    assert "keeps 0.600 ns" in output and "less than 0.700 ns" in output


def test_write_refuses_a_delta_that_setting_0_cannot_serve(tmp_path):
    # 0.25 - 3.7 + 3.0 = -0.45 ns, below the taps of setting 0
    design = Design()
    for name in RECEIVE:
        design.wire(f"{name}$tr_io", "O", f"{name}$tr_io$IOL", "PADDI", 3.6)
    written = tmp_path / "rx_default_pkg.sv"
    code, output = rx_setting_run(design.write(tmp_path), "--write", str(written))
    assert code == 1
    assert "no tap of setting 0 keeps 0.300 ns" in output
    assert not written.exists()


def test_malformed_committed_file_fails(tmp_path):
    committed = tmp_path / "rx_default_pkg.sv"
    committed.write_text(rx_setting.TEXT.format(fpga_delay=0, taps=4).replace("= 4;", "= 4 + 0;"))
    code, output = rx_setting_run(Design().write(tmp_path), "--check", str(committed))
    assert code == 1
    assert "is not in the form that flow/rx_setting.py writes" in output
    code, output = rx_setting_run(Design().write(tmp_path), "--check", str(tmp_path / "none.sv"))
    assert code == 1 and "none.sv is missing" in output


def test_committed_file_is_in_the_written_form():
    fpga_delay, taps = rx_setting.read_package(PACKAGE)
    assert fpga_delay in (0, 1) and 0 <= taps <= 127


def make_dry_run(*arguments):
    if shutil.which("make") is None:
        pytest.fail("make is not on the path")
    result = subprocess.run(["make", "--no-print-directory", "-n", "-B", *arguments], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return [" ".join(line.split()) for line in result.stdout.replace("\\\n", " ").splitlines()]


def find(lines, text):
    found = [index for index, line in enumerate(lines) if text in line]
    assert len(found) == 1, (text, lines)
    return found[0]


def test_routed_run_writes_the_sdf_and_runs_the_checks_after_the_report():
    lines = make_dry_run("pnr-netlist", "SEED=3")
    folder = "build/top/pnr-enforce-3"
    report = find(lines, "flow/report.py")
    sdf = find(lines, f"--sdf {folder}/routed.sdf --log {folder}/sdf.log")
    assert f"--stamp {folder}/sdf.stamp --in {folder}/routed.json" in lines[sdf]
    assert f"--out {folder}/routed.sdf" in lines[sdf]
    delays = find(lines, "flow/io_delays.py")
    setting = find(lines, "flow/rx_setting.py")
    hold = find(lines, "flow/hold.py")
    assert report < sdf < delays and sdf < setting and sdf < hold
    assert f"--sdf {folder}/routed.sdf --routed {folder}/routed.json" in lines[delays]
    assert lines[delays].startswith("set -o pipefail;")
    assert "--check rtl/rx_default_pkg.sv" in lines[setting] and lines[setting].startswith("set -o pipefail;")
    # every check runs before the status fails the target
    assert delays == setting == hold and lines[hold].endswith("exit $status")
    command = lines[hold].split("flow/hold.py")[1]
    assert f"--sdf {folder}/routed.sdf --routed {folder}/routed.json" in command
    assert f"--summary {folder}/summary.txt | tee {folder}/hold.md || status=1" in command
    assert command.count("--global ") == 8


def test_every_routed_run_reports_hold():
    for target, setting, folder in (("flash-upgrade", "UPGRADE_SEED=19", "build/top/flash/upgrade-19"),
                                    ("pnr", "SEED=11", "build/top/pnr-enforce-11")):
        lines = make_dry_run(target, setting)
        command = lines[find(lines, "flow/hold.py")]
        assert f"--summary {folder}/summary.txt | tee {folder}/hold.md" in command
        assert "flow/io_delays.py" in command


def test_paths_reuses_the_sdf_without_the_io_checks():
    lines = make_dry_run("paths", "SEED=3")
    assert not any("flow/io_delays.py" in line or "flow/rx_setting.py" in line for line in lines)
    assert sum("flow/nextpnr.sh" in line and "--sdf" in line for line in lines) == 1
    assert "--sdf build/top/pnr-enforce-3/routed.sdf" in lines[find(lines, "flow/paths.py")]


def test_tristate_register_in_the_io_logic_passes(tmp_path):
    design = Design()
    for index in (0, 1):
        pin = f"sdram_dq[{index}]$tr_io"
        del design.wires[(pin, "T")]
        design.wire(f"{pin}$IOL", "IOLTO", pin, "IOLTO", 0.05)
    code, output = io_delays(design.write(tmp_path))
    assert code == 0, output
    path, routed, *_ = rows(output)["SDRAM output enable after data"]
    assert "tristate register" in path
    assert routed == "-0.050"


def test_tristate_register_of_another_pin_fails(tmp_path):
    design = Design()
    design.wire("data_pin[5].pad$IOL", "IOLTO", "data_pin[4].pad", "IOLTO", 0.05)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "enable of data_pin[4].pad comes from data_pin[5].pad$IOL/IOLTO" in output


def test_transmit_pin_off_its_neighbours_fails(tmp_path):
    design = Design()
    design.wire("eth_txd[2]$tr_io$IOL", "IOLDO", "eth_txd[2]$tr_io", "IOLDO", 0.25)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert rows(output)["RGMII transmit skew at the PHY pins"][1:] == ["0.650", "0.600", "FAIL"]
    assert "| eth_txd[2] | 0.250 to 0.250 |" in output


def test_transmit_assumption_is_read_from_the_budget(tmp_path):
    directory = Design().write(tmp_path)
    path = doctored_budget(tmp_path, "Output cells, skew between two transmit pins   0.4 ns (a)",
                           "Output cells, skew between two transmit pins   0.6 ns (a)")
    code, output = io_delays(directory, path)
    assert code == 1
    assert rows(output)["RGMII transmit skew at the PHY pins"][1:] == ["0.700", "0.600", "FAIL"]


def test_transmit_pin_outside_its_output_cell_fails(tmp_path):
    design = Design()
    design.cells["eth_tx_ctl$tr_io$IOL"]["ports"] = []
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "eth_tx_ctl$tr_io$IOL has no TXDATA0 and TXDATA1, so it is not an ODDRX1F" in output

    design = Design()
    design.cells["eth_txd[0]$tr_io$IOL"]["clock"] = "mem_clk"
    design.wire("clock_reset.mem_clock_buffer", "CLKO", "eth_txd[0]$tr_io$IOL", "CLK", 0.0)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "the transmit pins leave on eth_clk, mem_clk, not on one clock" in output


def test_slow_management_paths_fail(tmp_path):
    design = Design()
    design.wire("eth_mdio$tr_io$invert_T", "F", "eth_mdio$tr_io", "T", 13.5)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    table = rows(output)
    assert table["MDIO output pin path"][1:] == ["15.100", "15.000", "FAIL"]
    assert table["MDC and MDIO skew at the pins"][1:] == ["12.700", "15.000", "pass"]

    design = Design()
    design.wire("eth_mdio$tr_io", "O", "management.read_shift_TRELLIS_FF_Q", "M", 15.2)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert rows(output)["MDIO input pin path"][1:] == ["15.200", "15.000", "FAIL"]


def test_management_skew_and_margins_fail_on_tighter_figures(tmp_path):
    directory = Design().write(tmp_path)
    path = doctored_budget(tmp_path, "Skew of MDC and MDIO at the pin buffers  15 ns",
                           "Skew of MDC and MDIO at the pin buffers  0.5 ns")
    code, output = io_delays(directory, path)
    assert code == 1
    assert rows(output)["MDC and MDIO skew at the pins"][1:] == ["0.700", "0.500", "FAIL"]

    # 10.5 ns of setup time from the master leaves 0.5 ns, less the routed 0.7 ns
    path = doctored_budget(tmp_path, "MDIO setup to MDC rising           10 minimum       213 (first bit)",
                           "MDIO setup to MDC rising           10 minimum       10.5 (first bit)")
    code, output = io_delays(directory, path)
    assert code == 1
    assert "| MDIO setup to MDC rising | -0.200 | FAIL |" in output
    assert "io_delays: MDIO setup to MDC rising: margin -0.200 ns with the routed paths" in output
    assert all(row[3] == "pass" for row in rows(output).values())


def test_management_pin_from_two_clocks_fails(tmp_path):
    design = Design()
    design.cells["management.mdio_drive_TRELLIS_FF_Q"]["clock"] = "mem_clk"
    design.wire("clock_reset.mem_clock_buffer", "CLKO", "management.mdio_drive_TRELLIS_FF_Q", "CLK", 0.0)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "eth_mdio is launched from dp_clk, mem_clk, not from one clock" in output


def test_link_lane_far_from_its_clock_fails(tmp_path):
    design = Design()
    design.wire("link2_data_p[3]$tr_io", "O", "link2_data_p[3]$tr_io$IOL", "PADDI", 2.0)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    table = rows(output)
    # offset 0.35 - 2.1, spread 1.95 over link 2
    assert table["Link clock to data offset and skews"] == ["link2_data_p[3], offset plus 0.500 assumed", "2.250",
                                                            "1.975", "FAIL"]
    assert table["Link lane spread and skews"] == ["link 2, spread plus 3.675 assumed", "5.625", "96.000", "pass"]
    assert "| link2_data_p[3] | 0.350 to 0.350 | 2.100 to 2.100 | -1.750 to -1.750 |" in output


def test_link_spread_beyond_the_deskew_fails(tmp_path):
    directory = Design().write(tmp_path)
    path = doctored_budget(tmp_path, "Deskew depth                         3.675 ns          96 ns",
                           "Deskew depth                         3.675 ns          3.6 ns")
    code, output = io_delays(directory, path)
    assert code == 1
    assert rows(output)["Link lane spread and skews"][1:] == ["3.675", "3.600", "FAIL"]


def test_link_clock_arcs_are_taken_when_the_sdf_has_them(tmp_path):
    design = Design()
    design.cells["chain[1].receiver.edge_sync"]["arcs"] = [("ECLKI", "ECLKO", 0.3)]
    code, output = io_delays(design.write(tmp_path))
    assert code == 0, output
    assert "| link1_data_p[0] | 0.650 to 0.650 | 0.150 to 0.150 | 0.500 to 0.500 |" in output
    assert "link 1 0.000 ns" in output
    assert rows(output)["Link clock to data offset and skews"][1:] == ["1.000", "1.975", "pass"]


def test_link_lane_off_its_edge_clock_fails(tmp_path):
    design = Design()
    design.wire("chain[0].receiver.link_eclk$eclk$buffer", "ECLKO", "link1_data_p[2]$tr_io$IOL", "ECLK", 0.0)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "the edge clock of link 0 also clocks link1_data_p[2]$tr_io$IOL" in output

    design = Design()
    design.wire("link3_data_p[1]$tr_io$IOL", "PADDI", "link3_data_p[1]$tr_io$IOL", "DI", 0.0)
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "link3_data_p[1]$tr_io$IOL/DI comes from link3_data_p[1]$tr_io$IOL/PADDI, not through its DELAYF" \
        in output

    design = Design()
    del design.wires[("chain[0].receiver.edge_sync", "ECLKI")]
    design.wire("link0_clk_p$tr_io", "O", "chain[0].receiver.edge_clock_buffer", "CLKI", 0.25)
    design.buffer("chain[0].receiver.edge_clock_buffer", "link_eclk")
    code, output = io_delays(design.write(tmp_path))
    assert code == 1
    assert "link0_clk_p$tr_io drives chain[0].receiver.edge_clock_buffer/CLKI, not an ECLKSYNCB" in output
