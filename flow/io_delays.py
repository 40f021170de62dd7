#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import budget
from sdf import Netlist, Sdf, SdfError, span

ROOT = Path(__file__).resolve().parents[1]
BUDGET = ROOT / "doc" / "pins.rst"

# budget rows that hold each allowance, by label and column
SDRAM_ENABLE = ("Data output enable", "Setup")
SPI_CLOCK = ("SCK flop to USRMCLK", "Budget (ns)")
SPI_MISO = ("MISO pin to sample flop", "Budget (ns)")
RECEIVE_SPREAD = ("Spread of Δ over the receive inputs", "Allowance")

RECEIVE_PINS = ["eth_rx_ctl", "eth_rxd[0]", "eth_rxd[1]", "eth_rxd[2]", "eth_rxd[3]"]
RECEIVE_CLOCK = "eth_rxc"
SDRAM_DATA = re.compile(r"sdram_dq\[(\d+)\]")
MISO = "flash_miso"

LOGIC_DEPTH = 4


class DelayError(Exception):
    pass


def clock_arrival(sdf, netlist, cell, port="CLK"):
    """Delay from the output of the global buffer to a clock pin, and the clock's net name."""
    (source, source_port), delay = sdf.wire((cell, port))
    if sdf.kind(source) != "DCCA" or source_port != "CLKO":
        raise DelayError(f"clock of {cell} comes from {source}/{source_port}, not from a global buffer")
    return span(delay), netlist.clock(cell, port, sdf.kind(cell))


def launch(sdf, netlist, sink, depth=0):
    """Latest arrival at a pin from the clock edge at a global buffer: (ns, clock, path)."""
    (cell, port), delay = sdf.wire(sink)
    high = max(delay)
    kind = sdf.kind(cell)
    if kind == "TRELLIS_FF" and port == "Q":
        (_, clock_high), clock = clock_arrival(sdf, netlist, cell)
        return clock_high + max(sdf.arc(cell, "CLK", "Q")) + high, clock, [cell]
    if kind == "TRELLIS_COMB" and depth < LOGIC_DEPTH:
        inputs = [start for start, end, _ in sdf.cell_arcs[cell] if end == port]
        if not inputs:
            raise DelayError(f"cell {cell} has no arc to {port}")
        latest = None
        for start in inputs:
            time, clock, path = launch(sdf, netlist, (cell, start), depth + 1)
            time += max(sdf.arc(cell, start, port)) + high
            if latest and clock != latest[1]:
                raise DelayError(f"{'/'.join(sink)} is launched from two clocks, {latest[1]} and {clock}")
            if latest is None or time > latest[0]:
                latest = (time, clock, path + [cell])
        return latest
    raise DelayError(f"{'/'.join(sink)} is driven by {cell}/{port} ({kind}), which the check does not follow")


def capture(sdf, netlist, source, depth=0):
    """Register inputs reached from a pin, each with its latest arrival: [(ns, cell, port)]."""
    ends = []
    for (cell, port), delay in sdf.sinks.get(source, []):
        high = max(delay)
        kind = sdf.kind(cell)
        if kind == "TRELLIS_FF" and port != "CLK":
            ends.append((high, cell, port))
        elif kind == "TRELLIS_COMB" and depth < LOGIC_DEPTH:
            for start, end, arc_delay in sdf.cell_arcs[cell]:
                if start == port:
                    ends += [(time + high + max(arc_delay), sink, sink_port)
                             for time, sink, sink_port in capture(sdf, netlist, (cell, end), depth + 1)]
        else:
            raise DelayError(f"{'/'.join(source)} reaches {cell}/{port} ({kind}), which the check does not follow")
    return ends


def sdram_buffers(netlist):
    """The pin buffer of every SDRAM data pin, found by the net on its pad."""
    buffers = {}
    for name, cell in netlist.cells.items():
        if cell.get("type") != "TRELLIS_IO":
            continue
        pad = [netlist.names.get(bit) for bit in cell.get("connections", {}).get("B", [])]
        if len(pad) == 1 and pad[0] and SDRAM_DATA.fullmatch(pad[0]):
            buffers[pad[0]] = name
    return buffers


def sdram_enables(sdf, netlist):
    """Each data pin's enable at the buffer less its data at the buffer, from mem_clk."""
    rows = []
    buffers = sdram_buffers(netlist)
    for pad, buffer in buffers.items():
        if sdf.kind(buffer) != "TRELLIS_IO":
            raise DelayError(f"cell {buffer} of {pad} is a {sdf.kind(buffer)} in the SDF, not a TRELLIS_IO")
        (register, register_port), route = sdf.wire((buffer, "IOLDO"))
        if register_port != "IOLDO":
            raise DelayError(f"data of {buffer} come from {register}/{register_port}, not an output register")
        (_, register_clock), data_clock = clock_arrival(sdf, netlist, register)
        # nextpnr gives the I/O registers no clock to output arc, so both count from their clock
        data = register_clock + max(route)
        if (buffer, "IOLTO") in sdf.driver:
            (source, source_port), enable_route = sdf.wire((buffer, "IOLTO"))
            if source != register or source_port != "IOLTO":
                raise DelayError(f"enable of {buffer} comes from {source}/{source_port}, not the tristate "
                                 f"register of {register}")
            enable, clock, path = register_clock + max(enable_route), data_clock, [f"{register} tristate register"]
        else:
            enable, clock, path = launch(sdf, netlist, (buffer, "T"))
        if data_clock != clock:
            raise DelayError(f"{buffer}: enable on {clock}, data on {data_clock}")
        rows.append((enable - data, pad, path[0], enable, data, clock, buffer))
    if not rows or len(rows) != 32:
        raise DelayError(f"{len(rows)} sdram_dq pin buffers found in the routed netlist and the SDF, not 32")
    return sorted(rows, key=lambda row: -row[0])


def spi_clock(sdf, netlist):
    flash_clock = [name for name, kind in sdf.cells.items() if kind == "USRMCLK"]
    if len(flash_clock) != 1:
        raise DelayError(f"the SDF has {len(flash_clock)} USRMCLK cells, not one")
    time, clock, path = launch(sdf, netlist, (flash_clock[0], "PADDO"))
    netlist.cell(flash_clock[0], "USRMCLK")
    return time, path[0], flash_clock[0], clock


def miso_sample(sdf, netlist):
    buffer = sdf.buffer(MISO)
    netlist.cell(buffer, "TRELLIS_IO")
    ends = capture(sdf, netlist, (buffer, "O"))
    if not ends:
        raise DelayError(f"{buffer} reaches no register")
    worst = None
    for time, cell, port in ends:
        (clock_low, _), clock = clock_arrival(sdf, netlist, cell)
        setups = [setup for name, data, _, setup in sdf.checks if (name, data) == (cell, port)]
        if not setups:
            raise DelayError(f"register input {cell}/{port} has no setup check in the SDF")
        # a later clock at the register gives the data more time
        delay = time + max(setups) - clock_low
        if worst is None or delay > worst[0]:
            worst = (delay, cell, port, clock)
    return worst, len(ends)


def receive_skew(sdf, netlist=None):
    # Δ of each input at both corners. nextpnr-ecp5 has no arc through the
    # pin buffers or the DELAYF, so the clock is buffer to DCCA to I/O logic
    # and the data buffer to PADDI plus INDD to DI.
    clock_buffer = sdf.buffer(RECEIVE_CLOCK)
    (global_buffer, global_port), pin_delay = single_sink(sdf, (clock_buffer, "O"))
    if sdf.kind(global_buffer) != "DCCA" or global_port != "CLKI":
        raise DelayError(f"{clock_buffer} drives {global_buffer}/{global_port}, not a global buffer")
    pin_low, pin_high = span(pin_delay)
    buffer_low, buffer_high = span(sdf.arc(global_buffer, "CLKI", "CLKO"))
    logic = {}
    for (cell, port), delay in sdf.sinks.get((global_buffer, "CLKO"), []):
        if sdf.kind(cell) in ("IOLOGIC", "SIOLOGIC") and port == "CLK":
            logic[cell] = span(delay)
    rows = []
    for name in RECEIVE_PINS:
        buffer = sdf.buffer(name)
        cell = f"{buffer}$IOL"
        if cell not in logic:
            raise DelayError(f"{cell} is not clocked from {global_buffer}")
        (source, source_port), paddi = sdf.wire((cell, "PADDI"))
        if (source, source_port) != (buffer, "O"):
            raise DelayError(f"{cell}/PADDI comes from {source}/{source_port}, not from {buffer}")
        (source, source_port), indd = sdf.wire((cell, "DI"))
        if (source, source_port) != (cell, "INDD"):
            raise DelayError(f"{cell}/DI comes from {source}/{source_port}, not through its DELAYF")
        if netlist:
            netlist.clock(cell, "CLK", sdf.kind(cell))
        paddi_low, paddi_high = span(paddi)
        indd_low, indd_high = span(indd)
        clock = (pin_low + buffer_low + logic[cell][0], pin_high + buffer_high + logic[cell][1])
        data = (paddi_low + indd_low, paddi_high + indd_high)
        rows.append((name, clock, data, (clock[0] - data[1], clock[1] - data[0])))
        del logic[cell]
    if logic:
        raise DelayError(f"{global_buffer} also clocks the I/O logic {', '.join(sorted(logic))}")
    return rows


def single_sink(sdf, source):
    sinks = sdf.sinks.get(source, [])
    if len(sinks) != 1:
        raise DelayError(f"{'/'.join(source)} has {len(sinks)} sinks in the SDF, not one")
    return sinks[0]


def allowance(path, row):
    return budget.nanoseconds(budget.figure(path, *row))


def main():
    parser = argparse.ArgumentParser(description="routed delays of the I/O paths that nextpnr-ecp5 does not time, "
                                     "against the allowances of the pin and bank plan")
    parser.add_argument("--sdf", required=True, help="nextpnr-ecp5 --sdf of the routed design")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--budget", default=str(BUDGET), help="document holding the allowances")
    args = parser.parse_args()

    try:
        limits = {row: allowance(args.budget, row) for row in (SDRAM_ENABLE, SPI_CLOCK, SPI_MISO, RECEIVE_SPREAD)}
        sdf = Sdf(args.sdf)
        netlist = Netlist(args.routed)
        enables = sdram_enables(sdf, netlist)
        clock_time, clock_register, flash_clock, flash_domain = spi_clock(sdf, netlist)
        (miso_time, miso_register, miso_port, miso_domain), miso_ends = miso_sample(sdf, netlist)
        receive = receive_skew(sdf, netlist)
    except (DelayError, SdfError, budget.BudgetError) as error:
        print(f"io_delays: {error}", file=sys.stderr)
        sys.exit(1)

    low = min(row[3][0] for row in receive)
    high = max(row[3][1] for row in receive)
    worst_enable = enables[0]
    checks = [
        (f"SDRAM output enable after data, {len(enables)} pins, {worst_enable[5]}",
         f"{worst_enable[2]} to {worst_enable[1]}", worst_enable[0], limits[SDRAM_ENABLE]),
        (f"SPI clock, {flash_domain}", f"{clock_register} to {flash_clock}", clock_time, limits[SPI_CLOCK]),
        (f"MISO sample, {miso_domain}", f"{MISO} to {miso_register}/{miso_port}", miso_time, limits[SPI_MISO]),
        ("RGMII receive, spread of Δ", f"{len(receive)} inputs against {RECEIVE_CLOCK}", high - low,
         limits[RECEIVE_SPREAD]),
    ]

    print(f"# I/O delays of {args.sdf}")
    print()
    print("| check | worst path | routed (ns) | allowance (ns) | result |")
    print("| --- | --- | ---: | ---: | --- |")
    failed = []
    for check, path, delay, limit in checks:
        result = "pass" if delay <= limit else "FAIL"
        if result == "FAIL":
            failed.append(f"{check}: {delay:.3f} ns over {limit:.3f} ns")
        print(f"| {check} | {path} | {delay:.3f} | {limit:.3f} | {result} |")
    print()
    print(f"SDRAM enables: latest {worst_enable[3]:.3f} ns at T against {worst_enable[4]:.3f} ns of data "
          f"({worst_enable[1]}, {netlist.location(worst_enable[6])}), earliest difference "
          f"{enables[-1][0]:.3f} ns ({enables[-1][1]})")
    print(f"MISO reaches {miso_ends} register input(s)")
    print()
    print("| receive input | clock (ns) | data at tap 0 (ns) | Δ (ns) |")
    print("| --- | ---: | ---: | ---: |")
    for name, clock, data, delta in receive:
        print(f"| {name} | {clock[0]:.3f} to {clock[1]:.3f} | {data[0]:.3f} to {data[1]:.3f} | "
              f"{delta[0]:.3f} to {delta[1]:.3f} |")
    print()
    for problem in failed:
        print(f"io_delays: {problem}", file=sys.stderr)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
