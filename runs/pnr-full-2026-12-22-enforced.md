# Full device: the release route and the recorded route

The rounds before this one placed and routed with `TIMING=record`, which
passes `--timing-allow-fail` to nextpnr-ecp5 so that a run that misses a
clock still packs and reports. Seeds 1 and 4 of the RTL of `d6e2f0b` met
every clock that way (`runs/pnr-full-2026-12-22-present-cost.md`). This
round ran the release setting, `make seeds SEEDS="1 4"` with the default
`TIMING=enforce`, on a clean build folder of commit `cebb393`, and then
the flash image, the four-state, netlist, coverage and full-size runs and
the out-of-context runs of the sequencer, detector and flash port on the
same RTL.

## The release run missed where the recorded run met

| Clock (MHz) | Target | Seed 1, recorded | Seed 1, release | Seed 4, recorded | Seed 4, release |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 82.14 | 74.39 | 77.78 | 72.53 |
| `eth_clk` | 125 | 128.60 | 155.88 | 151.01 | 141.40 |
| `mem_clk` | 100 | 121.36 | 100.97 | 110.12 | 108.50 |
| link clock 0 | 125 | 134.32 | 146.99 | 148.46 | 162.63 |
| link clock 1 | 125 | 125.22 | 122.22 | 152.37 | 125.57 |
| link clock 2 | 125 | 129.20 | 131.32 | 135.80 | 126.10 |
| link clock 3 | 125 | 148.26 | 155.98 | 147.84 | 149.03 |
| `eth_rx_clock` | 125 | 192.38 | 195.12 | 151.06 | 160.82 |
| router2 iterations | | 61 | 70 | 84 | 178 |

Both release runs routed with no hold violation and stopped with nextpnr's
own error on the missed clocks, so no bitstream was packed:

```
ERROR: Max frequency for clock 'chain[1].receiver.link_clk': 122.22 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                     'dp_clk': 74.39 MHz (FAIL at 75.00 MHz)
```

The worst `dp_clk` path of seed 1 was a 9.02 ns wire from a `u4` flop of
the engine of chain 2 (column 80) into its accumulate adders (column 105);
that of seed 4 a 5.84 ns wire of `block_address` from the register file's
address flops into its own read data register (13.79 ns in all). Link
clock 1 of seed 1 missed on a 4.84 ns wire from the framer's `source`
flops into the word data.

`make flash-image` failed the same way: the golden image (the netlist of
`make synth`, seed 1) gave the release figures of seed 1 above, and the
upgrade image (`IMAGE_ROLE` 1, seed 1) 74.27 MHz on `dp_clk` and 102.24 on
link clock 1.

## Cause

Each step was repeated to find which one differs:

- Synthesis run three times on this machine gave the same netlist
  (identical MD5 of `pucch_top.json`), with the cell counts of the earlier
  rounds (39,822 LUT4, 8,754 CCU2C, 54,861 flip-flops, 471 distributed
  RAMs).
- `TIMING=record` on seeds 2, 3, 6 and 8 reproduced every clock figure of
  the earlier round to the hundredth, seed 1 too (82.14 MHz), and seeds 5
  and 7 climbed again as before (9,148 and 10,171 overused wires at
  iterations 178 and 119, stopped).
- The placement of seed 1 was run twice more without
  `--timing-allow-fail`; with and without it every one of the 120,119 cells
  is on the same site, and the placer's logs are the same line for line
  except the run time and the design checksum, which covers the stored
  settings (`0x31017167` with the setting, `0x2a4a998b` without).

So the placement does not depend on the setting, and the route does: the
same placement of seed 1, loaded and routed with `timing/allowFail` among
the stored settings, reaches 82.14 MHz on `dp_clk`, and without it 74.39
MHz. The setting only decides whether a missed clock is an error; how it
reaches the route was not traced in nextpnr's source. The release flow had
therefore never routed the placements that the records reported.

## Fix

| Part | Change |
|---|---|
| Flow | `make pnr` routes with `--timing-allow-fail` under both settings, so the release route is the recorded one; under `TIMING=enforce`, `flow/report.py` fails the run on any unmet clock or hold violation and the bitstream is removed |
| Flow | the flash image's two routes do the same, and each is checked by `flow/report.py` with the clocks and globals of `make pnr` before the images are packed; the upgrade image takes `UPGRADE_SEED` |
| Test | `tests/flow/test_make_flow.py` compares the place and route command of the two settings from `make -n` and fails on the Makefile of `cebb393` |

## Release run with the fix

`make seeds SEEDS="1 4"` (release setting) on the RTL of `d6e2f0b`:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 82.14 | 71.83 | 66.80 | 77.78 |
| `eth_clk` | 125 | 128.60 | 138.68 | 134.44 | 151.01 |
| `mem_clk` | 100 | 121.36 | 97.90 | 108.11 | 110.12 |
| link clock 0 | 125 | 134.32 | 163.56 | 147.19 | 148.46 |
| link clock 1 | 125 | 125.22 | 134.59 | 142.94 | 152.37 |
| link clock 2 | 125 | 129.20 | 141.74 | 124.94 | 135.80 |
| link clock 3 | 125 | 148.26 | 147.12 | 149.70 | 147.84 |
| `eth_rx_clock` | 125 | 192.38 | 174.52 | 187.37 | 151.06 |
| result | | met | `dp_clk`, `mem_clk` missed | `dp_clk`, link 2 missed | met |

Seeds 2 and 3 are the `TIMING=record` runs of this round, whose route is
now the release route. Seeds 1 and 4:

```
TIMING: MET
RESULT: PASS
Hold (min delay) violations reported by nextpnr: 0
96 passed, 0 failed          (crossing check, mem_clk included)
```

Both bitstreams were packed. Seed 1 of the release run has the placement
of seed 1 of the earlier round, site for site, so its picture is
`pnr-full-2026-12-22-present-cost-placement.png` (row 0 at the top, one
colour per unit, legend in the picture; the release run drew the same
image, byte for byte).

## Flash image

The golden image is the netlist of `make synth` on `SEED` (1), so its route
is that of seed 1 above and meets every clock. The upgrade image
(`IMAGE_ROLE` 1, 17 LUT4 more than the golden image) was placed and routed
on seeds 1 to 11 with the fixed flow (`flow/pnr.sh --allow-timing-fail`,
checked by `flow/report.py` with the clocks of `make pnr`); every seed
routed with no hold violation, and a missed clock is in bold:

| Clock (MHz) | Target | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| `dp_clk` | 75 | 75.77 | 76.30 | 79.00 | 76.31 | 78.11 | **67.49** | **68.04** | 76.94 | 76.35 | **71.09** | 75.54 |
| `eth_clk` | 125 | 151.70 | **107.86** | 145.65 | **122.29** | 141.74 | **124.36** | 125.42 | 148.02 | 143.23 | **113.91** | 144.45 |
| `mem_clk` | 100 | 102.41 | 108.19 | **93.43** | 106.26 | 107.32 | 111.51 | 109.53 | 100.36 | **90.63** | 115.54 | 104.59 |
| link clock 0 | 125 | **109.69** | 149.01 | **112.20** | 156.32 | **121.74** | 135.43 | 143.29 | 138.35 | 152.32 | 126.68 | 135.50 |
| link clock 1 | 125 | **124.84** | **123.37** | 136.89 | 126.86 | **111.09** | 139.20 | 137.59 | **124.72** | 133.87 | 140.71 | 143.00 |
| link clock 2 | 125 | 126.65 | **108.28** | 135.10 | **119.83** | 133.00 | 129.97 | 125.34 | **121.60** | 130.60 | 134.61 | 128.92 |
| link clock 3 | 125 | 138.29 | **116.17** | 149.75 | 129.32 | 144.38 | **119.86** | 143.35 | **115.93** | 145.24 | 150.63 | 141.50 |
| `eth_rx_clock` | 125 | 193.61 | 181.32 | 186.01 | 178.41 | 175.84 | 162.89 | 159.03 | 170.30 | 163.64 | 179.63 | 149.32 |

Seed 11 meets every clock and is the Makefile's `UPGRADE_SEED`. The misses
of the other ten are on the link clocks on seven seeds, `dp_clk` on three,
`mem_clk` on two and `eth_clk` on four, so the upgrade image has the
golden image's thin margin.

`make flash-image` with `UPGRADE_SEED` 11 then routed both images, each
passing `flow/report.py` (`TIMING: MET`, `RESULT: PASS`, no hold
violation), and `flow/flash_image.sh` wrote the 16 MB flash file: the
golden image (1,811,469 bytes) at 0 and the upgrade (1,815,020 bytes) at
0x400000, packed by `ecppack` with the boot addresses 0x400000 and 0 and
joined by `ecpmulti`; the script's own checks passed (one preamble at the
start of each region, the last sector of the golden region erased, the
flash above 0x800000 erased). The flash file was not loaded into a device
or a flash part.

## A round of register copies, tried and not kept

The three paths of the failed release runs were given copies, each loaded
with the register it stands for and tied to it by an assertion: per
antenna copies of the engine's `u4` read select, first flag and fold
capture; copies of the register file's request for its block ports; and a
copy of the framer's `source` for the word data. The engine, link and
sequencer testbenches passed (162,724, 1,032,240 and 459 checks). The
netlist (39,957 LUT4 and 54,901 flip-flops, 135 and 40 more than before;
each of the 109 copied flip-flops is in it, so synthesis removed others,
which were not traced) was placed and routed on seeds 1 to 8 with the fixed
flow:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 6 | Seed 7 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 70.71 | 75.56 | 73.46 | 69.15 |
| `mem_clk` | 100 | 121.48 | 112.65 | 110.33 | 96.84 |
| link clocks | 125 | 120.22 to 151.91 | 128.83 to 143.55 | 134.88 to 160.38 | 126.49 to 153.42 |
| `eth_clk`, `eth_rx_clock` | 125 | 142.88, 166.00 | 139.39, 155.79 | 136.18, 174.67 | 138.99, 153.37 |

Seeds 3, 4, 5 and 8 did not route (lowest 181, 7, 15 and 131 overused
wires; stopped at iterations 86, 284, 222 and 108 with 3,450, 721, 2,407
and 3,502). Seed 2 met every clock. The worst `dp_clk` paths moved
elsewhere, again each on one long wire: the register file's `table_space`
into the PHY management unit's request (9.44 ns of wire, seed 1), the
sequencer's shadow decode (5.72 ns, seed 6) and a bank block RAM output
into `partial_data` (9.17 ns, seed 7). With one seed of the four of
`make seeds` meeting every clock and three of eight not routing, against
two of four and two of eight for the present netlist, the copies were not
kept.

## Other runs on the RTL of `d6e2f0b`

| Run | Result |
|---|---|
| four-state (`tb/top/run.py --icarus`) | 90,000 samples from 40 to 60 µs, no unknown; 1 passed |
| netlist smoke case (`make netlist`) | 8 passed, 0 failed |
| line coverage (`tb/top/run.py --coverage`) | 94.6% (5,251 of 5,551 lines), 304 passed, 0 failed |
| full-size cases (`make full`) | 31 passed, 0 failed; latency 76.26 µs (no hopping), 75.82 µs (hopping), 87.09 µs (worst packing) |
| sequencer out of context, seeds 1 to 5 (`make -C tb/unit/sequencer ooc`) | 125.82, 115.82, 122.70, 117.36, 123.41 MHz (100 needed); register file 168.15, 181.39, 183.72, 178.92, 180.80 |
| detector out of context, default and seeds 1 to 5 | 112.23; 106.55, 117.22, 111.21, 116.48, 112.87 MHz (100 needed) |
| flash port out of context, seeds 1 to 3 (`flow/ooc_flash.sh`) | 113.13, 111.22, 113.69 MHz on `dp_clk` (100 needed) |

The four-state, coverage and full-size runs used their own build folders
(`--build`) so that they could run side by side.
