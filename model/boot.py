import argparse
import copy
import json
import os
import sys
import zlib

import numpy as np

from . import frames

FLASH_SIZE = 1 << 24
SECTOR = 65536
PAGE = 256
GOLDEN_BASE = 0x000000
UPGRADE_BASE = 0x400000
UPGRADE_END = 0x800000
RECORD = 0xFF0000
MAGIC = b"PIMG"
MAX_BODY = 4096

FLASH_STATUS = 0x50000
FLASH_ADDRESS = 0x50004
FLASH_COMMAND = 0x50008
FLASH_BUFFER = 0x50100
READ_PAGE, ERASE_SECTOR, PROGRAM_PAGE, OPEN_UPDATE, MARK_INSTALLED, CONFIRM = 1, 2, 3, 4, 5, 6

RECORDS = {
    "none": bytes([0xFF, 0xFF, 0xFF, 0xFF]),
    "installed": bytes([0x7F, 0x50, 0x55, 0x43]),
    "trial": bytes([0x3F, 0x50, 0x55, 0x43]),
    "confirmed": bytes([0x1F, 0x50, 0x55, 0x43]),
}

# time limits of the host polls, in microseconds
DECISION_US = 300
IDLE_US = 600

DEFAULTS = {
    "golden_bytes": 300,
    "upgrade_bytes": 700,
    "seed": 1,
    "preload": {"upgrade": None, "record": "none"},
    "phy_reset_cycles": 1500,
    "timeout_us": 3000,
    "chains": [],
}
BOOT_FIELDS = {"role", "fallback", "steps", "end", "record", "upgrade", "erases", "programs", "within_us",
               "phy_reset", "name"}


class BootError(ValueError):
    pass


# images

def make_image(role, next_address, length, seed):
    body = bytes(np.random.default_rng(seed).integers(0, 256, length, dtype=np.uint8))
    crc = zlib.crc32(body) & 0xFFFFFFFF
    header = MAGIC + bytes([role]) + next_address.to_bytes(3, "big") + length.to_bytes(2, "big") + b"\0\0"
    return header + crc.to_bytes(4, "big") + body


def check_image(flash, base):
    """role and next boot address of a valid image at base, else None"""
    header = bytes(flash[base:base + 16])
    length = int.from_bytes(header[8:10], "big")
    if header[:4] != MAGIC or header[4] > 1 or not 0 < length <= MAX_BODY:
        return None
    body = bytes(flash[base + 16:base + 16 + length])
    if zlib.crc32(body) & 0xFFFFFFFF != int.from_bytes(header[12:16], "big"):
        return None
    return header[4], int.from_bytes(header[5:8], "big")


def blank_flash():
    return bytearray(b"\xff" * FLASH_SIZE)


def write_flash(path, flash):
    """runs of bytes other than 0xFF in $readmemh form, as the testbench dumps them"""
    lines = []
    data = np.frombuffer(bytes(flash), dtype=np.uint8)
    used = np.nonzero(data != 0xFF)[0]
    previous = -2
    for address in used:
        if address != previous + 1:
            lines.append(f"@{address:06x}")
        lines.append(f"{data[address]:02x}")
        previous = address
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_flash(path):
    flash = blank_flash()
    address = 0
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                if word.startswith("@"):
                    address = int(word[1:], 16)
                else:
                    flash[address % FLASH_SIZE] = int(word, 16)
                    address += 1
    return flash


# host steps

def buffer_words(page):
    page = page + b"\xff" * (PAGE - len(page))
    return [int.from_bytes(page[4 * n:4 * n + 4], "little") for n in range(PAGE // 4)]


def idle():
    return [f"POLL {FLASH_STATUS:x} 20 0 {IDLE_US}"]


def command(code, status=0):
    return [f"W {FLASH_COMMAND:x} {code:x}" + (f" {status}" if status else "")] + ([] if status else idle())


def expand(step, image):
    pages = [image[p:p + PAGE] for p in range(0, len(image), PAGE)]
    words = step.split()
    name = words[0]
    if name == "decision":
        return [f"POLL {FLASH_STATUS:x} 100 100 {DECISION_US}"]
    if name == "idle":
        return idle()
    if name == "status":
        return [f"R {FLASH_STATUS:x} {int(words[1], 16):x}"]
    if name == "open":
        return command(OPEN_UPDATE)
    if name == "erase":
        lines = []
        for sector in range(0, len(image), SECTOR):
            lines += [f"W {FLASH_ADDRESS:x} {UPGRADE_BASE + sector:x}"] + command(ERASE_SECTOR)
        return lines
    if name == "fill":
        # buffer of page n of the image
        page = int(words[1])
        return [f"B {FLASH_BUFFER:x} 64 " + " ".join(f"{w:x}" for w in buffer_words(pages[page]))]
    if name == "program":
        lines = []
        for number, page in enumerate(pages):
            lines += expand(f"fill {number}", image)
            lines += [f"W {FLASH_ADDRESS:x} {UPGRADE_BASE + PAGE * number:x}"] + command(PROGRAM_PAGE)
        return lines
    if name == "verify":
        lines = []
        for number, page in enumerate(pages):
            lines += [f"W {FLASH_ADDRESS:x} {UPGRADE_BASE + PAGE * number:x}"] + command(READ_PAGE)
            lines.append(f"RB {FLASH_BUFFER:x} 64 0 " + " ".join(f"{w:x}" for w in buffer_words(page)))
        return lines
    if name == "mark":
        return command(MARK_INSTALLED)
    if name == "confirm":
        return command(CONFIRM)
    if name == "install":
        return sum((expand(s, image) for s in ("open", "erase", "program", "verify", "mark")), [])
    if name[0].isupper():
        return [step]
    raise BootError(f"unknown step {step!r}")


# case

def load_config(path):
    with open(path) as handle:
        given = json.load(handle)
    config = copy.deepcopy(DEFAULTS)
    for key, value in given.items():
        if key in ("name", "ci", "boots"):
            continue
        if key not in config:
            raise BootError(f"unknown field {key!r}")
        if isinstance(config[key], dict):
            unknown = set(value) - set(config[key])
            if unknown:
                raise BootError(f"unknown fields in {key}: {sorted(unknown)}")
            config[key].update(value)
        else:
            config[key] = value
    config["name"] = given.get("name", os.path.splitext(os.path.basename(path))[0])
    return config


def preload_flash(settings, golden, upgrade, config):
    flash = blank_flash()
    flash[GOLDEN_BASE:GOLDEN_BASE + len(golden)] = golden
    kind = settings.get("upgrade")
    if kind == "image":
        flash[UPGRADE_BASE:UPGRADE_BASE + len(upgrade)] = upgrade
    elif kind == "corrupt":
        bad = bytearray(upgrade)
        bad[16 + len(bad) // 3] ^= 0x10
        flash[UPGRADE_BASE:UPGRADE_BASE + len(bad)] = bad
    elif kind == "old":
        old = make_image(1, GOLDEN_BASE, 500, config["seed"] + 7)
        flash[UPGRADE_BASE:UPGRADE_BASE + len(old)] = old
    elif kind is not None:
        raise BootError(f"unknown preloaded upgrade {kind!r}")
    record = settings.get("record", "none")
    if record not in RECORDS:
        raise BootError(f"unknown record {record!r}")
    flash[RECORD:RECORD + 4] = RECORDS[record]
    return flash


def generate(config, out_dir):
    golden = make_image(0, UPGRADE_BASE, config["golden_bytes"], config["seed"])
    upgrade = make_image(1, GOLDEN_BASE, config["upgrade_bytes"], config["seed"] + 1)
    if not config["chains"]:
        raise BootError("a boot case needs at least one chain")
    os.makedirs(out_dir, exist_ok=True)
    chains = []
    for number, chain in enumerate(config["chains"]):
        preload = copy.deepcopy(config["preload"])
        preload.update(chain.get("preload", {}))
        chain_dir = os.path.join(out_dir, f"chain{number}")
        os.makedirs(chain_dir, exist_ok=True)
        initial = os.path.join(chain_dir, "flash_initial.hex")
        write_flash(initial, preload_flash(preload, golden, upgrade, config))
        boots = []
        for index, boot in enumerate(chain["boots"]):
            unknown = set(boot) - BOOT_FIELDS
            if unknown:
                raise BootError(f"chain {number} boot {index}: unknown fields {sorted(unknown)}")
            if boot.get("end") not in ("script", "reconfig", "poweroff"):
                raise BootError(f"chain {number} boot {index}: end must be script, reconfig or poweroff")
            boot_dir = os.path.join(chain_dir, f"boot{index}")
            os.makedirs(boot_dir, exist_ok=True)
            lines = []
            for step in boot.get("steps", []):
                lines += expand(step, upgrade)
            with open(os.path.join(boot_dir, "host.txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            for link in range(4):
                frames.write_link(os.path.join(boot_dir, f"link{link}.txt"), link, 2000.0, 6000.0, 0.0, [], [])
            boots.append(dict(boot, directory=boot_dir))
        chains.append({"name": chain.get("name", f"chain{number}"), "initial": initial, "boots": boots})
    expected = {"format": 1, "kind": "boot", "name": config["name"], "phy_reset_cycles": config["phy_reset_cycles"],
                "timeout_us": config["timeout_us"], "upgrade": upgrade.hex(), "chains": chains}
    with open(os.path.join(out_dir, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)
    return expected


# the configuration logic of the device

def load_image(flash, base):
    """(base, role, next boot address, fell back) of the image the device loads, or None"""
    found = check_image(flash, base)
    if found is not None:
        return base, found[0], found[1], False
    if base == 0:
        return None
    found = check_image(flash, 0)
    if found is None:
        return None
    return 0, found[0], found[1], True


def read_report(path):
    report = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                report[fields[0]] = fields[1:]
    for key in ("STOP", "FLASH", "PHYRESET", "ERRORS"):
        if key not in report:
            raise BootError(f"{path}: no {key} line")
    return report


def check_boot(boot, loaded, before, after, report, upgrade, phy_reset_cycles):
    """problems of one boot: what was loaded, how the run ended and what the flash holds"""
    problems = []
    base, role, _, fell_back = loaded
    if role != boot["role"]:
        problems.append(f"loaded role {role} at {base:06x}, expected role {boot['role']}")
    if fell_back != bool(boot.get("fallback", False)):
        problems.append(f"fallback to address 0 is {fell_back}, expected {bool(boot.get('fallback', False))}")
    reason = report["STOP"][0]
    if reason != boot["end"]:
        problems.append(f"run ended by {reason}, expected {boot['end']}")
    if "within_us" in boot:
        if "RECONFIG" not in report:
            problems.append("no reconfig_n pulse")
        elif int(report["RECONFIG"][0]) > 1000 * boot["within_us"]:
            problems.append(f"reconfig_n fell at {int(report['RECONFIG'][0]) / 1000:.1f} us, "
                            f"limit {boot['within_us']} us")
    erases, programs, errors, _ = (int(x) for x in report["FLASH"])
    if errors:
        problems.append(f"{errors} protocol errors at the flash")
    for key, value in (("erases", erases), ("programs", programs)):
        if key in boot and boot[key] != value:
            problems.append(f"{value} {key} at the flash, expected {boot[key]}")
    if int(report["ERRORS"][0]):
        problems.append(f"{report['ERRORS'][0]} testbench errors")
    if boot.get("phy_reset"):
        over, cycles = (int(x) for x in report["PHYRESET"])
        if not over or not phy_reset_cycles <= cycles <= phy_reset_cycles + 32:
            problems.append(f"power-up PHY reset of {cycles} dp_clk cycles (released {over}), "
                            f"expected {phy_reset_cycles} to {phy_reset_cycles + 32}")

    # only the upgrade region and the boot record sector may change
    for first, last, what in ((0, UPGRADE_BASE, "golden region"), (UPGRADE_END, RECORD, "unused region")):
        if before[first:last] != after[first:last]:
            changed = next(i for i in range(first, last) if before[i] != after[i])
            problems.append(f"{what} changed, first at {changed:06x}")
    if before[RECORD + 4:] != after[RECORD + 4:]:
        problems.append("boot record sector changed beyond the record")
    record = boot.get("record")
    if record is not None and bytes(after[RECORD:RECORD + 4]) != RECORDS[record]:
        problems.append(f"boot record {bytes(after[RECORD:RECORD + 4]).hex()}, expected {record} "
                        f"({RECORDS[record].hex()})")
    region = boot.get("upgrade")
    if region == "unchanged" and before[UPGRADE_BASE:UPGRADE_END] != after[UPGRADE_BASE:UPGRADE_END]:
        problems.append("upgrade region changed")
    elif region == "image":
        wanted = blank_flash()[UPGRADE_BASE:UPGRADE_END]
        wanted[:len(upgrade)] = upgrade
        if after[UPGRADE_BASE:UPGRADE_END] != wanted:
            changed = next(i for i in range(len(wanted)) if wanted[i] != after[UPGRADE_BASE + i])
            problems.append(f"upgrade region differs from the image, first at {UPGRADE_BASE + changed:06x}")
    elif region == "erased" and after[UPGRADE_BASE:UPGRADE_END] != blank_flash()[UPGRADE_BASE:UPGRADE_END]:
        problems.append("upgrade region not erased")
    elif region not in (None, "unchanged", "image", "erased"):
        raise BootError(f"unknown upgrade expectation {region!r}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.boot")
    parser.add_argument("case", help="case file (tests/cases/*.json)")
    parser.add_argument("out", help="output directory")
    args = parser.parse_args(argv)
    try:
        config = load_config(args.case)
        expected = generate(config, args.out)
    except (BootError, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"model.boot: {error}", file=sys.stderr)
        return 1
    boots = sum(len(c["boots"]) for c in expected["chains"])
    print(f"{expected['name']}: {len(expected['chains'])} chains, {boots} boots -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
