import re
from pathlib import Path

RULE = re.compile(r"=+( +=+)+")
UNDERLINE = re.compile(r"([=\-~^])\1{2,}")
NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?")


class BudgetError(Exception):
    pass


def plain(text):
    # unicode minus and rst literals, so that cells compare and parse as typed
    return text.replace("\u2212", "-").replace("``", "").strip()


def read_tables(path):
    """Simple tables of an rst file as (section, header, rows), cells joined over continuation lines."""
    path = Path(path)
    if not path.is_file():
        raise BudgetError(f"budget document {path} is missing")
    lines = path.read_text().splitlines()
    tables = []
    section = ""
    number = 0
    while number < len(lines):
        line = lines[number]
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if line.strip() and UNDERLINE.fullmatch(following) and len(following) >= len(line.rstrip()) \
                and not RULE.fullmatch(line):
            section = line.strip()
            number += 2
            continue
        if not RULE.fullmatch(line.rstrip()):
            number += 1
            continue

        columns = [found.start() for found in re.finditer(r"=+", line)]
        rules = [number]
        end = number + 1
        while end < len(lines):
            if RULE.fullmatch(lines[end].rstrip()):
                rules.append(end)
                after = lines[end + 1] if end + 1 < len(lines) else ""
                if not after.strip():
                    break
            end += 1
        if len(rules) < 2:
            raise BudgetError(f"{path}:{number + 1}: table in '{section}' has no closing rule")

        def cells(text):
            return [text[start:columns[index + 1] if index + 1 < len(columns) else len(text)].strip()
                    for index, start in enumerate(columns)]

        def gather(first, last):
            rows = []
            for text in lines[first:last]:
                if not text.strip():
                    continue
                fields = cells(text)
                if fields[0] or not rows:
                    rows.append(fields)
                else:
                    rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], fields)]
            return rows

        if len(rules) >= 3:
            header = [" ".join(parts).strip() for parts in zip(*gather(rules[0] + 1, rules[1]))] \
                if rules[1] > rules[0] + 1 else []
            rows = gather(rules[1] + 1, rules[-1])
        else:
            header = []
            rows = gather(rules[0] + 1, rules[-1])
        tables.append((section, [plain(cell) for cell in header], [[plain(cell) for cell in row] for row in rows]))
        number = rules[-1] + 1
    return tables


def figure(path, label, column):
    """The cell in the named column of the one table row whose first cell is label."""
    found = []
    for section, header, rows in read_tables(path):
        for row in rows:
            if row[0] == plain(label):
                if plain(column) not in header:
                    raise BudgetError(f"row '{label}' in '{section}' has no column '{column}'")
                found.append((section, row[header.index(plain(column))]))
    if len(found) != 1:
        where = "no table row" if not found else f"{len(found)} table rows"
        raise BudgetError(f"{Path(path).name} has {where} '{label}'")
    section, text = found[0]
    if not text:
        raise BudgetError(f"row '{label}' in '{section}' has no value under '{column}'")
    return text


def nanoseconds(text):
    """The first figure of a cell in ns, a cell in ps converted."""
    found = NUMBER.search(text)
    if not found:
        raise BudgetError(f"no figure in '{text}'")
    value = float(found.group())
    unit = text[found.end():].split()
    if unit and unit[0] == "ps":
        return value / 1000.0
    if unit and unit[0] not in ("ns", "(a)", "(a,"):
        raise BudgetError(f"figure '{text}' is not in ns or ps")
    return value


def window(text):
    """A range written 'A to B ns'."""
    found = re.fullmatch(rf"({NUMBER.pattern}) to ({NUMBER.pattern}) ns", text)
    if not found:
        raise BudgetError(f"'{text}' is not a range 'A to B ns'")
    low, high = float(found.group(1)), float(found.group(2))
    if low >= high:
        raise BudgetError(f"range '{text}' is empty")
    return low, high
