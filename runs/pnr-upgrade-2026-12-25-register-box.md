# Upgrade image: the register file's box and the sequencer's memory order, 2026-12-25

Netlist: the upgrade role of the present sources (SHA-256 9b7c4824…, the
netlist of every search in `pnr-upgrade-2026-12-25-search.md`). Every seed
ran `make upgrade-seed-N` in a clone of its commit under an empty
environment, several seeds side by side.

## Where router2 climbed

Read from seed 29 of the name-order search (the one that routed) and the
placements of seeds 19, 24 and 28 of that search:

- Of the 53,400 routed wires in columns 57 to 79, rows 36 to 51 (the area of
  the congestion maps), 16,356 belong to detector nets, 12,396 to sequencer
  nets, 10,731 to top-level nets, 8,561 to register-file nets and 3,375 to
  PHY-management nets. Fewer than 2% of them belong to nets with no cell in
  that area, so the congestion is the logic placed there, not nets passing
  through.
- Logic sites filled, per 8 by 8 tiles: the block of columns 72 to 79 and
  rows 40 to 47 was 96 to 97% full on all four placements, against 65 to 90%
  for the other blocks of the middle. The register file (1,562 cells) sat in
  columns 66 to 81 and rows 39 to 50 (10th to 90th percentile), against the
  lower right corner of its box (columns 44 to 82, rows 20 to 50), and 1,171
  of its cells were in the congested area.
- The congestion maps of seed 28 (`--router2-heatmap`, flow settings) put
  the most overused wires at iterations 60 to 110 in the block of columns 64
  to 71 and rows 40 to 47, next to that corner.
- The sequencer's memories right of the detector's in name order (the
  sequence bank and the two shadow-word memories, 670 to 760 other cells
  each on their nets) lay 17 to 28 tiles on average from those cells, the
  longest memory connections of the design.

## Trial 1: the sequencer's memories most-connected first (`4769479`, reverted in `3f5ce80`)

The floorplan gave the sequencer's sites from the detector's memories
outwards (ten left, then four right) to its memories sorted by the number of
other cells on their nets, so that the shadow words and the sequence bank
took the four sites left of the detector's memories. The first launch
(`03302a9`) failed in every seed at the pre-place script: nextpnr's Python
binding gives a net's users as an iterator that a comprehension cannot walk
(`'PortRefVectorIterator' object is not iterable`); `4769479` reads them as
a list.

12 seeds (9, 14, 17, 19, 21, 24, 28, 29, 36, 38, 42, 46), stopped by hand at
iterations 38 to 49:

| Lowest overused (iteration) | Last seen (iteration) |
|---|---|
| 1,070 to 2,093 (26 to 36) | 2,033 to 4,132 (38 to 49) |

Worse from the first iterations than name order (24 to 946), as were the two
earlier floorplans of the sequencer's memories. The memory connections got
shorter (20 tiles on average for the shadow words instead of 28), but the
sequencer's logic gathered left of the centre and the register file's corner
stayed full. Reverted.

## Trial 2: the register file's box to column 90 and row 60 (`281a139`, kept as `6dacef9`)

Only the box changed: columns 44 to 90 and rows 20 to 60 instead of 44 to
82 and 20 to 50. The register file then lay in columns 56 to 79 and rows 43
to 60 on seeds 25 and 29, and the block of columns 72 to 79, rows 40 to 47
was 65 to 70% full.

17 seeds, all routed:

| Seed | First legal route (iteration) | Result |
|---|---|---|
| 25 | 87 | pass; `dp_clk` 75.75 MHz, smallest setup slack 0.132 ns (`dp_clk`), hold 0.228 ns |
| 30 | 91 | pass; `dp_clk` 75.56 MHz, smallest setup slack 0.099 ns (`dp_clk`), hold 0.363 ns |
| 29 | 78 | pass; `dp_clk` 75.28 MHz, smallest setup slack 0.037 ns (`mem_clk` 100.37 MHz), hold 0.363 ns |
| 28 | 56 | link clock 3 124.18 MHz |
| 36 | 67 | `eth_clk` 124.70 MHz |
| 21, 22 | 73, 61 | `dp_clk` 74.38, 74.86 MHz |
| 32 | 73 | `dp_clk` 74.74 MHz, `mem_clk` 97.33 MHz |
| 9, 14, 17, 19, 26, 27, 31, 33 | 58 to 127 | `mem_clk` 96.83 to 99.71 MHz |
| 24 | 78 | legal at 78; timing-driven rip-up kept 20 to 25 arcs failing to the bound, route cut at iteration 301 |

The three passing seeds: crossing check 97 passed, 0 failed; hold, I/O
delay and receive-setting checks passed; every clock on a global.

The `mem_clk` misses are in the capture's SDRAM controller: on seed 31 the
worst path runs from `capture.u_sdram.init_state` in row 5, beside the
SDRAM pins, to rows 29 to 38 through seven LUTs, 8.04 ns of its 10.33 ns in
routing. The controller's logic lies between its pins in
the top rows and the capture's memories in row 46. Not changed.

![placement of seed 25](pnr-upgrade-2026-12-25-register-box-placement.png)

## Trials stopped without a result

A box for the PHY management near its MDIO pins (columns 64 to 100, rows 66
to 94), alone and with the register file's new box, on seeds 24, 28, 29 and
36: stopped during placement once trial 2 had routed, to free the cores for
more seeds of trial 2. No figure.

## What followed

`UPGRADE_SEED` 25, `UPGRADE_SEEDS` 25 30 29 (`97146b2`), which passed the
release bar on a clean clone (`upgrade-bar-2026-12-25.md`). The `mem_clk`
misses led to a box for the SDRAM controller
(`pnr-upgrade-2026-12-25-sdram-box.md`), which replaced these seeds.
