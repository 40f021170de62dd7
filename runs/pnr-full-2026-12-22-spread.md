# Full device: paths of ten more seeds, and the fixes that followed

Seeds 25 to 34 of the RTL of `f722ce6` (the netlist of `d6e2f0b`) were run
as release runs, `make pnr-netlist SEED=n` with `TIMING=enforce`, ten side
by side. Five routed and missed `dp_clk`, four of them one or two link
clocks too, and one `mem_clk`; none had a hold violation (`flow/report.py`
run on each routed design afterwards). The other five climbed to 4,458 to
6,046 overused wires by iterations 107 to 149 (seed 33 still had 770 at
iteration 341) and were stopped.

| Clock (MHz) | Target | 27 | 28 | 29 | 31 | 32 |
|---|---|---|---|---|---|---|
| `dp_clk` | 75 | **70.71** | **71.49** | **71.58** | **70.15** | **70.94** |
| `eth_clk` | 125 | 134.84 | 141.64 | 148.48 | 143.35 | 135.30 |
| `mem_clk` | 100 | 103.55 | 107.30 | 115.26 | **90.46** | 102.56 |
| link clock 0 | 125 | 138.64 | 144.47 | 145.29 | 128.11 | 145.29 |
| link clock 1 | 125 | **123.38** | 127.18 | 125.87 | **108.57** | 135.17 |
| link clock 2 | 125 | 129.63 | **113.40** | 129.43 | 137.27 | **121.43** |
| link clock 3 | 125 | 159.46 | **122.43** | 149.57 | 128.21 | 156.89 |
| `eth_rx_clock` | 125 | 191.75 | 183.52 | 173.64 | 188.54 | 157.28 |
| router2 iterations | | 145 | 136 | 160 | 147 | 141 |

With the nine routed seeds of the earlier rounds, fourteen of thirty-four
seeds route and none meets every clock.

## Where the time goes

`flow/paths.py` on the five routed designs, and a listing of every failing
endpoint from the same SDF, give few failing endpoints (9 to 51 of 93,095
on `dp_clk`) on many different paths. Each has one to seven logic levels
and 10 to 13.5 ns of routing out of 13.33 ns:

```
 -0.810 r12.23 L7 sequencer.wait_limit_zero -> sequencer.period_zero      (27)
 -0.637 r11.99 L3 chain[1].engine.u4 -> chain[1].engine.fold_h_i[1]        (28)
 -0.637 r12.89 L3 register_file.address -> register_file.control_rdata     (29)
 -0.923 r 9.87 L3 detector.sr_table...block -> detector.compare_sr_larger  (31)
 -0.791 r13.46 L1 local_detector_rst -> detector.out_word                  (31)
 -0.726 r10.10 L1 chain[1].engine.y_i -> chain[1].engine.product_ii        (32)
 -0.403 r12.24 L5 register_file.status -> chain[0].receiver.control...     (32)
```

| Launch and capture unit | Seeds failing | Worst slack (ns) |
|---|---|---|
| chain 1 engine (`u4` into the fold words, `u1` into the operands, `y_i` into a multiplier) | 27, 28, 31, 32 | -0.73 |
| detector (block RAM `sr_table` into `compare_sr_larger`, its reset into `out_word`) | 29, 31, 32 | -0.92 |
| register file (`address` into `control_rdata`, `status` into the link and flash resets) | 29, 31, 32 | -0.64 |
| engine selects into the `noise_sum` load | 29, 31, 32 | -0.46 |
| sequencer (`wait_limit_zero`, `frame_event`, `table_busy`, `target_slot`) | 27, 28, 31 | -0.81 |

The link clocks miss inside one receiver on the same pattern, 7 to 8 ns
of routing on two to six levels (`framer.crc` into itself, -1.21 ns,
`core.loadn` into itself, -0.82 ns, the gear word into `loadn` and the
framer), and `mem_clk` of seed 31 on the capture registers' `post_count`
into the stream state (-1.06 ns, six levels, 9.35 ns of routing).

The placement picture of seed 28 shows the cause of the spread: the device
is full, and the sequencer, whose box spans rows 38 to 78, sits in the
middle of the lower left chain, so that chain's engine logic is spread on
both sides of it. Every failing path is therefore a flop whose loads or
sources lie far apart, and the one that fails moves from seed to seed.

## A smaller sequencer box, tried and not kept

To give the lower left chain its area back, the sequencer's box was cut
from columns 18 to 80, rows 38 to 78, to columns 24 to 86, rows 38 to 66,
and seeds 1 to 5 of the same netlist placed and routed with it. The placer's
estimate of `dp_clk` was 75.90 to 82.69 MHz (78.60 to 83.24 with the
committed box, which does not predict the route either), but router2
diverged on all five: the lowest counts were 155, 842, 560, 521 and 591
overused wires, and they had climbed to 6,631 to 10,483 by iterations 71
to 113 when the runs were stopped. The sequencer's logic packed denser
congests the middle of the device more than the spread costs the chain, so
the box stays as it is.

## Fixes across the units, tried and not kept

Each failing family above was given a fix inside its unit, each unit's
ports kept bit- and cycle-exact and every new register tied to the one it
stands for by a simulation-only assertion:

| Unit | Change | Paths addressed |
|---|---|---|
| engine | per-antenna copies of `u4`'s select, first flag and fold capture, split for I and Q; each tap buffer reads at its own copy of the read address; every multiplier of the sequence multiply takes its operands from registers of its own; the end of the noise drain decided a cycle ahead, with per-antenna load and parity copies | `u4` into the fold words and accumulate adders, `u1` into the operands, `y_i` into `product_ii`, the selects into the `noise_sum` load |
| register file | a copy of the request address and write flag for the control decode; the domain reset requests loaded from flops set for the one answering cycle | `address` into `control_rdata` and `write_select`, `status` into the link and flash resets |
| block ports | a register stage (`block_port_slice`) on the flash and PHY management ports only, two cycles more per access; the capture port stays direct, because the capture readout case of the top-level cases committed its page too late with the stage on all three | the management acceptance into the read data, `table_space` into the management request |
| sequencer | link candidates from two registers per link, the first-seen flag cleared by the hold count alone, the next and following target slot registered, the shadow header loads gated by one flop, a copy of the field index | `wait_limit_zero` (the `first_slot` flop), `table_busy`, `target_slot` |

The engine testbench (162,724 checks), the sequencer testbench (459), the
PHY management (2,108) and flash (30,745) benches and the top-level CI
cases on the combined RTL (303 passed, 0 failed) passed, and lockstep runs
of the old and new engine, register file and sequencer RTL on random input
(one to two million cycles each) showed no difference at the ports.

The netlist grew by 125 LUT4 and 661 flip-flops (39,947 LUT4, 8,761
CCU2C, 55,522 flip-flops). Placed and routed as release runs on seeds 1 to
8, every one diverged: the overused wires fell to 926 to 2,016 at
iterations 28 to 36 and then climbed (1,967 to 4,658 by iterations 43 to
54), where the routed seeds of the earlier netlist were at 290 to 435 by
iteration 30. The runs were stopped. The fixes shorten the failing paths,
but the copies add loads and wires in areas that were already the most
congested, and router2 no longer converges, so they were not kept.

To find which of the changes keeps router2 from converging, the engine's
alone (40,232 LUT4, 9,298 CCU2C, 55,293 flip-flops) and the register
file's and sequencer's together (39,852, 8,750 and 55,090) were
synthesized and started on seeds 1 to 4 each. They were stopped in their
first iterations to give the machine to the detector runs below, so they
decide nothing.

## The detector's table reads and reset

The detector's worst paths were not a missing block output register: its
outcome tables already use it, and about 7 ns of wire ran from the block
into the hop-count select and the 46-bit compare. The fix, in
`rtl/detector.sv` only:

- The table words pass a fabric register (`ack_hold`, `sr_hold`) before
  the compare. To keep every cycle, the report reads the user after the one
  it decides (`report_read`), and while it waits for credit a two-cycle
  flag keeps the held words, so each still holds its own user's word at the
  compare (a simulation-only assertion checks the user of the held word).
- The slot settings, the pass counters, `out_word`, `out_slot` and
  `discard_slot` no longer sit in the reset branch, because each is loaded
  before any phase or output reads it; the reset now reaches 186 flip-flop
  pins of the detector instead of 392.
- The excess D = λ − L·2^X of both outcomes is computed in the compare
  stage, and the choice stage only selects one.

The detector testbench (1,839 checks, Verilator and Icarus), its ten-seed
regression, its 25 planted faults and its model check (9,404) passed, and
the detector alone reached 115.8 MHz out of context (`make -C tb/unit/detector
ooc`, 100 needed); the
recorded outputs, cycle numbers included, are the same as those of the
RTL before on seeds 1 to 10. The top-level CI cases and the four-state run
passed on the new RTL (see the README for the figures). The netlist has
39,967 LUT4, 8,785 CCU2C and 54,979 flip-flops (118 more flip-flops than
before).

With this netlist alone, router2 converged on every seed started, the
release runs of seeds 3, 4, 27 and 32 reaching no overused wire by
iteration 75 to 92. Seed 27 met every clock, with no hold violation and
96 crossings checked, 0 failed:

| Clock (MHz) | Target | 27 | 1 | 2 | 3 | 4 | 32 |
|---|---|---|---|---|---|---|---|
| `dp_clk` | 75 | 75.53 | 75.88 | 76.60 | 76.76 | **69.13** | 79.09 |
| `eth_clk` | 125 | 148.13 | 136.20 | 135.19 | 134.52 | 127.62 | 139.18 |
| `mem_clk` | 100 | 101.28 | **91.08** | 103.49 | 110.78 | 112.28 | **91.42** |
| link clock 0 | 125 | 147.97 | 137.12 | 127.32 | 132.63 | 156.03 | 138.01 |
| link clock 1 | 125 | 131.67 | 127.93 | 138.01 | 139.49 | 132.54 | 127.58 |
| link clock 2 | 125 | 145.14 | 146.67 | **123.27** | **119.30** | 137.95 | 140.10 |
| link clock 3 | 125 | 143.12 | 159.80 | 138.93 | 145.16 | 132.70 | 127.58 |
| `eth_rx_clock` | 125 | 169.26 | 178.28 | 126.37 | 178.16 | 167.48 | 171.06 |
| router2 iterations | | 92 | 88 | 106 | 74 | 88 | 75 |

No seed had a hold violation (`flow/report.py` on each routed design).
Seed 27 is the first seed of any netlist to meet every clock in the
release flow of `604d86b`, and `dp_clk` held on five of six seeds. The misses are again
single paths, now mostly outside the detector:

```
 -0.979 r 9.89 L3 capture.u_sdram.init_state -> capture.u_registers.response_word   (1, mem_clk)
 -0.382 r 7.09 L4 chain[2]...lane[4].gear.start_word -> lane[3].gear.line_start       (3, link clock 2)
 -1.132 r11.84 L4 sequencer.target_slot -> sequencer.period_zero                     (4, dp_clk)
```

Seed 27 became the committed seed. The capture and link receiver changes
that address the first two (a registered post-trigger test, a one-hot
read select of the capture registers and a copy of the SDRAM reset; a
CRC kept in a basis where each step is one LUT, registered framer and
training decisions, which took the receiver alone from 179 to 187 MHz and
more) passed their unit benches and the top-level cases they touch, but
were not placed and routed in this round and are not in this commit.

Seeds 5 to 12 of the same netlist were then run as release runs too. All
eight routed (67 to 131 iterations) with no hold violation, and seed 9 met
every clock (crossing check 96, 0):

| Clock (MHz) | Target | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 |
|---|---|---|---|---|---|---|---|---|---|
| `dp_clk` | 75 | 77.30 | 75.33 | 79.56 | 76.97 | 78.14 | **74.22** | 79.92 | **67.83** |
| `eth_clk` | 125 | **113.44** | 128.95 | 135.39 | **104.46** | 128.16 | 131.13 | 137.42 | 126.01 |
| `mem_clk` | 100 | 108.90 | 112.23 | **96.09** | 100.34 | 110.93 | 105.93 | 113.44 | **93.54** |
| link clock 0 | 125 | 145.52 | 137.87 | **124.92** | **122.32** | 135.06 | 147.32 | **116.31** | 130.19 |
| link clock 1 | 125 | **121.23** | 127.45 | 148.85 | 152.46 | 132.77 | 136.48 | 140.15 | 126.79 |
| link clock 2 | 125 | 138.79 | **124.27** | 132.33 | 145.45 | 125.08 | 135.67 | 125.77 | 140.21 |
| link clock 3 | 125 | 153.47 | 134.50 | 144.82 | 146.95 | 146.50 | 145.90 | 132.05 | 138.68 |
| `eth_rx_clock` | 125 | 170.68 | 160.08 | 171.12 | 160.98 | 179.53 | 165.95 | 147.78 | 179.18 |

So fourteen of fourteen seeds route and two meet every clock. `SEEDS` is
now 27, 9, 1 and 2: the committed seed and three others, of which seed 9
meets every clock and seeds 1 and 2 do not. The crossing check, run by
hand on the routed netlists of seeds 1 and 2 (their release runs stop at
nextpnr's error before it), passed with 96 crossings and 0 failed. The
upgrade image of the flash file (`IMAGE_ROLE` 1, seed 4) of this RTL had
not finished when this was written.
