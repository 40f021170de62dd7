# Upgrade image, nine more seeds of the short-format RTL, 2026-12-23

The upgrade role of `5a78818` (RTL as `ac8d50a`) was synthesized again on a
fresh machine (40,416 LUT4, 8,856 CCU2C, 55,567 flip-flops, 471 distributed
RAMs, 128 multipliers) and placed and routed on seeds 3, 1, 4, 6, 8, 9, 10,
12 and 13 side by side with `make flash-upgrade`, nine runs on fifteen
cores. Seed 3 repeats a seed of the earlier record and took the same course
(183 overused wires at iteration 49, then a climb).

| Seed | Placer estimate of `dp_clk` | Lowest overused (iteration) | Last seen (iteration) | Result |
|---|---|---|---|---|
| 1 | 71.74 MHz | 49 (108) | 9,955 (169) | stopped |
| 3 | 68.59 MHz | 183 (49) | 12,288 (101) | stopped |
| 4 | 66.96 MHz | 371 (51) | 3,219 (72) | stopped |
| 6 | 77.24 MHz | 66 (60) | 10,073 (119) | stopped |
| 8 | 80.39 MHz | 12 (111) | 9,641 (184) | stopped |
| 9 | 70.66 MHz | 706 (36) | 3,456 (55) | stopped |
| 10 | 71.01 MHz | 132 (55) | 11,508 (100) | stopped |
| 12 | 74.00 MHz | 337 (41) | 10,259 (80) | stopped |
| 13 | 76.41 MHz | 0 (110) | | routed |

Seed 13 routed, the first upgrade image of the short format to do so, but
missed three clocks:

```
ERROR: Max frequency for clock 'chain[0].receiver.link_clk': 124.42 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                    'eth_clk': 124.78 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                     'dp_clk': 65.76 MHz (FAIL at 75.00 MHz)
```

Its worst `dp_clk` path starts at an engine's operand select copy and
crosses the chain's own area twice, 13.91 ns of its 15.21 ns in wire:

```
clk-to-q  0.46  chain[1].engine.gen_select[3].local_cover
routing   7.81  (25,65) -> (48,80)
routing   1.36  (48,80) -> (43,75)
routing   4.27  (43,75) -> (73,66)  chain[1].engine.noise_count CE
```

Chain 1's engine logic was spread over columns 25 to 73 (picture
`pnr-upgrade-2026-12-23-seeds-placement.png`, seed 13). Four routes came
below a hundred overused wires and then climbed, so the design sits at the
edge of what router2 converges on. The fix that followed is the flip-flop
reduction of the multipliers (`pnr-upgrade-2026-12-23-dsp.md`).
