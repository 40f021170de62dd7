# Uplink control-channel detector

A 16-antenna PUCCH detector for 5G radio units on the ECP5
LFE5U-85F, speed grade 7, CABGA554. Four LVDS links bring the
frequency-domain resource elements of four antennas each; the design
correlates every resource block against the conjugate base sequence, takes a
12-point IDFT to get the cyclic-shift delay profile, despreads the time
covers, combines the antennas noncoherently with a per-antenna noise
estimate, tests each resource against a threshold for DTX, decides HARQ-ACK
and SR, reports SINR and sends one 8-byte record per user over RGMII. Release
1.0 detects format 1. The field upgrade adds the short format, which carries
HARQ-ACK and SR in the choice of cyclic shift: every hypothesis of a user is
a resource at its own shift, and the detector takes the largest energy of the
delay profile over them.

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, fixed point, rules, sizes and budgets |
| `doc/interface.rst` | registers, packets, outcomes where requests meet, unit buses |
| `doc/pins.rst` | pin and bank plan, clock sources and constraints, PLL settings, crossing blocks and checks, timing budgets of the external interfaces |
| `doc/clocks.rst` | clock and reset plan: globals, the logic on each clock, domain resets, outputs during resets |
| `doc/floorplan.rst` | fixed block RAM and multiplier sites, unit boxes, utilization by region, the two-run route |
| `doc/verification.rst` | test cases, file formats, model bounds, statistics method |
| `doc/design_review.rst` | review cases, fixes and the tests that cover them |
| `doc/capture.rst` | the SDRAM capture controller, its registers and memory layout |
| `doc/flash.rst` | the flash port, boot record, golden-image decision and flash image |
| `doc/management.rst` | MDIO master, PHY reset and the RGMII receive delay setting |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `pucch_top` and its units (`files.f` lists them in order) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives used, for simulation only |
| `tb/models/` | SPI flash, configuration and PHY models shared by the testbenches |
| `model/` | bit-exact Python model, case generator, checker and statistics |
| `murphi/` | Murphi models of the host request protocol, the page pipeline and the boot record |
| `tb/unit/`, `tb/top/` | unit testbenches and the top-level testbench |
| `tests/` | pytest suites, case definitions (`tests/cases/`) and the planted-fault table |
| `constraints/` | pin and clock constraints |
| `flow/` | synthesis, place and route, reports, pin and crossing checks, CI runner |

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing
pytest, NumPy and docutils. It needs yosys with `read_slang`, Verilator 5,
Icarus Verilog, nextpnr-ecp5 and ecppack on the path. `build/` holds every
generated file; a stage reruns when the content of its inputs changes.

| Target | What it runs |
|---|---|
| `make ci` | lint, model and flow tests (pytest, including a parse of every document), unit testbenches, top-level CI cases, synthesis, pin check, packing for the device (`nextpnr-ecp5 --pack-only`, `make packed`), planted faults |
| `make synth`, `make pnr`, `make pack` | one implementation stage (`SEED=n`, the committed seed by default). Both settings call nextpnr-ecp5 with the same arguments, never with `--timing-allow-fail`, and route with timing-driven rip-up (`TIMING_RIPUP=1`, routing run only); nextpnr-ecp5 runs with an empty environment, on which its route depends; the default `TIMING=enforce` fails on any unmet clock or hold violation (nextpnr's own error and `flow/report.py`), and `TIMING=record` lets a run whose one error is a missed clock pack its bitstream and lists the shortfall; `make pnr` also runs the crossing check on the routed netlist, fails when a clock is not on a global network, writes the SDF of the routed netlist and runs the I/O delay checks on it (`flow/io_delays.py`, and `flow/rx_setting.py --check` of the committed receive setting), and writes the placement picture and the utilization by region (`flow/utilization.py`) into the run folder |
| `make seeds` | place and route the golden role of the present sources on the committed seed and three others side by side (`SEED`, `SEEDS`), and check the release bar: the committed seed and at least one other pass every check of `make pnr` |
| `make upgrade-seeds` | the same for the upgrade image (`IMAGE_ROLE` 1) on `UPGRADE_SEEDS`, the first of them the committed upgrade seed |
| `make paths` | the worst 600 endpoints of every clock of a routed seed, from the SDF of the routed run, grouped by launch and capture unit; it stops before the I/O delay checks |
| `make full` | the full-size top-level cases in Verilator |
| `make capture-full` | 623 slots of two antennas at the full rate into the full-size SDRAM model |
| `make golden` | release 1.0's golden image rebuilt from `git archive f72dcee` under an empty environment; fails unless the bitstream's SHA-256 is that of the release |
| `make golden-role` | the flash port's golden role proved equivalent to that of release 1.0 (yosys), with its flops' initial values compared |
| `make flash-image` | release 1.0's golden image (`make golden`, its checksum checked again) and the upgrade image of the present sources (`IMAGE_ROLE` 1, on `UPGRADE_SEED`, `make flash-upgrade`, timing enforced), packed with their boot addresses into one flash file |
| `make sizes` | every unit synthesized alone at release 1.0 and on the working tree; the detector and the tables may grow by a tenth in each figure, any other change needs its reason in `flow/unit_size_allow.txt` |
| `make coverage`, `make netlist`, `make fourstate` | line coverage, netlist smoke test, four-state run |
| `make model` | Murphi models and their planted faults (needs the Debian package rumur) |
| `make stats` | detection statistics of the model |
| `make ooc` | every unit placed and routed alone against a clock a third faster than its own, side by side |
| `make mutants-flash`, `-management`, `-capture`, `-detector`, `-engine` | each unit bench on its planted faults, every copy of which must fail |
| `make release` | the release stages in five lanes side by side, each stage's result and time in `build/release/summary.md` (`flow/release.sh`); since release 1.1 the golden image is release 1.0's (`make golden`) and `make upgrade-seeds` replaces `make seeds` |

CI does not place or route: a full-device run takes longer than a landing
allows, so the routed timing, the crossing check on routed delays and the
bitstream are release checks (`make pnr`, `make seeds`, `make pack`,
`make release`).

## Status

Release 1.0 is commit `f72dcee`, the golden image of every unit in the
field, which is never rewritten. Its figures come from `make release` on a
clean clone (`runs/release-1.0-make-release-2026-12-23.md`): seeds 11 and 2
meet every clock with no hold violation, 1 and 5 miss, and every other stage
passed. A clean checkout of `f72dcee` gave its netlist and bitstream again
bit for bit (`runs/golden-1.0-rebuild-2026-12-23.md`), and `make golden`
repeats that check.

The main branch after it carries the short-format upgrade toward release
1.1. Its specification was reviewed before the RTL (design review, Review of
the short format), and the model, the RTL, the unit benches and the
top-level cases of the short format have landed. The upgrade image is not
closed: with the short format it routed on none of six seeds in two trials, so `make
flash-image` and release 1.1 are open. The figures below name the commit or
record that made them.

### Met

| Item | Figure | Commit and run |
|---|---|---|
| Golden image | release 1.0 rebuilt from `git archive f72dcee`: bitstream SHA-256 b5372907…a43a9 and netlist f9e955eb…eecd, as recorded | `make golden` on `cc874a7`; `runs/golden-1.0-rebuild-2026-12-23.md` |
| Golden role unchanged | flash port's golden role equivalent to release 1.0's: 2,839 of 2,839 equivalences, 12 initial values equal; fails on a planted golden-role change | `make golden-role` on `cc874a7` |
| Stale alive mark | the upgrade takes CONFIRM only after its own alive mark (FLASH_STATUS[14] shows a stale one); boot record model 31 of 31, release 1.0's rule reported as a fault in 30 rules; flash bench 143,770 passed, 16 checks fail on release 1.0's RTL | `make model`, `make unit-flash` on `cc874a7`; design review M-8 |
| Field upgrade at the top level | install from the golden image, start, alive mark, CONFIRM, kept over power cycles; a failed check and a hang leave the golden image in control | `top_ci_flash_field_upgrade`, `top_ci_flash_field_failures`, `top_ci_flash_stale_alive` in CI |
| Size of the detector and the tables | detector +4.9% LUT (5,143 → 5,393), +4.6% FF, RAM and multipliers unchanged; tables (slot sequencer) +3.8% LUT (4,715 → 4,895), +2.4% FF, RAM unchanged; engine +2 LUT4 for the one-symbol fold, register file +1 LUT4 (`VERSION`) and flash port +1 LUT4 (CONFIRM rule), every other unit unchanged | `make sizes` on `169e200`, 11 of 11 units pass |
| Short-format statistics | DTX false alarm within 0.7% to 1.3% in all 120 rows (−45 to −25 dBFS, 16 and 12 antennas, one and two symbols, hopping, every class); minimum noise count 216, as for format 1; HARQ-ACK error and missed SR against SNR listed | `make stats` on `6007b94`, repeated on `e7f357c` with identical figures in 5.5 minutes; `runs/stats-short-2026-12-23.md` |
| Short-format detector path | 4,166 checks, 0 failed, Verilator and Icarus, 10 seeds; model comparison 12,529 checks including 4,678 short-format records; 16 drawn planted faults | `make unit-detector` on `bfbd39b` and `ac8d50a` |
| Commit rules of the short format | 734 sequencer checks; 18 planted faults of the new rules caught | `make unit-sequencer`, `make -C tb/unit/sequencer mutants` on `ac8d50a` |
| Format 1 unchanged | every release 1.0 top-level case passes (367 checks); format 1 cases of the generator byte-identical by digest | `make top` on `ac8d50a`; `tests/model/test_case_digests.py` |
| Full-size format 1 cases | 31 passed, worst latency 86.92 µs, as at release 1.0 | `make full` (`top_full_nohop`, `top_full_hop`, `top_full_worst`) on `169e200` |
| Full-size mixed case | 128 format 1 and 128 short-format users, 494 resources, full rate, links up to 35 µs apart: 11 passed, worst latency 69.69 µs (limit 150 µs) | `top_full_mixed` (`make full`) on `169e200` |
| Changed units out of context | detector 112.08 MHz, slot sequencer 116.2 to 128.7 MHz, register file 175.7 to 197.0 MHz, engine pair 122.96 to 126.52 MHz, flash port 126.55 MHz, each against 100 MHz, a third faster than `dp_clk`; the other units as in the environment record | `make ooc-*` on `bfbd39b` (detector, engine), `ac8d50a` (sequencer, register file) and `169e200` (flash port); `runs/ooc-2026-12-23-environment.md` |
| CI on an idle machine | 15 of 15 stages in 18 min 33 s from a clean clone with an empty environment and no other build running; top-level 472 checks, unit benches 0 failed, planted faults 9 | `ac8d50a`; `runs/ci-2026-12-23-idle.md` |
| One environment for nextpnr | every nextpnr-ecp5 call goes through `flow/nextpnr.sh` (`env -i`); a test finds any call outside it | `make ci` |

### Open

| Item | State and reason |
|---|---|
| Upgrade image with the short format | routed on none of seeds 7, 3, 23, 11, 2 and 5, neither of `cc874a7` nor of `ac8d50a`; router2 diverged on all twelve runs (`runs/pnr-upgrade-2026-12-23-short.md`). `make flash-image` fails until a seed routes and meets every clock |
| Release 1.1 | not made: needs the upgrade image closed, then `make release` from a clean clone |
| Timing headroom | release 1.0: 3 of 14 routed golden seeds meet every clock, against half aimed at. A registered read select in the register file routed on none of four seeds (`runs/pnr-full-2026-12-23-register-read.md`) and was not kept. The sequencer's event FIFO space, the flip-flop demand and router2's divergence were not attacked |
| Receive delay Δ with the global network | an assumed 3.0 ns would move the receive setting's reset value from 4 to 124 taps, and `top_ci_capture_read` and `top_ci_mdio` then fail (a commit deadline with less than a cycle of margin, and a setting change that cuts the host off); not taken |
| Size | 58,625 LUT equivalents at release 1.0, 29% over the estimate of 45,500 LUTs (`runs/size-2026-12-21.md`) |

### Known issues

- The device is full (77% of its logic cells at release 1.0), and every
  netlist change so far has moved routing from converging to diverging on
  the seeds tried. Each miss is a few single long wires that move from
  seed to seed (the register file's read multiplexer, the sequencer's
  event FIFO space, the engine fan-out, the bank block RAM outputs).
- Short format: the host must keep the hop ends in one RB and symbol to 86
  or fewer, which the commit does not check. Four worst-case symbols in a
  row (a page of hopping two-symbol resources at symbols 12 and 13, then 0
  and 1) fill the alignment buffer to 2.78 of its 3 symbols with the
  six-RB packing, and a denser packing would overflow it (design review
  S-4).
- Short format: the DTX false-alarm rate falls with the noise level, to an
  average of 0.84% at −45 dBFS and 0.704% in its lowest row, because the
  cover value 0x7FFF rounds the small one-symbol words down. The minimum
  count of 216 has no spare margin (1.198% against 1.2%).
- An unwritten β word (0x00FFFFFF after the sweep) gives DTX only while a
  user's statistic stays below 65,536 times the noise.
- The commit compares r1 across a short-format run even without hopping,
  where the field is otherwise ignored.
- The top-level bench cannot place a register access in the first cycle
  after a `dp_clk` reset; the host-port unit bench covers that cycle.
- `make golden-role` needs `f72dcee` in the history, so it runs in `make
  release`, not in CI. It compares the flash port only, at RTL level, and
  both roles in the testbenches come from the present sources.
- A stale alive mark still costs the upgrade one trial, and the host must
  RECONFIGURE or install again. A power loss during the golden image's
  erase of a full start log can leave a log that reads as a failed start
  (design review M-5, M-7). A hanging upgrade with its host port down is
  left only at the next power cycle (R4-1, R4-3).
- The receive delay Δ from the SDF leaves out the global clock network
  (see Open).
- The links, RGMII transmit and MDIO have budgets but no routed-delay check.
- The capture planted faults waive one check (capture aborted by the reset),
  which the stream's assertion preempts, and do not cover the full-size
  checks, which only `make capture-full` runs.
- `make sizes` checks a fixed list of eleven units; the nextpnr call test
  finds calls that name the tool as a command.
- Hold margin is not measured; nextpnr reports violations only.
