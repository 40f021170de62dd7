# Upgrade image: a box for the capture's SDRAM controller, 2026-12-25

Netlist: the upgrade role of the present sources (SHA-256 9b7c4824…), as in
`pnr-upgrade-2026-12-25-register-box.md`. Every seed ran `make
upgrade-seed-N` in a clone of its commit (`cf5bec1`, whose floorplan is that
of `ba3398b` apart from comments) under an empty environment, twelve seeds
side by side.

## Cause

With the register file's new box, 9 of 17 seeds missed `mem_clk` by 0.03
to 0.33 ns. On seed 31 the worst path ran from
`capture.u_sdram.init_state` in row 5 to rows 29 to 38 through seven LUTs,
8.04 ns of its 10.33 ns in routing. On seed 25 the controller's 695 cells
lay in columns 120 to 127 from row 0 to row 55, a strip between the SDRAM
pins in row 0 and the capture's memories in row 46. Of the nets between the
controller and other cells (fanout up to 100), 449 cell connections go to
the capture's stream (`capture.u_stream`), 104 to the capture's registers,
and three to each data pin's I/O cells (ODDRX1F and IDDRX1F registers).

## Change

A box for `capture.u_sdram.` in columns 100 to 125 and rows 24 to 52, beside
the stream and the capture's memories. On seed 25 the controller then lay
in columns 106 to 123 and rows 27 to 44 (10th to 90th percentile).

## Result

12 seeds, all routed; 7 passed every check:

| Seed | First legal route (iteration) | Result | Smallest setup slack |
|---|---|---|---|
| 25 | 66 | pass; `dp_clk` 78.57, `mem_clk` 110.06, `eth_clk` 146.69, `eth_rx_clock` 148.13, links 142.69, 151.35, 128.75, 143.37 MHz; hold 0.228 ns | 0.233 ns (link clock 2) |
| 19 | 67 | pass; `dp_clk` 79.18, `mem_clk` 106.39 MHz; hold 0.363 ns | 0.214 ns (link clock 2) |
| 17 | 67 | pass; `dp_clk` 75.71, `mem_clk` 110.02 MHz; hold 0.363 ns | 0.125 ns (`dp_clk`) |
| 14 | 61 | pass; `mem_clk` 113.25 MHz; hold 0.363 ns | 0.088 ns (`eth_clk`) |
| 22 | 74 | pass; hold 0.228 ns | 0.064 ns (`dp_clk`) |
| 21 | 67 | pass; hold 0.228 ns | 0.025 ns (`dp_clk`) |
| 29 | 76 | pass; hold 0.228 ns | 0.008 ns (link clock 2) |
| 30 | 56 | link clock 0 124.19 MHz (0.052 ns short) | |
| 28 | 70 | `mem_clk` 99.49 MHz (0.051 ns), link clock 2 124.52 MHz (0.031 ns) | |
| 36 | 105 | `dp_clk` 74.79 MHz (0.037 ns) | |
| 9 | 101 | link clock 2 124.07 MHz (0.060 ns) | |
| 31 | 51 | `dp_clk` 75.00 MHz, failed at 75.00 (less than 0.005 ns) | |

Passing seeds: crossing check 97 passed, 0 failed; hold, I/O delay and
receive-setting checks passed. `mem_clk` met on 11 of 12 seeds (106.39 to
113.25 MHz on the passing ones), against 8 of 17 before.

Against the register file's box alone (same netlist, 17 seeds): 3 passed,
best slack 0.132 ns. The aim of the timing headroom (0.3 ns on every clock
of the committed seed, half of eight seeds meeting every clock): half of
the seeds now meet; the committed seed has 0.233 ns, short of 0.3.

![placement of seed 25](pnr-upgrade-2026-12-25-sdram-box-placement.png)

## What followed

Kept as `ba3398b` with `UPGRADE_SEED` 25 and `UPGRADE_SEEDS` 25 19 17, the
committed seed and the two with the most slack after it. The release bar
on a clean clone of that commit is in `upgrade-bar-2026-12-25.md`.
