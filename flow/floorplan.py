# nextpnr-ecp5 --pre-place script: fixed sites for every block RAM and multiplier
#
# Chains 0 and 1 take the left half, next to their links' pins, and chains 2
# and 3 the right half. The lower chain of each side has its multipliers in
# row 58, its banks in row 70 and its receiver FIFO and alignment buffer side
# by side in row 82; the upper one has them in rows 10, 22 and 46. Links 0
# and 2 enter in rows 47 to 56 and links 1 and 3 mostly in rows 71 to 74, so
# chains 0 and 2 are the upper ones and 1 and 3 the lower ones. With the
# opposite choice each link crossed the other chain's area, and router2 never
# got below about 1,200 overused wires. The
# detector's multipliers sit in the middle of row 34, and the capture,
# sequencer and detector memories in the middle of row 46, between the four
# chains, the sequencer's mostly left of the centre and the capture's right
# of it. Moving the sequencer's right to even out the logic of the two
# halves made the route worse, not better. The flash port's page buffer
# takes two free sites of row 82 on the left, near the configuration pins.
#
# The logic is placed freely around these sites, except the alignment
# buffers and the sequencer. Unconstrained, the buffers of the upper chains
# settled in the bottom third of the device, 40 rows from their memories,
# and the sequencer spread over 55 rows, and their paths were the worst of
# dp_clk. Each of them now has a box around its memories that leaves the
# placer about three times its area.
#
# The register file has a box in the middle, between the host port above and
# the units it sets. Left free, it settled at the bottom edge beside the PHY
# management and flash pins and drew the lower part of the sequencer after
# it, and router2 did not converge in the area where they met. The box
# reaches column 90 and row 60. With its corner at column 82 and row 50 the
# placer drew the register file into that corner, where the logic filled 96
# to 97% of the sites of the 8 by 8 tiles inside it, and router2 climbed
# there on 46 of 47 seeds.
#
# The capture's SDRAM controller has a box beside the capture's stream, the
# unit it exchanges most nets with. Left free, it lay in a strip at the
# right edge from its pins in row 0 down to row 55, and its paths between
# the two ends missed mem_clk on 9 of 17 seeds. In the box it met mem_clk
# on 11 of 12; its pins take and give data through registers in their I/O
# cells (ODDRX1F, IDDRX1F).

EBR_ROWS = (22, 46, 70, 82)
MULT_ROWS = (10, 34, 58)
PER_SIDE = 26

sites = {"DP16KD": {}, "MULT18X18D": {}}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        sites[kind].setdefault(loc.y, []).append((loc.x, str(bel)))


def side(kind, row, which):
    # sites of one half of a row, from the device edge inwards
    found = sorted(sites[kind].get(row, []), key=lambda site: site[0])
    if len(found) != 2 * PER_SIDE:
        raise RuntimeError(f"floorplan: {kind} row {row} has {len(found)} sites, expected {2 * PER_SIDE}")
    half = found[:PER_SIDE] if which == "left" else found[PER_SIDE:][::-1]
    return [bel for _, bel in half]


def centre(kind, row, inner):
    # the inner sites of both halves, left to right
    left = side(kind, row, "left")[PER_SIDE - inner:]
    right = side(kind, row, "right")[PER_SIDE - inner:][::-1]
    return left + right


plan = []
for chain, which, lower in ((0, "left", False), (1, "left", True), (2, "right", False), (3, "right", True)):
    prefix = f"chain[{chain}]."
    if lower:
        plan += [
            (prefix + "receiver.", "DP16KD", side("DP16KD", 82, which)[0:2]),
            (prefix + "buffer.", "DP16KD", side("DP16KD", 82, which)[2:14]),
            (prefix + "bank.", "DP16KD", side("DP16KD", 70, which)[2:26]),
            (prefix + "engine.", "MULT18X18D", side("MULT18X18D", 58, which)[0:24]),
        ]
    else:
        plan += [
            (prefix + "receiver.", "DP16KD", side("DP16KD", 46, which)[0:2]),
            (prefix + "buffer.", "DP16KD", side("DP16KD", 46, which)[2:14]),
            (prefix + "bank.", "DP16KD", side("DP16KD", 22, which)[0:24]),
            (prefix + "engine.", "MULT18X18D", side("MULT18X18D", 10, which)[0:24]),
        ]

middle = centre("DP16KD", 46, 12)
plan += [
    ("host_port.", "DP16KD", centre("DP16KD", 22, 2)),
    ("detector.", "DP16KD", middle[10:14]),
    ("sequencer.", "DP16KD", middle[0:10] + middle[14:18]),
    ("capture.", "DP16KD", middle[18:24]),
    ("flash.", "DP16KD", side("DP16KD", 82, "left")[14:16]),
    ("detector.", "MULT18X18D", centre("MULT18X18D", 34, 16)),
]

# every block RAM and multiplier must fall in exactly one group with a site each
kinds = {}
for name, cell in ctx.cells:
    if cell.type in sites:
        kinds[name] = cell.type

claimed = set()
placed = 0
for prefix, kind, bels in plan:
    cells = sorted(name for name in kinds if kinds[name] == kind and name.startswith(prefix))
    if len(cells) > len(bels):
        raise RuntimeError(f"floorplan: {len(cells)} {kind} cells under {prefix} for {len(bels)} sites")
    for name, bel in zip(cells, bels):
        ctx.cells[name].setAttr("BEL", bel)
        claimed.add(name)
        placed += 1

left_over = sorted(name for name in kinds if name not in claimed)
if left_over:
    raise RuntimeError(f"floorplan: no site planned for {len(left_over)} cells, first {left_over[0]}")

print(f"floorplan: {placed} block RAM and multiplier cells on fixed sites")

# boxes: first column, first row, last column, last row, and the name
# prefixes of the cells they hold; the sequencer's setting copies live in
# the top level
boxes = {
    "chain[0].buffer": ((0, 30, 55, 58), ("chain[0].buffer.",)),
    "chain[2].buffer": ((70, 30, 125, 58), ("chain[2].buffer.",)),
    "chain[1].buffer": ((0, 74, 60, 94), ("chain[1].buffer.",)),
    "chain[3].buffer": ((66, 74, 125, 94), ("chain[3].buffer.",)),
    "sequencer": ((18, 38, 80, 78), ("sequencer.", "local_sequencer_")),
    "register_file": ((44, 20, 90, 60), ("register_file.",)),
    "sdram": ((100, 24, 125, 52), ("capture.u_sdram.",)),
}
boxed = {prefix: 0 for _, prefixes in boxes.values() for prefix in prefixes}
for region, ((x0, y0, x1, y1), _) in boxes.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
for name, cell in ctx.cells:
    if cell.type in sites:
        continue
    for region, (_, prefixes) in boxes.items():
        for prefix in prefixes:
            if name.startswith(prefix):
                ctx.constrainCellToRegion(name, region)
                boxed[prefix] += 1
empty = [prefix for prefix, count in boxed.items() if count == 0]
if empty:
    raise RuntimeError(f"floorplan: no cell under {empty[0]} for its box")
print("floorplan: " + ", ".join(f"{count} cells under {prefix}" for prefix, count in boxed.items()))
