import argparse
import copy
import json
import math
import os
import sys
from types import SimpleNamespace

import numpy as np

from . import capture, channel, frames, threshold
from .fixed import Engine, DetectorState, detect, FLAG_NO_LINK, FLAG_NO_PAGE, FLAG_OVERFLOW
from .page import HARQ, SR, LINKS, LINK_ANTENNAS, ANTENNAS, SYMBOLS, Page, Resource, overruns, symbol_plan, validate
from .sequences import Bank, base_sequences, default_bank, swept_bank, with_beta

Q_MIN = 216
SHIFT_ORDER = [0, 4, 8, 2, 6, 10, 1, 5, 9, 3, 7, 11]
LENGTHS = [14, 14, 12, 10, 8, 4, 14, 11]

DEFAULTS = {
    "n_rb": 2,
    "slots": 4,
    "first_slot": 100,
    "lead_slots": 3,
    "trail_slots": 3,
    "seed": 1,
    "symbol_period_ns": None,
    "noise_dbfs": -35.0,
    "noise_steps": [],
    "snr_db": 10.0,
    "channel": {"taps": 4, "tap_spacing_ns": 300.0, "doppler_hz": 50.0, "timing_ns": 0.0},
    "page": {"guard": 1, "q_min": Q_MIN, "bank": 0, "false_alarm": 0.01, "ncs": "random",
             "group_hopping": True},
    "users": {"pattern": "light", "count": 8, "hopping": False, "sr": 0.5, "shifts": None, "lengths": None,
              "first_user": 0},
    "resources": None,
    "short_users": None,
    "traffic": {"ack_dtx": 0.1, "sr_positive": 0.3, "short_sweep": False},
    "transmissions": [],
    "links": None,
    "skew_ns": [0.0, 0.0, 0.0, 0.0],
    "ppm": [0.0, 0.0, 0.0, 0.0],
    "start_ns": 2000.0,
    "faults": [],
    "resets": [],
    "bank_writes": [],
    "beta_banks": None,
    "unpaged_slots": [],
    "early_pages": [],
    "overflow_slots": [],
    "slot_jumps": [],
    "latency_limit_ns": None,
    "rejoin_slots": 10,
    "link_enable": 15,
    "enable_writes": [],
    "loss_count": 4,
    "registers": None,
    "capture": None,
}


# watchdog and wait settings that a case may set apart from the derived values
TIMING_REGISTERS = {
    "SYMBOL_PERIOD": frames.REG_SYMBOL_PERIOD, "WATCH_WINDOW": frames.REG_WATCH_WINDOW,
    "STALL_LIMIT": frames.REG_STALL_LIMIT, "FRAME_TIMEOUT": frames.REG_FRAME_TIMEOUT,
    "WAIT_LIMIT": frames.REG_WAIT_LIMIT,
}

SHORT_DEFAULTS = {"count": 4, "configs": ["1"], "length": 1, "hopping": False, "rbs": None, "symbols": None}
SHORT_CONFIGS = {"sr": (0, True), "1": (1, False), "1+sr": (1, True), "2": (2, False), "2+sr": (2, True)}

# host shift table: initial shift of a hypothesis relative to the user's own shift, by b0 + 2 b1
HARQ_SHIFTS = {0: [0], 1: [0, 6], 2: [0, 3, 9, 6]}
SR_SHIFTS = {0: 0, 1: 3, 2: 1}


class CaseError(ValueError):
    pass


def add_capture(lines, steps):
    """Capture setup before GO, the readout last, and each other step in the slot it names, either
    right after the host sees the slot or after it has committed the next page."""
    result = []
    placed = set()
    pending = []
    for line in lines:
        fields = line.split()
        if line == "GO" and "setup" not in placed:
            result += steps["setup"]
            placed.add("setup")
        if fields[:1] == ["WAITSLOT"]:
            result += pending
            pending = []
        result.append(line)
        if fields[:1] == ["WAITSLOT"]:
            slot = int(fields[1])
            if slot in steps["at"] and ("at", slot) not in placed:
                result += steps["at"][slot]
                placed.add(("at", slot))
            if slot in steps["after"] and slot not in placed:
                pending = steps["after"][slot]
                placed.add(slot)
    missing = (set(steps["after"]) - placed) | {s for s in steps["at"] if ("at", s) not in placed}
    if missing:
        raise CaseError(f"capture steps after slots {sorted(missing)}, which the host never waits for")
    return result + pending + steps["end"]


def short_groups(value):
    groups = []
    for entry in value if isinstance(value, list) else [value]:
        unknown = set(entry) - set(SHORT_DEFAULTS)
        if unknown:
            raise CaseError(f"unknown fields in short_users: {sorted(unknown)}")
        merged = copy.deepcopy(SHORT_DEFAULTS)
        merged.update(entry)
        groups.append(merged)
    return groups


def load_config(path):
    with open(path) as handle:
        given = json.load(handle)
    config = copy.deepcopy(DEFAULTS)
    for key, value in given.items():
        if key not in config and key not in ("name", "ci", "miss"):
            raise CaseError(f"unknown case field {key!r}")
        if key == "short_users" and value is not None:
            # a list of lists gives one set of groups per page, in turn
            pages = value if isinstance(value, list) and value and isinstance(value[0], list) else [value]
            config[key] = [short_groups(groups) for groups in pages]
        elif key == "users" and isinstance(value, list):
            config[key] = []
            for entry in value:
                merged = copy.deepcopy(DEFAULTS["users"])
                unknown = set(entry) - set(merged)
                if unknown:
                    raise CaseError(f"unknown fields in users: {sorted(unknown)}")
                merged.update(entry)
                config[key].append(merged)
        elif isinstance(config.get(key), dict) and isinstance(value, dict):
            unknown = set(value) - set(config[key])
            if unknown:
                raise CaseError(f"unknown fields in {key}: {sorted(unknown)}")
            config[key].update(value)
        else:
            config[key] = value
    config.setdefault("name", os.path.splitext(os.path.basename(path))[0])
    return config


# resource patterns

def place(position, n_rb, length, hopping, shifts, covers_first=False):
    rb = position % n_rb
    if covers_first:
        depth = 3 if hopping else 7
        layer = (position // n_rb) % depth
        m0 = shifts[(position // (n_rb * depth)) % len(shifts)]
    else:
        m0 = shifts[(position // n_rb) % len(shifts)]
        layer = position // (n_rb * len(shifts))
    if hopping:
        l0 = 7 - length // 2
        data = min(length // 2 // 2, (length - length // 2) // 2)
        rb1 = (rb + max(1, n_rb // 2)) % n_rb
    else:
        l0 = None
        data = length // 2
        rb1 = 0
    return Resource(rb0=rb, rb1=rb1, hopping=hopping, l0=l0, length=length, m0=m0,
                    cover=layer % max(1, data))


def pattern_resources(config, rng, users=None):
    users = users or config["users"]
    n_rb = config["n_rb"]
    name = users["pattern"]
    hopping = bool(users.get("hopping"))
    shifts = users.get("shifts") or SHIFT_ORDER
    lengths = users.get("lengths") or LENGTHS
    resources = []
    if name in ("light", "full"):
        count = 256 if name == "full" else int(users.get("count", 8))
        first = int(users.get("first_user", 0))
        if first + count > 256:
            raise CaseError(f"users {first} to {first + count - 1}, above 255")
        with_sr = [True] * count if name == "full" else list(rng.random(count) < users.get("sr", 0.5))
        position = 0
        for user in range(count):
            kinds = [HARQ] + ([SR] if with_sr[user] else [])
            for kind in kinds:
                length = lengths[position % len(lengths)] if name == "light" else 14
                resource = place(position, n_rb, length, hopping, shifts, covers_first=name == "full")
                if resource.l0 is None:
                    resource.l0 = int(rng.integers(0, 14 - length + 1))
                resource.user = first + user
                resource.kind = kind
                resource.bits = 1 + user % 2 if kind == HARQ else 0
                resources.append(resource)
                position += 1
    elif name == "worst":
        if n_rb < 6:
            raise CaseError("the worst packing needs n_rb of at least 6")
        for index in range(512):
            length = 4 + index % 11
            resources.append(Resource(rb0=index % 6, l0=14 - length, length=length,
                                      m0=(index // 6) % 12, cover=(index // 72) % (length // 2),
                                      user=index // 2, kind=index % 2,
                                      bits=(1 + (index // 2) % 2) if index % 2 == 0 else 0))
        # the densest that the commit's symbol cost accepts at this n_rb, in whole users
        while overruns(SimpleNamespace(resources=resources), n_rb):
            del resources[-2:]
    else:
        raise CaseError(f"unknown pattern {name!r}")
    return resources


def hypotheses(bits, occasion):
    """(b0, b1, sr, shift) of every hypothesis of a short-format configuration, in table order."""
    if bits == 0:
        return [(0, 0, 1, 0)] if occasion else []
    out = []
    for sr in ((0, 1) if occasion else (0,)):
        for value in range(1 << bits):
            shift = HARQ_SHIFTS[bits][value] + (SR_SHIFTS[bits] if sr else 0)
            out.append((value & 1, value >> 1, sr, shift % 12))
    return out


def short_user(user, bits, occasion, rb0, rb1, hopping, l0, length, base):
    return [Resource(rb0=rb0, rb1=rb1 if hopping else 0, hopping=hopping, l0=l0, length=length,
                     m0=(base + shift) % 12, user=user, kind=sr, bits=bits, short=True, b0=b0, b1=b1,
                     occasion=occasion)
            for b0, b1, sr, shift in hypotheses(bits, occasion)]


def explicit_resources(entries):
    resources = []
    for entry in entries:
        if entry.get("format") == "short":
            resources += short_user(entry["user"], entry.get("bits", 1), bool(entry.get("sr", False)),
                                    entry["rb0"], entry.get("rb1", 0), bool(entry.get("hopping", False)),
                                    entry.get("l0", 0), entry.get("length", 1), entry.get("m0", 0))
            continue
        kind = {"harq": HARQ, "sr": SR}[entry.get("type", "harq")]
        resources.append(Resource(rb0=entry["rb0"], rb1=entry.get("rb1", 0), hopping=bool(entry.get("hopping", False)),
                                  l0=entry.get("l0", 0), length=entry.get("length", 14), m0=entry.get("m0", 0),
                                  cover=entry.get("cover", 0), user=entry["user"], kind=kind,
                                  bits=entry.get("bits", 0 if kind == SR else 1)))
    return resources


def occupancy(resources):
    """(rb, symbol) -> [(hop index, m0, user)] of every resource."""
    taken = {}
    for resource in resources:
        for hop, rb, start, count in resource.hops():
            for s in range(start, start + count):
                taken.setdefault((rb, s), []).append((hop, resource.m0, resource.user))
    return taken


def fits(taken, candidates, guard):
    """The shift offset of a symbol is common to an RB, so taps are apart exactly when m0 is."""
    for resource in candidates:
        for hop, rb, start, count in resource.hops():
            for s in range(start, start + count):
                for other_hop, m0, user in taken.get((rb, s), []):
                    if other_hop != hop:
                        return False
                    if user != resource.user and min((m0 - resource.m0) % 12, (resource.m0 - m0) % 12) <= guard:
                        return False
    return True


def short_resources(config, groups, base, rng):
    """Short-format users after the format 1 users of base, each placed where its hypotheses keep
    more than the guard from every other user's taps."""
    n_rb = config["n_rb"]
    guard = config["page"]["guard"]
    taken = occupancy(base)
    user = max((r.user for r in base), default=-1) + 1
    resources = []
    for group in groups:
        configs = group["configs"] if isinstance(group["configs"], list) else [group["configs"]]
        lengths = group["length"] if isinstance(group["length"], list) else [group["length"]]
        for index in range(int(group["count"])):
            name = configs[index % len(configs)]
            if name not in SHORT_CONFIGS:
                raise CaseError(f"unknown short-format configuration {name!r}")
            bits, occasion = SHORT_CONFIGS[name]
            length = int(lengths[index % len(lengths)])
            hopping = bool(group["hopping"]) and length == 2
            rbs = group["rbs"] if group["rbs"] is not None else list(range(n_rb))
            starts = group["symbols"] if group["symbols"] is not None else list(range(15 - length))
            rbs = list(np.roll(rbs, -int(rng.integers(len(rbs)))))
            starts = list(np.roll(starts, -int(rng.integers(len(starts)))))
            offset = int(rng.integers(12))
            placed = None
            for rb in rbs:
                seconds = [(rb + max(1, n_rb // 2) + k) % n_rb for k in range(n_rb)] if hopping else [0]
                choices = ((l0, rb1, step) for l0 in starts for rb1 in seconds for step in range(12))
                for l0, rb1, step in choices:
                    candidate = short_user(user, bits, occasion, int(rb), int(rb1), hopping, int(l0), length,
                                           (offset + step) % 12)
                    if fits(taken, candidate, guard):
                        placed = candidate
                        break
                if placed:
                    break
            if placed is None:
                raise CaseError(f"no room for short-format user {user} ({name}, {length} symbols)")
            for resource in placed:
                for hop, rb, start, count in resource.hops():
                    for s in range(start, start + count):
                        taken.setdefault((rb, s), []).append((hop, resource.m0, user))
            resources += placed
            user += 1
    if user > 256:
        raise CaseError(f"{user} users in a page, more than 256")
    return resources


def make_page(config, slot, page_id, resources, rng, betas, bank):
    settings = config["page"]
    if settings["ncs"] == "random":
        ncs = [int(x) for x in rng.integers(0, 12, SYMBOLS)]
    else:
        ncs = [int(x) for x in settings["ncs"]]
    seq0 = [int(x) for x in rng.integers(0, 32, SYMBOLS)]
    seq1 = [int(x) for x in rng.integers(0, 32, SYMBOLS)] if settings["group_hopping"] else list(seq0)
    page = Page(slot=slot & 0xFFFF, page_id=page_id & 0xFFFF, bank=bank, guard=settings["guard"],
                q_min=settings["q_min"], beta=betas, ncs=ncs, seq0=seq0, seq1=seq1,
                resources=[copy.copy(r) for r in resources])
    reason = validate(page, config["n_rb"])
    if reason:
        raise CaseError(f"page for slot {slot} would be rejected with reason {reason}")
    return page


# traffic

def draw_traffic(config, page, slot, rng):
    """user -> (resource index, bits) for every user that sends in the slot."""
    settings = config["traffic"]
    users = {}
    shorts = {}
    for index, resource in enumerate(page.resources):
        if resource.short:
            shorts.setdefault(resource.user, []).append(index)
        else:
            users.setdefault(resource.user, [None, None])[resource.kind] = index
    sent = {}
    for user, (harq, sr) in sorted(users.items()):
        count = page.resources[harq].bits if harq is not None else 0
        bits = [int(b) for b in rng.integers(0, 2, 2)][:count]
        ack = harq is not None and rng.random() >= settings["ack_dtx"]
        request = sr is not None and rng.random() < settings["sr_positive"]
        if request:
            sent[user] = (sr, bits if ack else [0] * count)
        elif ack:
            sent[user] = (harq, bits)
    for user, indices in sorted(shorts.items()):
        first = page.resources[indices[0]]
        if settings["short_sweep"]:
            # each user steps through its hypotheses and DTX, one a slot
            choice = (slot + user) % (len(indices) + 1)
            if choice < len(indices):
                chosen = page.resources[indices[choice]]
                sent[user] = (indices[choice], [chosen.b0, chosen.b1][:first.bits])
            continue
        bits = [int(b) for b in rng.integers(0, 2, 2)][:first.bits]
        ack = first.bits > 0 and rng.random() >= settings["ack_dtx"]
        request = first.occasion and rng.random() < settings["sr_positive"]
        if ack or request and not first.bits:
            sent[user] = (short_hypothesis(page, indices, bits, int(request), slot), bits)
    for entry in config["transmissions"]:
        if entry["slot"] % 65536 != slot % 65536:
            continue
        user = entry["user"]
        harq, sr = users.get(user, [None, None])
        choice = entry.get("send", "harq")
        if choice == "none":
            sent.pop(user, None)
            continue
        if user in shorts:
            if choice not in ("harq", "sr"):
                raise CaseError(f"slot {slot}: unknown choice {choice!r} for short-format user {user}")
            count = page.resources[shorts[user][0]].bits
            bits = list(entry.get("bits", [0] * count))[:count]
            sent[user] = (short_hypothesis(page, shorts[user], bits, int(choice == "sr"), slot), bits)
            continue
        index = harq if choice == "harq" else sr
        if index is None:
            raise CaseError(f"slot {slot}: user {user} has no {choice} resource")
        count = page.resources[harq].bits if harq is not None else 0
        sent[user] = (index, list(entry.get("bits", [0] * count))[:count])
    return sent


def short_hypothesis(page, indices, bits, sr, slot):
    b0 = bits[0] if bits else 0
    b1 = bits[1] if len(bits) > 1 else 0
    for index in indices:
        resource = page.resources[index]
        if (resource.b0, resource.b1, resource.kind) == (b0, b1, sr):
            return index
    raise CaseError(f"slot {slot}: user {page.resources[indices[0]].user} has no hypothesis "
                    f"b1 b0 {b1}{b0}, SR {sr}")


# elements

class Scene:
    def __init__(self, config, rng):
        self.config = config
        self.n_rb = config["n_rb"]
        noise = config["noise_dbfs"]
        if np.isscalar(noise):
            noise = [noise] * ANTENNAS
        if len(noise) != ANTENNAS:
            raise CaseError("noise_dbfs needs one value or 16")
        self.noise = channel.dbfs(noise)
        self.reference = float(np.median(self.noise))
        self.rng = rng
        self.users = {}
        self.sequences = {0: base_sequences(0), 1: base_sequences(1)}
        self.origin = (config["first_slot"] - config["lead_slots"]) % 65536

    def user_channel(self, user):
        if user not in self.users:
            settings = self.config["channel"]
            snr = self.config["snr_db"]
            if not np.isscalar(snr):
                snr = self.rng.uniform(snr[0], snr[1])
            timing = settings["timing_ns"]
            fading = channel.Fading(self.rng, ANTENNAS, int(settings["taps"]), settings["tap_spacing_ns"],
                                    settings["doppler_hz"], timing_ns=self.rng.uniform(-timing, timing))
            self.users[user] = (fading, math.sqrt(channel.dbfs(snr) * self.reference))
        return self.users[user]

    def noise_power(self, slot_index, symbol):
        power = self.noise.copy()
        for step in self.config["noise_steps"]:
            step_index = (step["slot"] - self.origin) % 65536
            if step_index > 32768:
                step_index -= 65536
            if (slot_index, symbol) >= (step_index, step.get("symbol", 0)):
                antennas = step.get("antennas", list(range(ANTENNAS)))
                power[antennas] *= channel.dbfs(step["delta_db"])
        return power

    def slot(self, slot_index, page, sent):
        n_sc = 12 * self.n_rb
        values = np.zeros((SYMBOLS, n_sc, ANTENNAS), dtype=complex)
        for s in range(SYMBOLS):
            values[s] = channel.awgn(self.rng, (n_sc, ANTENNAS), self.noise_power(slot_index, s))
        if page is not None:
            for user, (index, bits) in sent.items():
                resource = page.resources[index]
                fading, amplitude = self.user_channel(user)
                count = len(bits)
                value = 1.0 if resource.short else channel.symbol_value(bits, count)
                for s in range(SYMBOLS):
                    out = channel.transmit(page, resource, s, value, self.sequences[page.bank])
                    if out is None:
                        continue
                    rb, x = out
                    subcarriers = np.arange(12 * rb, 12 * rb + 12)
                    response = fading.response(channel.symbol_time(slot_index, s), subcarriers)
                    values[s, 12 * rb:12 * rb + 12] += amplitude * response * x[:, None]
        real, imag = channel.quantize_elements(values)
        return (real.reshape(SYMBOLS, self.n_rb, 12, ANTENNAS).astype(np.int64),
                imag.reshape(SYMBOLS, self.n_rb, 12, ANTENNAS).astype(np.int64))


# timing and faults

def engine_cycles(plan, n_rb):
    worst = 0
    for step in plan:
        total = 40
        for rb in range(n_rb):
            updates = step["updates"][rb]
            total += max(48, len(updates) + 2 * sum(u.last for u in updates))
        worst = max(worst, total)
    return worst


def symbol_period(config, pages):
    if config["symbol_period_ns"]:
        return float(config["symbol_period_ns"])
    n_rb = config["n_rb"]
    need = max(6000.0, 1.5 * frames.frame_ns(n_rb))
    for page in pages:
        plan = symbol_plan(page, n_rb)
        need = max(need, 1.3 * engine_cycles(plan, n_rb) / 0.075 + 1500)
        if len(page.resources) > 64:
            need = max(need, 15000.0)
    return math.ceil(need / 40.0) * 40.0


def link_timing(config):
    if config["links"]:
        return [(float(link.get("start_ns", config["start_ns"])), float(link.get("ppm", 0.0)))
                for link in config["links"]]
    return [(config["start_ns"] + float(config["skew_ns"][k]), float(config["ppm"][k])) for k in range(LINKS)]


def fault_flags(config, slots, timing, period_ns):
    """(link, slot index, symbol) -> flags, and the clock stops per link."""
    flags = {}
    stops = [[] for _ in range(LINKS)]
    index_of = {slot: i for i, slot in enumerate(slots)}
    length = frames.frame_ns(config["n_rb"])
    for fault in config["faults"]:
        link = fault["link"]
        slot = fault["slot"] % 65536
        if slot not in index_of:
            raise CaseError(f"fault in slot {slot}, which the case does not send")
        first = index_of[slot] * SYMBOLS + fault.get("symbol", 0)
        kind = fault["type"]
        if kind == "stopclock":
            start, ppm = timing[link]
            at = frames.frame_start_ns(0.0, period_ns, ppm, first) + fault.get("offset_ns", 0.0)
            duration = float(fault["duration_ns"])
            stops[link].append((at, duration))
            for frame in range(len(slots) * SYMBOLS):
                begin = frames.frame_start_ns(0.0, period_ns, ppm, frame)
                if begin < at + duration and begin + length > at:
                    flags[(link, frame)] = flags.get((link, frame), 0) | frames.FLAG_DROP
            continue
        bit = {"crc": frames.FLAG_CRC, "drop": frames.FLAG_DROP, "cut": frames.FLAG_CUT}[kind]
        for frame in range(first, first + fault.get("count", 1)):
            flags[(link, frame)] = flags.get((link, frame), 0) | bit
    return flags, stops


def link_rules(config, slots, flags):
    """Per slot a string with one letter per link: V must be valid, I must be invalid, E either.

    A run of E slots may only go from invalid to valid, because a link that is lost stays out
    until it rejoins."""
    count = len(slots)
    lead = min(config["lead_slots"], count)
    rules = [["E" if i < lead else "V"] * LINKS for i in range(count)]
    loss_links = 0
    for link in range(LINKS):
        if not config["link_enable"] >> link & 1:
            for i in range(count):
                rules[i][link] = "I"
            continue
        losses = []
        run = 0
        for f in range(count * SYMBOLS):
            value = flags.get((link, f), 0)
            run = run + 1 if value else 0
            if value:
                rules[f // SYMBOLS][link] = "I"
                if value & (frames.FLAG_DROP | frames.FLAG_CUT) or run >= config["loss_count"]:
                    losses.append(f // SYMBOLS)
        for reset in config["resets"]:
            mask = int(str(reset["mask"]), 0)
            if mask >> (4 + link) & 1 or mask & 0x1:
                losses.append(slots.index(reset["after_slot"] % 65536))
        for lost in losses:
            loss_links |= 1 << link
            for i in range(lost, min(count, lost + config["rejoin_slots"] + 1)):
                if rules[i][link] == "V":
                    rules[i][link] = "E"
    return ["".join(r) for r in rules], loss_links


def register_settings(config, period_ns):
    registers = frames.registers(config["n_rb"], period_ns, config["link_enable"], config["loss_count"])
    given = config["registers"] or {}
    unknown = set(given) - set(TIMING_REGISTERS)
    if unknown:
        raise CaseError(f"registers: {sorted(unknown)} cannot be set, only {sorted(TIMING_REGISTERS)}")
    values = {TIMING_REGISTERS[name]: int(value) for name, value in given.items()}
    return [(address, values.get(address, value)) for address, value in registers]


def enable_masks(config, slots, case_slots):
    """LINK_ENABLE as the sequencer takes it at the start of each slot. A write during slot n
    takes effect at n + 1, so the slot in progress ends with the old value."""
    written = {}
    for write in config["enable_writes"]:
        after = write["after_slot"] % 65536
        if after not in case_slots:
            raise CaseError(f"LINK_ENABLE written after slot {after}, which is not a case slot")
        if after in written:
            raise CaseError(f"two LINK_ENABLE writes during slot {after}")
        written[after] = (int(str(write["value"]), 0) & 0xF, write.get("delay_ns", 0))
    masks = []
    mask = config["link_enable"]
    for slot in slots:
        masks.append(mask)
        mask = written.get(slot, (mask, 0))[0]
    return masks, written


# bank writes

def plan_bank_writes(config, slots, pages, banks):
    """Each write goes right after the commit for its slot. It is refused when the pending or
    the sequencing page names its bank, and accepted when no page from two slots back on does."""
    writes = []
    for entry in config["bank_writes"]:
        slot = entry["slot"] % 65536
        bank = int(entry["bank"])
        if slot not in slots or pages[slots.index(slot)] is None:
            raise CaseError(f"bank write after the commit for slot {slot}, which has no page")
        i = slots.index(slot)
        named = [pages[j].bank if j >= 0 and pages[j] is not None else None for j in (i, i - 1, i - 2)]
        if bank in named[:2]:
            status = 3
        elif bank == named[2]:
            # the detector may or may not have finished that slot when the write arrives
            raise CaseError(f"bank {bank} after the commit for slot {slot} is named only by the page in detection")
        else:
            status = 0
        if "beta" in entry:
            table = threshold.short_beta_table(float(entry["beta"]))
            entries = entry.get("entries", list(range(32)))
            if entries != list(range(entries[0], entries[0] + len(entries))) or entries[-1] > 31:
                raise CaseError(f"beta entries {entries}: not a run of consecutive entries below 32")
            writes.append({"after_commit": slot, "before_slot": (slot + 1) % 65536, "bank": bank, "table": "cover",
                           "index": entries[0], "address": frames.COVER_BANK + 0x1000 * bank + 4 * entries[0],
                           "values": [table[n] for n in entries], "status": status})
            continue
        later = [p for p in pages[i + 1:] if p is not None and p.bank == bank]
        sequence = later[0].seq0[0] if later else 0
        index = 12 * sequence
        word = banks[bank].sequence_words[index]
        real, imag = word >> 16 & 0xFFFF, word & 0xFFFF
        value = ((-imag) & 0xFFFF if imag != 0x8000 else 0x7FFF) << 16 | real
        writes.append({"after_commit": slot, "before_slot": (slot + 1) % 65536, "bank": bank, "index": index,
                       "address": frames.SEQUENCE_BANK + 0x1000 * bank + 4 * index, "value": value,
                       "status": status})
    return writes


def configured_banks(config, short):
    """(banks, banks whose beta words the host writes) after each configuration: the first at the
    start, the next after each dp_clk reset, the last one repeated."""
    given = config["beta_banks"]
    if given is None:
        given = [[0, 1]]
    elif not given or not isinstance(given[0], list):
        given = [given]
    out = []
    for written in given:
        banks = []
        for b in range(2):
            bank = default_bank(b)
            if b in written and short:
                bank = short_bank(bank, config["page"]["false_alarm"])
            elif b not in written:
                bank = with_beta(bank, swept_bank().cover_words[:32])
            banks.append(bank)
        out.append((banks, set(written)))
    return out


def configuration_after(configured, resets):
    return configured[min(resets, len(configured) - 1)]


def reset_banks(configured, count):
    """The banks after each dp_clk reset, where they differ from those at the start."""
    after = [configuration_after(configured, k + 1)[0] for k in range(count)]
    if all(a.to_json() == b.to_json() for banks in after for a, b in zip(banks, configured[0][0])):
        return {}
    return {"reset_banks": [[bank.to_json() for bank in banks] for banks in after]}


def short_bank(bank, rate):
    """The bank with the short-format thresholds in cover entries 0 to 31."""
    covers = list(bank.cover_words)
    covers[:32] = threshold.short_beta_table(rate)
    return Bank(bank.sequence_words, covers)


def written_bank(bank, write):
    if write.get("table") == "cover":
        covers = list(bank.cover_words)
        covers[write["index"]:write["index"] + len(write["values"])] = write["values"]
        return Bank(bank.sequence_words, covers)
    words = list(bank.sequence_words)
    words[write["index"]] = write["value"]
    return Bank(words, bank.cover_words)


# outputs

def hex_words(words):
    return " ".join(f"{w:x}" for w in words)


def bursts(address, words):
    lines = []
    for offset in range(0, len(words), 256):
        chunk = words[offset:offset + 256]
        lines.append(f"B {address + 4 * offset:x} {len(chunk)} {hex_words(chunk)}")
    return lines


def configuration(config, registers, banks, beta_written=(0, 1)):
    lines = [f"W {address:x} {value:x}" for address, value in registers]
    lines.append(f"R {frames.REG_ID:x} {frames.ID_VALUE:x}")
    lines.append(f"R {frames.REG_N_RB:x} {config['n_rb']:x}")
    for b, bank in enumerate(banks):
        lines.append(f"# bank {b}")
        lines += bursts(frames.SEQUENCE_BANK + 0x1000 * b, bank.sequence_words)
        if b in beta_written:
            lines += bursts(frames.COVER_BANK + 0x1000 * b, bank.cover_words)
        else:
            # the beta words keep what the sweep after the reset left in them
            lines += bursts(frames.COVER_BANK + 0x1000 * b + 4 * 32, bank.cover_words[32:])
            lines.append(f"R {frames.COVER_BANK + 0x1000 * b:x} {bank.cover_words[0]:x}")
    lines.append(f"R {frames.SEQUENCE_BANK:x} {banks[0].sequence_words[0]:x}")
    lines.append(f"W {frames.REG_CONTROL:x} 1")
    return lines


def reset_mask(reset):
    return int(str(reset["mask"]), 0)


def page_bursts(page):
    lines = bursts(frames.PAGE_HEADER, page.header_words())
    if page.resources:
        lines += bursts(frames.PAGE_RESOURCES, page.resource_words())
    return lines


def host_script(config, registers, configured, slots, pages, period_ns, timing, bank_writes, capture_steps=None,
                enables=None):
    lines = ["# configuration"] + configuration(config, registers, *configured[0])
    dp_resets = 0

    slot_ns = SYMBOLS * period_ns
    lead = config["lead_slots"]
    paged = [(i, page) for i, page in enumerate(pages) if page is not None]
    resets = {r["after_slot"] % 65536: reset_mask(r) for r in config["resets"] if not r.get("commit")}
    probes = {r["after_slot"] % 65536: int(str(r["probe"]), 0) for r in config["resets"] if "probe" in r}
    delays = {r["after_slot"] % 65536: r["delay_ns"] for r in config["resets"] if "delay_ns" in r}
    commit_resets = {(r["after_slot"] + 1) % 65536: reset_mask(r) for r in config["resets"] if r.get("commit")}
    early = {s % 65536 for s in config["early_pages"]}
    started = False
    for order, (index, page) in enumerate(paged):
        lines.append(f"# slot {slots[index]}")
        if slots[index] not in early:
            lines += page_bursts(page)
        lines.append(f"C {page.page_id:x} 0")
        for write in bank_writes:
            if write["after_commit"] != slots[index]:
                continue
            if "values" not in write:
                lines.append(f"W {write['address']:x} {write['value']:x} {write['status']}")
            elif write["status"] == 0:
                lines += bursts(write["address"], write["values"])
            else:
                lines += [f"W {write['address'] + 4 * k:x} {value:x} {write['status']}"
                          for k, value in enumerate(write["values"])]
        if slots[index] in commit_resets:
            # the repeated commit must return the stored status and not run a second time
            lines.append(f"DOMAIN_RESET {commit_resets[slots[index]]:x}")
            lines.append(f"C {page.page_id:x} 1")
            lines.append("RESYNC")
            lines.append(f"C {page.page_id:x} 0")
        if order + 1 < len(paged) and slots[paged[order + 1][0]] in early:
            # a large page takes longer to write than a slot, so it goes into the shadow page ahead
            lines.append(f"# slot {slots[paged[order + 1][0]]}, written ahead")
            lines += page_bursts(paged[order + 1][1])
        if not started:
            lines.append("GO")
            wait = max(t[0] for t in timing) + (lead - 0.5) * slot_ns
            if wait > 0:
                lines.append(f"WAITNS {math.ceil(wait)}")
            started = True
        next_index = paged[order + 1][0] if order + 1 < len(paged) else None
        stop = next_index if next_index is not None else index + 1
        for i in range(index, stop):
            lines.append(f"WAITSLOT {slots[i]}")
            if slots[i] in resets:
                mask = resets[slots[i]]
                if slots[i] in delays:
                    lines.append(f"WAITNS {math.ceil(delays[slots[i]])}")
                probe = f" {probes[slots[i]]:x}" if slots[i] in probes else ""
                lines.append(f"DOMAIN_RESET {mask:x}{probe}")
                if mask & 0x2:
                    lines.append("RESYNC")
                if mask & 0x1:
                    # the registers and banks are in the reset domain, so the host sets them up again
                    lines.append("WAITNS 2000")
                    lines.append(f"W {frames.REG_CONTROL:x} 0")
                    dp_resets += 1
                    lines += configuration(config, registers, *configuration_after(configured, dp_resets))
            if enables and slots[i] in enables:
                value, delay = enables[slots[i]]
                if delay:
                    lines.append(f"WAITNS {math.ceil(delay)}")
                lines.append(f"W {frames.REG_LINK_ENABLE:x} {value:x}")
    if not started:
        lines.append("GO")
    last = len(slots) - config["trail_slots"]
    for i in range(last, min(len(slots), last + 2)):
        lines.append(f"WAITSLOT {slots[i]}")
    lines.append(f"WAITNS {math.ceil(slot_ns)}")
    if capture_steps:
        lines = add_capture(lines, capture_steps)
    return "\n".join(lines) + "\n"


def generate(config, out_dir):
    rng = np.random.default_rng(config["seed"])
    n_rb = config["n_rb"]
    lead = config["lead_slots"]
    first = config["first_slot"] % 65536
    total = lead + config["slots"] + config["trail_slots"]
    # after a jump slot n the links announce n + 2
    jumps = {s % 65536 for s in config["slot_jumps"]}
    slots = [(first - lead) % 65536]
    while len(slots) < total:
        slots.append((slots[-1] + (2 if slots[-1] in jumps else 1)) % 65536)
    case_slots = slots[lead:lead + config["slots"]]
    unpaged = {s % 65536 for s in config["unpaged_slots"]}
    overflowed = {s % 65536 for s in config["overflow_slots"]}
    for jump in jumps:
        if jump not in case_slots[:-1]:
            raise CaseError(f"slot jump after slot {jump}, which is not a case slot followed by another")
    for reset in config["resets"]:
        mask = reset_mask(reset)
        after = reset["after_slot"] % 65536
        if after not in case_slots:
            raise CaseError(f"reset after slot {after}, which is not a case slot")
        if mask & 0x1 and mask != 0x1:
            raise CaseError("a dp_clk reset must not be combined with other domains")
        following = (after + 1) % 65536
        if mask & 0x1 and following in case_slots and following not in unpaged:
            raise CaseError(f"slot {following} must have no page, because the links rejoin after a dp_clk reset")
        if reset.get("commit"):
            if mask != 0x2:
                raise CaseError("only an eth_clk reset can follow a commit")
            if following not in case_slots or {after, following} & unpaged:
                raise CaseError(f"a reset after the commit for slot {following} needs pages in {after} and {following}")

    capture_config = None
    capture_steps = None
    if config["capture"] is not None:
        try:
            capture_config = capture.settings(config["capture"])
            capture_steps = capture.plan(capture_config, slots)
        except capture.CaptureError as error:
            raise CaseError(str(error)) from None

    banks = [default_bank(0), default_bank(1)]
    betas = threshold.beta_table(config["page"]["false_alarm"])
    if config["resources"] is not None:
        bases = [explicit_resources(config["resources"])]
    else:
        patterns = config["users"] if isinstance(config["users"], list) else [config["users"]]
        bases = [pattern_resources(config, np.random.default_rng(rng.integers(1 << 31)), users)
                 for users in patterns]
    if config["short_users"]:
        # a stream of its own, so that the draws of every other choice stay as they were
        short_rng = np.random.default_rng([config["seed"], 0x5407])
        groups = config["short_users"]
        count = math.lcm(len(bases), len(groups))
        bases = [bases[i % len(bases)] + short_resources(config, groups[i % len(groups)], bases[i % len(bases)],
                                                         short_rng)
                 for i in range(count)]
    configured = configured_banks(config, any(r.short for base in bases for r in base))
    banks = configured[0][0]

    pages = [None] * total
    page_id = 0
    for i, slot in enumerate(slots):
        if slot in case_slots and slot not in unpaged:
            page_id += 1
            bank = config["page"]["bank"]
            if bank == "alternate":
                bank = page_id % 2
            elif isinstance(bank, list):
                bank = bank[(page_id - 1) % len(bank)]
            base = bases[(page_id - 1) % len(bases)]
            pages[i] = make_page(config, slot, page_id, base, rng, betas, int(bank))

    for slot in config["early_pages"]:
        index = slots.index(slot % 65536) if slot % 65536 in slots else None
        if index is None or pages[index] is None or all(page is None for page in pages[:index]):
            raise CaseError(f"early page for slot {slot}, which has no page or no page before it")

    # A page for n + 2 is committed during slot n and is pending at the jump, so it is
    # dropped with an event, because symbol 0 was prepared for slot n + 1.
    dropped = {}
    for jump in jumps:
        index = slots.index((jump + 2) % 65536)
        if pages[index] is not None:
            dropped[slots[index]] = pages[index].page_id

    # A slot that starts with no link allowed runs without a link, and its page is dropped with an
    # event. A link allowed again during slot n rejoins at n + 1, with an event.
    masks, enables = enable_masks(config, slots, case_slots)
    no_link = {slot for slot, mask in zip(slots, masks) if mask == 0}
    for index, slot in enumerate(slots):
        if slot in no_link and pages[index] is not None:
            dropped[slot] = pages[index].page_id
    rejoins = [{"slot": slots[i], "link": k} for i in range(1, len(slots)) for k in range(LINKS)
               if masks[i] >> k & 1 and not masks[i - 1] >> k & 1]

    period_ns = symbol_period(config, [p for p in pages if p is not None])
    writes = plan_bank_writes(config, slots, pages, banks)
    timing = link_timing(config)
    flags, stops = fault_flags(config, slots, timing, period_ns)
    rules, loss_links = link_rules(config, slots, flags)
    rules = ["".join("I" if not mask >> k & 1 else rule for k, rule in enumerate(letters))
             for letters, mask in zip(rules, masks)]
    # the sequencer may start the slot after a jump late, so its links may be invalid
    for jump in jumps:
        index = slots.index((jump + 2) % 65536)
        rules[index] = "".join("E" if rule == "V" else rule for rule in rules[index])
    registers = register_settings(config, period_ns)

    dp_resets = [r["after_slot"] % 65536 for r in config["resets"] if reset_mask(r) & 0x1]
    silent = set()
    optional = set()
    for after in dp_resets:
        # results of the slot before may be out already; until the first new page, a slot that the
        # sequencer processes after it is enabled again sends its header with the no-page flag, and
        # which slots those are depends on when the host enables it
        i = slots.index(after)
        gap = [after]
        for later in slots[i + 1:]:
            if pages[slots.index(later)] is not None:
                break
            gap.append(later)
        optional.update(gap)
        optional.add((after - 1) % 65536)
    required = {(r["after_slot"] + 1) % 65536 for r in config["resets"] if r.get("commit")}

    scene = Scene(config, rng)
    engine = Engine()
    state = DetectorState()
    model_banks = list(banks)
    os.makedirs(out_dir, exist_ok=True)
    link_frames = [[] for _ in range(LINKS)]
    slot_entries = []
    for i, slot in enumerate(slots):
        page = pages[i]
        if slot in dp_resets:
            state = DetectorState()
            model_banks = list(configuration_after(configured, dp_resets.index(slot) + 1)[0])
        for write in writes:
            if write["before_slot"] == slot and write["status"] == 0:
                model_banks[write["bank"]] = written_bank(model_banks[write["bank"]], write)
        for rejoin in rejoins:
            if rejoin["slot"] == slot:
                state.clear_link(rejoin["link"])
        sent = draw_traffic(config, page, slot, rng) if page is not None else {}
        y_i, y_q = scene.slot(i, page, sent)
        for link in range(LINKS):
            for s in range(SYMBOLS):
                words = frames.element_words(y_i[s, :, :, 4 * link:4 * link + 4].reshape(-1, LINK_ANTENNAS),
                                             y_q[s, :, :, 4 * link:4 * link + 4].reshape(-1, LINK_ANTENNAS))
                link_frames[link].append((slot, s, n_rb, flags.get((link, i * SYMBOLS + s), 0), words))
        valid = sum(1 << k for k in range(LINKS) if rules[i][k] in "VE")
        entry = {"slot": slot, "kind": "lead" if i < lead else ("case" if slot in case_slots else "trail"),
                 "rules": rules[i], "paged": page is not None and slot not in dropped}
        if slot in dropped:
            entry["dropped_page"] = dropped[slot]
            page = None
        for key, members in (("absent", silent), ("optional", optional), ("required", required),
                             ("overflow", overflowed), ("no_link", no_link)):
            if slot in members:
                entry[key] = True
        if page is not None:
            plan = symbol_plan(page, n_rb)
            partials, sums, counts = engine.run_slot(page, plan, y_i, y_q, model_banks[page.bank])
            result, after_state = detect(page, partials, sums, counts, valid, state, bank=model_banks[page.bank],
                                         overflow=slot in overflowed)
            if slot not in silent:
                state = after_state
            entry.update({
                "header": page.header_words(), "resources": page.resource_words(),
                "noise_count": int(counts[0]),
                "sent": {str(u): {"resource": r, "bits": b} for u, (r, b) in sent.items()},
                "nominal": {"valid": valid, "used": result.used, "flags": result.flags,
                            "records": [f"{w:016x}" for w in result.records]}})
        elif slot in no_link:
            entry["nominal"] = {"valid": 0, "used": 0, "flags": FLAG_NO_PAGE | FLAG_NO_LINK, "records": []}
        else:
            entry["nominal"] = {"valid": valid, "used": 0, "flags": 0x2 | (FLAG_OVERFLOW if slot in overflowed else 0),
                                "records": []}
        slot_entries.append(entry)

    for link in range(LINKS):
        start, ppm = timing[link]
        frames.write_link(os.path.join(out_dir, f"link{link}.txt"), link, start, period_ns, ppm,
                          link_frames[link], stops[link])
    with open(os.path.join(out_dir, "host.txt"), "w") as handle:
        handle.write(host_script(config, registers, configured, slots, pages, period_ns, timing, writes, capture_steps,
                                 enables))

    expected = {
        "format": 1,
        "name": config["name"],
        "n_rb": n_rb,
        "period_ns": period_ns,
        "registers": [[a, v] for a, v in registers],
        "banks": [bank.to_json() for bank in banks],
        **reset_banks(configured, len(dp_resets)),
        "rejoin_slots": config["rejoin_slots"],
        "latency_limit_ns": config["latency_limit_ns"],
        "eth_resets": [r["after_slot"] % 65536 for r in config["resets"] if reset_mask(r) & 0x2],
        "dp_resets": dp_resets,
        "bank_writes": writes,
        "loss_links": loss_links,
        "drop_events": [{"slot": s, "page_id": p} for s, p in sorted(dropped.items())],
        "skipped_slots": sorted((j + 1) % 65536 for j in jumps),
        "slots": slot_entries,
    }
    if rejoins:
        expected["rejoin_events"] = rejoins
    if capture_config is not None:
        expected["capture"] = capture_config
    with open(os.path.join(out_dir, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)
    return expected


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.case")
    parser.add_argument("case", help="case file (tests/cases/*.json)")
    parser.add_argument("out", help="output directory")
    args = parser.parse_args(argv)
    try:
        config = load_config(args.case)
        expected = generate(config, args.out)
    except (CaseError, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"model.case: {error}", file=sys.stderr)
        return 1
    paged = [s for s in expected["slots"] if s["paged"]]
    print(f"{expected['name']}: {len(expected['slots'])} slots ({len(paged)} paged), "
          f"n_rb {expected['n_rb']}, symbol period {expected['period_ns']:.0f} ns -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
