# Release 1.0, 2026-12-23

The release RTL is that of `6c1ec3f`. The runs below were made from clean
clones at other paths than the checkout, with an empty home folder, while
the seeds ran beside them, so the stage times are those of a loaded machine.

## Stages

| Stage | Clone | Result | Minutes |
|---|---|---|---|
| `.ci/run` (15 stages: lint, pytest 246, unit benches, top-level 367 checks, synthesis, pins, packing, planted faults 9) | `bb36a70` | pass | 26.7, with 12 place-and-route runs beside it |
| `make full` (three full-size cases, 31 checks) | `bb36a70` | pass | 42.5 |
| `make capture-full` | `bb36a70` | pass | 7.5 |
| `make model` (three Murphi models, 27 planted faults) | `bb36a70` | pass | 5.4 |
| `make stats` | `bb36a70` | pass | 2.3 |
| `make netlist` (smoke case on the synthesized netlist) | `914bc29` | **FAIL**: Verilator does not build the netlist ("Unsupported: tristate in top-level IO: 'T'" at the 32 SDRAM data pad buffers, whose T input is now driven straight from the tristate register) | 11.6 |
| `make fourstate` (Icarus, 90,000 samples from 40 to 60 µs) | `914bc29` | pass, 0 unknown | 2.0 |
| `make coverage` | `bb36a70` | not finished when the release was landed | |
| `make ooc` | `bb36a70` | not finished: the engine and bank pair with the heap placer was still placing after more than an hour beside the seeds; no unit figure of this run is used | |
| `make seeds`, `make flash-image` | see below | run as separate seeds in a checkout of the release RTL, not in a clone | |

The seeds were placed and routed in a checkout of `6c1ec3f` at
`/work/wt-final` (`make pnr-netlist SEED=n`, the release flow with
`TIMING=enforce`), whose `flow/pnr.sh`, `flow/route_settings.py`,
`flow/floorplan.py`, LPF and RTL are those of the release commit. The route
depends only on those files and the seed (`runs/pnr-repro-2026-12-23.md`),
so a clone of the release commit routes each seed to the same result. The
I/O delay check of seed 7 was run again with the check of the release
commit, which finds the SDRAM pad buffers by their pad nets (the check of
`6c1ec3f` looked for ports that nextpnr does not write and failed with
"0 sdram_dq pin buffers found").

## Golden image, every seed

| Seed | iterations | dp | eth | mem | link0 | link1 | link2 | link3 | eth_rx | result |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | stopped at 125 (5013 overused) | | | | | | | | | not routed |
| 2 | stopped at 290 (3824 overused) | | | | | | | | | not routed |
| 3 | 114 | 78.52 | 143.55 | 108.97 | 141.70 | 133.00 | **118.79** | 140.83 | 167.28 | missed |
| 4 | 134 | **71.30** | 137.06 | 105.66 | 160.82 | 153.80 | **110.62** | 143.93 | 163.69 | missed |
| 5 | 72 | **70.90** | **112.40** | 112.76 | 168.49 | 135.23 | **124.27** | 139.55 | 151.65 | missed |
| 6 | 76 | **72.97** | 147.34 | 103.20 | 132.89 | 141.48 | 140.71 | 135.78 | 165.34 | missed |
| 7 | 99 | 79.40 | 150.17 | 111.91 | 149.57 | 126.47 | 143.31 | 148.04 | 163.88 | every clock met |
| 8 | 64 | **71.67** | 153.49 | 110.63 | 127.31 | 136.63 | 144.78 | 156.47 | 161.16 | missed |
| 9 | 96 | **67.67** | 144.84 | 112.28 | 139.14 | 142.73 | 128.75 | 141.54 | 163.43 | missed |
| 10 | 111 | **69.48** | 138.01 | 104.60 | 138.72 | 135.23 | 136.24 | 131.91 | 168.29 | missed |
| 11 | 74 | 75.50 | 134.77 | 111.46 | 129.40 | **118.37** | 142.03 | 162.63 | 152.42 | missed |
| 12 | stopped at 305 (4037 overused) | | | | | | | | | not routed |
| 13 | 183 | **67.44** | 140.67 | **96.04** | 152.56 | 132.14 | **115.49** | 128.12 | 167.79 | missed |
| 14 | 168 | **59.06** | 148.99 | 120.50 | **113.10** | 134.75 | 138.58 | 132.35 | 165.26 | missed |
| 15 | stopped at 333 (3746 overused) | | | | | | | | | not routed |
| 16 | 83 | **72.35** | 139.22 | 110.77 | 150.60 | 127.42 | **120.19** | 139.08 | 168.44 | missed |
| 17 | 111 | **70.27** | 148.70 | **86.25** | 147.25 | 129.52 | 138.56 | **113.19** | 168.80 | missed |
| 18 | 138 | **71.95** | 141.02 | 116.54 | 157.78 | 140.61 | 130.92 | **114.04** | 132.36 | missed |
| 19 | 105 | **74.52** | 147.93 | 109.42 | 151.17 | **122.50** | 141.44 | 138.91 | 128.80 | missed |
| 20 | 104 | **73.02** | 143.20 | 110.79 | 156.76 | 142.94 | 128.52 | 140.51 | 168.49 | missed |
| 21 | 96 | 75.22 | 142.63 | **99.59** | 152.25 | 129.18 | 145.26 | 133.98 | 141.36 | missed |
| 22 | stopped at 260 (541 overused) | | | | | | | | | not routed |
| 23 | 173 | 77.30 | 128.78 | 100.04 | 135.26 | **100.10** | 133.23 | 155.71 | 153.16 | missed |
| 24 | 131 | 79.90 | 146.20 | 112.83 | 143.68 | 148.24 | 129.23 | 153.14 | 163.19 | every clock met |
| 25 | 153 | **58.48** | **108.51** | 110.04 | 142.27 | 138.43 | **122.34** | 144.70 | 176.77 | missed |
| 26 | 107 | **71.23** | 158.38 | **96.54** | 147.54 | **104.61** | 140.25 | 129.22 | 170.94 | missed |
| 27 | 109 | 78.68 | 156.86 | **93.66** | 135.46 | 132.78 | 141.46 | 153.87 | 173.76 | missed |
| 28 | stopped at 133 (3443 overused) | | | | | | | | | not routed |
| 29 | 113 | 77.65 | 157.06 | 107.58 | 142.98 | 134.59 | **105.69** | 137.59 | 149.25 | missed |
| 30 | stopped at 289 (483 overused) | | | | | | | | | not routed |

Seeds that show "stopped" were stopped by hand once router2 had climbed to
thousands of overused wires, or, for 15, 22 and 30, after more than 250
iterations with 60 to 350 left; seed 18's count is its last before it
ended. Of 30 seeds, 20 routed and two met every clock: 24 and 7.

Seed 24 is the committed seed and seed 7 one of the three others of
`make seeds` (`SEEDS` 24, 7, 21 and 23), so the release bar holds: every
clock met, no hold violation (`Hold (min delay) violations reported by
nextpnr: 0`), every clock on a global, crossing check 97 passed and 0
failed, I/O delay checks passed, receive setting margin 0.600 ns, and the
bitstream packed, on both. Seeds 21 (`mem_clk` 99.59 MHz) and 23 (link
clock 1, 100.10 MHz) miss.

| Seed 24 check | Figure |
|---|---|
| smallest setup slack | link clock 2, 129.23 MHz, 0.262 ns |
| `dp_clk`, `mem_clk` | 79.90 MHz (0.818 ns), 112.83 MHz (1.137 ns) |
| SDRAM output enable after data | −0.050 ns (3.5 ns allowed) |
| SCK flop to USRMCLK, MISO pin to sample flop | 3.262 ns (20), 2.310 ns (10) |
| logic cells, flip-flops | 64,604 of 83,640 (77%), 55,088 |

Seed 7 has 0.093 ns on link clock 1 and 0.739 ns on `dp_clk`.

```
Info: Max frequency for clock 'chain[2].receiver.link_clk': 129.23 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                     'dp_clk': 79.90 MHz (PASS at 75.00 MHz)
97 passed, 0 failed
```

The worst `dp_clk` paths of the seeds that missed run through the register
file's read multiplexer (`register_file.address` through the write select
decode into `control_rdata`, 13.07 ns of routing of 14.78 ns on seed 9)
and the sequencer's event FIFO space. The placement picture of seed 24 is
`runs/pnr-full-2026-12-23-release-placement.png`.

## Upgrade image, every seed

`make flash-upgrade UPGRADE_SEED=n` on the same RTL with `IMAGE_ROLE` 1:

| Seed | iterations | dp | eth | mem | link0 | link1 | link2 | link3 | eth_rx | result |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 151 | **67.92** | 138.93 | 104.69 | 148.83 | 140.35 | 132.10 | 141.76 | 145.37 | missed |
| 2 | stopped at 83 (2708 overused) | | | | | | | | | not routed |
| 3 | 270 | **73.30** | 144.32 | 104.96 | 150.51 | 142.21 | 133.92 | 138.29 | 181.85 | missed |
| 4 | 113 | **72.93** | 149.79 | 102.65 | **113.99** | 135.56 | 129.94 | 143.37 | 175.01 | missed |
| 5 | 104 | **73.96** | **123.38** | 105.00 | 148.50 | **116.90** | 138.27 | 140.10 | 160.90 | missed |
| 6 | stopped at 128 (2386 overused) | | | | | | | | | not routed |

No upgrade seed meets every clock, so `make flash-image` fails on this
release; `UPGRADE_SEED` stays 4, which misses. The upgrade image does not
run the I/O delay checks.

## Headroom

The aim of 0.3 ns of slack on every clock of the committed seed and half
of eight seeds meeting every clock was missed by three attempts:

| Attempt | Seeds | Routed | Every clock met | Record |
|---|---|---|---|---|
| capture and link receiver fixes | 9 | 1 | 0 | `runs/pnr-full-2026-12-23-capture-link.md` |
| component selection inside the banks | 8 | 0 | 0 | `runs/pnr-full-2026-12-23-bank-select.md` |
| release RTL (SDRAM enables in the I/O cells, start log, receive setting) | 30 | 20 | 2 | this record |

The best figure is seed 24's 0.262 ns. The cause is that of the earlier
records: a full device (77% of the logic cells) in which single paths of
one to seven levels lose 7 to 13 ns to routing and move from seed to seed.

## Not run or not finished

Line coverage, the out-of-context runs and `make seeds` and
`make flash-image` as make targets in a clean clone were not finished
before the release was landed; the netlist smoke case fails to build.
The flash unit testbench's planted faults were run in part.

Later finding: these routes were made from a shell environment that a clean
clone does not repeat, and do not hold for release 1.0, whose seeds and
figures are in `runs/release-1.0-make-release-2026-12-23.md`.
