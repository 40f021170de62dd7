#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SPEC = ROOT / "doc" / "specification.rst"

# clock roots (pin, PLL output or divider output) and their domains as the
# specification names them
CLOCKS = [
    (r"ref_clk", "ref_clk"),
    (r"(clock_reset\.)?dp_clk(_pll)?", "dp_clk"),
    (r"(clock_reset\.)?eth_clk(_pll)?", "eth_clk"),
    (r"eth_rxc|eth_rx_clock", "eth_rx_clk"),
    (r"(clock_reset\.)?mem_clk(_pll)?", "mem_clk"),
    (r"chain\[(\d)\]\.receiver\.link_(clk|divided)", r"link_clk[\1]"),
    (r"link(\d)_clk_p", r"link_eclk[\1]"),
]

FREQUENCY_MHZ = {
    "ref_clk": 25.0,
    "dp_clk": 75.0,
    "eth_clk": 125.0,
    "eth_rx_clk": 125.0,
    "mem_clk": 100.0,
    "link_clk": 125.0,
    "link_eclk": 250.0,
}

# PLL lock is asynchronous and only feeds reset synchronizers
UNBOUNDED_SOURCES = {"ref_clk"}

# synchronizer flops, matched on the name of the net they drive
FIRST_STAGE = re.compile(r"^(.*)\.(sync_q1|release_q)(\[\d+\])?$")
RESET_STAGE = re.compile(r"\.release_q(\[\d+\])?$")
LATER_STAGE = re.compile(r"\.sync_q[2-9](\[\d+\])*$")

# an async_fifo instance is recognized by its two pointer synchronizers
FIFO_MARKERS = ("u_wr_ptr_sync", "u_rd_ptr_sync")

# Crossings into ordinary flops or clock primitives that a protocol keeps
# safe: method, source net, destinations (net of a flop, or cell.port of a
# primitive). A group named k must agree between source and destination.
HELD = [
    ("held, gear reset",
     r"chain\[(?P<k>\d)\]\.receiver\.gear_rst",
     [r"chain\[(?P<k>\d)\]\.receiver\.divider\.RST", r"link(?P<k>\d)_data_p\[\d\]\$tr_io\$IOL\.LSR"]),
    ("held, edge clock stop",
     r"chain\[(?P<k>\d)\]\.receiver\.eclk_stop",
     [r"chain\[(?P<k>\d)\]\.receiver\.edge_sync\.STOP"]),
    ("held, capture selection",
     r"(?P<k>.*\.)?(antenna_a|antenna_b|trigger_match)_mem(\[\d+\])?",
     [r"(?P<k>.*\.)?(antenna_a|antenna_b|trigger_match)(\[\d+\])?"]),
    ("held, receive delay",
     r"(.*\.)?rx_delay_(loadn|move)",
     [r"(eth_rx_ctl|eth_rxd\[\d\])\$tr_io\$IOL\.(LOADN|MOVE)"]),
]

JUSTIFICATION = {
    "FIFO memory, LUT RAM": "a word is read only after its write has passed the Gray write pointer",
    "FIFO memory, block RAM": "a word is read only after its write has passed the Gray write pointer",
    "held, gear reset": "gear_rst changes only while ECLKSYNCB STOP holds the edge clock",
    "held, edge clock stop": "ECLKSYNCB resynchronizes STOP and acts on the second falling ECLKI edge",
    "held, capture selection": "the selection is steady while the capture is live and is taken after live_dp",
    "held, pin only": "the flop drives device pins only, so a late settle reaches no logic",
    "held, receive delay": "LOADN and MOVE act on the delay line without a clock; frames that arrive while the taps change may be lost",
}

CLOCK_BUFFERS = {"DCCA": ("CLKO", "CLKI"), "TRELLIS_ECLKBUF": ("ECLKO", "ECLKI"),
                 "ECLKSYNCB": ("ECLKO", "ECLKI")}
LUT_INPUTS = ["A", "B", "C", "D"]
MUX_INPUTS = ["M", "F1", "FXA", "FXB"]
DPRAM_WRITE = ["WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"]
IOLOGIC_DATA = re.compile(r"^(TXDATA\d|TSDATA\d|CE|SLIP|LOADN|MOVE|DIRECTION)$")
IOLOGIC_REGISTERED = re.compile(r"^(RXDATA\d|INFF|CFLAG)$")
RAM_PORT = re.compile(r"^(DI|AD|CE|OCE|WE|CS|RST)([AB])\d*$")


class CheckError(Exception):
    pass


def fail(message):
    print(f"cdc_check: {message}", file=sys.stderr)
    sys.exit(1)


def load_json(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{what} {path} is not valid JSON: {error}")


def strip_index(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def parameter_number(value):
    try:
        return int(str(value).strip(), 2)
    except ValueError:
        try:
            return int(str(value).strip())
        except ValueError:
            return None


class Netlist:
    def __init__(self, data):
        modules = data.get("modules") if isinstance(data, dict) else None
        if not modules or len(modules) != 1:
            raise CheckError("routed netlist must hold exactly one module")
        module = next(iter(modules.values()))
        if "cells" not in module or "netnames" not in module:
            raise CheckError("routed netlist has no cells or netnames")
        self.cells = module["cells"]
        self.name = {}
        self.attributes = {}
        for name, net in module["netnames"].items():
            bits = net.get("bits", [])
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.name[bit] = name if len(bits) == 1 else f"{name}[{position}]"
                    self.attributes[bit] = net.get("attributes", {})
        self.driver = {}
        self.sinks = defaultdict(list)
        for cell_name, cell in self.cells.items():
            if "type" not in cell or "connections" not in cell:
                raise CheckError(f"cell {cell_name} has no type or connections")
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.sinks[bit].append((cell_name, port))

    def net(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if len(bits) > 1:
            raise CheckError(f"port {cell_name}.{port} has {len(bits)} bits, packed cells have one")
        if not bits or not isinstance(bits[0], int):
            return None
        return bits[0]

    def net_name(self, bit):
        return self.name.get(bit, f"<net {bit}>")

    def hierarchical_names(self, bit):
        names = [self.net_name(bit)]
        hdlname = self.attributes.get(bit, {}).get("hdlname")
        if hdlname:
            names.append(".".join(hdlname.split(" ")))
        return names


class Clocks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def root(self, bit):
        seen = set()
        while True:
            if bit in seen:
                raise CheckError(f"clock net {self.netlist.net_name(bit)} loops through buffers")
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None:
                raise CheckError(f"clock net {self.netlist.net_name(bit)} has no driver")
            cell_name, port = driver
            cell = self.netlist.cells[cell_name]
            kind = cell["type"]
            if kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][0]:
                bit = self.netlist.net(cell_name, CLOCK_BUFFERS[kind][1])
            elif kind == "ECLKBRIDGECS":
                inputs = {self.netlist.net(cell_name, "CLK0"), self.netlist.net(cell_name, "CLK1")} - {None}
                if len(inputs) != 1:
                    raise CheckError(f"edge clock bridge {cell_name} selects between two clocks")
                bit = inputs.pop()
            elif kind == "TRELLIS_IO":
                return re.sub(r"\$tr_io$", "", cell_name)
            elif kind in ("EHXPLLL", "CLKDIVF"):
                return self.netlist.net_name(bit)
            else:
                raise CheckError(f"clock net {self.netlist.net_name(bit)} is driven by {kind} {cell_name}")
            if bit is None:
                raise CheckError(f"clock buffer {cell_name} has no input")

    def domain(self, bit):
        if bit is None:
            return None
        if bit not in self.cache:
            self.cache[bit] = domain_of_root(self.root(bit))
        return self.cache[bit]


def domain_of_root(name):
    for pattern, domain in CLOCKS:
        found = re.fullmatch(pattern, name)
        if found:
            return found.expand(domain)
    raise CheckError(f"clock {name} belongs to no known domain")


def period_of(domain):
    base = re.sub(r"\[(\d+|k)\]$", "", domain)
    if base not in FREQUENCY_MHZ:
        raise CheckError(f"domain {domain} has no frequency")
    return 1000.0 / FREQUENCY_MHZ[base]


class Design:
    """Sequential and combinational view of the packed cells."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.clocks = Clocks(netlist)
        self.sources = []
        self.source_id = {}
        self.memo = {}
        self.pins = 0

    def source(self, domain, cell_name, port, kind):
        key = (domain, cell_name, port, kind)
        if key not in self.source_id:
            self.source_id[key] = len(self.sources)
            self.sources.append(key)
        return self.source_id[key]

    def cell_domain(self, cell_name, clock_port):
        return self.clocks.domain(self.netlist.net(cell_name, clock_port))

    def ram_port_clock(self, cell, function, letter):
        # A 36-bit port writes DIA and DIB on CLKA and reads DOA and DOB on CLKB.
        wide_read = parameter_number(cell["parameters"].get("DATA_WIDTH_B", "0")) == 36
        wide_write = parameter_number(cell["parameters"].get("DATA_WIDTH_A", "0")) == 36
        if function == "DO" and wide_read:
            return "CLKB"
        if function == "DI" and wide_write:
            return "CLKA"
        return "CLK" + letter

    def mult_registered(self, cell):
        return any(name.startswith("REG_") and name.endswith("_CLK") and str(value).strip() != "NONE"
                   for name, value in cell["parameters"].items())

    def mult_domain(self, cell_name):
        domains = {self.cell_domain(cell_name, port) for port in ("CLK0", "CLK1", "CLK2", "CLK3")
                   if self.netlist.net(cell_name, port) is not None}
        if len(domains) != 1:
            raise CheckError(f"multiplier {cell_name} has registers on {len(domains)} clocks")
        return domains.pop()

    # ("source", id), ("logic", input ports, memory source or None), ("pin",) or ("clock",)
    def output_model(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        mode = cell.get("parameters", {}).get("MODE")
        if kind == "TRELLIS_FF":
            if port != "Q":
                raise CheckError(f"flop {cell_name} drives from port {port}")
            return ("source", self.source(self.cell_domain(cell_name, "CLK"), cell_name, port, "flop"))
        if kind == "TRELLIS_COMB":
            if mode == "CCU2":
                return ("logic", LUT_INPUTS + ["FCI"], None)
            memory = None
            if mode == "DPRAM":
                memory = self.source(self.cell_domain(cell_name, "WCK"), cell_name, "WCK", "lutram")
            elif mode not in (None, "LOGIC", "RAMW_BLOCK"):
                raise CheckError(f"slice {cell_name} has unknown mode {mode}")
            if port == "F":
                return ("logic", LUT_INPUTS, memory)
            if port == "OFX":
                return ("logic", LUT_INPUTS + MUX_INPUTS, memory)
            raise CheckError(f"slice {cell_name} drives from port {port}")
        if kind == "TRELLIS_RAMW":
            return ("logic", [p for p, d in cell["port_directions"].items() if d == "input"], None)
        if kind == "TRELLIS_IO":
            return ("pin",)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if IOLOGIC_REGISTERED.match(port):
                return ("source", self.source(self.cell_domain(cell_name, "CLK"), cell_name, port, "iologic"))
            if port == "INDD":
                return ("pin",)
            if port in ("IOLDO", "IOLTO", "IOLDOD"):
                return ("logic", [p for p in cell["connections"] if p.startswith(("TXDATA", "TSDATA"))], None)
            raise CheckError(f"I/O logic {cell_name} drives from port {port}")
        if kind == "DP16KD":
            letter = port[2] if port.startswith("DO") else None
            if letter not in ("A", "B"):
                raise CheckError(f"block RAM {cell_name} drives from port {port}")
            clock = self.ram_port_clock(cell, "DO", letter)
            return ("source", self.source(self.cell_domain(cell_name, clock), cell_name, clock, "bram"))
        if kind in ("MULT18X18D", "ALU54B"):
            if self.mult_registered(cell):
                return ("source", self.source(self.mult_domain(cell_name), cell_name, port, "dsp"))
            return ("logic", [p for p, d in cell["port_directions"].items()
                              if d == "input" and not p.startswith(("CLK", "CE", "RST"))], None)
        if kind == "EHXPLLL":
            if port in ("LOCK", "INTLOCK"):
                return ("source", self.source(self.cell_domain(cell_name, "CLKI"), cell_name, port, "pll"))
            return ("clock",)
        if kind in CLOCK_BUFFERS or kind in ("ECLKBRIDGECS", "CLKDIVF"):
            return ("clock",)
        raise CheckError(f"cell {cell_name} has unknown type {kind}")

    def trace(self, start):
        """Sequential sources that reach net start, through logic."""
        if start in self.memo:
            return self.memo[start]
        stack = [(start, False)]
        open_nets = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            driver = self.netlist.driver.get(bit)
            if driver is None:
                self.memo[bit] = frozenset()
                continue
            model = self.output_model(*driver)
            if model[0] == "source":
                self.memo[bit] = frozenset([model[1]])
                continue
            if model[0] in ("pin", "clock"):
                self.memo[bit] = frozenset([self.source(None, driver[0], driver[1], model[0])])
                continue
            inputs = [self.netlist.net(driver[0], port) for port in model[1]
                      if port in self.netlist.cells[driver[0]]["connections"]]
            inputs = [net for net in inputs if net is not None]
            if not expanded:
                if bit in open_nets:
                    raise CheckError(f"combinational loop through net {self.netlist.net_name(bit)}")
                open_nets.add(bit)
                stack.append((bit, True))
                stack.extend((net, False) for net in inputs if net not in self.memo)
                continue
            open_nets.discard(bit)
            found = set()
            for net in inputs:
                found |= self.memo[net]
            if model[2] is not None:
                found.add(model[2])
            self.memo[bit] = frozenset(found)
        return self.memo[start]

    def endpoints(self):
        """(cell, port, domain, kind) for every input sampled by a clock."""
        for cell_name, cell in self.netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            parameters = cell.get("parameters", {})
            connected = [port for port, bits in connections.items()
                         if cell.get("port_directions", {}).get(port) == "input"
                         and bits and isinstance(bits[0], int)]
            if kind == "TRELLIS_FF":
                if self.netlist.net(cell_name, "CLK") is None:
                    raise CheckError(f"flop {cell_name} has no clock")
                domain = self.cell_domain(cell_name, "CLK")
                asynchronous = parameters.get("SRMODE") == "ASYNC"
                for port in connected:
                    if port == "CLK":
                        continue
                    yield cell_name, port, domain, "reset" if port == "LSR" and asynchronous else "data"
            elif kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
                domain = self.cell_domain(cell_name, "WCK")
                for port in connected:
                    if port in DPRAM_WRITE:
                        yield cell_name, port, domain, "data"
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                domain = self.cell_domain(cell_name, "CLK") if "CLK" in connected else None
                for port in connected:
                    if port == "LSR" or IOLOGIC_DATA.match(port):
                        if domain is None:
                            raise CheckError(f"I/O logic {cell_name} samples {port} without a clock")
                        yield cell_name, port, domain, "reset" if port == "LSR" else "data"
            elif kind == "DP16KD":
                asynchronous = parameters.get("RESETMODE") == "ASYNC"
                for port in connected:
                    if port in ("CLKA", "CLKB"):
                        continue
                    found = RAM_PORT.match(port)
                    if not found:
                        raise CheckError(f"block RAM {cell_name} has unknown input {port}")
                    domain = self.cell_domain(cell_name, self.ram_port_clock(cell, found.group(1), found.group(2)))
                    reset = found.group(1) == "RST" and asynchronous
                    yield cell_name, port, domain, "reset" if reset else "data"
            elif kind in ("MULT18X18D", "ALU54B") and self.mult_registered(cell):
                domain = self.mult_domain(cell_name)
                for port in connected:
                    if not port.startswith("CLK"):
                        yield cell_name, port, domain, "data"
            elif kind == "CLKDIVF":
                domain = self.clocks.domain(self.netlist.net(cell_name, "CDIVX"))
                for port in connected:
                    if port in ("RST", "ALIGNWD"):
                        yield cell_name, port, domain, "control"
            elif kind == "ECLKSYNCB":
                domain = self.clocks.domain(self.netlist.net(cell_name, "ECLKO"))
                if "STOP" in connected:
                    yield cell_name, "STOP", domain, "control"
            elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_IO", "DCCA", "TRELLIS_ECLKBUF",
                          "ECLKBRIDGECS", "EHXPLLL", "USRMCLK", "MULT18X18D", "ALU54B"):
                continue
            else:
                raise CheckError(f"cell {cell_name} has unknown type {kind}")

    def ram_crossings(self):
        """Block RAMs written on one clock and read on another."""
        for cell_name, cell in self.netlist.cells.items():
            if cell["type"] != "DP16KD":
                continue
            connections = cell["connections"]

            def used(prefix):
                return any(port.startswith(prefix) and bits and isinstance(bits[0], int)
                           for port, bits in connections.items())

            writers = set()
            readers = set()
            for letter in ("A", "B"):
                if used("DI" + letter):
                    writers.add(self.ram_port_clock(cell, "DI", letter))
                if used("DO" + letter):
                    readers.add(self.ram_port_clock(cell, "DO", letter))
            width = sum(1 for port, bits in connections.items()
                        if port.startswith("DO") and bits and isinstance(bits[0], int))
            for write in writers:
                for read in readers:
                    source = self.cell_domain(cell_name, write)
                    target = self.cell_domain(cell_name, read)
                    if source != target:
                        yield cell_name, source, target, width


class Timing:
    def __init__(self, report):
        if not isinstance(report, dict):
            raise CheckError("report is not a JSON object")
        for section in ("fmax", "detailed_net_timings"):
            if section not in report:
                raise CheckError(f"report has no '{section}' section "
                                 "(nextpnr-ecp5 needs --report and --detailed-timing-report)")
        self.fmax = report["fmax"]
        self.arrival = defaultdict(list)
        for net in report["detailed_net_timings"]:
            try:
                for endpoint in net["endpoints"]:
                    low, high = (float(value) for value in endpoint["delay"])
                    self.arrival[(endpoint["cell"], endpoint["port"])].append((low, high))
            except (AttributeError, KeyError, TypeError, ValueError):
                raise CheckError(f"report entry {str(net)[:80]} cannot be read")
        if not self.arrival:
            raise CheckError("report lists no net timing")

    def check_cells(self, netlist):
        missing = {cell for cell, _ in self.arrival if cell not in netlist.cells}
        if missing:
            raise CheckError(f"report names {len(missing)} cells that the netlist lacks "
                             f"(first {sorted(missing)[0]}), so they are from different runs")

    def check_clocks(self):
        problems = []
        for net, values in self.fmax.items():
            name = re.sub(r"\$TRELLIS_IO_IN$", "", net.replace("$glbnet$", ""))
            try:
                domain = domain_of_root(name)
                target = float(values["constraint"])
            except CheckError:
                problems.append(f"report clock {name} belongs to no known domain")
                continue
            except (KeyError, TypeError, ValueError):
                problems.append(f"report clock {name} has no constraint")
                continue
            expected = 1000.0 / period_of(domain)
            if abs(target - expected) > 0.005 * expected:
                problems.append(f"clock {name} is constrained to {target:.2f} MHz, {domain} runs at {expected:.2f}")
        return problems

    def window(self, cell, port):
        entries = self.arrival.get((cell, port))
        if not entries:
            return None
        return min(low for low, _ in entries), max(high for _, high in entries)


class Row:
    def __init__(self, source, target, name, method, synchronized, fifo):
        self.source = source
        self.target = target
        self.name = name
        self.method = method
        self.synchronized = synchronized
        self.fifo = fifo
        self.bits = set()
        self.endpoints = []
        self.origins = set()
        self.bound = None
        self.delay = None
        self.skew = None
        self.reasons = []
        self.listed = None
        self.signals = None
        self.entry = None

    @property
    def width(self):
        return 1 if self.method == "reset sync" else len(self.bits)

    @property
    def passed(self):
        return not self.reasons

    def fault(self, reason):
        if reason not in self.reasons:
            self.reasons.append(reason)


class Checker:
    def __init__(self, netlist, timing):
        self.netlist = netlist
        self.timing = timing
        self.design = Design(netlist)
        self.rows = {}
        self.fifos = self.find_fifos()

    def find_fifos(self):
        prefixes = defaultdict(set)
        for name in self.netlist.name.values():
            for marker in FIFO_MARKERS:
                found = re.match(rf"^(.*)\.{marker}\.", name)
                if found:
                    prefixes[found.group(1)].add(marker)
        return sorted((prefix for prefix, seen in prefixes.items() if len(seen) == len(FIFO_MARKERS)),
                      key=len, reverse=True)

    def fifo_of(self, name):
        for prefix in self.fifos:
            if name.startswith(prefix + "."):
                return prefix
        return None

    def fifo_of_flop(self, cell_name):
        """FIFO that owns a flop by name, or whose read enable clocks it in."""
        owner = self.fifo_of(cell_name)
        if owner or self.netlist.cells[cell_name]["type"] != "TRELLIS_FF":
            return owner
        enable = self.netlist.net(cell_name, "CE")
        if enable is None:
            return None
        for name in self.netlist.hierarchical_names(enable):
            owner = self.fifo_of(name)
            if owner:
                return owner
        return None

    def pin_only(self, cell_name):
        if self.netlist.cells[cell_name]["type"] != "TRELLIS_FF":
            return False
        sinks = self.netlist.sinks.get(self.netlist.net(cell_name, "Q"), [])
        return bool(sinks) and all(self.netlist.cells[sink]["type"] == "TRELLIS_IO" for sink, _ in sinks)

    def reset_chain(self, cell_name, reset):
        """Instance of the reset synchronizer that a renamed later stage continues."""
        seen = set()
        while cell_name not in seen:
            seen.add(cell_name)
            cell = self.netlist.cells[cell_name]
            data = self.netlist.net(cell_name, "M") if "M" in cell["connections"] else None
            driver = self.netlist.driver.get(data) if data is not None else None
            if driver is None or self.netlist.cells[driver[0]]["type"] != "TRELLIS_FF":
                return None
            cell_name = driver[0]
            if self.netlist.net(cell_name, "LSR") != reset:
                return None
            stage = self.synchronizer(cell_name)
            if stage:
                return stage
        return None

    def row(self, source, target, name, method, synchronized, fifo=None):
        key = (source, target, name, method)
        if key not in self.rows:
            self.rows[key] = Row(source, target, name, method, synchronized, fifo)
        return self.rows[key]

    def synchronizer(self, cell_name):
        """(instance, bit) when the flop is a first synchronizer stage."""
        cell = self.netlist.cells[cell_name]
        if cell["type"] != "TRELLIS_FF":
            return None
        output = self.netlist.net(cell_name, "Q")
        if output is None:
            return None
        names = self.netlist.hierarchical_names(output)
        if any(LATER_STAGE.search(name) for name in names):
            return None
        for name in names:
            found = FIRST_STAGE.match(name)
            if found:
                return found.group(1), bit_index(name)
        flagged = str(self.netlist.attributes.get(output, {}).get("async_reg", "")).lower() in ("true", "1")
        if flagged:
            hdlname = self.netlist.attributes[output].get("hdlname")
            instance = ".".join(hdlname.split(" ")[:-1]) if hdlname else ""
            return instance or strip_index(names[0]), bit_index(names[0])
        return None

    def source_name(self, source):
        _, cell_name, port, kind = source
        if kind in ("lutram", "bram"):
            return cell_name
        bit = self.netlist.net(cell_name, port)
        return self.netlist.net_name(bit) if bit is not None else cell_name

    def target_name(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            output = self.netlist.net(cell_name, "Q")
            if output is not None:
                return self.netlist.net_name(output)
        return f"{cell_name}.{port}"

    def held_rule(self, cell_name, port, origins):
        target = self.target_name(cell_name, port)
        names = [self.source_name(source) for source in origins]
        for method, source_pattern, target_patterns in HELD:
            for target_pattern in target_patterns:
                found = re.fullmatch(target_pattern, target)
                if not found:
                    continue
                sources = [re.fullmatch(source_pattern, name) for name in names]
                if all(sources) and all(source.groupdict().get("k") == found.groupdict().get("k")
                                        for source in sources):
                    return method
        return None

    def classify(self, cell_name, port, domain, kind, foreign):
        by_domain = defaultdict(list)
        for source in foreign:
            by_domain[source[0]].append(source)
        for source_domain, origins in sorted(by_domain.items()):
            self.place(cell_name, port, domain, kind, source_domain, origins)

    def place(self, cell_name, port, domain, kind, source_domain, origins):
        net = self.netlist.net(cell_name, port)
        direct = len(origins) == 1 and self.netlist.driver.get(net) == origins[0][1:3]
        memories = [source for source in origins if source[3] in ("lutram", "bram")]
        target_fifo = self.fifo_of_flop(cell_name)

        held = self.held_rule(cell_name, port, origins)
        if held:
            names = sorted({strip_index(self.source_name(source)) for source in origins})
            row = self.row(source_domain, domain, ", ".join(names), held, False)
            row.signals = names
            row.bits.add((cell_name, port))
            row.origins.update(origins)
            return

        if memories and len(memories) == len(origins) and target_fifo is not None:
            if {self.fifo_of(source[1]) for source in memories} == {target_fifo}:
                row = self.row(source_domain, domain, f"{target_fifo} memory", "FIFO memory, LUT RAM", False,
                               target_fifo)
                row.bits.add((cell_name, port))
                row.origins.update(origins)
                return

        stage = self.synchronizer(cell_name)
        if stage is None and kind == "reset" and self.netlist.cells[cell_name]["type"] == "TRELLIS_FF":
            stage = self.reset_chain(cell_name, net)
        if stage and kind == "data" and port in ("M", "DI") and direct:
            instance, _ = stage
            gray = all("gray" in self.source_name(source) for source in origins)
            row = self.row(source_domain, domain, instance, "Gray, 2 flops" if gray else "2 flops", True,
                           self.fifo_of(instance))
            row.bits.add((cell_name, port))
            row.endpoints.append((cell_name, port))
            row.origins.update(origins)
            return
        if stage and kind == "reset":
            instance, _ = stage
            # every stage of one synchronizer shares the reset net, and the
            # stage named release_q gives the instance
            row = self.row(source_domain, domain, net, "reset sync", True, self.fifo_of(instance))
            output = self.netlist.net(cell_name, "Q")
            named = any(RESET_STAGE.search(name) for name in self.netlist.hierarchical_names(output))
            if row.name == net or named:
                row.name = instance
            row.bits.add((cell_name, port))
            row.endpoints.append((cell_name, port))
            row.origins.update(origins)
            return

        if self.pin_only(cell_name) and kind == "data":
            name = strip_index(re.sub(r"\$.*$", "", self.target_name(cell_name, port)))
            row = self.row(source_domain, domain, name, "held, pin only", False)
            row.bits.add((cell_name, port))
            row.origins.update(origins)
            return

        if stage and kind == "data" and port in ("M", "DI"):
            problem = "logic before synchronizer"
        elif stage:
            problem = f"{port} of synchronizer from another domain"
        elif kind == "reset":
            problem = "asynchronous reset from another domain"
        else:
            problem = "unsynchronized"
        name = strip_index(self.target_name(cell_name, port))
        row = self.row(source_domain, domain, name, problem, False, target_fifo)
        row.bits.add((cell_name, port))
        row.origins.update(origins)
        row.fault(problem)

    def run(self):
        for cell_name, port, domain, kind in self.design.endpoints():
            net = self.netlist.net(cell_name, port)
            sources = [self.design.sources[index] for index in self.design.trace(net)]
            if domain is None and sources:
                raise CheckError(f"{cell_name}.{port} is sampled without a clock")
            if any(source[3] == "pin" for source in sources):
                self.design.pins += 1
            foreign = [source for source in sources if source[0] is not None and source[0] != domain]
            if foreign:
                self.classify(cell_name, port, domain, kind, foreign)

        for cell_name, source, target, width in self.design.ram_crossings():
            fifo = self.fifo_of(cell_name)
            if fifo:
                row = self.row(source, target, f"{fifo} memory", "FIFO memory, block RAM", False, fifo)
            else:
                row = self.row(source, target, cell_name, "block RAM read across domains", False)
                row.fault("block RAM outside a FIFO")
            row.bits.update((cell_name, index) for index in range(width))

        for row in self.rows.values():
            self.measure(row)
        return sorted(self.rows.values(), key=lambda row: (row.source, row.target, row.name, row.method))

    def measure(self, row):
        if not row.synchronized:
            return
        # ref_clk stands for PLL lock, which launches only resets
        if row.source not in UNBOUNDED_SOURCES or row.method != "reset sync":
            row.bound = min(period_of(row.source), period_of(row.target))
        windows = []
        for cell_name, port in row.endpoints:
            window = self.timing.window(cell_name, port)
            if window is None:
                if row.bound is not None:
                    row.fault(f"no routed delay for {cell_name}.{port} in the report")
                continue
            windows.append(window)
        if not windows:
            return
        row.delay = max(high for _, high in windows)
        if row.method != "reset sync" and len(row.endpoints) > 1 and len(windows) == len(row.endpoints):
            row.skew = max(high for _, high in windows) - min(low for low, _ in windows)
        if row.bound is not None:
            if row.delay >= row.bound:
                row.fault(f"delay {row.delay:.3f} ns reaches the bound")
            if row.skew is not None and row.skew >= row.bound:
                row.fault(f"skew {row.skew:.3f} ns reaches the bound")


SPEC_COLUMNS = ["From", "To", "Signals and method", "Bound", "Synchronizer or signal"]

# the last phrase of Signals and method gives the method
SPEC_METHODS = [
    (r"(async )?FIFOs?", "FIFO"),
    (r"2 flops( per bit)?", "2 flops"),
    (r"async reset|reset synchronizers?", "reset"),
    (r"held( [a-z]+)*", "held"),
]

NAME = r"[A-Za-z_]\w*(\[(\d+|k)\])*(\.[A-Za-z_]\w*(\[(\d+|k)\])*)*"


class Entry:
    """One row of the Clock crossings table."""

    def __init__(self, number, source, target, text, kind, bound, names):
        self.number = number
        self.source = source
        self.target = target
        self.text = text
        self.kind = kind
        self.bound = bound
        self.names = names
        self.used = set()

    def label(self):
        return f"{self.source} -> {self.target}  ({self.text})"


def read_spec(path):
    """Rows of the Clock crossings table."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"specification {path} is missing")
    lines = path.read_text().splitlines()
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == "Clock crossings" and re.fullmatch(r"-{5,}", lines[number + 1].strip()):
            start = number + 2
    if start is None:
        raise CheckError("specification has no Clock crossings section")
    rules = [number for number in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[number])]
    if len(rules) < 3:
        raise CheckError("Clock crossings section has no table")
    columns = [(found.start(), found.end()) for found in re.finditer(r"=+", lines[rules[0]])]

    def cell(line, index):
        begin = columns[index][0]
        end = columns[index + 1][0] if index + 1 < len(columns) else len(line)
        return line[begin:end].strip()

    header = [cell(lines[rules[0] + 1], index) for index in range(len(columns))]
    if rules[1] != rules[0] + 2 or header != SPEC_COLUMNS:
        raise CheckError(f"Clock crossings table has the columns {header}, expected {SPEC_COLUMNS}")

    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        fields = [cell(line, index) for index in range(len(columns))]
        if fields[0]:
            rows.append(fields)
        elif rows and not fields[1] and not fields[3]:
            for index in (2, 4):
                rows[-1][index] = f"{rows[-1][index]} {fields[index]}".strip()
        else:
            raise CheckError(f"cannot read Clock crossings row: {line.strip()}")
    if not rows:
        raise CheckError("Clock crossings table is empty")

    table = []
    for number, (source, target, text, bound, names) in enumerate(rows, start=1):
        where = f"row {number} of the Clock crossings table"
        domains = []
        for domain in (source, target):
            found = re.fullmatch(r"``([\w\[\]]+)``|(all)", domain)
            if not found:
                raise CheckError(f"cannot read clock domain '{domain}' in {where}")
            domains.append(found.group(1) or found.group(2))
        if bound == "none":
            value = None
        else:
            found = re.fullmatch(r"([\d.]+) ns", bound)
            if not found:
                raise CheckError(f"cannot read bound '{bound}' in {where}")
            value = float(found.group(1))
        phrase = text.rsplit(", ", 1)[-1]
        kinds = [kind for pattern, kind in SPEC_METHODS if re.fullmatch(pattern, phrase)]
        if ", " not in text or len(kinds) != 1:
            raise CheckError(f"cannot read the method of {where} from '{text}' "
                             "(signals, then one of FIFO, 2 flops, reset synchronizer, async reset, held)")
        if not names:
            raise CheckError(f"{where} names no synchronizer or signal")
        if not re.fullmatch(rf"``{NAME}``(, ``{NAME}``)*", names):
            raise CheckError(f"cannot read the synchronizer or signal cell '{names}' in {where}")
        patterns = re.findall(r"``([^`]+)``", names)
        if any("[k]" in name for name in patterns) and not any("[k]" in domain for domain in domains):
            raise CheckError(f"{where} names a link k, but neither of its domains has one")
        table.append(Entry(number, domains[0], domains[1], text, kinds[0], value, patterns))
    return table


def domain_link(pattern, domain):
    """(matches, link index) of a table domain against a design domain."""
    if pattern == "all":
        return True, None
    found = re.fullmatch(re.escape(pattern).replace(r"\[k\]", r"\[(\d+)\]"), domain)
    if not found:
        return False, None
    return True, found.group(1) if found.groups() else None


def domains_match(entry, source, target):
    """(matches, link index) of an entry for the crossing source -> target."""
    source_match, source_link = domain_link(entry.source, source)
    target_match, target_link = domain_link(entry.target, target)
    if not (source_match and target_match):
        return False, None
    if source_link is not None and target_link is not None and source_link != target_link:
        return False, None
    return True, source_link if source_link is not None else target_link


def name_matches(pattern, name, link):
    """A table name against a design name; k is the link of the crossing, or any link when link is None."""
    parts = [re.escape(part) for part in pattern.split("[k]")]
    found = re.fullmatch(r"\[(\d+)\]".join(parts), name)
    if not found:
        return False
    return link is None or all(index == link for index in found.groups())


def crossing_kind(row):
    if row.method.startswith("FIFO memory"):
        return "FIFO"
    if row.method in ("Gray, 2 flops", "2 flops"):
        return "FIFO" if row.fifo else "2 flops"
    if row.method == "reset sync":
        return "reset"
    if row.method.startswith("held"):
        return "held"
    return None


def crossing_names(row):
    """Names under which the table lists a crossing: its FIFO, synchronizer or held signals."""
    if crossing_kind(row) == "FIFO":
        return [row.fifo]
    return row.signals or [str(row.name)]


def list_row(row, table):
    """The entry that lists row, or the reason why none does."""
    kind = crossing_kind(row)
    names = crossing_names(row)

    def named(entry, link):
        return all(any(name_matches(pattern, name, link) for pattern in entry.names) for name in names)

    candidates = []
    other_link = []
    elsewhere = []
    for entry in table:
        matches, link = domains_match(entry, row.source, row.target)
        # the return path of a FIFO runs against the direction of its row
        if not matches and entry.kind == "FIFO":
            matches, link = domains_match(entry, row.target, row.source)
        if matches and named(entry, link):
            candidates.append((entry, link))
        elif named(entry, None):
            (other_link if matches else elsewhere).append(entry)

    for entry, link in candidates:
        if entry.kind == kind:
            entry.used.update(pattern for pattern in entry.names
                              if any(name_matches(pattern, name, link) for name in names))
            return entry, None
    shown = ", ".join(names)
    if candidates:
        entry = candidates[0][0]
        return None, f"row {entry.number} lists {shown} as {entry.kind}, but it crosses as {kind}"
    if other_link:
        entry = other_link[0]
        return None, f"row {entry.number} names {shown} for another link than {row.source} -> {row.target}"
    if elsewhere:
        entry = elsewhere[0]
        return None, f"row {entry.number} names {shown} for {entry.source} -> {entry.target} only"
    return None, f"no row of the Clock crossings table names {shown}"


def compare_spec(rows, table, checker):
    problems = []
    for entry in table:
        if entry.source == "all" or entry.bound is None:
            continue
        concrete = [re.sub(r"\[k\]", "[0]", name) for name in (entry.source, entry.target)]
        try:
            expected = min(period_of(concrete[0]), period_of(concrete[1]))
        except CheckError as error:
            problems.append(str(error))
            continue
        if abs(expected - entry.bound) > 0.01:
            problems.append(f"specification bound {entry.bound} ns for {entry.source} -> {entry.target} "
                            f"is not the shorter period {expected:.2f} ns")

    for row in rows:
        row.listed = False
        if crossing_kind(row) is None:
            continue
        row.entry, reason = list_row(row, table)
        row.listed = row.entry is not None
        if reason:
            row.fault(reason)
    unused = [entry for entry in table if not entry.used]
    stale = [(entry, name) for entry in table if entry.used for name in entry.names if name not in entry.used]
    return problems, unused, stale


def format_delay(value):
    return "-" if value is None else f"{value:.3f}"


def print_table(rows):
    header = ["From", "To", "Instance or bus", "Bits", "Method", "Delay ns", "Skew ns", "Bound ns", "Verdict"]
    lines = []
    for row in rows:
        lines.append([row.source, row.target, row.name, str(row.width), row.method,
                      format_delay(row.delay), format_delay(row.skew),
                      "none" if row.synchronized and row.bound is None else format_delay(row.bound),
                      "pass" if row.passed else "FAIL"])
    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print("  ".join("-" * width for width in widths))
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="clock domain crossings of a routed nextpnr-ecp5 design")
    parser.add_argument("--routed", required=True, help="netlist written by nextpnr --write")
    parser.add_argument("--report", required=True, help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--spec", default=str(SPEC), help="specification with the Clock crossings table")
    parser.add_argument("--every-row", action="store_true",
                        help="fail on a row or name of the table that matches no crossing of the design")
    args = parser.parse_args()

    try:
        table = read_spec(args.spec)
        netlist = Netlist(load_json(args.routed, "routed netlist"))
        timing = Timing(load_json(args.report, "report"))
        timing.check_cells(netlist)
        clock_problems = timing.check_clocks()
        checker = Checker(netlist, timing)
        rows = checker.run()
        spec_problems, unused, stale = compare_spec(rows, table, checker)
    except CheckError as error:
        fail(error)

    if rows:
        print_table(rows)
    methods = sorted({row.method for row in rows if row.method in JUSTIFICATION})
    if methods:
        print()
        for method in methods:
            print(f"{method}: {JUSTIFICATION[method]}")
    for row in rows:
        if row.passed:
            continue
        print()
        print(f"FAIL  {row.source} -> {row.target}  {row.name}: {'; '.join(dict.fromkeys(row.reasons))}")
        for source in sorted(row.origins)[:6]:
            print(f"        from {checker.source_name(source)} ({source[3]} {source[1]})")
        if len(row.origins) > 6:
            print(f"        and {len(row.origins) - 6} more sources")
        for cell_name, port in sorted(row.bits, key=str)[:6]:
            print(f"        into {cell_name}.{port}")

    print()
    print("Specification table")
    pairs = defaultdict(list)
    for row in rows:
        pairs[(row.source, row.target)].append(row)
    for (source, target), members in sorted(pairs.items()):
        unlisted = [row.name for row in members if not row.listed]
        if unlisted:
            print(f"  FAIL    {source} -> {target}  not in the specification: {', '.join(unlisted)}")
        else:
            numbers = sorted({row.entry.number for row in members})
            print(f"  listed  {source} -> {target}  {'row' if len(numbers) == 1 else 'rows'} "
                  f"{', '.join(str(number) for number in numbers)}")
    # for the whole design a row or name that matches no crossing is stale or the search missed it
    verdict = "FAIL   " if args.every_row else "warning"
    for entry in unused:
        print(f"  {verdict} {entry.label()} is listed but was not found")
    for entry, name in stale:
        print(f"  {verdict} {entry.label()} names {name}, which no crossing uses")
    for problem in spec_problems + clock_problems:
        print(f"  FAIL    {problem}")

    print()
    if checker.design.pins:
        print(f"{checker.design.pins} inputs sampled from device pins are I/O timing, not checked here")
    passed = sum(1 for row in rows if row.passed)
    failed = len(rows) - passed + len(spec_problems) + len(clock_problems)
    if args.every_row:
        failed += len(unused) + len(stale)
    if not rows:
        print("no clock domain crossing found, so the check has not run")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
