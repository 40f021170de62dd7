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
| `make synth`, `make pnr`, `make pack` | one implementation stage (`SEED=n`, the committed seed by default). Both settings call nextpnr-ecp5 with the same arguments, never with `--timing-allow-fail` and without timing-driven rip-up; the default `TIMING=enforce` fails on any unmet clock or hold violation (nextpnr's own error and `flow/report.py`), and `TIMING=record` lets a run whose one error is a missed clock pack its bitstream and lists the shortfall; `make pnr` also runs the crossing check on the routed netlist, fails when a clock is not on a global network, writes the SDF of the routed netlist and runs the I/O delay checks on it (`flow/io_delays.py`, and `flow/rx_setting.py --check` of the committed receive setting), and writes the placement picture and the utilization by region (`flow/utilization.py`) into the run folder |
| `make seeds` | place and route on the committed seed and three others side by side (`SEED`, `SEEDS`), and check the release bar: the committed seed and at least one other pass every check of `make pnr` |
| `make paths` | the worst 600 endpoints of every clock of a routed seed, from the SDF of the routed run, grouped by launch and capture unit; it stops before the I/O delay checks |
| `make full` | the full-size top-level cases in Verilator |
| `make capture-full` | 623 slots of two antennas at the full rate into the full-size SDRAM model |
| `make flash-image` | the golden image of the release run of `make pnr` and the upgrade image (`IMAGE_ROLE` 1, on `UPGRADE_SEED`, `make flash-upgrade`), each with timing enforced, packed with their boot addresses into one flash file |
| `make coverage`, `make netlist`, `make fourstate` | line coverage, netlist smoke test, four-state run |
| `make model` | Murphi models and their planted faults (needs the Debian package rumur) |
| `make stats` | detection statistics of the model |
| `make ooc` | every unit placed and routed alone against a clock a third faster than its own |
| `make release` | every result above, in four lanes side by side, each stage's result and time in `build/release/summary.md` (`flow/release.sh`) |

CI does not place or route: a full-device run takes longer than a landing
allows, so the routed timing, the crossing check on routed delays and the
bitstream are release checks (`make pnr`, `make seeds`, `make pack`,
`make release`).

## Status

Release 1.0 is commit `0910b34`. Its RTL is that of `6c1ec3f`; the
commits after it change tests, documents, flow checks and run records
only. Every figure below comes from runs of that RTL with the tests and
flow named in the row. The release run record, with each stage's result and
time, is `runs/release-1.0-2026-12-23.md`.

The release bar holds: in the release flow (`make pnr-netlist`,
`TIMING=enforce`, no allow-fail option) the committed seed 24 and seed 7,
one of the three others of `make seeds` (24, 7, 21, 23), meet every clock
with no hold violation and pass every check; 21 and 23 miss. Two of 30
seeds met. Still open: no upgrade image (`IMAGE_ROLE` 1) of six seeds meets
every clock, so `make flash-image` fails; the netlist smoke case fails to
build; line coverage and the out-of-context runs did not finish on the
release RTL; and the headroom aim (0.3 ns on every clock of the committed
seed, half of eight seeds meeting every clock) is missed after three
attempts (best 0.262 ns).

### Met

| Item | Figure | Run |
|---|---|---|
| Golden fallback that cannot loop | start log with start and alive marks; the golden image never starts the upgrade by itself after a start without an alive mark. Boot record model: no error, 115,778 to 173,914 states, 19 of 19 planted faults of the boot record found (30 of 30 with the other two models) | `make model` in `runs/release-1.0-2026-12-23.md`; `runs/murphi-2026-12-23.md` |
| Fallback cases at the top level | a confirmed upgrade damaged later (one failed load, then the golden image stays and reports it), an upgrade that hangs (left at the next power cycle), power lost at every write of the marks and at every erase, a healthy confirmed upgrade over four power cycles and a reload, a full log, recovery by RECONFIGURE, refused CONFIRM: every boot passes, with its flash writes checked against the flash document's wear figures (one start mark per start, one alive mark per boot into the upgrade, one log erase per 128 boots) | `make ci` (top-level stage), CI rehearsal in the release record |
| Receive setting that cannot lock the host out | reset value derived from the routed design (setting 0, 4 taps, 0.600 ns of margin against 0.3 ns), a changed setting falls back unless confirmed, and a search when frames arrive and none passes its FCS check; the host regains access in every case of `top_ci_rx_delayed`, `top_ci_rx_aligned` (Δ from −0.3 to 3.3 ns) and `top_ci_rx_unconfirmed`, within the bounds of the PHY management document scaled to the cases' times | CI rehearsal; `flow/rx_setting.py --check` on seeds 24 and 7 |
| Timing budget of every external interface | links, RGMII receive and transmit, SDRAM, SPI flash, MDIO, and the untimed pins, each assumed figure marked (pin and bank plan) | `doc/pins.rst` |
| Untimed I/O paths from the routed delays, seed 24 | SDRAM output enable −0.050 ns after the data (3.5 ns allowed; the enable is now the pin's tristate register), SCK flop to USRMCLK 3.262 ns (20), MISO pin to sample flop 2.310 ns (10), spread of the receive Δ 0 (0.5); seed 7 passes as well | `runs/release-1.0-2026-12-23.md` |
| Release bar: every clock met on the committed seed and one of three others | seed 24: `dp_clk` 79.90, `mem_clk` 112.83, `eth_clk` 146.20, `eth_rx_clock` 163.19, link clocks 143.68, 148.24, 129.23 and 153.14 MHz; seed 7: 79.40, 111.91, 150.17, 163.88, 149.57, 126.47, 143.31 and 148.04 MHz; no hold violation, every clock on a global, crossing check 97 passed and 0 failed, bitstream packed, on both | `runs/release-1.0-2026-12-23.md` |
| Route independent of the checkout path | full-device runs work on copies of their inputs under fixed names; one netlist routed in two folders of different name length gave identical routed netlists and configurations | `runs/pnr-repro-2026-12-23.md` |
| Hand-off documents | pin and bank plan with budgets, clock and reset plan, floorplan with fixed sites, boxes, utilization per region and the placement picture, and the interface document with every register, packet and meeting point | `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst`, `doc/interface.rst` |
| CI | `.ci/run` on a clean clone of `bb36a70` with an empty home folder: 15 of 15 stages passed in 26.7 minutes while twelve place-and-route runs shared the machine (the 20-minute aim was not shown under that load); pytest 246 passed; unit benches: engine 162,724, link 5 runs, sequencer 459, detector 1,839, host, capture 280, flash 138,883, PHY management 2,448, common 12, ECP5 models 14 checks, 0 failed; top-level 367 checks passed, 0 failed; planted faults 9 passed | `runs/release-1.0-2026-12-23.md` |
| Full-size cases | 40 RBs, 256 users with two resources, with and without hopping, worst packing: 31 passed, latency up to 76.14, 75.82 and 86.92 µs (limit 150 µs) | `make full` in the release record |
| Four-state run after reset | 90,000 samples, no unknown control output | `make fourstate` in the release record |
| Units out of context, changed units | flash port 119.55 and 128.09 MHz (100 needed, golden role, seeds 1 and 2), PHY management 154.0 to 163.4 (100), host port 175.4 to 184.5 on `eth_clk`, 201.5 to 204.8 on `eth_rxc` (166.7) | `runs/ooc-flash-2026-12-23.md`, `runs/ooc-management-2026-12-23.md` |
| Pin and bank plan against the Trellis database | pass, 129 pins | `make pins` |
| Packing for the device | 64,604 of 83,640 logic cells (77%), 55,088 flip-flops, 180 of 208 DP16KD, 128 of 156 MULT18X18D (seed 24) | `runs/release-1.0-2026-12-23.md` |
| Detection statistics | DTX false alarm 0.947% to 1.051% (limit 0.7% to 1.3%), Q_min = 216; the model is unchanged since the record | `runs/stats-2026-12-20.md`; `make stats` passed again in the release run |
| Full-size capture | 623 slots of two antennas at the full rate, read back with no difference | `make capture-full` in the release record |

### Open

| Item | State and reason |
|---|---|
| Flash image with both images meeting every clock | no upgrade seed of six meets every clock (best: seed 3, `dp_clk` 73.30 MHz); `make flash-image` fails |
| Timing headroom | seed 24 has 0.262 ns of slack on link clock 2 (seed 7 0.093 ns on link clock 1), against the 0.3 ns aimed at; 2 of 20 routed seeds meet every clock against half aimed at |
| Size | 58,625 LUT equivalents (40,075 LUT4, 8,804 CCU2C and 471 distributed RAMs, the last two counted as two LUTs) and 55,120 flip-flops, 29% over the estimate of 45,500 LUTs; the units above their estimates are in `runs/size-2026-12-21.md` |
| Short-format upgrade | not started |
| Netlist smoke case | fails to build in Verilator ("Unsupported: tristate in top-level IO: 'T'") since the SDRAM data pins drive their pad buffers' T input from the tristate register |
| Line coverage, every unit out of context | not finished on the release RTL before landing (coverage 94.6% of `d6e2f0b` is the last figure; the engine pair with the heap placer was still placing after an hour); the unchanged units' figures are in their records |
| Flash unit planted faults | run in part; the 68 faults of the list were not all run |

Every clock of the four seeds of `make seeds` in the release flow, RTL of
`6c1ec3f`, in MHz, a missed clock in bold; all 30 seeds and the upgrade
seeds are in the release record.

| Seed | `dp_clk` | `eth_clk` | `mem_clk` | link 0 | link 1 | link 2 | link 3 | `eth_rx_clock` |
|---|---|---|---|---|---|---|---|---|
| 24 (committed) | 79.90 | 146.20 | 112.83 | 143.68 | 148.24 | 129.23 | 153.14 | 163.19 |
| 7 | 79.40 | 150.17 | 111.91 | 149.57 | 126.47 | 143.31 | 148.04 | 163.88 |
| 21 | 75.22 | 142.63 | **99.59** | 152.25 | 129.18 | 145.26 | 133.98 | 141.36 |
| 23 | 77.30 | 128.78 | 100.04 | 135.26 | **100.10** | 133.23 | 155.71 | 153.16 |

### Known issues

- Two seeds of 30 meet every clock, with 0.262 ns (seed 24) and 0.093 ns
  (seed 7) to spare. The device is full (77% of its logic cells), and each
  miss is a few paths whose routing moves from seed to seed; on the release
  RTL `dp_clk` fails on most seeds through the register file's read
  multiplexer (`address` into `control_rdata`, 13 ns of routing on seed 9)
  and the sequencer's event FIFO space. Three attempts at headroom missed
  the aim: the capture and link receiver fixes (1 of 9 seeds routed, none
  met, `runs/pnr-full-2026-12-23-capture-link.md`), the component selection
  inside the banks (router2 diverged on 8 of 8,
  `runs/pnr-full-2026-12-23-bank-select.md`) and the release RTL with the
  SDRAM enables in the I/O cells (2 of 30 seeds met,
  `runs/release-1.0-2026-12-23.md`).
- A power loss during the golden image's erase of a full start log can leave
  a log that reads as a failed start. The golden image then stays, and the
  host brings the upgrade back by RECONFIGURE, or by a new update when the
  cut erase left a full log (design review M-5, M-7).
- An upgrade that hangs with its host port down is left only at the next
  power cycle, and a power loss or host outage before the first request of
  a confirmed upgrade drops it from the automatic starts until the host
  starts it by RECONFIGURE (design review R4-1, R4-3). This is the rule the
  fallback keeps: no start is repeated without proof of life.
- With an installed record and a stale alive mark left by a cut log erase,
  the upgrade on trial reads its start as proved and takes CONFIRM without
  writing a mark of its own; not covered by a test.
- The receive delay Δ from nextpnr-ecp5's SDF leaves out the global clock
  network, which the SDF does not model, so the derived reset value rests on
  an incomplete delay; the search recovers a setting that is off.
- The links, RGMII transmit and MDIO have budgets but no routed-delay check.
  `make flash-upgrade` does not run the I/O delay checks.
- No upgrade image meets every clock, so a flash file with both images
  routed for timing cannot yet be built (`make flash-image` fails).
- The netlist smoke case does not build since the SDRAM enables moved into
  the I/O cells (see Open).
- The CI did not show its 20-minute aim on this commit: 26.7 minutes with
  the machine loaded by twelve place-and-route runs.
