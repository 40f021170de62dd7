# Full device: the capture and link receiver fixes, placed and routed

On the RTL of `8beb22b` the release flow met every clock on seeds 27 and 9
only, and seed 27 had 0.09 ns of `dp_clk` and 0.13 ns of `mem_clk` to
spare (`runs/pnr-full-2026-12-22-spread.md`). Two of the misses on other
seeds were single long paths in the capture controller and in a link
receiver:

```
 -0.979 r 9.89 L3 capture.u_sdram.init_state -> capture.u_registers.response_word   (1, mem_clk)
 -0.382 r 7.09 L4 chain[2]...lane[4].gear.start_word -> lane[3].gear.line_start       (3, link clock 2)
```

The fixes for both had passed their unit benches in that round but had not
been placed and routed. This round applied them to the RTL of `277380e`
and ran them as release runs (`make -j8 seed-1 ... seed-8` after
`make synth pins`, `TIMING=enforce`), and then seed 27. The aim was 0.3 ns
of slack on every clock of the committed seed and every clock met on half
or more of eight seeds.

In short, the aim was not met. Router2 converged on one of the nine seeds
(seed 7), which missed `dp_clk` by 3.90 ns. The other eight, seed 27 among
them, climbed to thousands of overused wires and were stopped. Routed apart,
the capture fix converged on three of three seeds and the link receiver fix
on one of three, so the link receiver fix is the likely cause.

## Change

| Unit | Change | Path addressed |
|---|---|---|
| capture SDRAM controller | `init_wait` takes its reset from a local copy of `mem_rst`, a cycle late and loaded one count lower, and the command, state and clock enable logic ignore the count in that cycle. The state machine and the wait counter are separate processes | `init_state` and the far `mem_rst` into the initialisation logic |
| capture registers | a one-hot `read_select` is decoded as the request is taken, and the read data is an AND-OR of the registers | the index decode into `response_word` |
| capture stream | `post_none` registers the post-trigger count test, and `head_synced` holds `head_valid && (synced || word_start)` as a flop, so that the FIFO's read enable starts from three flops | the post-trigger compare into the state, the head word into the FIFO pops |
| link framer | the CRC is kept in the basis in which a step is one shift with one feedback column, one LUT a bit. The received CRC is moved into that basis before the compare. The super-word load, the phase of the chunk multiplexer and the source select of each word half are local copies, and the payload tests are registered a cycle ahead | `framer.crc` into itself, the word source into `word_data` |
| link lanes and training | each lane registers `clean` and `passed` (good or clean) for the training unit. The training registers its check window, sweep start, settle end, the count limits and the all-aligned test | the gear start word and the training decisions into the lane enables |

Every new register is tied to the expression it replaces by a
simulation-only assertion. Three planted faults of the capture bench
(`tb/unit/capture/mutants.py`) were rewritten to the new read multiplexer,
with the same faults.

## Checks before the route

| Check | Result |
|---|---|
| `make lint` | clean |
| `make unit-capture` | 280 passed, 0 failed (model rules 83, full memory 161, ring wrap 36) |
| `make unit-link` | 5 of 5 runs passed, the receiver bench with 1,032,240 checks |
| top-level cases `top_ci_capture`, `top_ci_capture_read`, `top_ci_capture_reset`, `top_ci_capture_wrap`, `top_ci_link3_reset`, `top_ci_faults`, `top_smoke` (`tb/top/run.py --jobs 4`) | 124 passed, 0 failed, 9 min 18 s |
| the three rewritten capture planted faults (`mutants.py` with their names) | 3 of 3 caught |
| a planted fault in the framer's CRC start (phase 2 for phase 3) and one in the training's wait end (`wait_count == 1` for 2), each in a copy of the RTL | both stop the receiver bench on their assertion (`crc_init differs from the state`, `wait_three differs from wait_count`) |

The other 74 capture planted faults, the top-level planted faults and
`make ci` as a whole were not run. The out-of-context figure of the
receiver with the fix (187 to 194 MHz) is from the round before and was not
repeated.

## Size

| Netlist | LUT4 | CCU2C | Flip-flops | Logic cells (nextpnr) |
|---|---|---|---|---|
| `8beb22b` | 39,967 | 8,785 | 54,979 | 64,482 |
| with both fixes | 40,318 | 8,815 | 55,586 | 64,905 |
| capture fix only | 39,906 | 8,783 | 54,994 | 64,413 |
| link receiver fix only | 40,332 | 8,815 | 55,571 | 64,919 |

Both netlists have 471 distributed RAMs, so the LUT equivalents go from
58,479 to 58,890. Counted by the names of the cells, the four receivers
grew by 444 LUT4, 44 CCU2C and 621 flip-flops together (about 155
flip-flops each, mostly the framer's CRC halves, the received CRC in the
basis and the select copies), and the capture controller by 13 LUT4 and 14
flip-flops.

## Routes

Every clock of the release runs of `8beb22b` (build of that round), as
slack in ns, with a missed clock in bold:

| Seed | `dp_clk` | `eth_clk` | `mem_clk` | link 0 | link 1 | link 2 | link 3 | `eth_rx_clock` | Iterations |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 0.15 | 0.66 | **−0.98** | 0.71 | 0.18 | 1.18 | 1.74 | 2.39 | 88 |
| 2 | 0.28 | 0.60 | 0.34 | 0.15 | 0.75 | **−0.11** | 0.80 | 0.09 | 106 |
| 3 | 0.31 | 0.57 | 0.97 | 0.46 | 0.83 | **−0.38** | 1.11 | 2.39 | 74 |
| 4 | **−1.13** | 0.16 | 1.09 | 1.59 | 0.46 | 0.75 | 0.46 | 2.03 | 88 |
| 5 | 0.40 | **−0.82** | 0.82 | 1.13 | **−0.25** | 0.79 | 1.48 | 2.14 | 86 |
| 6 | 0.06 | 0.25 | 1.09 | 0.75 | 0.15 | **−0.05** | 0.57 | 1.75 | 67 |
| 7 | 0.76 | 0.61 | **−0.41** | **−0.01** | 1.28 | 0.44 | 1.09 | 2.16 | 109 |
| 8 | 0.34 | **−1.57** | 0.03 | **−0.18** | 1.44 | 1.12 | 1.19 | 1.79 | 80 |
| 27 | 0.09 | 1.25 | 0.13 | 1.24 | 0.41 | 1.11 | 1.01 | 2.09 | 92 |

Every one of them routed with no hold violation, and none of seeds 1 to 8
met every clock.

With both fixes, router2 routed seed 7 only:

| Seed | Routed | Iterations | Fewest overused wires (iteration) | When stopped | Clocks |
|---|---|---|---|---|---|
| 1 | no | stopped at 64 | 623 (38) | 8,462 | none timed |
| 2 | no | stopped at 57 | 812 (38) | 2,581 | none timed |
| 3 | no | stopped at 55 | 884 (32) | 8,718 | none timed |
| 4 | no | stopped at 153 | 63 (76) | 5,856 | none timed |
| 5 | no | stopped at 109 | 138 (67) | 6,771 | none timed |
| 6 | no | stopped at 75 | 534 (50) | 8,108 | none timed |
| 7 | yes | 103 | 0 | | `dp_clk` missed, the others met |
| 8 | no | stopped at 52 | 635 (34) | 1,736 | none timed |
| 27 | no | stopped at 134 | 51 (64) | 3,658 | none timed |

A run was stopped once its count had risen well above 1,000 after
iteration 35 and was still rising. The release runs of `8beb22b` had 120
to 274 overused wires at iteration 35; these had 253 to 904. Seeds 4, 5
and 27 came down to 51 to 138 wires and then rose above 1,000 within 35 to
70 iterations, as the diverging seeds of the earlier rounds did.

Seed 7, every clock in MHz and as slack:

| Clock | Target (MHz) | Before | After | Slack after (ns) |
|---|---|---|---|---|
| `dp_clk` | 75 | 79.56 | **58.02** | **−3.90** |
| `eth_clk` | 125 | 135.39 | 141.24 | 0.92 |
| `mem_clk` | 100 | **96.09** | 113.91 | 1.22 |
| link clock 0 | 125 | **124.92** | 132.45 | 0.45 |
| link clock 1 | 125 | 148.85 | 134.99 | 0.59 |
| link clock 2 | 125 | 132.33 | 130.40 | 0.33 |
| link clock 3 | 125 | 144.82 | 137.31 | 0.72 |
| `eth_rx_clock` | 125 | 171.12 | 158.98 | 1.71 |

```
ERROR: Max frequency for clock                     'dp_clk': 58.02 MHz (FAIL at 75.00 MHz)
Hold (min delay) violations reported by nextpnr: 0
```

The run stopped at nextpnr's error, so no crossing check or bitstream was
run. The pass count is 0 of 8 before and 0 of 8 after, and seed 27 did not
route. nextpnr-ecp5 0.11.1 reports hold violations but no hold slack, so
the 0.3 ns hold margin of the aim was not measured on any seed.

## Where the time goes on seed 7

From the SDF of the routed design (`flow/paths.py`, 600 endpoints a
clock, within 0.001 ns of nextpnr on every clock), the worst paths by
unit:

| Clock | Launch and capture unit | Paths among the worst 600 | Worst slack (ns) | Routing share | Logic levels |
|---|---|---|---|---|---|
| `dp_clk` | register file | 66 | −3.90 | 88 % | 3 to 7 |
| `dp_clk` | chain 1 engine | 179 | −1.71 | 84 % | 1 to 4 |
| `dp_clk` | top into sequencer | 15 | −0.27 | 78 % | 4 to 6 |
| `dp_clk` | detector | 81 | −0.10 | 82 % | 1 to 8 |
| `mem_clk` | capture | 444 | 1.22 | 71 % | 0 to 8 |
| link clock 2 | receiver 2 | 598 | 0.33 | 74 % | 0 to 6 |
| link clock 0 | receiver 0 | 600 | 0.45 | 73 % | 0 to 7 |

112 of 93,333 `dp_clk` endpoints fail. The worst path runs from the
register file's request address through the flash port's request decode,
which yosys has merged with the register file's write decode, into
`control_rdata`, with 15.17 ns of routing:

```
routing  5.72  6.18 Net block_address[2] (72,43) -> (72,71)
routing  5.00 12.45 Net flash.request_select_..._LUT4_D_Z[2] (64,71) -> (63,50)
setup    0.36 17.24 Source register_file.control_rdata_TRELLIS_FF_Q_6.LSR
```

The capture and link paths that the fixes were for no longer lead their
clocks. The worst `mem_clk` path is now `u_sdram.read_free` into
`u_stream.fetch_pointer`. The worst link paths stay inside the framer
(`local_phase` into `chunk`, and `sw` into `crc_expect`).

## The two fixes routed apart

To find which fix keeps router2 from converging, each was applied alone to
a copy of the tree in a folder of its own and run on seeds 1 to 3 with the
same flow. nextpnr-ecp5 routes differently when the file names change, so
these routes are not those of a release run of either netlist. They only
show how each netlist routes.

| Netlist, seed | Routed | Iterations | `dp_clk` | `mem_clk` | Lowest link clock | Other clocks |
|---|---|---|---|---|---|---|
| capture fix, 1 | yes | 132 | **69.95** | 113.61 | 128.55 | met |
| capture fix, 2 | yes | 94 | **65.63** | 111.06 | **118.06** (link 1) | met |
| capture fix, 3 | yes | 75 | **65.34** | **99.22** | **114.25** (link 1) | met |
| link fix, 1 | yes | 111 | **56.51** | 107.48 | **111.04** (link 1) | met |
| link fix, 2 | no, 17,367 overused wires at iteration 94 | | | | | |
| link fix, 3 | no, 18,687 overused wires at iteration 107 | | | | | |

The capture fix alone had 171 to 259 overused wires at iteration 35,
which is within the range of `8beb22b`. The link fix alone had 268 to 547,
and seeds 2 and 3 came down to 225 and 98 wires and then climbed. No routed
run of either had a hold violation. Their worst paths:

- `dp_clk` missed on every patched route, on paths that the fixes do not
  touch: the register file's address into `control_rdata` (capture fix seed 1,
  link fix seed 1, both fixes seed 7), the sequencer's `shadow_words1` block
  output into the management request (capture fix seed 2), and the chain 1
  engine's `u4` into `fold_h_i` (capture fix seed 3).
- `mem_clk` on capture fix seed 3 missed by 0.08 ns from `u_sdram.init_state`
  through the `memory_ready` decode (4.14 ns of wire) and the register
  write decode into `u_registers.status`. The SDRAM ready flag is still
  decoded from the state, not registered.
- Link clock 1 on link fix seed 1 missed by 1.01 ns from lane 0's gear
  into the framer's `chunk`, 7.92 ns of routing. At phase 3 the chunk
  multiplexer takes `lane_words[79:60]` straight from the gears, unregistered.

## Not done

- No seed met every clock, so the crossing check, the bitstream and the
  placement of a met route were not produced. The placement picture is of
  seed 7, the only route (`pnr-full-2026-12-23-capture-link-placement.png`).
- The stopped runs decide convergence only. Their timing was not read.
- Three seeds of each fix alone is too few to rank them firmly.
- Hold slack was not measured (see above).
- The other capture planted faults, the top-level planted faults, `make ci`,
  the four-state, netlist, coverage and full-size runs and the
  out-of-context runs were not repeated on this RTL.
