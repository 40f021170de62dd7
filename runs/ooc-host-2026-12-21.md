# Host port out of context, 2026-12-21

`host_port` must close `eth_clk` at 165 MHz out of context, a third above
its 125 MHz, with `eth_rxc` at 165 MHz and `dp_clk` at 100 MHz. Before this
change it missed `eth_clk` on every seed, on the read of a block RAM. It now
meets every clock on seeds 1 to 3.

## Commands

The flow of `make -C tb/unit/host ooc` was run with `OUT` in a build folder
of its own, which synthesizes `host_port` with `ooc_ddr.sv` in place of the
DDR cells and the receive DELAYF, and places and routes with

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --freq 165 --pre-pack tb/unit/host/ooc_clocks.py --json host_port.json \
  --report report.json --seed N
```

for seeds 1, 2 and 3. The before column is the same flow on the sources as
they were before this change. `make -C tb/unit/host ooc` itself passes no
seed, which is not the same as seed 1, and gave 166.33 MHz on `eth_clk`
after the change.

## Result

| Seed | `eth_clk` before (MHz) | `eth_clk` after (MHz) | `eth_rxc` before / after (MHz) | `dp_clk` before / after (MHz) |
|---|---|---|---|---|
| 1 | 160.08 | 167.64 | 196.23 / 206.87 | 192.53 / 186.88 |
| 2 | 161.60 | 172.89 | 194.06 / 208.81 | 187.23 / 192.09 |
| 3 | 161.60 | 176.68 | 177.87 / 206.78 | 191.86 / 199.20 |

| Item | Before | After |
|---|---|---|
| TRELLIS_COMB | 2,695 | 2,681 |
| TRELLIS_FF | 2,445 | 2,317 |
| DP16KD | 4 | 4 |
| TRELLIS_RAMW | 33 | 33 |

```
Info: Max frequency for clock 'eth_rxc': 206.87 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock  'dp_clk': 186.88 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'eth_clk': 167.64 MHz (PASS at 165.02 MHz)
```

## Cause and fix

Every failing path started at a DP16KD without its output register. The
block's latch has 5.05 ns from clock to output in the speed 7 model, and the
route to the fabric register behind it took 1.1 to 1.2 ns, which left no
room at 6.06 ns. The record FIFO limited seeds 1 and 2 and the parser's
request buffer seed 3.

```
clk-to-q  5.05  5.05 Source record_fifo.memory.0.0.DOB7
routing   1.20  6.25 Net record_fifo.stage_data[25] (55,46) -> (59,43)
```

All four blocks now use the DP16KD output register (0.84 ns from clock to
output) in place of the fabric register that followed the latch, so no read
latency changed.

| Memory | Size | Change |
|---|---|---|
| request buffer (`host_parser`) | 512 × 32 | `ebr_registered_ram`, whose output register is `buffer_data` |
| stored read values (`host_reply_source`) | 256 × 32 | `ebr_registered_ram` in place of the latch and `read_near`, with `read_word` kept behind it |
| record FIFO (`host_port`) | 512 × 66, two blocks | `async_fifo` with `BLOCK_OUTPUT_REGISTER`, whose block output register is `rd_data` |

For the record FIFO, `ebr_registered_ram` gained a read clock of its own
(`OWN_READ_CLOCK`) and enables for its two read stages. The FIFO drives the
address stage from `fetch` and the output register from `advance`. The block
loads its output register only while the port is enabled, so the port enable
is the OR of the two.

With the block RAM reads gone, seed 3 failed at 159.16 MHz in the request
engine. The burst write check (`request_length >= 12 + 4 × request_count`)
ran through two carry chains and the case over the request type into
`well_formed`, 6.28 ns through 13 cells. The request fields hold from the
cycle `request_valid` rises, so the two burst checks are now registered on
their own in IDLE and the case over the type follows in CHECK. `well_formed`
is ready in DECODE as before.

| Sources | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|
| before | 160.08 | 161.60 | 161.60 |
| block RAM output registers | 166.03 | 175.96 | 159.16 |
| burst checks staged | 167.64 | 172.89 | 176.68 |

The slowest path is now the record FIFO's read count on seed 1 (from the
synchronized write pointer through the count into `rd_one`, 5.96 ns, 3.90 ns
of it routing), and the parser's byte classification on seed 3 (5.66 ns).

## Verification

`make -C tb/unit/host` passes 307 checks, as before. Its simulation uses the
behavioural two-stage branch of `ebr_registered_ram`. The DP16KD tiling with
the separate read clock and random read enables is compared with a plain
two-stage memory in `tb/unit/common/tb_ebr_registered_ram.sv` (66 × 512, the
record FIFO's shape), run against the DP16KD model of `tb/top/dp16kd.sv`. The
block output path of the FIFO is run in `tb/unit/common/tb_async_fifo.sv`
with the same flushes and stalls as the fabric one.

## Not checked

Seed 1 meets 165 MHz by 0.09 ns only. The full device was not placed and
routed with this change. The DP16KD model's rule that the output register
loads only with CE comes from the model, and the FIFO is written so that
either reading of the primitive gives the same result. The RGMII pins and
the crossing bounds are not timed out of context, as before.
