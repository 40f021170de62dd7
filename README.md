# Uplink control-channel detector, release 1.0

A 16-antenna PUCCH format 1 detector for 5G radio units on the ECP5
LFE5U-85F, speed grade 7, CABGA554. Four LVDS links bring the
frequency-domain resource elements of four antennas each; the design
correlates every resource block against the conjugate base sequence, takes a
12-point IDFT to get the cyclic-shift delay profile, despreads the time
covers, combines the antennas noncoherently with a per-antenna noise
estimate, tests each resource against a threshold for DTX, decides HARQ-ACK
and SR, reports SINR and sends one 8-byte record per user over RGMII.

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
| `make synth`, `make pnr`, `make pack` | one implementation stage (`SEED=n`, the committed seed by default). Both settings call nextpnr-ecp5 with the same arguments, never with `--timing-allow-fail` and without timing-driven rip-up; nextpnr-ecp5 runs with an empty environment, on which its route depends; the default `TIMING=enforce` fails on any unmet clock or hold violation (nextpnr's own error and `flow/report.py`), and `TIMING=record` lets a run whose one error is a missed clock pack its bitstream and lists the shortfall; `make pnr` also runs the crossing check on the routed netlist, fails when a clock is not on a global network, writes the SDF of the routed netlist and runs the I/O delay checks on it (`flow/io_delays.py`, and `flow/rx_setting.py --check` of the committed receive setting), and writes the placement picture and the utilization by region (`flow/utilization.py`) into the run folder |
| `make seeds` | place and route on the committed seed and three others side by side (`SEED`, `SEEDS`), and check the release bar: the committed seed and at least one other pass every check of `make pnr` |
| `make paths` | the worst 600 endpoints of every clock of a routed seed, from the SDF of the routed run, grouped by launch and capture unit; it stops before the I/O delay checks |
| `make full` | the full-size top-level cases in Verilator |
| `make capture-full` | 623 slots of two antennas at the full rate into the full-size SDRAM model |
| `make flash-image` | the golden image of the release run of `make pnr` and the upgrade image (`IMAGE_ROLE` 1, on `UPGRADE_SEED`, `make flash-upgrade`), each with timing enforced, packed with their boot addresses into one flash file |
| `make coverage`, `make netlist`, `make fourstate` | line coverage, netlist smoke test, four-state run |
| `make model` | Murphi models and their planted faults (needs the Debian package rumur) |
| `make stats` | detection statistics of the model |
| `make ooc` | every unit placed and routed alone against a clock a third faster than its own, side by side |
| `make mutants-flash`, `-management`, `-capture`, `-detector`, `-engine` | each unit bench on its planted faults, every copy of which must fail |
| `make release` | every result above, in four lanes side by side, each stage's result and time in `build/release/summary.md` (`flow/release.sh`) |

CI does not place or route: a full-device run takes longer than a landing
allows, so the routed timing, the crossing check on routed delays and the
bitstream are release checks (`make pnr`, `make seeds`, `make pack`,
`make release`).

## Status

Release 1.0 is commit `f72dcee`; its RTL is that of `6c1ec3f`, and the
commits after it change records, documents and one flow test's file lookup
only. Every figure below
comes from `make release` on a clean clone of `f72dcee` at another path,
started with an empty environment, in which every stage passed
(`runs/release-1.0-make-release-2026-12-23.md`).

The release bar holds: the committed seed 11 and seed 2, one of the three
others of `make seeds` (11, 1, 2, 5), meet every clock with no hold
violation and pass every check; 1 and 5 miss. The upgrade image on seed 23
meets every clock too, so `make flash-image` builds the flash file. Still
open: only 3 of 14 routed golden seeds meet every clock (headroom aim: half
of eight), and the size is over its estimate.

### Met

| Item | Figure | Run |
|---|---|---|
| Release bar | seed 11: `dp_clk` 78.02, `eth_clk` 139.98, `mem_clk` 119.46, link clocks 159.26, 137.95, 135.81, 163.37, `eth_rx_clock` 157.01 MHz; seed 2: 78.70, 143.55, 105.37, 147.06, 127.52, 131.08, 146.24, 166.72; no hold violation, every clock on a global, crossing check 97 passed, bitstream packed | release record |
| Slack of the committed seed | 0.516 ns on its closest clock (`dp_clk`), against 0.3 ns aimed at; hold: no violation (no margin reported) | release record |
| Flash image | golden seed 11 and upgrade seed 23 (`dp_clk` 76.04 MHz, 0.182 ns) meet every clock, with the crossing and I/O checks; 16 MB file | `make flash-image` in the release record |
| Route from committed files alone | nextpnr-ecp5 with an empty environment and fixed file names: seed 11 routed byte-identically in two folders from two parent environments | `runs/pnr-environment-2026-12-23.md` |
| Golden fallback that cannot loop | start log with start and alive marks; boot record model without error, 30 of 30 planted faults of the three models found | `make model` |
| Fallback and receive-setting cases | damaged, hanging and healthy upgrades, power lost at every mark and erase, full log, recovery, refused CONFIRM, receive skew across the budget, unconfirmed setting | `make ci` |
| Untimed I/O paths, seed 11 | SDRAM output enable −0.050 ns after the data (3.5 allowed), SCK to USRMCLK 2.967 ns (20), MISO 2.517 ns (10), receive Δ spread 0 (0.5), receive setting margin 0.600 ns (0.3) | release record |
| Timing budget of every external interface | assumed figures marked | `doc/pins.rst` |
| CI | 15 of 15 stages in 25.6 minutes beside the other lanes of the release run; top-level 367 checks, unit benches 0 failed, planted faults 9 | release record |
| Full-size cases | 31 passed, latency up to 76.14 and 86.92 µs (limit 150 µs) | `make full` |
| Line coverage | 94.6% (5,439 of 5,752, target 90%) | `make coverage` |
| Netlist smoke case | 8 passed | `make netlist` |
| Four-state run | 90,000 samples, no unknown control output | `make fourstate` |
| Every unit out of context | each meets a clock a third faster than its own (figures in the release record) | `make ooc` |
| Unit planted faults | flash 68, PHY management 80, capture 77, detector 20, engine 11: every copy caught | `make mutants-*` |
| Detection statistics | every row within its limit | `make stats`, `runs/stats-2026-12-23.md` |
| Full-size capture | 623 slots of two antennas, read back with no difference | `make capture-full` |
| Pins and packing | 129 pins pass; 64,604 of 83,640 logic cells (77%), 180 of 208 DP16KD, 128 of 156 MULT18X18D | release record |

### Open

| Item | State and reason |
|---|---|
| Timing headroom | 3 of 14 routed golden seeds (of 19 tried) meet every clock against half aimed at; three attempts recorded (`runs/pnr-full-2026-12-23-capture-link.md`, `runs/pnr-full-2026-12-23-bank-select.md`, `runs/release-1.0-2026-12-23.md`) |
| Size | 58,625 LUT equivalents and 55,120 flip-flops, 29% over the estimate of 45,500 LUTs (`runs/size-2026-12-21.md`) |
| Short-format upgrade | not started |
| CI on an idle machine | not repeated for this commit; 25.6 minutes beside the release lanes |

### Known issues

- The device is full (77% of its logic cells) and each miss is a few single
  long wires that move from seed to seed: the register file's read
  multiplexer and the sequencer's event FIFO space on `dp_clk`, the engine
  fan-out and the bank block RAM outputs. A new seed or any RTL change
  needs a seed search again.
- nextpnr-ecp5's router2 gives a different route for the same placement
  from a different environment. `flow/pnr.sh` removes the environment; the
  unit out-of-context runs do not, so their figures hold for the
  environment of `make release`.
- A power loss during the golden image's erase of a full start log can leave
  a log that reads as a failed start; the host brings the upgrade back by
  RECONFIGURE or a new update (design review M-5, M-7).
- A hanging upgrade with its host port down is left only at the next power
  cycle, and a power loss before the first request of a confirmed upgrade
  drops it from the automatic starts until RECONFIGURE (R4-1, R4-3).
- With an installed record and a stale alive mark left by a cut log erase,
  the upgrade on trial takes CONFIRM without a mark of its own; not covered
  by a test.
- The receive delay Δ from the SDF leaves out the global clock network, so
  the derived reset value rests on an incomplete delay; the search recovers
  a setting that is off.
- The links, RGMII transmit and MDIO have budgets but no routed-delay check.
- The capture planted faults waive one check (capture aborted by the reset),
  which the stream's assertion preempts, and do not cover the full-size
  checks, which only `make capture-full` runs.
- Hold margin is not measured; nextpnr reports violations only.
