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
| `doc/pins.rst` | pin and bank plan, clock and reset plan |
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
| `murphi/` | Murphi models of the host request protocol and the page pipeline |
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
| `make synth`, `make pnr`, `make pack` | one implementation stage (`SEED=n`; the default `TIMING=enforce` fails on any unmet clock; `TIMING=record` packs with unmet timing and lists the shortfall; both route the same way, without timing-driven rip-up); `make pnr` also runs the crossing check on the routed netlist and fails when a clock is not on a global network |
| `make seeds` | place and route on seeds 1 to 4 side by side |
| `make paths` | the worst 600 endpoints of every clock of a routed seed, from nextpnr's SDF, grouped by launch and capture unit |
| `make full` | the full-size top-level cases in Verilator |
| `make capture-full` | 623 slots of two antennas at the full rate into the full-size SDRAM model |
| `make flash-image` | golden and upgrade images, routed and packed with their boot addresses into one flash file |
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
top level. With the RTL of `5e54a3a` the full device placed, routed and
packed on four seeds with every clock on a global network, `mem_clk` and the
receive clock met their targets on every seed, `dp_clk` reached 63.5 to 71
MHz of 75, and `eth_clk` and the link clocks met theirs on some seeds only.
The present RTL takes the failing decisions of the sequencer, buffers,
banks, host port, receivers, register file and PHY management from
registers. Out of context the lowest seed of the sequencer rose from 103.8
to 113.2 MHz, of the register file from 146.4 to 168.2, of the buffer from
120.2 to 142.0, of the host port from 167.6 to 177.7 and of the receiver
from 169.0 to 177.4. On the full device the placer now estimates `dp_clk`
above 75 MHz on every seed, but the route diverges: the present RTL (that
of `7ec4365`) routed on none of four seeds, and the three netlists of this
work on one of twelve (`runs/pnr-full-2026-12-21-pipelined.md`).

The CI figures come from a clean clone of commit `6cf57d6`, whose RTL is the
present one (`.ci/run`, 15 stages passed, 0 failed, 18.3 minutes with an
empty home folder). The line coverage and four-state figures come from
clean clones of `5e54a3a`, and the full-size and netlist
figures from `8fa74c0`; the RTL has changed since both, and those checks
were not repeated. The full-device figures name their commit and run
record. Out-of-context figures name their run record. The statistics and
the protocol models come from the run records named in each row; the RTL
has changed since, the model has not.

### Met

| Item | Figure | Source |
|---|---|---|
| Bit-exact model and flow tools, pytest | 116 passed (model, flow scripts, and a parse of every document; CI run of `6cf57d6`) | `make model-test` |
| DTX false alarm at 1%, 16 and 12 antennas, with and without hopping, −45 to −25 dBFS | 0.947% to 1.051% (limit 0.7% to 1.3%) | `runs/stats-2026-12-20.md` |
| Minimum noise count | Q_min = 216 per link per slot, worst case 1.208% at that count | `runs/stats-2026-12-20.md` |
| One antenna 20 dB noisier | 1.024% and 1.006% | `runs/stats-2026-12-20.md` |
| Host protocol and page pipeline models | no error; 8 of 8 planted faults found | `runs/murphi-2026-12-20.md` |
| Unit testbenches | engine 162,724, link 1,032,240, sequencer 459, detector 1,839, host 307, capture 280, flash 30,745, PHY management 2,108 checks; common 12 and ECP5 models 14 runs; 0 failed (CI run of `6cf57d6`) | `make unit` |
| Top-level CI cases: traffic, stalls, CRC errors, link drop and rejoin, every domain reset alone, latency, DR-2, DR-3, DR-7, DR-8, capture (two antennas word by word, ring wrap, refused requests, `mem_clk` reset, results during readout), flash (install and confirm, unconfirmed trial, failed image check, power lost at each update step, golden region refused, `eth_clk` and flash port resets during writes), MDIO, slot jump (M-1) | 17 cases in 22 simulations (the flash cases boot several times), 303 passed, 0 failed | `make top` |
| Full-size cases: 40 RBs, 256 users with two resources, with and without hopping, worst packing, a link silent in symbol 13 | records bit-exact, 31 passed; latency 75.86, 75.82 and 86.77 µs (limit 150 µs) | `make full` |
| Full-size capture: 623 slots of two antennas at the full rate | 26.91% of the memory cycles, longest refresh gap 6.96 µs, first and last slots read back with no difference | `runs/capture-full-2026-12-21.md` |
| Line coverage of the RTL by the CI cases | 94.4% (4,755 of 5,035 lines; target 90%), 304 passed | `make coverage` |
| Netlist smoke case | top-level smoke case on the synthesized netlist with the cell models, 8 passed, 0 failed (it first failed to build on the tristate buffer of the MDIO pin) | `make netlist` |
| Four-state run after reset | 90,000 samples, no unknown control output (it failed once, before the reset copies were given their starting value, with 45,000 unknown samples) | `make fourstate` |
| Pin and bank plan against the Trellis database | pass, 129 pins, including the SDRAM, flash and MDIO pins now driven | `make pins` |
| Packing for the device | packs; 64,457 of 83,640 logic cells (77%), 54,695 flip-flops, 180 of 208 DP16KD, 128 of 156 MULT18X18D (CI run of `6cf57d6`) | `make packed` |
| CI within the 20-minute aim | 1,098 s (18.3 minutes) for `.ci/run` on a clean clone of `6cf57d6`, 15 stages passed, 0 failed, with four placements of `make seeds` running beside it. The top-level cases take the cores the other stages leave and start longest first (1,096 s); the other stages run four at a time | `.ci/run` |
| Planted faults in CI | 5 of 5 caught (two in the constraints), each check first passing on the unchanged tree | `make mutants` |
| Lint | clean with the waivers of `rtl/lint.vlt` | `make lint` |
| Full device with every unit placed, routed and packed, RTL of `5e54a3a` | seeds 1 to 4 all routed (router2, 88 to 128 iterations) and packed with the floorplan of `ab96013`; 63,557 of 83,640 logic cells (76%), 54,105 flip-flops, 180 of 208 DP16KD, 128 of 156 MULT18X18D; no hold violation. Of the earlier rounds, `522e81f` and `5e54a3a` routed four seeds and `644cb8c` three of four | `runs/pnr-full-2026-12-21-routed.md` |
| `mem_clk` at 100 MHz on the full device, RTL of `5e54a3a` | 102.95, 101.86, 101.73, 103.44 MHz on seeds 1 to 4 (`ab96013`); not met on the present RTL | `runs/pnr-full-2026-12-21-routed.md` |
| Every clock on a global network | the eight logic clocks on globals 0 to 7 on every seed; `ref_clk` feeds only the PLLs since the flash port moved to `dp_clk` | `make pnr` (`flow/report.py --global`) |
| Crossing check on routed delays | 96 passed, 0 failed on each of the four seeds of `ab96013`, `mem_clk` included, and on every seed of the present RTL that routed | `make pnr` (`flow/cdc_check.py`) |
| Units out of context at a third above their clock | engine and bank 121.6 MHz or better, alignment buffer 142.0 to 143.1, sequencer 112.9 to 122.3, register file 168.2 to 183.7, detector 102.3 to 122.7, link receiver 177.4 to 196.4 (165 needed), host port 177.7 to 181.4 on `eth_clk` (165 needed), capture 150.2 on `mem_clk`, flash port 108.1 to 115.1 on `dp_clk` (100 needed), PHY management 167.1 to 178.2 | `runs/ooc-*.md`; the buffer, sequencer, register file, receiver, host port and PHY management figures are those of the present RTL (`runs/pnr-full-2026-12-21-pipelined.md`) |

### Open

| Item | State and reason |
|---|---|
| Every clock met | Not met on any seed. Four rounds aimed at the failing paths by placement (chains by their pins, boxes for the buffers and the sequencer, local copies of the engine selects and the sequencer settings, those copies in the sequencer's box) gave, on seeds 1 to 4 of `ab96013`, `dp_clk` 70.41, 64.54, 70.95, 63.51 MHz (75 needed), `eth_clk` 100.47 to 121.09 (125), link clocks 97.14 to 142.51 (125), `mem_clk` and `eth_rx_clock` met on all four (`runs/pnr-full-2026-12-21-routed.md`). A fifth round took the failing decisions from registers (`runs/pnr-full-2026-12-21-pipelined.md`): on the one seed of `b762da0` that routed, `eth_clk` (134.35) and three of the four link clocks met their targets and the fourth missed by 0.07 ns, but `dp_clk` fell to 61.28 MHz behind a 12.5 ns detour around congestion and `mem_clk` to 78.07 in the capture's register read. With the register file and PHY management change as well (`7ec4365`, the present RTL) the placer estimates `dp_clk` at 77.73 to 82.49 MHz, but no seed routed: router2 came down to 1,202 to 1,699 overused wires and climbed again. The limit is now routing congestion below the middle row of block RAM, at 77% of the logic cells. |
| Flash image of routed images | Not built: `make flash-image` routes with timing enforced, so it fails until every clock is met |
| Size | 57,646 LUT equivalents (39,594 LUT4, 8,555 CCU2C and 471 distributed RAMs, each of the last two counted as two LUTs), 27% over the estimate, and 54,105 flip-flops at commit `5e54a3a` against the estimate of 45,500 LUTs; the units above their estimates and the reasons are in `runs/size-2026-12-21.md` (the bank, the sequencer and the link receiver were estimated too low) |
| Short-format upgrade | Not started |

Every clock of the four seeds of the last round that routed on every seed
(`make seeds TIMING=record` on the floorplan of `ab96013` and the RTL of
`5e54a3a`), in MHz. The one routed seed of the present RTL's rounds (seed 3
of `b762da0`) reached `dp_clk` 61.28, `eth_clk` 134.35, `mem_clk` 78.07,
link clocks 126.02, 123.93, 134.01 and 143.18, and `eth_rx_clock` 184.33.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 70.41 | 64.54 | 70.95 | 63.51 |
| `eth_clk` | 125 | 100.47 | 121.09 | 101.26 | 120.74 |
| `mem_clk` | 100 | 102.95 | 101.86 | 101.73 | 103.44 |
| link clock 0 | 125 | 104.34 | 120.05 | 100.47 | 115.74 |
| link clock 1 | 125 | 116.85 | 114.86 | 128.95 | 133.76 |
| link clock 2 | 125 | 127.05 | 142.51 | 132.28 | 127.49 |
| link clock 3 | 125 | 108.92 | 97.14 | 111.26 | 100.36 |
| `eth_rx_clock` | 125 | 170.44 | 183.72 | 184.77 | 191.72 |

### Known issues

- `dp_clk` meets its target on no seed, and `eth_clk` and the link clocks
  only on some. Four rounds of placement changes missed (best `dp_clk` 72.18
  MHz of 75, 70.95 with their final floorplan), limited by decision logic of
  three to nine levels behind wires that cross a unit's area. A fifth round
  took those decisions from registers; it removed them from the worst paths
  and met `eth_clk` and three link clocks on its one routed seed, but
  `dp_clk` there fell to 61.28 MHz behind a single 12.5 ns detour around
  congestion (`runs/pnr-full-2026-12-21-pipelined.md`). What limits
  `dp_clk` now is the route: congestion below the middle row of block RAM,
  where the sequencer, the register file, the PHY management unit and the
  flash port meet, at 77% of the logic cells.
- The full-device route converges only when the placed design is written
  out and routed in a second run of nextpnr-ecp5; routed in the run that
  placed it, router2 diverged on every seed of the same floorplan. The
  cause is not known, and the route still diverges on some seeds: with the
  boxes of `644cb8c`, seed 4 fell to 7 overused wires and then climbed.
  router2 without its timing weighting diverged too
  (`runs/pnr-full-2026-12-21-congestion.md`). The present RTL routes on
  fewer seeds than that of `5e54a3a`, which routed on all four: the netlist
  of `b762da0` on one of four, that of `ec9e8b2`, with per-monitor slot
  copies in the sequencer, on none, and the present one (`7ec4365`) on none. The placement of seed
  1 of `b762da0`, routed again with a heat map, diverged as well, so the
  outcome also depends on router2's own random choices. No bitstream can be
  built from the present RTL until it routes; the last RTL that routed on
  every seed is that of `5e54a3a`.
- The release flow no longer uses router2's timing-driven rip-up
  (`--tmg-ripup`). On earlier netlists it raised `dp_clk` by 5 to 11 MHz
  on one placement but did not always end
  (`runs/pnr-full-2026-12-20-timing.md`). On seed 2 of `5e54a3a` it was
  still at 12 to 17 overused wires and 39 to 53 arcs failing slack after
  170 iterations and was stopped (`runs/pnr-full-2026-12-21-routed.md`),
  so it cannot be the release route while timing is missed.
- The bitstreams of the routed seeds were packed and never loaded into a
  device.
- Not repeated on the present RTL: the netlist smoke case and the
  full-size cases (figures from `8fa74c0`), line coverage and the four-state
  run (from `5e54a3a`), and the out-of-context runs of the engine, detector,
  capture and flash port, whose RTL did not change. `make flash-image` was
  not run, because it routes with timing enforced and timing is not met.
- Review case R3-1 is open: a confirmed upgrade that later fails to load
  makes the golden image reload it at every configuration, without end, and
  an upgrade that hangs after loading returns at every power cycle.
- Review cases R3-3 and R3-4 are open: the default receive setting works
  only if the delay of `eth_rxc` from its pin, relative to the data, is
  within ±0.6 ns, which has not been measured, and a search for the receive
  delay taps cuts the host off and needs a reconfiguration. A bad
  `PHY_CONTROL` receive setting locks the host out until reconfiguration,
  because the setting survives a `dp_clk` reset.
- TXC now leaves edge-aligned with the data, so the PHY must add its 2 ns
  transmit delay; this is an assumption on the PHY, like the receive delay.
  The SDRAM clock comes from an inverted `mem_clk` output register, so its
  phase can no longer be moved in steps.
- The SDRAM data output enables are fabric flip-flops (nextpnr-ecp5 packs a
  flop into the tristate register only for an instantiated `BB`), and their
  3.5 ns allowance in the budget is not timed by nextpnr. The read latency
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
- The host port's slowest paths out of context are now the record and
  receive FIFOs' read counts in `rtl/common/async_fifo.sv`, shared with the
  receivers and the capture controller, and the request engine's time-out
  compare. Yosys merges the port's identical reset copies (`local_*_rst`)
  into one net, so the port has one reset copy after synthesis, not one per
  submodule.
- Several decisions moved by a cycle when they were taken from registers.
  A settings write reaches the alignment buffer's and the sequencer's
  compares one or two `dp_clk` cycles after it reaches their ports; the scan
  of a claimed page, a slot stop or jump and the answer to a repeated commit
  come one `dp_clk` cycle later; every register access takes one more
  `dp_clk` cycle, and the PHY management unit holds one request at a time;
  the receiver writes a header word to its FIFO one `link_clk` cycle later
  and holds the FIFO's write side in reset one cycle longer. A header that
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
  port and the capture registers still decode a request's address in the
  cycle they take it.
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
