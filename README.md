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
| `make synth`, `make pnr`, `make pack` | one implementation stage (`SEED=n`, the committed seed by default). Both settings call nextpnr-ecp5 with the same arguments, never with `--timing-allow-fail`, and route with timing-driven rip-up (`TIMING_RIPUP=1`, routing run only), and a route still running past 300 router2 iterations is cut and its seed fails; nextpnr-ecp5 runs with an empty environment, on which its route depends; the default `TIMING=enforce` fails on any unmet clock or hold violation (nextpnr's own error and `flow/report.py`), and `TIMING=record` lets a run whose one error is a missed clock pack its bitstream and lists the shortfall; `make pnr` also runs the crossing check on the routed netlist, fails when a clock is not on a global network, writes the SDF of the routed netlist and runs the I/O delay checks of every external interface on it (`flow/io_delays.py`: SDRAM enables, SPI clock and MISO, RGMII receive and transmit, MDC and MDIO, the 20 link pairs), `flow/rx_setting.py --check` of the committed receive setting and the hold report of every clock (`flow/hold.py`, fails on a negative slack), and writes the placement picture and the utilization by region (`flow/utilization.py`) into the run folder |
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

Release 1.2 is not made yet. Its work and the mends of slots without a link
have landed on main (below), and the upgrade image of main is on the release
bar: `make upgrade-seeds` (committed upgrade seed 25, with 19 and 17) and
`make flash-image` with release 1.0's checked golden image passed on a clean
clone of `ba3398b` (`runs/upgrade-bar-2026-12-25.md`). `make release` has
not run, so release 1.1 stays the shipping release: its figures follow.
Each figure of main names the commit of its run; the RTL and the netlist
have not changed since `8e634c4`, and the flow's inputs to place and route
not since `ba3398b`.

Since release 1.1, on main and not yet released:

- The RGMII receive setting's reset value includes an assumed 3.0 ns
  insertion of `eth_rxc` (the data sheet's hold time of an input register on
  a primary clock, speed grade 7, read from a summary of its table): setting
  0 at 124 taps instead of 4. The top-level pin model delays `eth_rxc` by the
  same figure, and cases at −0.3, 1.5 and 3.3 ns with both kinds of PHY
  check that the host regains access within the PHY management document's
  bounds. `top_ci_capture_read` and `top_ci_mdio` failed with the delay
  because of their own timing (a commit that met its deadline by chance, tap values
  that worked only near 0 ns and requests sent while the delays were
  stepped), and were mended in the cases. Release 1.0's receive at the same
  delays is in `runs/rgmii-receive-release-1.0-2026-12-24.md`.
- Routed checks of RGMII transmit, MDC and MDIO and the 20 link pairs, and
  the smallest hold slack of every clock, in every routed run
  (`runs/io-checks-2026-12-24.md`: 0.394 and 0.289 ns on release 1.1's seeds
  19 and 14).
- The commit bounds the engine cycles of every symbol of a page and rejects
  a page whose run of symbols would overrun the alignment buffer (reason 7,
  specification, Symbol cost). A first rule of 86 hop ends per RB and symbol
  was dropped after the review of release 1.2 showed that four long symbols
  with one symbol of skew still overrun the buffer, which `top_full_dense`
  then showed at full timing. An overflow by another route sets
  `SLOT_STATUS` [24] and a bit in the slot's result frames (byte 7 bit 4) and
  records (byte 6 bit 1). `VERSION` reads 0x00010200.
- Short-format updates multiply by exactly one instead of the cover word
  0x7FFF, which removed the fall of the short-format DTX false-alarm rate at
  low noise (`runs/stats-short-2026-12-24.md`); format 1 is bit-identical.
- A route that runs past 300 router2 iterations is cut and its seed fails.
- The changed sections were reviewed before the RTL (design review, Review
  of release 1.2).
- Slots without an active link: a link that rejoins after them claims the
  slot after the one it completed, with that slot's page; the last records
  of a slot before them keep their own slot number, links and overflow flag
  (the detector stays busy until its decision stages have drained); and
  `SLOT_STATUS` and `LINK_STATUS` show no active link during them
  (`runs/slots-without-link-2026-12-25.md`).
- The crossing check lists a routed crossing only under the row of the
  specification's Clock crossings table that names its synchronizer, FIFO
  or held signal, with the same domains and method; the table gained a row
  for `n_rb` into the link clocks and five rows for crossings that had been
  listed by their domains alone (`runs/crossing-rows-2026-12-25.md`).
- The register file's box reaches column 90 and row 60 instead of 82 and
  50. The placer had drawn the register file into the box's corner, where
  the logic filled 96 to 97% of the sites and router2 climbed on 46 of 47
  seeds of main's netlist; with the new box all 17 seeds tried routed and 3
  passed every check (`runs/pnr-upgrade-2026-12-25-register-box.md`).
- The capture's SDRAM controller has a box beside the capture's stream.
  Left free, it lay in a strip from its pins in row 0 to row 55 and its
  paths missed `mem_clk` on 9 of those 17 seeds; with the box all 12 seeds
  tried routed, `mem_clk` met on 11 and 7 passed every check
  (`runs/pnr-upgrade-2026-12-25-sdram-box.md`).

Figures of the work since release 1.1, from the runs named (on main unless
the run says otherwise):

| Item | Figure | Run |
|---|---|---|
| Receive setting | reset value setting 0 at 124 taps from Δ = 0.1 + 3.0 ns on release 1.1's seed 19, 0.6 ns margin; top-level cases at −0.3, 1.5 and 3.3 ns with both kinds of PHY pass | `flow/rx_setting.py`, `make top` |
| Interface checks and hold | every new check passes on release 1.1's seeds 19 and 14; smallest hold slack 0.394 and 0.289 ns | `runs/io-checks-2026-12-24.md` |
| Symbol cost | sequencer unit bench 936 passed, 0 failed (cases written from the specification); `top_ci_hop_end_limit` passes; longest commit 5,698 cycles | `make -C tb/unit/sequencer test`, `runs/symbol-cost-2026-12-24.md` |
| Overflow report | `top_ci_overflow_clear` passes (no flag after a `dp_clk` reset or a rejoin); `top_ci_overflow` fails in 3 of 20 checks (known issues) | `runs/overflow-case-2026-12-24.md` |
| Short-format DTX | false alarm 0.900% to 1.147% in every row, was 0.704% to 1.127%; format 1 statistics and case digests unchanged | `runs/stats-short-2026-12-24.md` |
| Slots without a link | `top_ci_enable_rejoin`, `top_ci_links_reset_rejoin`, `top_ci_enable_records`, `top_ci_links_reset_records` and `top_ci_enable_status` fail on the RTL before the mends (claim assertion, lost rejoin page, records of the next slot, status 0x00FF and state 3) and pass after them (52 checks); detector bench 4,166 passed, sequencer bench 952 passed | `runs/slots-without-link-2026-12-25.md` |
| Upgrade image of main | committed upgrade seed 25, and seeds 19 and 17, meet every clock with no hold violation, crossing check 97 passed and 0 failed, I/O delay and receive-setting checks passed. Seed 25: `dp_clk` 78.57, `eth_clk` 146.69, `mem_clk` 110.06, links 142.69, 151.35, 128.75 and 143.37, `eth_rx_clock` 148.13 MHz, smallest setup slack 0.233 ns (link clock 2), smallest hold slack 0.228 ns. Flash file of release 1.0's golden image (SHA-256 checked) and seed 25 | `make upgrade-seeds`, `make flash-image` on `ba3398b`, `runs/upgrade-bar-2026-12-25.md` |
| Seed search | with both boxes, 12 of 12 seeds routed (first legal route at iterations 51 to 105) and 7 passed every check; the other five missed one or two clocks by 0.06 ns or less. With the register file's box alone, 17 of 17 routed and 3 passed, 9 missing `mem_clk` | `runs/pnr-upgrade-2026-12-25-sdram-box.md`, `runs/pnr-upgrade-2026-12-25-register-box.md` |
| Crossing check | 97 passed, 0 failed, every row and name of the table used, on the committed upgrade seed; the same without the `n_rb` row fails on the four `n_rb_sync` instances (on seed 29 of the earlier search); flow tests 230 passed | `runs/crossing-rows-2026-12-25.md`, `runs/upgrade-bar-2026-12-25.md` |
| Sizes against release 1.0 | 11 of 11 units pass on `c07b1f3`; tables 4,715 → 5,153 LUT (+9.3%), 4,053 → 4,356 FF (+7.5%), 13 → 14 block RAM; detector 5,143 → 5,416 LUT (+5.3%); engine, register file, alignment buffer and flash port changes named in `flow/unit_size_allow.txt` | `make sizes` |
| Units out of context | sequencer 114.34 to 125.85 MHz (five seeds) and detector 121.08 MHz against 100 MHz | `make ooc-sequencer`, `make ooc-detector` |
| Planted faults | engine 16 of 16; sequencer 26 of 36 (the 10 others in known issues) | `make mutants-engine`, `make -C tb/unit/sequencer mutants` |
| CI | 15 of 15 stages, top-level 573 checks, 17 minutes 8 seconds on a clean clone of `ed77714` on an idle machine; 19 minutes 32 seconds on `3292a8a` and 21 minutes 58 seconds on `4c676f9` for the same cases | `runs/ci-2026-12-25-upgrade-bar.md`, `runs/ci-2026-12-25-slots.md` |

Release 1.1 is commit `c995a04`. Its flash file pairs release 1.0's golden
image (`f72dcee`, seed 11, rebuilt by `make golden` and checked against its
SHA-256) with the upgrade image of its own sources on upgrade seed 19,
which adds the short format. Release 1.0 stays the golden image of every
unit in the field. The figures below come from `make release` on a clean
clone of `c995a04` (`runs/release-1.1-make-release-2026-12-24.md`) unless
the table names another run.

Changes from release 1.0:

- The short format (specification, model, RTL, benches and top-level
  cases), reviewed before the RTL (design review, Review of the short
  format). Records of short-format users set byte 6 bit 0. `VERSION` reads
  0x00010100.
- The upgrade role takes CONFIRM only after its own alive mark (design
  review M-8). The golden role is unchanged, which `make golden-role`
  proves.
- Every multiplier keeps its product in its own registers
  (`rtl/common/dsp_multiply.sv`), 5,920 fewer fabric flip-flops, with the
  same arithmetic and latency.
- Full-device routes use timing-driven rip-up in the routing run, and every
  nextpnr-ecp5 call starts with an empty environment.
- `make upgrade-seeds` holds the upgrade image to the release bar, and the
  release lanes build release 1.0's golden image instead of the golden role
  of the present sources.

### Met

| Item | Figure | Run |
|---|---|---|
| Golden image | release 1.0 rebuilt from `git archive f72dcee` on seed 11: bitstream SHA-256 b5372907…a43a9, netlist f9e955eb…eecd, as released | `make golden` |
| Golden role unchanged | the flash port's golden role proved equivalent to release 1.0's, 12 initial values equal | `make golden-role` |
| Upgrade image | committed upgrade seed 19 and seed 14 meet every clock with no hold violation, crossing check 97 passed and 0 failed, I/O delay and receive-setting checks passed; 17 and 9 miss link clock 2 (124.91 and 124.81 MHz). Seed 19: `dp_clk` 75.60, `eth_clk` 147.60, `mem_clk` 121.45, links 127.26, 143.35, 142.63 and 128.52, `eth_rx_clock` 166.81 MHz, smallest setup slack 0.106 ns | `make upgrade-seeds` |
| Flash file | release 1.0's golden image, its SHA-256 checked again, and the upgrade image of seed 19 at its boot address | `make flash-image` |
| Full-size cases | format 1 without and with hopping and the worst case, and 128 format 1 with 128 short-format users, at the full rate: 41 passed; worst latency 86.92 µs (format 1) and 69.69 µs (mixed), limit 150 µs | `make full` |
| Line coverage | 5,560 of 5,874 RTL lines, 94.7% (target 90%) over the top-level cases | `make coverage` |
| Netlist smoke case | the synthesized netlist with the multipliers' registers, 8 passed; cell model test 99,996 cycles, no mismatch | `make netlist` |
| Four-state run | 90,000 samples of every output from 40 µs to 60 µs, 0 unknown | `make fourstate` |
| CI | 15 of 15 stages, top-level 472 checks, 34.8 minutes beside the other lanes of the release run, and 15 minutes 40 seconds alone on an idle machine from a clean clone | `make ci`; `runs/ci-2026-12-24-idle.md` |
| Units out of context | every unit meets a clock a third faster than its own; engine pair 126.84 to 130.06 MHz and detector 120.64 MHz against 100 MHz with the multipliers' own registers | `make ooc` |
| Statistics | format 1 and short format, DTX false alarm within the limits in every row, minimum noise count 216 (short format 1.198% against 1.2%) | `make stats` (`runs/stats-short-2026-12-23.md`, the same figures) |
| Murphi models | host protocol, page pipeline and boot record: 31 of 31 planted faults found, no property violated | `make model` |
| Capture at full rate | 623 slots of two antennas into the full-size SDRAM model, 24 checks passed | `make capture-full` |
| Planted faults | every copy caught: flash port 72, PHY management 80, capture 180 (one check waived, see known issues), detector 56, engine 12 | `make mutants-*`, and 9 in `make ci` |
| Pins | pin and bank check passed (105 port bits, 129 pins) | `make upgrade-seeds` (`make pins`) |
| Sizes against release 1.0 | detector +5.6% LUT (5,143 → 5,430), −31.5% FF (7,341 → 5,026); tables +3.8% LUT (4,715 → 4,895), +2.4% FF; block RAM and multipliers unchanged; engine −13.2% FF, other changes named in `flow/unit_size_allow.txt` | `make sizes`, 11 of 11 units pass |

### Open

| Item | State and reason |
|---|---|
| Timing headroom | aim: 0.3 ns of setup slack on every clock of the committed upgrade seed and half of eight seeds meeting every clock. On main the second part is met and the first is not: 7 of 12 seeds meet every clock, and the committed seed 25 has 0.233 ns (link clock 2); two more floorplan changes toward it are recorded, the register file's box (3 of 17 met, best 0.132 ns) and the SDRAM controller's box (`runs/pnr-upgrade-2026-12-25-register-box.md`, `runs/pnr-upgrade-2026-12-25-sdram-box.md`). Release 1.1: seed 19 with 0.106 ns; seeds 1 to 8 routed 2 and met none (both missed by under 0.07 ns), and 2 of 30 seeds met every clock. Three attempts recorded: a registered read select in the register file (0 of 4 routed, not kept, `runs/pnr-full-2026-12-23-register-read.md`), the multipliers' own registers (3 of 8 routed against 1 of 9, none met, kept), timing-driven rip-up (2 of 3 routed placements met in trials, 0 of 8 in the flow, kept) (`runs/pnr-upgrade-2026-12-23-dsp.md`); release 1.1's misses were single paths that moved from seed to seed, mostly detours that the congestion forced on nets inside the receivers and the sequencer. The device is 78% full in every quarter |
| Release 1.2 | not made: no `make release` from a clean clone, no CI of a release commit on an idle machine, and the README is not yet a release document; the floorplan document's picture and utilization are still release 1.0's; the fault of design review R5-13 is open |
| Size | 58,625 LUT equivalents at release 1.0, 29% over the estimate of 45,500 LUTs (`runs/size-2026-12-21.md`) |

### Known issues

- The device is full (78% of its logic cells in every quarter for the
  upgrade image). Main's netlist routed on 12 of 12 seeds with the present
  floorplan and 7 met every clock; the misses are single paths that move
  from seed to seed, 0.06 ns or less. Release 1.1's netlist routed on 8 of
  30 seeds and 2 met every clock. The route depends on where single units
  settle: with the register file's box ending at column 82 and row 50,
  main's netlist routed on 1 of 47 seeds. Any RTL change needs a seed
  search again.
- nextpnr-ecp5 routed the same placement differently when its file
  arguments were written another way, so two of three trial routes that
  met every clock did not carry into the flow (`runs/pnr-upgrade-2026-12-23-dsp.md`).
  Only routes made by `flow/pnr.sh` count.
- The multiplier model of `sim/ecp5` gives the operand, pipeline and output
  registers one cycle each, as the primitive's register settings name
  them. The netlist and cell model tests compare it with the RTL, not with
  the device.
- The golden role of the present sources (`make seeds`) was not routed for
  release 1.1, because the golden image is release 1.0's.
- Release 1.1 (and the golden image, release 1.0): the host must keep the
  hop ends in one RB and symbol to 86 or fewer, which the commit does not
  check, and even that limit lets four long symbols with one symbol of skew
  overrun the alignment buffer (design review S-4, R5-1). Main rejects such
  pages (reason 7), and since that rule is stricter than the old limit,
  pages that release 1.1 accepted at 40 RBs, such as 512 resources in six
  RBs ending in one symbol, are now rejected; `top_full_worst` uses the
  densest page that the rule accepts (354 resources in six RBs).
- Release 1.1: the short-format DTX false-alarm rate falls with the noise
  level, to 0.704% in its lowest row at −45 dBFS, from the rounding of the
  cover value 0x7FFF. Main multiplies short-format updates by exactly one
  (0.900% to 1.147% in every row). At the minimum count of 216 the bit-exact
  chain now reaches 1.215% (0.085 points below 1.3%), and the vectorized
  model keeps no spare margin (1.198% against 1.2%). Format 1 hops of two or
  three symbols still multiply by 0x7FFF, as in release 1.0, and the loss
  this gives has not been measured.
- Release 1.0's golden image keeps the receive reset value of 4 taps. With
  the assumed 3.0 ns insertion and a PHY that delays RXC, its host is cut
  off for about 6 s after power-up until the search finds a setting; with an
  edge-aligned PHY at −0.3 ns for about 7 s
  (`runs/rgmii-receive-release-1.0-2026-12-24.md`). The present sources cost
  about 1 s where the insertion is much smaller than assumed (−0.3 ns with a
  delaying PHY, 1.5 ns edge-aligned).
- The 3.0 ns insertion was read from a summary of the data sheet's table,
  not from the data sheet itself, and is a bound over process, voltage and
  temperature. The routed check covers only the routed part of Δ.
- The receive search leaves a setting alone in a window with one good frame,
  so a setting on the edge of its window that passes some frames is kept
  (design review R5-5).
- A change of the receive taps steps the delays again from tap 0, so frames
  in the following 6.8 µs can be lost even when both settings work; the
  top-level host waits that long after such a write.
- The sequencer starts counting `WAIT_LIMIT` for a symbol at the start of
  the symbol before plus its hold, not at the first link's completion as
  the specification says. In normal operation every link completes a symbol
  within one period and the two agree, but after a backlog a link that is
  missing or later than one symbol is waited for too long, which can delay
  the start of the next symbols and, with a raised `WAIT_LIMIT`, overflow
  the buffer (found by `top_ci_overflow`, design review R5-13). The case
  fails in 3 of its 20 checks (slots 6305 to 6307) and is left out of the
  CI set with that reason until the RTL is mended; a prototype that keeps a
  completion time with each frame of the link history passed it but grew
  the tables by 281 LUTs, over their limit.
- Release 1.0 (the golden image) and release 1.1, after every link has left
  the active set (`LINK_ENABLE` written 0, or a `DOMAIN_RESET` of all four
  links): a link that rejoins makes the sequencer claim the first slot
  without a link again, take symbol 0 of the rejoin slot for a slot jump and
  run that slot without its page, so its header reads links valid 0xF and
  used 0 and none of the page's users gets a record; up to ten of the last
  records of the slot in which the links left carry the number, links (none)
  and overflow flag of the slot after it, and their decision can turn
  undecided; and
  in the slots without a link `SLOT_STATUS` [23:16] reads 0xFF and every
  locked link's `LINK_STATUS` reads state 3. The upgrade image of main
  mends all three; the golden image keeps them.
- While processing is disabled, `LINK_STATUS` keeps state 3 and
  `SLOT_STATUS` the active set of the last slot; only the stop into the
  state without a link clears the active set.
- `N_RB` is refused only while `CONTROL` [0] is set. Written after it is
  cleared but before the slot in progress has ended, it reaches the link
  receivers while frames of that slot still arrive, and those frames can
  fail the header check (found by reading the RTL, not simulated).
- The Clock crossings table gives the receive reset into `eth_rx_clk` no
  bound, while the crossing check bounds it at 8 ns like every crossing not
  from `ref_clk`.
- The overflow watch has been exercised by `top_ci_overflow` and
  `top_ci_overflow_clear` only; the sequencer unit bench does not drive
  frame starts, so the planted faults of the watch are not caught there.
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
- The SDF of nextpnr-ecp5 has no arcs through the edge clocks, the
  ECLKSYNCB or the global network, so the link and RGMII transmit checks
  see fixed routes, the same on every seed, and the hold figure leaves out
  the skew of the global network.
- The capture planted faults waive one check (capture aborted by the reset),
  which the stream's assertion preempts, and do not cover the full-size
  checks, which only `make capture-full` runs.
- CI sits at its aim of 20 minutes with no steady margin: three idle runs
  of the same 573 top-level checks took 21 minutes 58 seconds, 19 minutes
  32 seconds and 17 minutes 8 seconds (`runs/ci-2026-12-25-slots.md`,
  `runs/ci-2026-12-25-upgrade-bar.md`); the top-level stage sets the time.
- `make sizes` checks a fixed list of eleven units; the nextpnr call test
  finds calls that name the tool as a command.
