# Uplink control-channel detector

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
| `make synth`, `make pnr`, `make pack` | one implementation stage (`SEED=n`, 27 by default). Both settings call nextpnr-ecp5 with the same arguments, never with `--timing-allow-fail` and without timing-driven rip-up; the default `TIMING=enforce` fails on any unmet clock or hold violation (nextpnr's own error and `flow/report.py`), and `TIMING=record` lets a run whose one error is a missed clock pack its bitstream and lists the shortfall; `make pnr` also runs the crossing check on the routed netlist, fails when a clock is not on a global network, writes the SDF of the routed netlist and runs the I/O delay checks on it (`flow/io_delays.py`, and `flow/rx_setting.py --check` of the committed receive setting), and writes the placement picture and the utilization by region (`flow/utilization.py`) into the run folder |
| `make seeds` | place and route on the committed seed and three others side by side (`SEEDS`, 27, 9, 1 and 2) |
| `make paths` | the worst 600 endpoints of every clock of a routed seed, from the SDF of the routed run, grouped by launch and capture unit; it stops before the I/O delay checks |
| `make full` | the full-size top-level cases in Verilator |
| `make capture-full` | 623 slots of two antennas at the full rate into the full-size SDRAM model |
| `make flash-image` | the golden image of the release run of `make pnr` and the upgrade image (`IMAGE_ROLE` 1, on `UPGRADE_SEED`, `make flash-upgrade`), each with timing enforced, packed with their boot addresses into one flash file |
| `make coverage`, `make netlist`, `make fourstate` | line coverage, netlist smoke test, four-state run |
| `make model` | Murphi models and their planted faults (needs the Debian package rumur) |
| `make stats` | detection statistics of the model |
| `make release` | every result above from a clean checkout |

CI does not place or route: a full-device run takes longer than a landing
allows, so the routed timing, the crossing check on routed delays and the
bitstream are release checks (`make pnr`, `make seeds`, `make pack`,
`make release`).

## Status

The whole design, with the capture controller, flash port and PHY management
connected, is written and simulates bit-exactly against the model at the
top level, and routes on the full device. With the detector's table reads
and reset of `8beb22b`, the release flow (`make pnr-netlist`, the flow
of `604d86b`) meets every clock with no hold violation on seed 27, the
committed seed, and on seed 9, one of the three others of `make seeds`
(`runs/pnr-full-2026-12-22-spread.md`); seeds 1 and 2, the other two, miss
one clock each, and of the fourteen seeds run, all routed and two met. On the RTL before (`d6e2f0b`) none
of thirty-four seeds met every clock: fourteen routed, and the nearest
missed `mem_clk` by 0.28 ns (seed 15) or `dp_clk` by 0.11 ns and link clock
1 by 0.18 ns (seed 1) (`runs/pnr-full-2026-12-22-enforced.md`). Every
routed seed had no hold violation. `make seeds` therefore fails on seeds 1
and 2, as it must when one of the three others misses.

The rounds before raised the design from two of eight seeds routing to
half or more (router2's weight of a shared wire now grows by 1.3 per
iteration instead of doubling) and took the sequencer's table write
decode, the bank's half select, the capture stream's live flag and the
SDRAM pins' reset off the paths that failed
(`runs/pnr-full-2026-12-22-present-cost.md`). Those rounds were measured
with `TIMING=record`, which then handed nextpnr-ecp5 its allow-fail
option, and seeds 1 and 4 met every clock that way. nextpnr-ecp5, however,
routes the same placement differently when only that setting or the names
of its files change, and the release run, without the option, missed on
both. `f57577f` passed the option to every run; `604d86b` passes it to
none, so that the release run uses no allow-fail option and the recorded
run routes as the release run does. The misses are single long wires that
move between seeds (see Known issues). The last round registered the
detector's outcome table words before their compare and kept the
detector's reset off its data registers; with that alone router2
converged on every seed started, where it had on fewer than half.

The CI figures come from a clean clone of commit `8beb22b`, whose RTL is
the present one (`.ci/run`, 15 stages passed, 0 failed, 916 s with an
empty home folder while place-and-route runs of other seeds shared the
machine; 552 s for `604d86b` with nothing else running). The four-state
figure comes from the RTL of `8beb22b`; the netlist, line coverage and
full-size figures, and the out-of-context figures of the sequencer,
detector and flash port, come from the RTL of `d6e2f0b` and were not
repeated on the detector change (`runs/pnr-full-2026-12-22-enforced.md`). The full-device figures name
their commit and run record. The other out-of-context figures name their
run record. The statistics and the protocol models come from the run
records named in each row; the RTL has changed since, the model has not.

### Met

| Item | Figure | Source |
|---|---|---|
| Bit-exact model and flow tools, pytest | 134 passed (model, flow scripts, `flow/pnr.sh` against a stand-in for nextpnr-ecp5, the flow's make commands, and a parse of every document; CI run of `604d86b`) | `make model-test` |
| DTX false alarm at 1%, 16 and 12 antennas, with and without hopping, −45 to −25 dBFS | 0.947% to 1.051% (limit 0.7% to 1.3%) | `runs/stats-2026-12-20.md` |
| Minimum noise count | Q_min = 216 per link per slot, worst case 1.208% at that count | `runs/stats-2026-12-20.md` |
| One antenna 20 dB noisier | 1.024% and 1.006% | `runs/stats-2026-12-20.md` |
| Host protocol and page pipeline models | no error; 8 of 8 planted faults found | `runs/murphi-2026-12-20.md` |
| Unit testbenches | engine 162,724, link 1,032,240, sequencer 459, detector 1,839, host 307, capture 280, flash 30,745, PHY management 2,108 checks; common 12 and ECP5 models 14 runs; 0 failed (CI run of `8beb22b`) | `make unit` |
| Top-level CI cases: traffic, stalls, CRC errors, link drop and rejoin, every domain reset alone, latency, DR-2, DR-3, DR-7, DR-8, capture (two antennas word by word, ring wrap, refused requests, `mem_clk` reset, results during readout), flash (install and confirm, unconfirmed trial, failed image check, power lost at each update step, golden region refused, `eth_clk` and flash port resets during writes), MDIO, slot jump (M-1) | 17 cases in 22 simulations (the flash cases boot several times), 303 passed, 0 failed (CI run of `8beb22b`) | `make top` |
| Full-size cases: 40 RBs, 256 users with two resources, with and without hopping, worst packing, a link silent in symbol 13 | records bit-exact, 31 passed; latency 76.26, 75.82 and 87.09 µs (limit 150 µs), RTL of `d6e2f0b` (`runs/pnr-full-2026-12-22-enforced.md`) | `make full` |
| Full-size capture: 623 slots of two antennas at the full rate | 26.91% of the memory cycles, longest refresh gap 6.96 µs, first and last slots read back with no difference | `runs/capture-full-2026-12-21.md` |
| Line coverage of the RTL by the CI cases | 94.6% (5,251 of 5,551 lines; target 90%), 304 passed, RTL of `d6e2f0b` (`runs/pnr-full-2026-12-22-enforced.md`) | `make coverage` |
| Netlist smoke case | top-level smoke case on the synthesized netlist with the cell models, 8 passed, 0 failed, RTL of `d6e2f0b` (`runs/pnr-full-2026-12-22-enforced.md`; it first failed to build on the tristate buffer of the MDIO pin, on an earlier RTL) | `make netlist` |
| Four-state run after reset | 90,000 samples, no unknown control output, RTL of `8beb22b` (`runs/pnr-full-2026-12-22-spread.md`; it failed on the RTL of `7ec4365` with 5,000 unknown samples of `eth_phy_rst_n`, see Known issues, and once before, before the reset copies were given their starting value) | `make fourstate` |
| Pin and bank plan against the Trellis database | pass, 129 pins, including the SDRAM, flash and MDIO pins now driven | `make pins` |
| Packing for the device | packs; 64,482 of 83,640 logic cells (77%), 54,979 flip-flops, 180 of 208 DP16KD, 128 of 156 MULT18X18D (CI run of `8beb22b`) | `make packed` |
| CI within the 20-minute aim | 916 s (15.3 minutes) for `.ci/run` on a clean clone of `8beb22b` with an empty home folder, 15 stages passed, 0 failed, while eight place-and-route runs shared the machine; 552 s (9.2 minutes) for `604d86b` with nothing else running. The top-level cases take the cores the other stages leave and start longest first (551 s); the other stages run four at a time | `.ci/run` |
| Planted faults in CI | 5 of 5 caught (two in the constraints), each check first passing on the unchanged tree | `make mutants` |
| Lint | clean with the waivers of `rtl/lint.vlt` | `make lint` |
| Every clock met on the full device by the release flow | RTL of `8beb22b`, flow of `604d86b`, no allow-fail option: seeds 27 (committed) and 9 meet every clock with no hold violation, each passing the crossing check (96, 0) and packing; seeds 1 and 2, the other two of `make seeds`, miss `mem_clk` and link clock 2 (table below); on the RTL of `d6e2f0b` no seed of thirty-four met every clock | `make seeds`, `runs/pnr-full-2026-12-22-spread.md` |
| Full device routed | every seed started of the present RTL routes in the release flow of `604d86b` (seeds 1 to 12, 27 and 32, 67 to 131 router2 iterations, `runs/pnr-full-2026-12-22-spread.md`), against fourteen of thirty-four on the RTL of `d6e2f0b`; with the routes of `TIMING=record` before `604d86b`, nine of twelve, and two of eight for the RTL and flow before `5875112` (`a28221c`, `464aa3f`) | `runs/pnr-full-2026-12-22-enforced.md`, `runs/pnr-full-2026-12-22-present-cost.md` |
| Every clock on a global network | the eight logic clocks on globals 0 to 7 on every seed; `ref_clk` feeds only the PLLs since the flash port moved to `dp_clk` | `make pnr` (`flow/report.py --global`) |
| Crossing check on routed delays | 96 passed, 0 failed on seeds 27 and 9 of the present RTL in their release runs and on seeds 1 and 2 run by hand on their routed netlists, on each seed that routed and packed with `TIMING=record` on `d6e2f0b` and on `5875112`, `mem_clk` included, and on every routed seed of the earlier rounds | `make pnr` (`flow/cdc_check.py`) |
| I/O delay checks on routed delays | on the release runs of seeds 27, 9, 1 and 2 of `8beb22b`: SCK flop to USRMCLK 2.94 to 3.41 ns (20 ns allowed), MISO pin to sample flop 2.37 to 2.79 ns (10 ns allowed), spread of the RGMII receive Δ 0 (0.5 ns allowed), committed receive setting 0.600 ns of margin (0.3 ns required); the SDRAM output enable check fails (see Open) | `runs/io-delays-2026-12-23.md` (`flow/io_delays.py`, `flow/rx_setting.py`) |
| Units out of context at a third above their clock | engine and bank 121.6 MHz or better, alignment buffer 142.0 to 143.1, sequencer 115.8 to 125.8, register file 168.2 to 183.7, detector 106.6 to 117.2 (115.8 on the default seed for `8beb22b`), link receiver 178.7 to 181.9 (165 needed), host port 177.43 on `eth_clk` (165 needed), capture 157.60 on `mem_clk` on its default seed (133 needed), flash port 111.2 to 113.7 on `dp_clk` (100 needed), PHY management 167.1 to 178.2 | `runs/ooc-*.md`; the sequencer, register file, detector and flash port figures are those of `d6e2f0b` (`runs/pnr-full-2026-12-22-enforced.md`), the detector's of `8beb22b` from `make -C tb/unit/detector ooc`, the buffer and PHY management figures are from `runs/pnr-full-2026-12-21-pipelined.md`, the receiver and host port figures are those of the present RTL (`runs/pnr-full-2026-12-21-depth.md`), the capture figure is from `runs/pnr-full-2026-12-22-present-cost.md` |

### Open

| Item | State and reason |
|---|---|
| Flash image of routed images | Not built on the present RTL. The golden image is the release run of `make pnr` on seed 27, which meets every clock; the upgrade image (`IMAGE_ROLE` 1) of the present RTL on `UPGRADE_SEED` 4 was not finished in this round. On the RTL of `d6e2f0b` the upgrade image met every clock on seed 4, and with the flow of `f57577f` both images met and the 16 MB file was built (`runs/pnr-full-2026-12-22-enforced.md`) |
| Size | 58,479 LUT equivalents (39,967 LUT4, 8,785 CCU2C and 471 distributed RAMs, each of the last two counted as two LUTs), 29% over the estimate of 45,500 LUTs, and 54,979 flip-flops at commit `8beb22b` (58,272 and 54,861 at `d6e2f0b`); the units above their estimates and the reasons are in `runs/size-2026-12-21.md` (the bank, the sequencer and the link receiver were estimated too low) |
| Short-format upgrade | Not started |
| Boot record rules of the flash document | The boot record model follows the flash document of `5a64d44`: RECONFIGURE from the golden image is refused on a damaged log with a valid record (design review M-6, fixed), and a confirmed upgrade kept in the golden image by a cut erase of the log is a stated outcome (M-5), checked with that scope. It fails on one case: a cut erase of a full log that leaves every start mark and erases the last alive mark makes the golden image refuse the host's RECONFIGURE too, so only a new update brings the upgrade back (M-7, open). 173,914 states, 18 of 18 planted faults found (`runs/murphi-2026-12-23.md`). The RTL of the flash port has no start log yet and is not checked against the model |
| SDRAM output enable | Over its allowance of 3.5 ns beyond the data path on every seed measured: `sdram_dq[9]` at 5.660, 5.347, 5.257 and 4.641 ns on seeds 27, 9, 1 and 2, because its enable flop and inverter are placed at column 80 or 81 against the pin at column 15 (`sdram_dq[4]` and `[5]` are over by up to 0.25 ns on seeds 27, 1 and 2). `make pnr-netlist` therefore fails its I/O delay check on each of these seeds. Not fixed (`runs/io-delays-2026-12-23.md`) |
| Receive setting reset value | `rtl/rx_default_pkg.sv` (setting 0, 4 taps, from Δ = 0.100 ns of seed 27) is written and checked but not yet imported by the RTL or listed in `rtl/files.f`. nextpnr-ecp5's SDF has no delay for the global network, so Δ leaves out the real clock network delay |

Every clock of the seeds of the present RTL (`8beb22b`) in the release
flow of `604d86b` (`make pnr-netlist SEED=n`), in MHz, with a missed clock
in bold. Seed 27 is the committed seed; `make seeds` runs seeds 27, 9, 1
and 2. Every seed of fourteen routed (1 to 12, 27 and 32); the other
seeds' figures are in the run record.

| Clock (MHz) | Target | 27 | 9 | 1 | 2 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 75.53 | 78.14 | 75.88 | 76.60 |
| `eth_clk` | 125 | 148.13 | 128.16 | 136.20 | 135.19 |
| `mem_clk` | 100 | 101.28 | 110.93 | **91.08** | 103.49 |
| link clock 0 | 125 | 147.97 | 135.06 | 137.12 | 127.32 |
| link clock 1 | 125 | 131.67 | 132.77 | 127.93 | 138.01 |
| link clock 2 | 125 | 145.14 | 125.08 | 146.67 | **123.27** |
| link clock 3 | 125 | 143.12 | 146.50 | 159.80 | 138.93 |
| `eth_rx_clock` | 125 | 169.26 | 179.53 | 178.28 | 126.37 |

Seeds 27 and 9 passed the crossing check (96, 0) and packed their
bitstreams; seeds 1 and 2 stop at nextpnr's error and pack nothing, and
the crossing check run on their routed netlists by hand passed (96, 0). The
figures of the RTL of `d6e2f0b` (thirty-four seeds) are in
`runs/pnr-full-2026-12-22-enforced.md` and
`runs/pnr-full-2026-12-22-spread.md`.

### Known issues

- The release flow meets every clock on two of fourteen seeds of the
  present RTL (27 and 9), with 0.09 ns of `dp_clk` and 0.13 ns of
  `mem_clk` to spare on seed 27 (`runs/pnr-full-2026-12-22-spread.md`).
  Each miss is one path with one to eight logic levels and 7 to 12 ns of
  routing, and it moves between placements: on the present RTL the
  capture's SDRAM initialisation state into the capture registers' answer
  (`mem_clk`, seed 1), a receiver's gear start word into the next lane's
  line start (link clock 2, seed 3) and the sequencer's target slot into
  its first-seen flag (`dp_clk`, seed 4). The device is full (77% of the
  logic cells), so a unit's logic spreads and a path that has slack on one
  seed fails on the next. On the RTL of `d6e2f0b` no seed of thirty-four
  met every clock. Attempts before the detector fix did not close it:
  copies of the registers behind the worst paths, a register stage on all
  block ports, the search over thirty-four seeds, a smaller box for the
  sequencer (router2 diverged on five of five seeds) and fixes in the
  engine, register file, block ports and sequencer together (router2
  diverged on eight of eight seeds). Capture and link receiver fixes for
  the remaining misses passed their benches but were not routed in this
  round and are not committed.
- `make flash-image` was not run on the present RTL: the upgrade image's
  route on seed 4 had not finished when the round ended, so whether it
  still meets every clock is not known.
- The netlist smoke case, line coverage, full-size cases and the
  out-of-context runs of the sequencer and flash port were not repeated on
  the detector change of `8beb22b` for lack of machine time; their figures
  are of `d6e2f0b`.
- nextpnr-ecp5 routes the same placement differently when only a stored
  setting or the names of its files differ: seed 1 reached 82.14 MHz on
  `dp_clk` with `timing/allowFail` set and 74.39 MHz without it, and the
  upgrade image's seed 1 gave two different routes in two folders, each
  repeated exactly in a folder whose name had the same length. A route
  repeats for the same arguments and names, so the release figures hold
  only for the netlist, settings, tool versions and folder names of the
  release run (`build/top/pnr-enforce-N`); a release run under other names
  may route differently. How this reaches the router was not traced
  (`runs/pnr-full-2026-12-22-enforced.md`).
- Copies of the three registers behind the worst paths of the failed
  release runs (the engine's accumulate selects, the register file's block
  port request, the framer's word source) moved the misses to other single
  wires and, with the routes that carried the allow-fail setting, met every
  clock on one of seeds 1 to 4 and routed four of eight; a register stage
  on the block ports failed five capture checks of the top-level cases
  (not traced; each block access took three cycles more). Neither was kept
  (`runs/pnr-full-2026-12-22-enforced.md`).
- The upgrade image's route (`make flash-upgrade`) gets the timing and
  global checks of `flow/report.py` but not the crossing check of
  `make pnr`; its recipe repeats that of `make pnr-netlist` with another
  netlist and folder instead of calling it. `flow/pnr.sh` tells a missed
  clock from other nextpnr errors by the log's `ERROR: Max frequency`
  lines, as `flow/report.py` does in a rule of its own.
- On the RTL of `d6e2f0b` most seeds did not route in the release flow (twenty of thirty-four:
  3, 5, 7, 9 to 12, 16 to 22, 24 to 26, 30, 33 and 34), as seeds 5, 7 and 9 of twelve did not with the
  recorded routes and seeds 5 and 6 of `5875112` did not: router2 came
  down to 5 to 198 overused wires and climbed or wandered. router2 gives a shared wire a weight that the flow
  grows by 1.3 per iteration up to its ceiling of 1e9; its own doubling
  reached the ceiling at iteration 32 and left six of eight seeds diverging.
  Slower growth (1.2 and 1.15) routed no more of the placements it was
  tried on. Boxes for the banks' and receivers' logic left the static
  placer in strict legalisation for more than 38 minutes on every seed and
  were dropped. The route is still routed in a second run of nextpnr-ecp5
  from the written placement, as routing in the placing run diverged on an
  earlier netlist (`runs/pnr-full-2026-12-21-congestion.md`).
- The release flow no longer uses router2's timing-driven rip-up
  (`--tmg-ripup`). On earlier netlists it raised `dp_clk` by 5 to 11 MHz
  on one placement but did not always end
  (`runs/pnr-full-2026-12-20-timing.md`). On seed 2 of `5e54a3a` it was
  still at 12 to 17 overused wires and 39 to 53 arcs failing slack after
  170 iterations and was stopped (`runs/pnr-full-2026-12-21-routed.md`);
  it was not tried with the present settings.
- The bitstreams of the routed seeds were packed and never loaded into a
  device.
- Not repeated on the present RTL: the out-of-context run of the engine
  (see below). The four-state run found
  `eth_phy_rst_n` unknown on the RTL of `7ec4365` (5,000 of 90,000
  samples): the PHY management unit's new request flops had no starting
  value, and an unknown first-cycle write reached the PHY reset counter.
  They now start empty (`c719244`).
- Review case R3-1 is open: a confirmed upgrade that later fails to load
  makes the golden image reload it at every configuration, without end, and
  an upgrade that hangs after loading returns at every power cycle.
- Review cases R3-3 and R3-4 are open: the default receive setting works
  only if the delay of `eth_rxc` from its pin, relative to the data, is
  within ±0.6 ns, which has not been measured, and a search for the receive
  delay taps cuts the host off and needs a reconfiguration. A bad
  `PHY_CONTROL` receive setting locks the host out until reconfiguration,
  because the setting survives a `dp_clk` reset.
- TXC now leaves edge-aligned with the data, so the PHY must add a transmit
  delay of 1.6 to 2.2 ns (RGMII budget of the pin and bank plan); this is an
  assumption on the PHY, like the receive delay.
  The SDRAM clock comes from an inverted `mem_clk` output register, so its
  phase can no longer be moved in steps.
- The SDRAM data output enables are fabric flip-flops (nextpnr-ecp5 packs a
  flop into the tristate register only for an instantiated `BB`). nextpnr
  does not time them, and `flow/io_delays.py` finds `sdram_dq[9]` over its
  allowance on every seed measured (see Open). The read latency
  (`CAPTURE_DELAY` of 4) rests on the IDDRX1F model of `sim/ecp5`.
- The capture's refresh timer starts when the memory becomes ready, so with
  the interval at 680 cycles the longest gap is 7.07 µs against the
  controller's own 7.2 µs. CI uses a ring of 4,096 words, and the top-level
  capture check covers clean frames only. After a `mem_clk` reset the
  pointers are cleared, so records left in the SDRAM cannot be found (review
  case R3-8, by the specification's reset rule). The 2,900-cycle wait for a
  lone frame starts when the frame reaches the front of its lane, so with one
  link down its records come about two symbols late.
- The flash port never clears the flash's block-protect bits and sends no
  wake-up command, so a protected flash fails every program except the
  trial mark's read-back. A missing or stuck flash keeps the port busy for
  7.2 s; that time-out (`FLASH_STATUS[9]`) is not exercised by any test, and
  neither is a `DOMAIN_RESET` during the golden image's power-up decision.
  The SPI read timing rests on the 66.7 ns from the clock flop to the
  sample, because nextpnr has no delay figures for the USRMCLK pad. A flash
  port reset that falls inside a high phase of the SPI clock cuts it to 13.3
  or 26.7 ns; the unit and top-level benches allow that one case. `ecpmulti` writes each image
  uncompressed (about 1.93 MB); its `--golden` option is not used because it
  would write into the boot record sector. The flash model erases in 20 µs
  and programs in 4 µs, far faster than a real part.
- A frame of MDIO that a `dp_clk` reset meets now runs to its end, so the
  first command after the reset can wait up to 27.3 µs; if `dp_clk` stops
  with a lost PLL lock, MDC and MDIO stop where they are.
- The link receiver's FIFO keeps three words in hand, so a frame is cut up
  to two words earlier when it fills, and words sent in the two cycles after
  a flush closes the FIFO are dropped.
- A slot jump is seen only from a good symbol-0 frame of an active link; a
  jump across the wrap of the slot number is not tested. A link without data
  reads the buffer slot of its last ended frame, with a margin of about 60
  cycles in the worst combination of a cut-off frame, early headers and a
  3,198-cycle symbol.
- The host port's slowest paths out of context are the record and receive
  FIFOs' read side in `rtl/common/async_fifo.sv` (Gray to binary conversion
  of the synchronized pointer, level and read flags, five to seven LUT
  levels), which the receivers and the capture controller share; the FIFO
  was not changed. The link receivers' deepest remaining paths are the same
  FIFO's read pointer decode, the frame sequence logic (five to six levels)
  and the training decisions into the lanes' enables. Yosys merges the port's identical reset copies (`local_*_rst`)
  into one net, so the port has one reset copy after synthesis, not one per
  submodule.
- Several decisions moved by a cycle when they were taken from registers.
  A settings write reaches the alignment buffer's and the sequencer's
  compares one or two `dp_clk` cycles after it reaches their ports; the scan
  of a claimed page, a slot stop or jump and the answer to a commit come
  one `dp_clk` cycle later (a repeated commit two); every register access
  takes one more `dp_clk` cycle, a capture register access one more
  `mem_clk` cycle, and the PHY management unit holds one request at a time;
  the receiver writes a header word to its FIFO one `link_clk` cycle later
  and holds the FIFO's write side in reset one cycle longer; the SDRAM
  command, mask and data-enable pins see a `mem_clk` reset one cycle late,
  so the command and beat already in the output stage still go out. A header that
  follows a pending end word right after it has gone out is now accepted
  where it was dropped. No rule of the specification fixes those cycles. If
  `SYMBOL_PERIOD` is written in the no-link state in the very cycle in which
  the timer stands at the new period minus one, the tick is missed and the
  timer wraps through 65,536, as the earlier RTL did whenever the period was
  lowered below the count.
- The old and new alignment buffers were compared side by side in random
  simulation (20 seeds of 3 million cycles, no difference), not formally.
  The bank's read side (block RAM, half select, register) still uses fabric
  registers rather than the block's output register. Inside the sequencer
  the commit sorter's write data, the event push data and the history
  compare behind `completed` still have six to eight levels, and the flash
  port still decodes a request's address in the cycle it takes it. The
  capture controller's worst path out of context is now one LUT behind a
  block RAM output of its readout FIFO (157.60 MHz on the default seed,
  133 MHz needed); its `state` enable is still five levels deep, through the
  post-trigger count compare (`runs/pnr-full-2026-12-22-present-cost.md`).
  Each capture register access takes one more `mem_clk` cycle, and the link
  testbench never closes a deskew window, so the receiver's clearing of its
  arrival flags at that point is covered by reasoning only.
- The engine and bank pair does not finish out of context with the static
  placer (block RAM overlap stuck at 33%), so `make -C tb/unit/engine ooc`
  hangs; the engine and bank figures are older.
- `tb/top/run.py` starts the CI cases longest first from a table of their
  measured times, which must be updated by hand when cases change; a case
  missing from it starts first.
- The top-level cases cannot place a request in the first cycle after a
  domain reset ends, because a request takes longer than the reset to come
  over Ethernet; the unit testbenches of the host port, capture controller,
  flash port and PHY management cover that cycle (`doc/verification.rst`).
- Icarus does not read the RTL directly; the four-state run uses the netlist
  that yosys elaborates, in which `'z` reads as `'x`, so the inout pins are
  left out of that check. The netlist run has no flash or PHY model, because
  the netlist keeps no names to probe them by.
- The Verilator variant of the PHY model (`tb/models/mdio_phy_top.sv`)
  repeats about 200 lines of the Icarus model (`tb/models/mdio_phy.sv`),
  because the two simulators see a released MDIO line differently, so a fix
  to one must be made in both. The block register ports of the capture,
  flash and management units repeat one declaration pattern.
- The `dp_clk` reset request of the register file resets its own flop, which
  yosys reports as a loop through an asynchronous reset.
- Verilator 5.046 loses changes in the DELAYF model when the delay is longer
  than the gap between changes; taps above about 80 are distorted at 500 Mb/s.
- The frame event register in `pucch_top` clears on `dp_rst` rather than on
  its chain's reset copy.
