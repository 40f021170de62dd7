# Full device with every unit, routed on four seeds

`make seeds TIMING=record` on the flow of `522e81f` (place, write the placed
design, route it in a second run; chains beside their links' pins; the
receive clock after its DCCA constrained) and the netlist of the RTL of
`be1fb57`, which the commits up to `644cb8c` leave unchanged; the last
two rounds below are on the RTL of `5e54a3a`. Every seed placed, routed,
packed with `ecppack` and passed the crossing check. These are the first
full-device runs with every unit in and every clock on a global network, so
they are also the first whose `dp_clk` figures include its clock tree.

## Result

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 65.64 | 65.18 | 61.19 | 63.48 |
| `eth_clk` | 125 | 110.56 | 116.31 | 133.60 | 121.30 |
| `mem_clk` | 100 | 91.27 | 96.30 | 83.21 | 97.11 |
| link clock 0 | 125 | 108.97 | 119.95 | 106.87 | 122.14 |
| link clock 1 | 125 | 127.24 | 94.95 | 111.45 | 114.65 |
| link clock 2 | 125 | 96.02 | 97.90 | 99.30 | 113.70 |
| link clock 3 | 125 | 121.12 | 106.08 | 123.70 | 113.74 |
| `eth_rx_clock` | 125 | 153.23 | 180.28 | 181.52 | 183.39 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router2 iterations | | 103 | 88 | 98 | 137 |
| crossing check (passed, failed) | | 96, 0 | 96, 0 | 96, 0 | 96, 0 |

Utilization is the same on every seed: 63,360 of 83,640 logic cells (76%),
54,039 flip-flops, 471 distributed RAMs, 180 of 208 DP16KD, 128 of 156
MULT18X18D, 2 of 4 PLLs, 105 I/O, 8 DCCAs. The eight logic clocks are on
globals 0 to 7 (`eth_rx_clock` 0, `mem_clk` 1, `eth_clk` 2, `dp_clk` 3, link
clock k on 7 − k). With four runs side by side and other work on the
machine, placement took about 24 minutes and routing 9 to 11 minutes per
seed.

Before, the last complete per-clock figures of the full device were those of
`runs/pnr-full-2026-12-21-causes.md` (netlist `78b7273`, fewer units, and
`dp_clk` without its clock tree because it was left off the globals):

| Clock (MHz) | Before, seed 1 | Before, seed 3 | Now, best of four | Now, worst of four |
|---|---|---|---|---|
| `dp_clk` | 63.19 | 67.06 | 65.64 | 61.19 |
| `eth_clk` | 86.14 | 121.80 | 133.60 | 110.56 |
| link clocks | 78.12 to 111.42 | 92.25 to 97.94 | 127.24 | 94.95 |
| `eth_rx_clock` | 182.22 | 166.42 | 183.39 | 153.23 |

## Where the paths fail

`make paths` (new) read the routed delays back from nextpnr's SDF and
grouped the worst 600 endpoints of each clock by launch and capture unit.
Its worst path equals nextpnr's on every clock and seed to 0.001 ns.
`dp_clk`, worst groups per seed (worst slack in ns, routing share, logic
levels):

| Launch, capture | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| sequencer, sequencer | -1.09, 84%, 3-8 | -2.01, 84%, 3-9 | -3.01, 87%, 3-8 | -2.42, 87%, 4-9 |
| top level, top level | -1.90, 79%, 6 | -1.75, 78%, 6 | -1.85, 80%, 6 | -2.28, 79%, 6 |
| top level, chain 0 buffer | -1.90, 80%, 5-8 | -1.16, 78%, 5-8 | -2.10, 79%, 6-8 | -1.96, 78%, 5-7 |
| sequencer, chain 1 receiver | | -0.70, 85%, 7-8 | -2.35, 82%, 7 | -0.63, 84%, 8 |
| sequencer, detector | | | -1.86, 87%, 6-7 | |
| register file, sequencer | -1.06, 78%, 6-8 | -0.21, 81%, 6-7 | | |
| a bank's block RAM to its register | -0.96, 89%, 1 | -0.25, 61%, 1 | -2.05, 67%, 1 | |
| chain 1 engine, chain 1 engine | -0.91, 81%, 1-3 | -0.43, 70%, 1-3 | | |

The sequencer's own paths (from `has_page` to `target_slot`,
`scan_request_guard` and `queue_flush`) fail on every seed by up to 3 ns,
with six to nine levels of logic and 84 to 87% of the delay in routing: its
13 memories span 13 block RAM sites of the middle row, and its logic spreads
around them. The top-level paths into chain 0's alignment buffer start at a
top-level register placed at the bottom centre of the device (row 91) and
end at the buffer's write address at the upper left. Each of these is a chain of
decisions behind a long wire, the cause recorded in the earlier round, now
with a real clock tree. `eth_clk` fails only inside the host port (command
FIFO write side and request engine word address, up to 1.05 ns), `mem_clk`
only inside the capture controller (register address decode into the read
data and post-trigger count, and the SDRAM beat into the word FIFO, up to
2.02 ns), and every link clock only inside its receiver (framer
`sw` and `link_rst` into the lane word synchronizers and the FIFO, up to
2.42 ns).

## Boxes for the buffers and the sequencer

The placement of the four seeds showed two units far from their memories.
The alignment buffers of the upper chains (0 and 2) had their logic in the
bottom third of the device (median row 87 and 81), about 40 rows below
their block RAMs in row 46, and the sequencer's logic spread over rows 35
to 90 and columns 21 to 72 (5th to 95th percentile of the cells of seed 3).
`644cb8c` gives each buffer and the sequencer a box around its memories with
about three times its area (`flow/floorplan.py`). `make seeds` on the same
netlist:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 68.27 | 64.26 | 69.18 | |
| `eth_clk` | 125 | 123.09 | 123.76 | 128.88 | |
| `mem_clk` | 100 | 106.48 | 106.03 | 96.54 | |
| link clock 0 | 125 | 114.93 | 106.48 | 126.42 | |
| link clock 1 | 125 | 114.14 | 139.14 | 130.84 | |
| link clock 2 | 125 | 109.45 | 114.72 | 108.06 | |
| link clock 3 | 125 | 133.89 | 124.10 | 122.74 | |
| `eth_rx_clock` | 125 | 178.19 | 178.92 | 175.47 | |
| hold violations | 0 | 0 | 0 | 0 | |
| router2 iterations | | 92 | 137 | 124 | fell to 7 overused wires at 140, rose to 2,756 at 227, stopped |
| crossing check (passed, failed) | | 96, 0 | 96, 0 | 96, 0 | |

`dp_clk` gained 2.6 MHz on seed 1 and 8.0 on seed 3 and lost 0.9 on seed
2; `mem_clk` met its target on two seeds and `eth_clk` on one. Seed 4 did
not finish, so the route's sensitivity noted in
`pnr-full-2026-12-21-congestion.md` remains. The worst `dp_clk` groups are
now the register file's settings into the sequencer (-1.28 and -1.12 ns on
seeds 1 and 3, five to eight levels, 74 to 78% routing), the sequencer's own
paths on seed 2 (-2.23 ns), the engines' operand selects (1 to 3 levels, 82
to 85% routing) and single block RAM outputs of the banks (-0.6 to -1.3 ns).

## Local copies of the engine selects and the sequencer settings

`5e54a3a` gives each antenna of an engine its own registered copies of the
two operand selects, which had each driven 576 flops across the chain's
multiplier row, and registers the sequencer's settings (`n_rb`,
`symbol_period`, `wait_limit`, `link_enable`) in the top level before the
sequencer. The engine copies equal the originals cycle by cycle (an
assertion checks it); the settings reach the sequencer one cycle later. The
engine testbench (162,724 checks) and the top-level cases (303 checks)
passed. `make seeds` with the boxes of `644cb8c`:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 64.80 | 72.18 | 60.44 | 65.33 |
| `eth_clk` | 125 | 119.18 | 119.05 | 108.46 | 122.10 |
| `mem_clk` | 100 | 102.41 | 106.85 | 84.11 | 97.03 |
| link clock 0 | 125 | 107.74 | 115.53 | 112.98 | 116.67 |
| link clock 1 | 125 | 119.75 | 109.55 | 119.60 | 117.90 |
| link clock 2 | 125 | 122.37 | 126.07 | 110.19 | 127.80 |
| link clock 3 | 125 | 111.28 | 95.88 | 94.84 | 100.69 |
| `eth_rx_clock` | 125 | 158.63 | 177.49 | 168.10 | 174.55 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router2 iterations | | 69 | 107 | 117 | 112 |
| crossing check (passed, failed) | | 96, 0 | 96, 0 | 96, 0 | 96, 0 |

All four seeds routed. The register file no longer leads any seed's
`dp_clk` list except through the new top-level copies on seed 3 (-2.14 ns),
where they were placed beside the register file rather than the sequencer,
because they are outside its box. What is left is the sequencer's own
logic (-0.52 to -2.10 ns, three to nine levels, 84% routing, every seed),
its paths into chain 1's receiver (-1.08 to -1.16 ns), chain 1's engine on
seed 1 (-1.35 ns) and one bank block RAM output on seed 3 (-3.21 ns, one
level). The seed-to-seed spread of `dp_clk` (60.44 to 72.18 MHz) is larger
than any change of this round.

Timing-driven rip-up (`--tmg-ripup`) was tried on the placements of this
round. Seed 2 came down to 12 to 17 overused wires by iteration 80 but kept
39 to 53 arcs that failed slack, and router2 routes until none is left or it
gives up at its 1,000th iteration; it was stopped at iteration 170. Seeds
1, 3 and 4 were stopped at iteration 8 to free the machine. The release
setting (`TIMING=enforce`) now routes as the recorded runs do, without the
rip-up, and fails on unmet timing.

```
Info:     iter=160 wires=1358996 overused=17 overuse=17 tmgfail=39 archfail=NA
```

## The setting copies in the sequencer's box

`ab96013` puts the sequencer's setting copies, which live in the top level,
into the sequencer's box. `make seeds` on the netlist of `5e54a3a`:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 70.41 | 64.54 | 70.95 | 63.51 |
| `eth_clk` | 125 | 100.47 | 121.09 | 101.26 | 120.74 |
| `mem_clk` | 100 | 102.95 | 101.86 | 101.73 | 103.44 |
| link clock 0 | 125 | 104.34 | 120.05 | 100.47 | 115.74 |
| link clock 1 | 125 | 116.85 | 114.86 | 128.95 | 133.76 |
| link clock 2 | 125 | 127.05 | 142.51 | 132.28 | 127.49 |
| link clock 3 | 125 | 108.92 | 97.14 | 111.26 | 100.36 |
| `eth_rx_clock` | 125 | 170.44 | 183.72 | 184.77 | 191.72 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router2 iterations | | 101 | 88 | 128 | 99 |
| crossing check (passed, failed) | | 96, 0 | 96, 0 | 96, 0 | 96, 0 |

`mem_clk` meets 100 MHz on all four seeds. `dp_clk` is led on seed 1 by
top-level paths (-0.87 ns, five to six levels) and the top-level paths into
chain 0's buffer (-0.70 ns), and on seed 2 by the sequencer's own logic
(-2.16 ns), the top-level paths into chain 1's receiver (-1.51 ns) and into
the sequencer (-1.42 ns, six to nine levels). `eth_clk` fails inside the
host port only (-1.95 ns on seed 1).

## Summary of the rounds

| Clock (MHz) | Target | Chains by their pins (`522e81f`), seeds 1 to 4 | Boxes (`644cb8c`), seeds 1 to 3 | Copies (`5e54a3a`), seeds 1 to 4 | Copies in the box (`ab96013`), seeds 1 to 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 61.19 to 65.64 | 64.26 to 69.18 | 60.44 to 72.18 | 63.51 to 70.95 |
| `eth_clk` | 125 | 110.56 to 133.60 | 123.09 to 128.88 | 108.46 to 122.10 | 100.47 to 121.09 |
| `mem_clk` | 100 | 83.21 to 97.11 | 96.54 to 106.48 | 84.11 to 106.85 | 101.73 to 103.44 |
| link clocks | 125 | 94.95 to 127.24 | 106.48 to 139.14 | 94.84 to 127.80 | 97.14 to 142.51 |
| `eth_rx_clock` | 125 | 153.23 to 183.39 | 175.47 to 178.92 | 158.63 to 177.49 | 170.44 to 191.72 |

`dp_clk` misses 75 MHz on every seed of the four rounds, each aimed at the
paths that led the round before. Its best figure is 72.18 MHz (seed 2 of
`5e54a3a`) and 70.95 with the final floorplan. What limits it is decision
logic of three to nine levels behind wires that cross a unit's area, in the
sequencer and in the top level between the register file, the sequencer and
the chains, and the spread of the route from seed to seed, which is larger
than the gain of any round. `eth_clk` and the link clocks, met on some
seeds, are limited inside the host port and the receivers in the same way.

## Not done

`make flash-image` routes with timing enforced, so it fails while timing is
unmet and was not run. The bitstreams were packed and not loaded into a
device. The netlist smoke case, the full-size cases and the out-of-context
runs were not repeated on the RTL of `5e54a3a`.

The placement pictures are seed 1 of `522e81f`
(`pnr-full-2026-12-21-routed-placement.png`), seed 1 of `5e54a3a`
(`pnr-full-2026-12-21-copies-placement.png`) and seed 1 of `ab96013`, the
final run (`pnr-full-2026-12-21-final-placement.png`), row 0 at the top:
chain 0 light blue (upper left), chain 1 red (lower left), chain 2 purple
(upper right), chain 3 pink (lower right), detector dark mauve and capture
mauve in the middle, host port dark blue at the top centre, sequencer
yellow, spread between the left chains in the first and inside its box in
the others.
