# Upgrade image of main on the release bar, 2026-12-25

A clean clone of `97146b2`, `build/` an empty folder of its own, every make
call under an empty environment (`env -i`, `HOME` an empty folder):

1. `make golden` (started on the clone at `6dacef9`; the golden image is
   built from `git archive f72dcee`, so the later commits of the clone do
   not enter it): bitstream SHA-256 b537…a43a9, the release's.
2. `make upgrade-seeds` (05:48 to 06:11): synthesis of the upgrade role
   (netlist SHA-256 9b7c4824…, the netlist of the seed searches), pin
   check passed (105 port bits, 129 pins), seeds 25, 30 and 29 side by side.
3. `make flash-image` (to 06:12): the golden configuration packed again and
   its SHA-256 checked (`golden-check.bit: OK`), the upgrade of seed 25
   taken from step 2 with every routed check run again, and the flash file
   written (16,777,216 bytes).

```
upgrade seed 25: pass
upgrade seed 30: pass
upgrade seed 29: pass
upgrade-seeds: committed seed 25 and 2 of the others pass
```

| Seed | First legal route | `dp_clk` | `mem_clk` | `eth_clk` | `eth_rx_clock` | Links 0 to 3 | Smallest setup slack | Smallest hold slack | Crossing check |
|---|---|---|---|---|---|---|---|---|---|
| 25 | iteration 87 | 75.75 | 103.96 | 150.17 | 174.19 | 127.80, 133.03, 127.18, 147.93 | 0.132 ns (`dp_clk`) | 0.228 ns (`dp_clk`) | 97 passed, 0 failed |
| 30 | iteration 91 | 75.56 | 105.91 | 147.93 | 166.33 | 130.23, 151.91, 131.94, 137.04 | 0.099 ns (`dp_clk`) | 0.363 ns (`dp_clk`) | 97 passed, 0 failed |
| 29 | iteration 78 | 75.28 | 100.37 | 135.39 | 183.69 | 126.21, 131.79, 141.20, 135.91 | 0.037 ns (`mem_clk`) | 0.363 ns (`dp_clk`) | 97 passed, 0 failed |

Frequencies in MHz against 75 (`dp_clk`), 100 (`mem_clk`) and 125 (the
others). Every clock on a global network on each seed.

The routes are those of the seed search of `281a139`
(`pnr-upgrade-2026-12-25-register-box.md`): for each of the three seeds the
wire and overused-wire counts of every router2 iteration are the same and
the configuration (`pnr.config`) is byte for byte the same. The floorplan
script of `6dacef9` differs from that of `281a139` only in its comments.

I/O delay checks of seed 25 (`io_delays.md`), all passed: SDRAM output
enable −0.050 ns against 3.5; SPI clock 2.866 and MISO 2.756 ns against 20
and 10; RGMII receive spread 0.000 against 0.5 and transmit skew 0.500
(assumed) against 0.6; MDC 3.191 and MDIO 4.220 and 3.545 ns against 15;
link offset 0.700 ns against 1.975 and lane spread 3.675 against 96. The
receive setting: routed Δ 0.100 ns plus the assumed 3.000 ns insertion,
setting 0 at 124 taps with 0.600 ns of margin, the committed value.
