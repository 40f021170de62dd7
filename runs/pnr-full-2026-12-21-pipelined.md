# Full device: decisions taken from registers

The rounds of `pnr-full-2026-12-21-routed.md` moved units and copied
settings, and `dp_clk` stayed between 60 and 72 MHz. The traces of their
four routed seeds (the worst paths of each clock, wire by wire, from the
SDF) gave the same picture on every seed: a register, a wire of 2 to 6 ns
across the unit, then three to nine levels of decisions, often through a
carry-chain compare, into the clock enable of a wide register group. This
round changes the RTL so that those decisions start from registers.

## Causes and changes

| Unit | Path in the traces (seed, slack) | Change | Commit |
|---|---|---|---|
| Sequencer | `target_slot` (4.3 ns wire) into `target_slot + 1`, the slot compare and the jump and claim logic (2, -2.16 ns); the `symbol_period` copy into the period, timer and silence compares and on to the claim (2, -1.42 ns); `shadow.slot` into `commit_accept` and a 6.1 ns wire to the clock enables of the pending header (2, -1.10 ns); the claim decision into the scan request words (4, -2.41 ns) | registered `expected_slot` and `expected_next_slot`, flags kept a cycle ahead against registered limits (`timer_end`, `period_passed`, `wait_done`), commit and claim decisions registered before the wide loads, which follow a cycle later inside the hold; restart and claim selection from registers | `b762da0` |
| Alignment buffer | watchdog and stall compares into `missing_push`, a 4.0 ns wire, then `write_slot` and `write_address` (1, -0.87 ns) | the early, late, overrun and full flags precomputed into registers a cycle ahead, on every value the counts can take next | `5ad55ec` |
| Bank | `partial_clearing` into the write address, data and enable of all 16 half-memory blocks, 94% routing (2, -0.88 ns) | each half clears from its own counter, each block column zeroes its data from its own flag | `5ad55ec` |
| Host port | `frame_sent` through the transmit arbiter, the record FIFO fetch and the framer's settle count, 6 to 8 levels across four modules (1, -1.95 ns) | each source paces its own bytes from a start flag sent three cycles ahead; the arbiter's payload mux registered | `e9d037b` |
| Link receiver | framer `sw` (4.4 ns wire) into the header check and the lane word enables (2, -2.29 ns); `link_rst` (5.8 ns wire) into the FIFO's write-side reset logic (1, -0.56 ns) | header and CRC checks from registers, lane strobes and training decodes registered a cycle ahead, FIFO data loaded without a wide enable, FIFO write reset from a local flop | `bc8c98d` |

Each unit's own testbench passed with its counts unchanged (sequencer 459,
engine and bank 162,724, link 1,032,240, host 307), and so did the
top-level cases on the integrated tree (303 passed, 0 failed, `b762da0`).
Every register that stands in for a combinational expression has a
simulation assertion that compares the two every cycle, and each unit's set
was seen to fire once on a deliberately wrong copy. Some decisions now fall
a cycle later: a settings write reaches the buffer's and the sequencer's
compares one or two cycles after it reaches their ports, the scan of a
claimed page and a slot stop or jump start one `dp_clk` cycle later, and the
receiver writes a header word to its FIFO one `link_clk` cycle later. No
rule of the specification fixes those cycles.

Out of context, at a third above each clock:

| Unit | Clock (target) | Before, seeds 1 to 3 (MHz) | After, seeds 1 to 3 (MHz) |
|---|---|---|---|
| `slot_sequencer` | `dp_clk` (100) | 104.11, 106.08, 103.83 | 120.41, 118.72, 118.85 |
| `alignment_buffer` | `dp_clk` (100) | 122.0, 136.7, 120.2 | 143.1, 142.7, 142.0 |
| `host_port` | `eth_clk` (165) | 167.64, 172.89, 176.68 | 181.42, 177.71, 177.84 |
| `link_receiver_ooc` | link clock (165) | 182.4, 173.5, 169.0 | 177.4, 187.7, 196.4 (with the FIFO reset flop in its top, `make -C tb/unit/link timing`) |

The receiver and buffer rows come from `make -C tb/unit/link timing`, the
others from each unit's `ooc` target. The sequencer's seeds 4 and 5 went from 104.67 and 106.20 to 116.09 and
113.16 MHz. Its worst paths out of context are now block RAM outputs into
the table port, with no control logic on them.

## Full device, `b762da0`

`make seeds TIMING=record`. Synthesis gives 64,416 logic cells of 83,640
(77%, 859 more than `ab96013`) and 54,600 flip-flops. The placer's own
estimates, before routing:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 71.16 | 74.50 | 66.46 | 73.00 |
| `eth_clk` | 125 | 141.88 | 145.01 | 145.33 | 148.19 |
| `mem_clk` | 100 | 102.65 | 83.28 | 91.30 | 95.78 |
| link clocks | 125 | 141.88 to 156.03 | 125.44 to 147.82 | 140.45 to 169.12 | 135.06 to 152.63 |

Only seed 3 routed (94 iterations). Seeds 1, 2 and 4 came down to 23, 19
and 157 overused wires and then climbed to 2,737, 3,178 and 4,310 by
iterations 192, 203 and 109, and were stopped.

| Clock (MHz) | Target | Seed 3 | Seed 3 of `ab96013` |
|---|---|---|---|
| `dp_clk` | 75 | 61.28 | 70.95 |
| `eth_clk` | 125 | 134.35 | 101.26 |
| `mem_clk` | 100 | 78.07 | 101.73 |
| link clock 0 | 125 | 126.02 | 100.47 |
| link clock 1 | 125 | 123.93 | 128.95 |
| link clock 2 | 125 | 134.01 | 132.28 |
| link clock 3 | 125 | 143.18 | 111.26 |
| `eth_rx_clock` | 125 | 184.33 | 184.77 |
| hold violations | 0 | 0 | 0 |
| crossing check (passed, failed) | | 96, 0 | 96, 0 |

`eth_clk` and three of the four link clocks meet their targets, the fourth
misses by 0.07 ns. The groups that led `dp_clk` before (the sequencer's
decisions, the settings into the sequencer, the top level into the buffers,
the bank clear) are gone from the list. What leads now:

```
| chain[0].engine | chain[0].engine | 147 | -2.986 | 84 % | 1-3 |
| register_file | management | 75 | -1.708 | 83 % | 5-8 |
| sequencer | sequencer | 85 | -1.004 | 82 % | 3-8 |
| register_file | register_file | 58 | -0.949 | 85 % | 5-8 |
```

The engine path is one net of 12.48 ns between two fold stages of chain 0,
a detour around congestion, not logic. The register paths run from the
register file's held address through its decode into the settings'
enables and into the PHY management unit, which sits by its pins at the
bottom edge. The sequencer path starts at `target_slot` with a 7.1 ns wire
into the link monitors. `mem_clk` fails inside the capture controller's
register read (-2.81 ns, 83% routing), whose RTL did not change.

## Where the route diverges

The placement of seed 1 was routed again with `--router2-heatmap`. At the
lowest overuse (32 wires, iteration 142) and after it, the overused wires
lie in columns 53 to 79 and rows 58 to 82, the lower right of the
sequencer's box, below the middle row of block RAM. That area holds 3,529
logic cells of its 5,400 (65%, under the device's 77%), 2,646 of them the
sequencer's. The earlier congestion of the lower left chain
(`pnr-full-2026-12-21-congestion.md`) is gone. The area is not denser than
the rest; it is where the sequencer's logic, the register file, the PHY
management unit and the flash port meet.

## Second round of changes

| Unit | Path on seed 3 of `b762da0` | Change | Commit |
|---|---|---|---|
| Sequencer | `target_slot`, a 7.1 ns wire into the four link monitors' compares (-1.00 ns) | each monitor compares against its own registered copies of the slot, the next two slots and the symbol, loaded from the same next values as `target_slot` (kept apart from each other in synthesis); repeat and late commit compares registered, so a repeated commit is answered a cycle later; timer and detector-free flags kept a cycle ahead; detector page load from a registered close stage | `8da78f9` |
| Register file | held address through the decode into the settings' clock enables (-0.95 ns) | the decode is registered in a step of its own before the loads | `ec9e8b2` |
| PHY management | register file address into the management unit's request decode and the enable of its read data (-1.71 ns) | the taken request and its decode are registered before any write or answer | `ec9e8b2` |

The sequencer's unit testbench (459), the PHY management testbench (2,108),
its 55 planted faults (the patterns of ten follow the renamed request
signals) and the top-level cases passed on each change, and the unit
testbench again on the integrated tree. Out of context, seeds 1 to 3 (1 to
5 for the sequencer):

| Unit | Clock (target) | Before (MHz) | After (MHz) |
|---|---|---|---|
| `slot_sequencer` | `dp_clk` (100) | 120.41, 118.72, 118.85, 116.09, 113.16 | 122.31, 112.92, 122.09, 120.39, 115.67 |
| `register_file` | `dp_clk` (100) | 146.43, 155.18, 159.31 | 168.15, 181.39, 183.72 |
| `phy_management` | `dp_clk` (100) | 173.34, 168.78, 176.55 | 178.16, 175.32, 167.14 |

Out of context the sequencer is still limited by block RAM clock-to-output
paths on three of five seeds; on seed 1 its worst path is now the load of
the monitors' copies (claim select, adder, copy bus), which was not
shortened further.

## Full device, `ec9e8b2`

`make seeds TIMING=record` on the tree with both changes: 64,602 logic
cells (77%). The placer's estimates of `dp_clk` were 74.44, 68.98, 71.79
and 70.35 MHz on seeds 1 to 4, `eth_clk` 129.23 to 154.70, `mem_clk` 83.14
to 87.26 and the link clocks 131.29 to 179.89. No seed routed. Every seed
fell only to 2,844, 2,931, 3,414 and 3,612 overused wires, against 19 to 157
for `b762da0`, and climbed past 7,000 by iteration 35 to 39, where the runs
were stopped. The sequencer's copies are the larger of the two changes
(about 200 registers kept apart in synthesis, with their copy buses, in the
area where the heat map above puts the overuse), so `7ec4365` takes them
back and keeps the register file and PHY management change, on the tree
those two units were tested on.

## Full device, `7ec4365`

The sequencer of `b762da0` with the register file and PHY management change:
64,457 logic cells (77%), 54,695 flip-flops. For the first time the
placer's estimate of `dp_clk` is above its target on every seed:

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 79.04 | 81.07 | 77.73 | 82.49 |
| `eth_clk` | 125 | 138.01 | 123.18 | 134.08 | 134.08 |
| `mem_clk` | 100 | 88.91 | 83.63 | 93.02 | 93.81 |
| link clocks | 125 | 120.32 to 143.31 | 131.39 to 146.31 | 133.78 to 154.30 | 128.98 to 147.93 |
| `eth_rx_clock` | 125 | 149.19 | 157.88 | 149.50 | 155.79 |
| lowest overused wires (iteration) | | 1,202 (30) | 1,478 (27) | 1,699 (26) | 1,551 (27) |

No seed routed: each climbed again, to 4,010, 2,644, 3,229 and 2,949
overused wires by iterations 40 to 45, where the runs were stopped. The
three netlists of this record routed on one of twelve seeds in all (seed 3
of `b762da0`; its seed 1 diverged twice), against four of four for
`5e54a3a`.
The decisions now come from registers and the placer sees `dp_clk` met,
but the route no longer closes at 77% of the logic cells with the overuse
below the middle row of block RAM.

## Not done

Seeds 5 and above were not tried. The heat map was taken on seed 1 of
`b762da0` only. The netlist smoke case, the full-size cases, coverage and
the four-state run were not repeated on this RTL. The placement picture is
that of the routed seed 3 of `b762da0` (`pnr-full-2026-12-21-pipelined-placement.png`),
row 0 at the top, with its legend: the sequencer yellow between the chains
and below the middle row, the register file brown and the PHY management
unit teal at the bottom centre.
