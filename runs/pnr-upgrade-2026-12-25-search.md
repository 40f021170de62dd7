# Upgrade image seed search of the present sources, 2026-12-25

Every search ran in a clean clone under an empty environment:
`make flash-synth-1 pins`, then `make -k upgrade-seed-N` for several seeds
side by side. A route whose overused wires had climbed from their lowest
count to several thousand was stopped by hand before the flow's bound of 300
iterations; each such seed counts as failed. The netlist of `c07b1f3` and
that of `e722517` are the same file (SHA-256 9b7c4824…), so every search
below routed one netlist.

## Sources of `c07b1f3`, floorplan in name order

47 seeds (9, 14, 17, 19, 21, 22, 24 to 64). One routed, none met every
clock:

| Seeds | Lowest overused (iteration) | Last seen | Result |
|---|---|---|---|
| 29 | 0 (205) | | routed; `dp_clk` 74.22 MHz, link clock 2 124.53 MHz |
| 24, 28, 36, 38, 42, 46, 49, 51, 52, 54, 57, 58, 61 | 24 to 227 (47 to 161) | 788 to 12,134 | climbed, stopped |
| 9, 14, 17, 21, 22, 26, 30, 35, 39, 40, 44, 48, 50, 53, 55, 56, 59, 60, 62, 63, 64 | 104 to 493 (39 to 67) | 3,284 to 11,868 | climbed, stopped |
| 19, 25, 27, 31, 32, 33, 34, 37, 41, 43, 45, 47 | 396 to 946 (34 to 57) | 4,633 to 9,074 | climbed, stopped |

![placement of seed 29](pnr-upgrade-2026-12-25-search-placement.png)

Three trials on the placements of this search, outside the flow with the
flow's arguments in the flow's form (a control route of seed 28 repeated the
flow's first eight iterations wire for wire):

| Trial | Placements | Result |
|---|---|---|
| present-cost growth 1.15 instead of 1.3 (its ceiling at iteration 153, not 83) | 9, 17, 21, 24, 26, 28 | five climbed as before (lowest 102 to 266 at 48 to 72, then 2,368 to 3,215); seed 24 fell to 10 at 209 and stood at 31 at 337, past the bound |
| without timing-driven rip-up | 9, 21, 26, 28 | all climbed (lowest 173 to 426 at 44 to 51, then 2,474 to 4,005) |
| congestion maps (`--router2-heatmap`), flow settings | 28 | see below |

Neither the present-cost growth nor the rip-up decides the climb, so
neither setting was changed. The congestion maps of seed 28 show the
overused wires at iteration 30 left of the centre in the sequencer's box
(columns 39 to 52, rows 56 to 75), and from iteration 36 right of the
centre near the block RAM row 46 (columns 57 to 79, rows 36 to 51), where
the climb began at iteration 100 on nets of the detector (306 of the
overused nets at iteration 111), the sequencer (196), the register file
(71) and the PHY management (41).

## Two floorplans tried

The work toward release 1.2 gave the sequencer a fourteenth block RAM, the
commit's hop-end counts (`sequencer.commit.hop_ends`). The floorplan gives
a unit's memories its sites in name order, so the new memory took the
seventh of the sequencer's ten sites left of the centre and pushed
`sequencer.sequences.memory.0.0` to the four sites right of the detector's,
where release 1.1 had only the other half of the sequence bank and the
shadow words. Two layouts were tried against the congestion that the maps
put right of the centre, each on the same netlist in a clean clone:

| Floorplan | Seeds | Lowest overused (iteration) | Result |
|---|---|---|---|
| hop-end counts on the last sequencer site, the other thirteen memories on release 1.1's sites (`e722517`) | 9, 14, 17, 19, 21, 22, 24, 25, 26 | 1,466 to 2,272 (27 to 34) | all climbed, stopped at iteration 31 to 44 |
| all fourteen sequencer memories from the left up to the centre, the detector's right of them (`91d19eb`) | 9, 14, 17, 19, 21, 22, 24, 25 | 2,142 to 3,302 (24 to 27) | all climbed, stopped at iteration 31 to 40 |

Both were worse than the name order from the first iterations, so the name
order stays (`c3937b2`, `8e634c4`). What made the release 1.1 netlist
route on 8 of 30 seeds and this one on 1 of 47 was not found; the tables
grew by 258 LUTs and one block RAM between them, and the device is 78% full
in every quarter.

The cause, the register file's box, and the fix are in
`pnr-upgrade-2026-12-25-register-box.md`.
