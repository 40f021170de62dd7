# Release 1.0, `make release` from a clean clone, 2026-12-23

`make release` ran on a clean clone of `f72dcee` at `/tmp/rel-f72dcee`
(another absolute path than the checkout), started with `env -i`, an empty
home folder and a build folder that began empty. Every stage passed, in 86.0
minutes. The RTL is that of `6c1ec3f`. An earlier run of the same kind on
`1661dc5` routed the seeds differently from their record, which led to the
empty environment of `flow/pnr.sh` and the new seeds
(`runs/pnr-environment-2026-12-23.md`); its other stages passed except the
capture planted faults, whose accounting was then mended.

| Stage | Lane | Result | Minutes | Log |
|---|---|---|---:|---|
| make ci | simulation | pass | 25.6 | build/release/ci.log |
| make full | simulation | pass | 8.7 | build/release/full.log |
| make coverage | simulation | pass | 19.8 | build/release/coverage.log |
| make netlist | simulation | pass | 16.3 | build/release/netlist.log |
| make fourstate | simulation | pass | 2.3 | build/release/fourstate.log |
| make seeds | implementation | pass | 43.5 | build/release/seeds.log |
| make flash-image | implementation | pass | 25.6 | build/release/flash-image.log |
| make capture-full | other | pass | 7.0 | build/release/capture-full.log |
| make model | other | pass | 6.5 | build/release/model.log |
| make stats | other | pass | 5.1 | build/release/stats.log |
| make ooc | other | pass | 8.3 | build/release/ooc.log |
| make mutants-flash | faults | pass | 66.6 | build/release/mutants-flash.log |
| make mutants-management | faults | pass | 2.5 | build/release/mutants-management.log |
| make mutants-capture | faults | pass | 15.1 | build/release/mutants-capture.log |
| make mutants-detector | faults | pass | 1.0 | build/release/mutants-detector.log |
| make mutants-engine | faults | pass | 0.8 | build/release/mutants-engine.log |

Commit f72dcee, 86.0 minutes in all.

## Figures

| Stage | Figure |
|---|---|
| `make ci` | 15 of 15 stages, 1,534 s for the top-level cases beside the other lanes (25.6 minutes in all); top-level 367 checks, flash unit 138,883, engine 162,724, sequencer 459, detector 1,839, capture 280, PHY management 2,448, planted faults 9, 0 failed |
| `make seeds` | seeds 11 and 2 pass every check, 1 and 5 miss (below) |
| `make flash-image` | golden seed 11 and upgrade seed 23 both meet every clock; 16 MB flash file written |
| `make full` | 31 passed, latency up to 76.14 µs (no hopping) and 86.92 µs (worst packing), limit 150 µs |
| `make coverage` | 5,439 of 5,752 RTL lines, 94.6% (target 90%) |
| `make netlist` | smoke case on the synthesized netlist, 8 passed |
| `make fourstate` | 90,000 samples from 40 to 60 µs, 0 unknown |
| `make capture-full` | 24 passed, every slot read back with 0 differences |
| `make model` | three Murphi models, 30 planted faults found |
| `make stats` | every false-alarm and detection row passed |
| `make ooc` | every unit meets a clock a third faster than its own (below) |
| planted faults | flash 68 of 68, PHY management 80 of 80, capture 77 copies and 104 checks, detector 20 and engine 11, each copy failing its bench |

Every clock in MHz, a missed clock in bold:

| Seed | `dp_clk` | `eth_clk` | `mem_clk` | link 0 | link 1 | link 2 | link 3 | `eth_rx_clock` | result |
|---|---|---|---|---|---|---|---|---|---|
| 11 (committed) | 78.02 | 139.98 | 119.46 | 159.26 | 137.95 | 135.81 | 163.37 | 157.01 | pass |
| 1 | **69.42** | 133.96 | 114.78 | 151.61 | 151.06 | 145.82 | 147.71 | 171.32 | missed |
| 2 | 78.70 | 143.55 | 105.37 | 147.06 | 127.52 | 131.08 | 146.24 | 166.72 | pass |
| 5 | 75.65 | 140.53 | **98.34** | 162.05 | 128.30 | 146.56 | 137.65 | 138.48 | missed |
| upgrade 23 | 76.04 | 153.68 | 107.28 | 141.18 | 136.28 | 134.05 | 139.66 | 169.38 | pass |

On seeds 11 and 2 and on the upgrade: no hold violation reported by
nextpnr, every clock on a global, crossing check 97 passed and 0 failed,
SDRAM output enable −0.050 ns after the data (3.5 ns allowed), SCK flop to
USRMCLK 2.967 ns on seed 11 (20 allowed), MISO pin to sample flop 2.517 ns
(10), receive Δ spread 0 (0.5) and the committed receive setting with
0.600 ns of margin (0.3 required). Seed 11 uses 64,604 of 83,640 logic
cells (77%), 55,088 flip-flops, 180 of 208 DP16KD and 128 of 156 MULT18X18D.
Its smallest setup slack is 0.516 ns (`dp_clk`). The routed design of seed
11 is byte-identical to that of the route made from the same placement in
the seed sweep, in another folder and from another parent environment.
The placement picture is `runs/release-1.0-2026-12-23-seed-11-placement.png`.

```
Info: Max frequency for clock                     'dp_clk': 78.02 MHz (PASS at 75.00 MHz)
Hold (min delay) violations reported by nextpnr: 0
97 passed, 0 failed
```

Out of context, routed (MHz against the target): engine pair 119.98 to
126.36 (100, five seeds), slot sequencer 115.82 to 125.82 (100), register
file 168.15 to 183.72 (100), detector 117.72 (100), capture controller
`mem_clk` 157.60 and `dp_clk` 148.77 (133), host port `eth_clk` 187.58,
`eth_rxc` 210.79, `dp_clk` 176.37 (167, 167, 100), link core 197.4 to
203.5 (165), link receiver 178.7 to 181.8 on `link_clk` (165), alignment
buffer 142.0 to 143.1 (100), flash port 128.09 (100), PHY management
154.27 (100).

## Not run

The CI was not repeated on an idle machine; its 25.6 minutes were taken
beside the other three lanes. Hold slack is known only as "no violation";
nextpnr-ecp5 reports no hold margin. The unit out-of-context runs start
nextpnr-ecp5 with the caller's environment, so their figures hold for the
environment of `make release`.
