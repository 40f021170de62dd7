# Release 1.1, `make release` from a clean clone, 2026-12-24

`make release` ran on a clean clone of `c995a04` at
`/var/cache/rel-c995a04`, started with `env -i`, an empty home folder and a
build folder that began empty, beside no other build. Every stage passed, in 100.7 minutes.

| Stage | Lane | Result | Minutes | Log |
|---|---|---|---:|---|
| make ci | simulation | pass | 34.8 | build/release/ci.log |
| make full | simulation | pass | 9.5 | build/release/full.log |
| make coverage | simulation | pass | 22.0 | build/release/coverage.log |
| make netlist | simulation | pass | 19.1 | build/release/netlist.log |
| make fourstate | simulation | pass | 2.5 | build/release/fourstate.log |
| make upgrade-seeds | implementation | pass | 48.0 | build/release/upgrade-seeds.log |
| make flash-image | implementation | pass | 1.0 | build/release/flash-image.log |
| make golden | golden | pass | 43.9 | build/release/golden.log |
| make golden-role | other | pass | 1.1 | build/release/golden-role.log |
| make sizes | other | pass | 1.1 | build/release/sizes.log |
| make capture-full | other | pass | 8.4 | build/release/capture-full.log |
| make model | other | pass | 8.0 | build/release/model.log |
| make stats | other | pass | 11.9 | build/release/stats.log |
| make ooc | other | pass | 5.7 | build/release/ooc.log |
| make mutants-flash | faults | pass | 78.7 | build/release/mutants-flash.log |
| make mutants-management | faults | pass | 3.0 | build/release/mutants-management.log |
| make mutants-capture | faults | pass | 15.6 | build/release/mutants-capture.log |
| make mutants-detector | faults | pass | 2.5 | build/release/mutants-detector.log |
| make mutants-engine | faults | pass | 1.0 | build/release/mutants-engine.log |

Commit c995a04, 100.7 minutes in all.

## Upgrade image

`make upgrade-seeds` on seeds 19, 14, 17 and 9 reproduced the routes of the
seed search (`pnr-upgrade-2026-12-23-dsp.md`) iteration for iteration:

```
upgrade seed 19: pass
upgrade seed 14: pass
upgrade seed 17: fail
upgrade seed 9: fail
upgrade-seeds: committed seed 19 and 1 of the others pass
```

| Clock (MHz) | Target | Seed 19 | Seed 14 | Seed 17 | Seed 9 |
|---|---:|---:|---:|---:|---:|
| `dp_clk` | 75 | 75.60 | 75.94 | 76.08 | 75.23 |
| `eth_clk` | 125 | 147.60 | 141.86 | 143.74 | 147.28 |
| `mem_clk` | 100 | 121.45 | 117.10 | 128.67 | 114.55 |
| link clock 0 | 125 | 127.26 | 126.10 | 126.63 | 135.37 |
| link clock 1 | 125 | 143.35 | 126.66 | 139.35 | 133.96 |
| link clock 2 | 125 | 142.63 | 136.46 | 124.91 | 124.81 |
| link clock 3 | 125 | 128.52 | 143.78 | 135.63 | 147.84 |
| `eth_rx_clock` | 125 | 166.81 | 176.62 | 186.15 | 177.65 |
| hold violations | 0 | 0 | 0 | not reached | not reached |
| crossing check (passed, failed) | | 97, 0 | 97, 0 | not reached | not reached |

Seeds 17 and 9 stop at nextpnr's missed clock, so their hold, crossing and
I/O checks did not run. On seeds 19 and 14 the I/O delay checks (SDRAM
enables −0.050 ns against 3.5 ns, SPI clock, MISO, receive spread) and the
receive setting (4 taps, 0.600 ns of margin against 0.300 ns) passed.

## Golden image and flash file

```
golden.sh: netlist f9e955eb2475a217a2706fff9b2f57ef36de1ab3a751d15afbfdf6871c4eeecd
golden.sh: bitstream b537290769a97ac6e8b1a3510e9a8011dfa93a9c20f52a8646cdcb9da7ea43a9
golden.sh: release image of f72dcee rebuilt, build/golden/golden.config
flash_image.sh: wrote build/top/flash/pucch_top_flash.bin
```

`make flash-image` packed the golden configuration again, checked its
SHA-256 once more and paired it with the upgrade of seed 19. The flash file
and the bitstreams stay in the build folder and are not committed.

## Other stages

| Stage | Figures |
|---|---|
| `make ci` | 15 of 15 stages, top-level 472 checks, 34.8 minutes beside the other lanes |
| `make full` | 41 passed; worst latency 86.92 µs (`top_full_worst`), 75.82 µs with hopping, 69.69 µs for 128 format 1 and 128 short-format users |
| `make coverage` | RTL line coverage 5,560 of 5,874, 94.7% (target 90%) |
| `make netlist` | cell model test 99,996 cycles, 0 mismatches; `top_smoke` on the netlist, 8 passed |
| `make fourstate` | 90,000 samples from 40 µs to 60 µs, 0 unknown |
| `make golden-role` | equivalence proven, 12 initial values compared, the golden role is that of `f72dcee` |
| `make sizes` | 11 of 11 units pass; detector 5,143 → 5,430 LUT, 7,341 → 5,026 FF; engine 6,189 → 5,373 FF |
| `make capture-full` | 24 passed, simulation 478 s |
| `make model` | 31 passed, 0 failed |
| `make stats` | both records identical in their figures to `stats-2026-12-23.md` and `stats-short-2026-12-23.md`, so not committed again |
| `make ooc` | every unit meets its clock a third faster; engine pair 126.84 to 130.06 MHz, detector 120.64 MHz |
| planted faults | flash 72, management 80, capture 180 (one check waived), detector 56, engine 12, every copy caught |

Not run in this release: `make seeds` (the golden role of the present
sources), because the golden image of release 1.1 is release 1.0's, rebuilt
by `make golden`.
