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
| `doc/capture.rst` | the capture controller, built as a unit and not yet connected |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `pucch_top` and its units (`files.f` lists them in order) |
| `sim/ecp5/` | behavioural models of the ECP5 primitives used, for simulation only |
| `model/` | bit-exact Python model, case generator, checker and statistics |
| `murphi/` | Murphi models of the host request protocol and the page pipeline |
| `tb/unit/`, `tb/top/` | unit testbenches and the top-level testbench |
| `tests/` | pytest suites, case definitions (`tests/cases/`) and the planted-fault table |
| `constraints/` | pin and clock constraints |
| `flow/` | synthesis, place and route, reports, pin and crossing checks, CI runner |

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It needs yosys with `read_slang`, Verilator 5, Icarus Verilog, nextpnr-ecp5
and ecppack on the path. `build/` holds every generated file; a stage reruns
when the content of its inputs changes.

| Target | What it runs |
|---|---|
| `make ci` | lint, model tests, unit testbenches, top-level CI cases, synthesis, pin check, place, route and pack of the whole design with timing recorded (`make pack TIMING=record`), crossing check on the routed netlist, planted faults |
| `make synth`, `make pnr`, `make pack` | one implementation stage (`SEED=n`; the default `TIMING=enforce` fails on any unmet clock and routes with timing-driven rip-up; `TIMING=record` packs with unmet timing and lists the shortfall) |
| `make seeds` | place and route on seeds 1 to 4 side by side |
| `make full` | the full-size top-level case in Verilator |
| `make coverage`, `make netlist`, `make fourstate` | line coverage, netlist smoke test, four-state run |
| `make model` | Murphi models and their planted faults (needs the Debian package rumur) |
| `make stats` | detection statistics of the model |
| `make release` | every result above from a clean checkout |

## Status

The whole design is written, simulates bit-exactly against the model, and
places, routes and packs on the device. `dp_clk` and the link clocks do not
meet their targets yet: the best routed run reaches 74.0 MHz on `dp_clk`
against 75.

The CI figures come from a clean clone of commit `9465367` (`.ci/run`, 13
stages passed, 0 failed, 29 minutes with the machine to itself). The
netlist and four-state figures come from commit `dec8fad`, whose RTL
differs from `9465367` in the framer's CRC step and the host port's
crossing reset flops. The full-size and coverage figures come from
`08ccd3c`, whose RTL differs further in the sequencer's header write strobe
and the FIFOs' Gray conversion. The place-and-route figures name their netlist's commit in
`runs/pnr-full-2026-12-20-timing.md`. The statistics and the protocol
models come from the run records named in each row.

### Met

| Item | Figure | Source |
|---|---|---|
| Bit-exact model and flow tools, pytest | 90 passed (34 of the model, 56 of the flow scripts) | `make model-test` |
| DTX false alarm at 1%, 16 and 12 antennas, with and without hopping, −45 to −25 dBFS | 0.947% to 1.051% (limit 0.7% to 1.3%) | `runs/stats-2026-12-20.md` |
| Minimum noise count | Q_min = 216 per link per slot, worst case 1.208% at that count | `runs/stats-2026-12-20.md` |
| One antenna 20 dB noisier | 1.024% and 1.006% | `runs/stats-2026-12-20.md` |
| Host protocol and page pipeline models | no error; 8 of 8 planted faults found | `runs/murphi-2026-12-20.md` |
| Unit testbenches | engine 162,724, link 1,032,240, sequencer 380, detector 1,839, host 311, capture 164 checks, 0 failed | `make unit` |
| Top-level CI cases (stalls, CRC errors, link drop and rejoin, domain resets, latency, DR-2, DR-3, DR-7, DR-8, a `dp_clk` reset) | 10 cases, 153 passed, 0 failed | `make top` |
| Full-size cases: 40 RBs, 256 users with two resources, with and without hopping, worst packing, a link silent in symbol 13 | records bit-exact, 31 passed; latency 75.8, 75.8 and 86.8 µs (limit 150 µs) | `make full` |
| Line coverage of the RTL by the CI cases | 94.3% (target 90%) | `make coverage` |
| Netlist smoke case | 8 passed, 0 failed, records equal to the RTL run | `make netlist` |
| Four-state run after reset | 90,000 samples, no unknown control output | `make fourstate` |
| Pin and bank plan against the Trellis database | pass, 129 pins | `make pins` |
| Full-device place, route and pack | routes with router2 in 83 to 130 iterations on every netlist since `ad1e214`; bitstream packed | `make pack`, `runs/pnr-full-2026-12-20-routed.md` |
| `eth_clk` and `eth_rxc` in the full device | 125.30 and 177.30 MHz of 125 (netlist `08ccd3c`, seed 3, timing-driven rip-up) | `runs/pnr-full-2026-12-20-timing.md` |
| Crossing check on the routed netlist | 67 passed, 0 failed (it failed once, on `79060db`, and the cause is fixed) | `make pnr` |
| Hold | no violation reported by nextpnr in any routed run; nextpnr-ecp5 checks hold only within a clock domain and without clock network delay | `runs/pnr-full-2026-12-20-timing.md` |
| Planted faults in CI | 5 of 5 caught (two in the constraints), each check first passing on the unchanged tree | `make mutants` |
| Lint | clean with the waivers of `rtl/lint.vlt` | `make lint` |
| Units out of context at a third above their clock | engine and bank 121.6 MHz or better, alignment buffer 127, sequencer 110.7, register file 161, detector 116.7, capture 140.7 (`mem_clk`) | `runs/ooc-*.md` |

### Open

| Item | State and reason |
|---|---|
| Every clock met | Not met. Best routed run (netlist `08ccd3c`, seed 3, router2 with timing-driven rip-up): `dp_clk` 74.01 MHz of 75, link clocks 122.68 to 127.42 of 125 (two of four met), `eth_clk` and `eth_rxc` met. The CI run of `9465367` (seed 1, no rip-up): `dp_clk` 63.19, `eth_clk` 86.14, link clocks 78.12 to 111.42, `eth_rxc` 182.22; single seeds vary widely between netlists (`eth_clk` 116.44 on `dec8fad`, 74.13 on `79060db`). Paths are routing-dominated; `runs/pnr-full-2026-12-20-timing.md` lists each cause and fix. |
| Release runs | `make seeds` (timing enforced, timing-driven rip-up) is not run; with rip-up, router2 goes on while any arc fails slack and gives up at its 1,000th iteration, which three seeds of netlist `19944ce` and four of `dec8fad` were heading for when stopped; netlist `9465367` has no rip-up run. |
| Size | 54,000 LUT equivalents (36,876 LUT4, 8,125 CCU2C and 448 distributed RAMs, each of the last two counted as two LUTs) and 51,335 flip-flops at commit `9465367`, against the estimate of 45,500 LUTs; 71% of the device's logic cells after packing; 173 DP16KD of 208; 128 MULT18X18D of 156. |
| Link receiver with its FIFO out of context | 154 to 164 MHz against 165 (`runs/ooc-link-2026-12-20.md`), before the FIFO changes of this round, which were not timed out of context |
| Host port `eth_clk` out of context | 158.96 MHz against 165 (`runs/ooc-host-2026-12-20.md`), before the FIFO changes of this round |
| Capture controller | Built and unit-tested, not connected in the top level; SDRAM pins idle, so `mem_clk` has no register and is not in the timing report |
| Flash update and golden-image fallback | Not built; the rules are in the specification |
| CI time | Aims at 20 minutes; a clean clone of `9465367` took 29 minutes, of which the implementation stage (synthesis, place, route, pack and reports) took 29 and ran beside the others |

### Known issues

- `dp_clk` and two of the four link clocks miss their targets in the full
  device (see Open). The units meet a third above their clocks alone, so
  the loss is routing: up to 17 of 19 ns in the worst paths before this
  round's fixes, 10 of 13.5 ns after them. The framer's CRC loop now keeps
  only the CRC's own share of each 20-bit step, which has not yet been
  timed with the rip-up.
- The design is 19% above the LUT estimate, at 71% of the logic cells, and
  the static placer's density target of 70% leaves no slack. The largest
  departures are the engines' shared multiplier operand selection and
  adders, the link receivers' lanes and CRC, and the sequencer.
- The block RAM and multiplier sites are fixed by `flow/floorplan.py`
  because the static placer never legalised the block RAMs on its own
  (overlap stuck at 18.5%). The plan's floorplan, with chains in the outer
  thirds, cannot hold two chains' 72 DP16KD per side, so each chain takes a
  quarter of the device.
- router2's timing-driven rip-up (`--tmg-ripup`) is marked experimental in
  nextpnr 0.11.1 and gives up at its 1,000th iteration when arcs keep
  failing slack, so CI routes without it.
- The heap placer with the same fixed sites did not route (router2 climbed
  back to 17,526 overused wires).
- The crossing FIFOs lose one more cycle of words at a flush than before
  (their open flag follows the flush flags a cycle late), and they signal
  full one word early unless written on consecutive cycles.
- MDIO access to the PHY is not implemented; MDC is held low.
- The RGMII receive side assumes that the PHY delays its receive clock.
- The top-level case `top_ci_dp_reset` first failed one of its 27 checks:
  after a `dp_clk` reset the device sent a result header with the no-page
  flag for a slot before the first page was committed, where the
  specification's reset table said that no result is produced. Its record
  rule gives every slot without a page its header, so the contradiction is
  settled in favour of that rule: no records until a page is committed, and
  headers of unpaged slots may come. The case now checks that rule (17
  checks pass) and is in the CI list.
- No RTL test drives a jump of the slot number (review case M-1); the page
  model covers it.
- A request cannot reach the port in the first cycle after a domain reset
  ends from the pins, because a packet takes longer than the reset; the unit
  testbenches of the host port and capture controller cover that cycle.
- Icarus does not read the RTL directly (named assignment patterns, an
  unpacked array parameter, enum ternaries); the four-state run uses the
  netlist that yosys elaborates, in which `'z` reads as `'x`, so `eth_mdio`
  and `sdram_dq` are left out of that check.
- The `dp_clk` reset request of the register file resets its own flop, which
  yosys reports as a loop through an asynchronous reset.
- Verilator 5.046 loses changes in the DELAYF model when the delay is longer
  than the gap between changes; taps above about 80 are distorted at 500 Mb/s.
- The frame event register in `pucch_top` clears on `dp_rst` rather than on
  its chain's reset copy, which is harmless but inconsistent with the rest.
