# Upgrade image of main on the release bar, 2026-12-25

Two bar runs, each on a clean clone with `build/` an empty folder of its
own and every make call under an empty environment (`env -i`, `HOME` an
empty folder): `make golden`, `make upgrade-seeds`, then `make flash-image`.
`make golden` builds from `git archive f72dcee`, so the commit of the clone
does not enter it; both times the bitstream's SHA-256 was b537…a43a9, the
release's. The upgrade netlist was SHA-256 9b7c4824… both times (the
netlist of the seed searches), and the pin check passed (105 port bits,
129 pins).

## `ba3398b`: register file's box and SDRAM controller's box (the present floorplan)

`make golden` and `make upgrade-seeds` side by side (to 07:33 and 07:37),
then `make flash-image` (to 07:38): the golden configuration packed again
and its SHA-256 checked (`golden-check.bit: OK`), the upgrade of seed 25
taken from `make upgrade-seeds` with every routed check run again, and the
flash file written (16,777,216 bytes).

```
upgrade seed 25: pass
upgrade seed 19: pass
upgrade seed 17: pass
upgrade-seeds: committed seed 25 and 2 of the others pass
```

| Seed | First legal route | `dp_clk` | `mem_clk` | `eth_clk` | `eth_rx_clock` | Links 0 to 3 | Smallest setup slack | Smallest hold slack | Crossing check |
|---|---|---|---|---|---|---|---|---|---|
| 25 | iteration 66 | 78.57 | 110.06 | 146.69 | 148.13 | 142.69, 151.35, 128.75, 143.37 | 0.233 ns (link clock 2) | 0.228 ns (`dp_clk`) | 97 passed, 0 failed |
| 19 | iteration 67 | 79.18 | 106.39 | 129.10 | 165.95 | 130.94, 129.77, 128.44, 139.28 | 0.214 ns (link clock 2) | 0.363 ns (`dp_clk`) | 97 passed, 0 failed |
| 17 | iteration 67 | 75.71 | 110.02 | 151.68 | 152.77 | 133.90, 155.64, 132.93, 160.64 | 0.125 ns (`dp_clk`) | 0.363 ns (`dp_clk`) | 97 passed, 0 failed |

Frequencies in MHz against 75 (`dp_clk`), 100 (`mem_clk`) and 125 (the
others). Every clock on a global network on each seed.

For each of the three seeds the wire and overused-wire counts of every
router2 iteration and the configuration (`pnr.config`, byte for byte) are
those of the seed search of `cf5bec1` (`pnr-upgrade-2026-12-25-sdram-box.md`),
whose floorplan script differs from that of `ba3398b` only in its comments.

I/O delay checks of seed 25 (`io_delays.md`), all passed: SDRAM output
enable −0.050 ns against 3.5; SPI clock 2.830 and MISO 2.535 ns against 20
and 10; RGMII receive spread 0.000 against 0.5 and transmit skew 0.500
(assumed) against 0.6; MDC 3.072, MDIO out 4.535 and in 3.559 ns against 15;
link offset 0.700 ns against 1.975 and lane spread 3.675 against 96. The
receive setting: routed Δ 0.100 ns plus the assumed 3.000 ns insertion,
setting 0 at 124 taps with 0.600 ns of margin, the committed value.

## `97146b2`: register file's box only (superseded)

`make golden` on the clone at `6dacef9`, then `make upgrade-seeds` (05:48 to
06:11) and `make flash-image` (to 06:12) at `97146b2`, with seeds 25, 30 and
29: all three passed every check and the flash file was written.

| Seed | First legal route | `dp_clk` | `mem_clk` | Smallest setup slack | Smallest hold slack | Crossing check |
|---|---|---|---|---|---|---|
| 25 | iteration 87 | 75.75 | 103.96 | 0.132 ns (`dp_clk`) | 0.228 ns | 97 passed, 0 failed |
| 30 | iteration 91 | 75.56 | 105.91 | 0.099 ns (`dp_clk`) | 0.363 ns | 97 passed, 0 failed |
| 29 | iteration 78 | 75.28 | 100.37 | 0.037 ns (`mem_clk`) | 0.363 ns | 97 passed, 0 failed |

These routes were also those of their search (`281a139`,
`pnr-upgrade-2026-12-25-register-box.md`) iteration for iteration and byte
for byte. The SDRAM controller's box followed, because 9 of that search's
17 seeds missed `mem_clk`.
