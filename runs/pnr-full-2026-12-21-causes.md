# Full device, causes of the open timing

The netlist of `78b7273` (`make synth` settings, 36,876 LUT4, 8,125 CCU2C,
51,335 TRELLIS_FF) was placed and routed with the settings of `flow/pnr.sh`
(fixed block RAM and multiplier sites, static placer, router2, no
timing-driven rip-up) on seeds 1 and 3, with `--sdf` added. Seed 1 gave
exactly the figures of the CI run of `9465367`, whose RTL is the same. The
stopped rip-up run `pnr_v11_t3` (netlist of `79060db`) left only its
placement estimate, and `pnr-record-1` is the older netlist `ad1e214`, so
both serve as a cross-check and not as the source of the figures below.

nextpnr reports one critical path per clock. To see the next ones, the cell
and net delays of the routed design were read back from the SDF (maximum
corner), arrival times were propagated from every register output, and the
worst path into every register input of the same clock was kept. For every
clock the worst endpoint matches nextpnr's own figure to 0.01 ns (seed 1
`dp_clk` 15.83 ns, `eth_clk` 11.61 ns, link clock 2 12.80 ns). The worst 600
endpoints of each clock were then grouped by the units of their first and
last cell.

| Clock | Seed 1 Fmax (MHz) | Failing endpoints | Seed 3 Fmax (MHz) | Failing endpoints |
|---|---|---|---|---|
| `dp_clk` | 63.19 | 250 | 67.06 | 76 |
| `eth_clk` | 86.14 | 171 | 121.80 | 11 |
| link clock 0 | 90.77 | 67 | 97.65 | 63 |
| link clock 1 | 111.42 | 24 | 95.60 | 45 |
| link clock 2 | 78.12 | 60 | 92.25 | 54 |
| link clock 3 | 106.66 | 29 | 97.94 | 50 |
| `eth_rxc` | 182.22 | 0 | 166.42 | 0 |

## Where the paths run

| Clock | Source unit | Sink unit | Paths in worst 600 (seed 1, seed 3) | Worst slack (ns) | Routing share | Cells |
|---|---|---|---|---|---|---|
| `dp_clk` | receiver FIFO read side | alignment buffer | 344, 104 | -2.49 | 84% | 8 |
| `dp_clk` | receiver `link_control` | sequencer | 95, 61 | -1.26 | 86% | 7 |
| `dp_clk` | detector | sequencer | 18, 120 | -0.36 | 87% | 6 |
| `dp_clk` | bank block RAM | bank output register | 0, 5 | -1.58 | 66% | 1 |
| link clocks | lanes | framer CRC | 451 to 559 per clock | -4.80 | 80% | 3 to 9 |
| link clocks | FIFO write side | framer | 12 to 84 per clock | -2.14 | 84% | 3 |
| link clocks | `n_rb` synchronizer | lanes, FIFO | up to 18 per clock | -1.71 | 78% | 7 |
| `eth_clk` | `local_host_eth_rst` (`pucch_top`) | host port FIFOs and framer | 446, 192 | -3.61 | 89% | 0 to 3 |
| `eth_clk` | record FIFO | framer, arbiter, MAC | 35, 63 | -0.85 | 78% | 6 |

Routing takes 78 to 90% of every failing path except the block RAM one. The
logic is short (one to nine LUT levels), so the shortfall comes from wires
that cross a quarter of the device inside a path that also has several
levels of logic.

Alignment buffer. The `take` flag and the word register sit beside the FIFO
read side, because their inputs come from there. The frame decision (`cut`,
`write_enable`, `missing_push`, the choice between the two events) then runs
through eight LUTs to the enables of the 4-entry event queue, with 13.7 ns of
routing on seed 1.

```
clk-to-q  0.46  chain[1].receiver.crossing.rd_one_LUT4_C_A_LUT4_B_Z_TRELLIS_FF_DI/Q
routing   4.16  chain[1].buffer.write_enable_LUT4_Z_B_LUT4_D_B_LUT4_Z/C
routing   1.99  chain[1].buffer.missing_push_LUT4_Z/D
routing   2.39  chain[1].buffer.first_event_LUT4_C_1_Z_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_Z/D
routing   1.15  chain[1].buffer.queue[3]_TRELLIS_FF_Q_11/CE
15.83 ns, 2.12 ns logic, 13.70 ns routing
```

Sequencer inputs. `link_state` from each receiver's `link_control` and
`detect_busy` from the detector enter the sequencer's start and claim logic
without a register at the sequencer, so a 5 ns wire from a chain's quarter
(or 2.7 ns from the detector) is followed by six or seven LUTs.

```
clk-to-q  0.46  chain[3].receiver.control.link_locked_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1/Q
routing   5.39  chain[2].receiver.control.link_locked_..._LUT4_D
...
routing   1.11  sequencer.has_page_..._TRELLIS_FF_Q_1/CE
14.59 ns, 1.92 ns logic, 12.68 ns routing
```

Block RAM outputs. On seed 3 the bank's partial half leaves the DP16KD
latch (4.85 ns clock to output) and crosses 9.7 ns of routing to the half
selection in front of `partial_read_word`, which the placer put next to the
engine. The same shape exists for the accumulator words, the alignment
buffer store and the detector's outcome tables, where a fabric register
stands in for the block's own output register.

```
clk-to-q  4.85  chain[3].bank.gen_half[0].half_memory.memory.0.4/DOA16
routing   9.73  chain[3].bank.partial_read_word_TRELLIS_FF_Q_DI_LUT4_Z_167/C
14.91 ns, 5.06 ns logic, 9.85 ns routing
```

Link clocks. The lane word multiplexer (`line_word[skew]`) and the phase
strobe feed the framer's CRC step directly, and the lanes are spread around
their pins, so one route of about 5 ns from a lane to the framer is followed
by six LUT levels of the 20-bit CRC step. The FIFO's registered room flag
(`wr_room`) also reaches the framer's word enables over 3.6 and 3.0 ns
wires.

```
clk-to-q  0.46  chain[2].receiver.core.lane[3].gear.strobe_LUT4_Z_C_TRELLIS_FF_Q/Q
routing   5.10  chain[2].receiver.core.framer.chunk_term_TRELLIS_FF_Q_21_DI_LUT4_Z_1_A_LUT4_Z/B
...
routing   0.12  chain[2].receiver.core.framer.chunk_term_TRELLIS_FF_Q_6/DI
12.80 ns, 2.12 ns logic, 10.68 ns routing
```

`eth_clk`. A single register in `pucch_top`, `local_host_eth_rst`, drives
the resets of the host port's record, command, response and receive FIFOs,
its framer, arbiter and MAC, and reaches the far end over 7.85 ns of routing
before three LUTs of the FIFO's reset logic. This is outside the datapath
units.

## Congestion

The router's log shows only the count of overused wires per iteration. On
seed 1 it fell from 86,264 at iteration 1 to zero at iteration 119 (router2
607 s), with no net named. The heatmap in `build/top/pnr_heat` belongs to a
netlist before the fixed sites and was not used. The placement is not
congested in the usual sense: every failing path above is long because its
ends were placed far apart, not because the router took detours.

## Changes in the datapath units

| Cause | Change | Files |
|---|---|---|
| Block RAM latch into fabric register or logic | `ebr_registered_ram` places DP16KD cells with `REGMODE` `OUTREG` and drops the fabric register that stood in for it: buffer store, detector outcome tables | `rtl/common/ebr_registered_ram.sv`, `rtl/common/ebr_primitive.sv`, `rtl/alignment_buffer.sv`, `rtl/detector.sv` |
| Frame decision into the buffer's event queue | the two events and the counts are staged in registers before the queue | `rtl/alignment_buffer.sv` |
| `link_state` and `detect_busy` into the sequencer's logic | both registered at the sequencer's inputs, with a third skipped cycle after `detect_start` | `rtl/slot_sequencer.sv` |
| Chunk multiplexer in front of the CRC step | the chunk of the coming phase is registered a cycle ahead | `rtl/link/link_framer.sv` |
| `n_rb` synchronizer into the header check | a local copy of `n_rb` beside the framer | `rtl/link/link_framer.sv` |

The read latency at every memory port is unchanged, so no constant of
`pucch_pkg` changes. The buffer's `frame_event` comes one cycle later, and
the sequencer sees a link state change one cycle later and a detector start
two cycles later. None of these is timed against a constant.

In simulation the wrapper is a two-stage behavioural memory. Under
`SYNTHESIS` it tiles DP16KD cells as 512 x 36, 1024 x 18 or 2048 x 9,
choosing the fewest blocks, and selects the row after the output register
with the read row delayed twice. Every memory keeps its block count (12 per
buffer, 4 in the detector). `tb/unit/common/tb_ebr_registered_ram.sv`
compares the tiled form, run against the DP16KD model of `tb/top/dp16kd.sv`,
with a plain two-stage memory for four shapes, two of them the bank's
(23,988 reads). It fails with the row select taken one stage early (3,981
reads differ) and with the two halves of a 36-bit tile swapped (17,991).

A DP16KD with its output register has a clock to output of 0.84 ns instead
of 4.85 to 5.05 ns in nextpnr's timing model.

The bank was changed the same way and then restored. With its four
memories behind `ebr_registered_ram` the bank lost its 864 fabric output
flip-flops, its unit tests passed and the engine pair met 100 MHz out of
context (135.10, 118.13 and 131.37 MHz, heap placer), but the full device
no longer routed well. Without the fabric registers, the bank's half
selection and the component selection of `pucch_top` merged into one cone
per bit (1,570 LUT4 fewer in the whole device) whose inputs come from block
RAMs spread along a row, and router2's overuse stopped falling:

| Netlist | Seed | Overused wires at iteration 10, 30, 60 | Result |
|---|---|---|---|
| `78b7273` | 1 | 4,852, 174, 22 | routed at iteration 119 |
| all changes, bank with `OUTREG` | 1 | 6,734, 728, 235 | 3,619 at iteration 94, stopped |
| the same | 3 | 7,032, 925, 2,936 | 4,332 at iteration 64, stopped |
| the same with detector and `n_rb` changes | 1 | 6,554, 583, 241 | 970 at iteration 88, stopped |
| the same | 3 | 6,045, 383, 132 | routed at iteration 168, `dp_clk` 54.79 MHz |
| the same, bank selection kept apart (`keep` on its outputs) | 1 | 5,270, 367, not reached | 657 at iteration 68, stopped |
| all changes, bank as in `78b7273` | 1 | 5,276, 175, 25 | routed at iteration 153 |

Keeping the two selections apart helped only partly, so the merged cones
are not the whole cause. The one run that routed took 942 s of router2 and
reached only 54.79 MHz on `dp_clk`, against 74.64 MHz without the bank
change.

The bank therefore keeps its fabric output registers, and the 9.7 ns
route from its block RAM latch seen on seed 3 of `78b7273` stays possible.
The output register should come with the fabric register kept behind it,
which adds a cycle to the partial and accumulator reads and moves the
engine's read-modify-write windows and `PARTIAL_READ_LATENCY` by one.

## Out-of-context timing

The units were placed and routed alone as in the earlier out-of-context
records (`--out-of-context --placer static`, the same tops and targets), on
seeds 1 to 3, once from the netlist of `78b7273` and once with the changes.
The engine pair is left out because the bank is unchanged. The static
placer does not finish it (the block RAM overlap stayed at 33.3%, 8 of 24
cells, for 1,600 iterations on `78b7273` and for 7,000 with the bank
change), so the pair was placed with `--placer heap` for the bank figures
given above.

| Top | Clock | Target (MHz) | `78b7273`, seeds 1 to 3 (MHz) | With the changes (MHz) |
|---|---|---|---|---|
| `alignment_buffer` | `dp_clk` | 100 | 129.03, 130.99, 129.70 | 141.58, 146.05, 140.17 |
| `detector` | `dp_clk` | 100 | 115.78, 114.73, 113.52 | 102.28, 109.93, 122.74 |
| `slot_sequencer` | `clk` | 100 | 105.74, 105.54, 112.23 | 105.86, 108.86, 111.54 |
| `link_core` | `link_clk` | 165 | 154.06, 154.15, 157.11 | 185.19, 177.27, 178.41 |
| `link_receiver_ooc` | `link_clk` | 165 | 155.96, 155.55, 152.18 | 175.01, 178.99, 183.96 |
| `link_receiver_ooc` | `dp_clk` | 100 | 161.42, 158.68, 163.05 | 162.81, 162.50, 161.92 |

Every changed unit now meets its out-of-context target on every seed. On
`78b7273` the link core and the receiver missed 165 MHz on all three seeds,
because the CRC step started from the chunk multiplexer. The detector's
slowest seed (102.28 MHz) ends in the output FIFO's discard and pop logic,
which the change did not touch. The sequencer's figures moved within the
spread of the seeds.

```
detector, seed 1  clk-to-q  0.46  discard_pending_TRELLIS_FF_Q_1.Q
                  setup     0.00  outstanding_TRELLIS_FF_Q_4.DI  2.77 ns logic, 7.01 ns routing
```

## Full device with the changes

The netlist of `78b7273` with the changes above (the bank as in
`78b7273`) was synthesized and routed with the same settings on seed 1
(router2 707 s, 153 iterations). Synthesis gave 36,712 LUT4 and 50,979
TRELLIS_FF. Only seed 1 was routed.

| Clock | Seed 1 before (MHz) | Seed 1 after (MHz) | Failing endpoints after |
|---|---|---|---|
| `dp_clk` | 63.19 | 74.64 | 3 |
| `eth_clk` | 86.14 | 113.12 | 84 |
| link clock 0 | 90.77 | 120.54 | 3 |
| link clock 1 | 111.42 | 123.08 | 10 |
| link clock 2 | 78.12 | 122.53 | 3 |
| link clock 3 | 106.66 | 112.74 | 11 |
| `eth_rxc` | 182.22 | 195.50 | 0 |

`dp_clk` now misses by 0.06 ns. Its three failing endpoints are in the
detector (a 10-level path inside the unit) and on the bank's clear flag into
the block RAM write data (`partial_clearing` to `DIB`, -0.04 ns). The link
clocks miss by 0.1 to 0.9 ns, inside the framer (from the super-word to the
CRC check) and between the framer and the FIFO write side. `eth_clk` is
still the reset fan-out of `local_host_eth_rst`, now at -0.84 ns, outside
these units. `eth_clk` moved by 27 MHz without any change in the host port,
so part of every figure here is placement noise.

## Outside the datapath units

These causes lie in files outside the datapath units.

* `eth_clk` reset fan-out (`rtl/pucch_top.sv`, `rtl/host_port.sv`,
  `rtl/common/async_fifo.sv`). `local_host_eth_rst` drives the resets of
  every host port block, and inside the FIFOs the reset also enters LUT
  logic (`rd_flush_pending`, `wr_reset_in_rd`, `rd_busy`) before a
  synchronizer's reset pin. Each FIFO side and each host block should take
  its own registered copy, as the chains already do, and the FIFO should
  register its side reset once before any logic.
* FIFO write side into the framer (`rtl/common/async_fifo.sv`). The
  registered room flag `wr_room` still fans out over 3 to 4 ns wires into
  the framer's word enables. A room flag with two words in hand would let
  the framer register `fifo_ready` once more.
* Floorplan (`flow/floorplan.py`). A receiver's two FIFO blocks and its
  buffer's twelve store blocks sit in different rows (70 and 82, or 46 and
  46 at different ends), so the buffer's control logic settles between the
  FIFO read side and the store, with a 4 ns route inside the frame
  decision. Placing the buffer's store next to its receiver's FIFO blocks
  would keep the read side, the control and the store together.
* Router. router2 names no congested net in its log. `--router2-heatmap`
  should be added to the CI run so that a later round can see where the
  overuse sits.
* Placer. The static placer does not legalize the block RAMs of the
  engine pair out of context (33.3% overlap, on `78b7273` as well), so
  `make -C tb/unit/engine ooc` does not finish. Its `ooc.sh` should use
  `--placer heap`, or fix the 24 block RAM sites with a `--pre-place`
  script as the full device does.
* Four-state run (`tb/top/run.py`). The RTL now instantiates DP16KD under
  `SYNTHESIS`, which the Yosys front end defines, so the elaborated netlist
  of the four-state run needs `tb/top/dp16kd.sv` among the Icarus sources.

## Not checked

Only seed 1 of the final netlist was routed, and on one seed the figures
move by several MHz between netlists that differ little.

Hold was not analysed beyond nextpnr's own report, which found no violation.
Paths between clocks were left out of the endpoint analysis, because every
crossing goes through a synchronizer or a FIFO. The grouping uses the cell
names that Yosys gave after flattening, which name a flip-flop after a net
near it. A `take` register of the alignment buffer therefore appears under
`receiver.crossing`.
