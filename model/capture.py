import copy
import os

from . import frames
from .page import LINKS, LINK_ANTENNAS, SYMBOLS

CONTROL = 0x40000
STATE = 0x40004
ANTENNA_A = 0x40008
ANTENNA_B = 0x4000C
TRIGGER_MATCH = 0x40010
POST_TRIGGER = 0x40014
WRITE_POINTER = 0x40018
TRIGGER_POINTER = 0x4001C
LAST_TAG = 0x40020
READ_ADDRESS = 0x40024
RECORDS = 0x40028
PARTNER_MISSING = 0x4002C
DAMAGED = 0x40030
READ_DATA = 0x40400

OK = 0
REFUSED = 3
BURST = 256

STATE_RECORDING = 1
STATE_DONE = 3
STATE_WRAPPED = 0x10
STATE_READY = 0x100

DEFAULTS = {
    "ring_words": 4096,
    "antenna_a": [0, 0],
    "antenna_b": [1, 0],
    "post_trigger": 200,
    "trigger": {"type": "register", "slot": None, "symbol": 0},
    "refusals_after_slot": None,
    "mem_reset_after_slot": None,
    "readout_after_slot": None,
    "expect_wrap": False,
    "readout_words": None,
    "readout_spread": False,
    "poll_us": 3000,
}


class CaptureError(ValueError):
    pass


def settings(given):
    config = copy.deepcopy(DEFAULTS)
    unknown = set(given) - set(config)
    if unknown:
        raise CaptureError(f"unknown fields in capture: {sorted(unknown)}")
    for key, value in given.items():
        if isinstance(config[key], dict):
            unknown = set(value) - set(config[key])
            if unknown:
                raise CaptureError(f"unknown fields in capture.{key}: {sorted(unknown)}")
            config[key].update(value)
        else:
            config[key] = value
    ring = config["ring_words"]
    if ring < BURST or ring & (ring - 1):
        raise CaptureError("capture.ring_words must be a power of two of at least 256")
    if config["readout_words"] is None:
        config["readout_words"] = ring
    if not 0 < config["readout_words"] <= ring or config["readout_words"] % BURST:
        raise CaptureError("capture.readout_words must be a multiple of 256 up to the ring")
    if config["trigger"]["type"] not in ("register", "tag"):
        raise CaptureError("capture.trigger.type is register or tag")
    if config["trigger"]["slot"] is None:
        raise CaptureError("capture.trigger.slot is missing")
    for key in ("antenna_a", "antenna_b"):
        link, antenna = config[key]
        if not (0 <= link < LINKS and 0 <= antenna < LINK_ANTENNAS):
            raise CaptureError(f"capture.{key} names no antenna")
    return config


def antenna_word(selection):
    link, antenna = selection
    return link << 4 | antenna


def match_word(config):
    trigger = config["trigger"]
    if trigger["type"] != "tag":
        return 0
    return (trigger["slot"] & 0xFFFF) | (trigger["symbol"] & 0xF) << 16 | 1 << 24


# host script

def setup_lines(config):
    lines = ["# capture setup",
             f"POLL {STATE:x} {STATE_READY:x} {STATE_READY:x} {config['poll_us']}",
             f"W {ANTENNA_A:x} {antenna_word(config['antenna_a']):x}",
             f"W {ANTENNA_B:x} {antenna_word(config['antenna_b']):x}",
             f"W {TRIGGER_MATCH:x} {match_word(config):x}",
             f"W {POST_TRIGGER:x} {config['post_trigger']:x}",
             f"R {ANTENNA_A:x} {antenna_word(config['antenna_a']):x}",
             f"R {ANTENNA_B:x} {antenna_word(config['antenna_b']):x}",
             f"R {TRIGGER_MATCH:x} {match_word(config):x}",
             f"R {POST_TRIGGER:x} {config['post_trigger']:x}",
             f"W {CONTROL:x} 1",
             f"POLL {STATE:x} 3 {STATE_RECORDING:x} {config['poll_us']}"]
    return lines


def refusal_lines(config):
    """Setup and readout while recording are refused and change nothing."""
    other = [(config["antenna_a"][0] + 1) % LINKS, (config["antenna_a"][1] + 1) % LINK_ANTENNAS]
    return ["# capture setup and readout while recording",
            f"W {ANTENNA_A:x} {antenna_word(other):x} {REFUSED}",
            f"W {ANTENNA_B:x} {antenna_word(other):x} {REFUSED}",
            f"W {TRIGGER_MATCH:x} 1000005 {REFUSED}",
            f"W {POST_TRIGGER:x} 5 {REFUSED}",
            f"W {READ_ADDRESS:x} 40 {REFUSED}",
            f"R {READ_DATA:x} * {REFUSED}",
            f"RB {READ_DATA:x} 16 {REFUSED}",
            f"W {CONTROL:x} 1 {REFUSED}",
            f"R {ANTENNA_A:x} {antenna_word(config['antenna_a']):x}",
            f"R {ANTENNA_B:x} {antenna_word(config['antenna_b']):x}",
            f"R {TRIGGER_MATCH:x} {match_word(config):x}",
            f"R {POST_TRIGGER:x} {config['post_trigger']:x}",
            f"R {READ_ADDRESS:x} 0",
            f"R {STATE:x} *"]


def reset_lines(config):
    """A mem_clk reset alone in mid-capture: the capture stops and every register returns to its
    reset value, and the host sets it up again."""
    ring = config["ring_words"]
    return ["# mem_clk reset in mid-capture",
            f"DOMAIN_RESET 4 {STATE:x}",
            f"POLL {STATE:x} {STATE_READY:x} {STATE_READY:x} {config['poll_us']}",
            f"R {STATE:x} {STATE_READY:x}",
            f"R {ANTENNA_A:x} 0",
            f"R {ANTENNA_B:x} 1",
            f"R {TRIGGER_MATCH:x} 0",
            f"R {POST_TRIGGER:x} {ring // 2:x}",
            f"R {WRITE_POINTER:x} 0",
            f"R {RECORDS:x} 0"] + setup_lines(config)


def trigger_lines(config):
    if config["trigger"]["type"] == "register":
        return ["# capture trigger", f"W {CONTROL:x} 2"]
    return []


def readout_lines(config):
    """The stop and the readout, as a list of steps: the first holds the reads of the registers and
    the first burst, each later one a further burst."""
    ring = config["ring_words"]
    lines = ["# capture stop and readout",
             f"POLL {STATE:x} 3 {STATE_DONE:x} {config['poll_us']}",
             f"R {STATE:x} *",
             f"R {WRITE_POINTER:x} *",
             f"R {TRIGGER_POINTER:x} *",
             f"R {LAST_TAG:x} *",
             f"R {RECORDS:x} *",
             f"R {PARTNER_MISSING:x} 0",
             f"R {DAMAGED:x} 0",
             f"W {READ_ADDRESS:x} 0"]
    steps = [lines]
    for _ in range(0, config["readout_words"], BURST):
        steps[-1].append(f"RB {READ_DATA:x} {BURST}")
        steps.append([])
    steps[-2].append(f"R {READ_ADDRESS:x} {config['readout_words'] % ring:x}")
    return steps[:-1]


def plan(config, slots):
    """Host script lines: before GO, right after the WAITSLOT of a slot ("at"), after the next
    commit that follows it ("after"), and at the end."""
    after = {}
    at = {}

    def add(slot, lines, where=after):
        if slot is None:
            return
        if slot % 65536 not in slots:
            raise CaptureError(f"capture step after slot {slot}, which the case does not send")
        where.setdefault(slot % 65536, []).extend(lines)

    add(config["mem_reset_after_slot"], reset_lines(config))
    add(config["refusals_after_slot"], refusal_lines(config))
    if config["trigger"]["type"] == "register":
        add(config["trigger"]["slot"], trigger_lines(config))
    end = []
    steps = readout_lines(config)
    if config["readout_after_slot"] is None:
        end = [line for step in steps for line in step]
    elif config["readout_spread"]:
        # A few bursts per slot after the commit run over the end of the slot, so that its
        # results leave while a burst is read, and the host still commits the next page in time.
        spread = int(config["readout_spread"])
        for offset in range(0, len(steps), spread):
            lines = [line for step in steps[offset:offset + spread] for line in step]
            add(config["readout_after_slot"] + offset // spread, lines)
    else:
        add(config["readout_after_slot"], [line for step in steps for line in step])
    return {"setup": setup_lines(config), "at": at, "after": after, "end": end}


# check

def record_words(tables, config, n_rb, key):
    """Elements A then B per subcarrier, then the tag, for one symbol."""
    slot, symbol = key
    link_a, antenna_a = config["antenna_a"]
    link_b, antenna_b = config["antenna_b"]
    a = tables[link_a][key]
    b = tables[link_b][key]
    words = []
    for k in range(12 * n_rb):
        words.append(int(a[4 * k + antenna_a]))
        words.append(int(b[4 * k + antenna_b]))
    words.append((slot & 0xFFFF) << 16 | symbol << 12 | n_rb << 6)
    return words


def script_requests(path):
    """(command, address, first value) of every request the host lists, in order."""
    requests = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields or fields[0] in ("GO", "WAITSLOT", "WAITNS", "POLL"):
                continue
            key = fields[0]
            address = int(fields[1], 16) if key in ("W", "R", "B", "RB") else None
            value = int(fields[2], 16) if key == "W" else None
            requests.append((key, address, value))
    return requests


def check(case_dir, expected, responses, ring_observed):
    """List of (name, problems)."""
    config = expected["capture"]
    n_rb = expected["n_rb"]
    ring = config["ring_words"]
    length = 24 * n_rb + 1
    results = []

    problems = []
    if ring_observed != ring:
        problems.append(f"the testbench ring holds {ring_observed} words, the case expects {ring}")
    results.append(("capture ring", problems))
    if problems:
        return results

    # registers read last, and the words read back
    requests = script_requests(os.path.join(case_dir, "host.txt"))
    registers = {}
    words = {}
    pointer = None
    problems = []
    for (key, address, value), got in zip(requests, responses):
        if got["status"] != OK:
            continue
        if key == "R" and address is not None and 0x40000 <= address < 0x40400:
            registers[address] = got["values"][0] if got["values"] else None
        elif key == "W" and address == READ_ADDRESS:
            pointer = value % ring
        elif key == "W" and address == CONTROL and value & 1:
            words = {}
        elif key == "RB" and READ_DATA <= address < READ_DATA + 0x400:
            if pointer is None:
                problems.append("READ_DATA read before READ_ADDRESS was set")
                continue
            for word in got["values"]:
                words[pointer] = word
                pointer = (pointer + 1) % ring
    needed = [STATE, WRITE_POINTER, TRIGGER_POINTER, LAST_TAG, RECORDS]
    missing = [f"{a:x}" for a in needed if registers.get(a) is None]
    if missing:
        problems.append(f"no final read of {', '.join(missing)}")
        results.append(("capture registers", problems))
        return results

    state = registers[STATE]
    write_pointer = registers[WRITE_POINTER]
    trigger_pointer = registers[TRIGGER_POINTER]
    last_tag = registers[LAST_TAG]
    records = registers[RECORDS]
    wrapped = bool(state & STATE_WRAPPED)
    if state & 3 != STATE_DONE or not state & STATE_READY:
        problems.append(f"CAPTURE_STATE {state:x}, expected done with the memory ready")
    if wrapped != bool(config["expect_wrap"]):
        problems.append(f"ring wrapped {wrapped}, the case expects {bool(config['expect_wrap'])}")
    if (trigger_pointer + config["post_trigger"] + 1) % ring != write_pointer:
        problems.append(f"WRITE_POINTER {write_pointer:x} is not TRIGGER_POINTER {trigger_pointer:x} "
                        f"+ {config['post_trigger']} + 1")
    if (last_tag + 1) % ring != records * length % ring:
        problems.append(f"LAST_TAG {last_tag:x} does not end record {records} of {length} words")
    if not wrapped and records * length > write_pointer:
        problems.append(f"{records} records of {length} words do not fit below WRITE_POINTER {write_pointer:x}")
    results.append(("capture registers", problems))

    # every word read back from the oldest to the newest against the link frames
    tables = []
    order = []
    for link in range(LINKS):
        _, _, link_frames = frames.read_link(os.path.join(case_dir, f"link{link}.txt"))
        table = {}
        for slot, symbol, frame_rb, flags, frame_words in link_frames:
            if link in (config["antenna_a"][0], config["antenna_b"][0]) and flags:
                raise CaptureError(f"link {link} frame {slot}/{symbol} carries a fault; "
                                   "the capture check covers clean frames only")
            table[(slot, symbol)] = frame_words
            if link == 0:
                order.append((slot, symbol))
        tables.append(table)
    position = {key: i for i, key in enumerate(order)}

    problems = []
    start = write_pointer if wrapped else 0
    count = ring if wrapped else write_pointer
    last = (last_tag - start) % ring
    window = config["readout_words"]

    # the newest tag read back names its symbol, and every other word follows from it
    anchor = None
    for j in range(last, -1, -length):
        if (start + j) % ring < window and (start + j) % ring in words:
            anchor = j
            break
    key = None
    if anchor is None:
        problems.append("no tag was read back")
    else:
        tag = words[(start + anchor) % ring]
        anchor_key = ((tag >> 16) & 0xFFFF, (tag >> 12) & 0xF)
        if anchor_key not in position or tag & 0xFFF != n_rb << 6:
            problems.append(f"word {(start + anchor) % ring:x} ({tag:08x}) is not a clean tag of a frame the links sent")
        else:
            index = position[anchor_key] + (last - anchor) // length
            if index < len(order):
                key = order[index]
            else:
                problems.append("LAST_TAG lies after the last frame sent")
    compared = 0
    trigger_key = None
    if key is not None:
        first_record = last - (length - 1)
        cache = {}
        for j in range(count):
            address = (start + j) % ring
            if address >= window:
                continue
            record, offset = divmod(j - first_record, length)
            index = position[key] + record
            if not 0 <= index < len(order):
                problems.append(f"word {address:x}: record {index} lies outside the frames sent")
                continue
            if index not in cache:
                cache[index] = record_words(tables, config, n_rb, order[index])
            want = cache[index][offset]
            got = words.get(address)
            if got is None:
                problems.append(f"word {address:x} was not read back")
            elif got != want:
                problems.append(f"word {address:x} (slot {order[index][0]} symbol {order[index][1]} "
                                f"word {offset}): {got:08x}, expected {want:08x}")
            else:
                compared += 1
        for j in range(count):
            address = (start + j) % ring
            if address == trigger_pointer:
                record, offset = divmod(j - first_record, length)
                index = position[key] + record
                if 0 <= index < len(order):
                    trigger_key = (order[index], offset)
        if not wrapped and first_record % length != 0:
            problems.append("the first record does not start at word 0")
    if compared == 0:
        problems.append("no word compared")
    results.append((f"capture words ({compared} compared)", problems))

    problems = []
    trigger = config["trigger"]
    if trigger_key is None:
        problems.append(f"TRIGGER_POINTER {trigger_pointer:x} is outside the words read back")
    elif trigger["type"] == "tag":
        if trigger_key != ((trigger["slot"] % 65536, trigger["symbol"]), length - 1):
            problems.append(f"trigger word is word {trigger_key[1]} of slot {trigger_key[0][0]} symbol "
                            f"{trigger_key[0][1]}, expected the tag of {trigger['slot']}/{trigger['symbol']}")
    else:
        # the register trigger goes out after the host sees the slot start
        distance = (trigger_key[0][0] - trigger["slot"]) % 65536
        if distance not in (65535, 0, 1):
            problems.append(f"register trigger after slot {trigger['slot']} took a word of slot {trigger_key[0][0]}")
    results.append(("capture trigger", problems))
    return results
