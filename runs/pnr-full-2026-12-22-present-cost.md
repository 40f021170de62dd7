# Full device: router2's present-congestion growth, and the sequencer, bank and capture paths

After `runs/pnr-full-2026-12-21-depth.md` the netlist of `a28221c` routed on
two of eight seeds (2 and 6), and on both `dp_clk` missed its target. This
round looked at why the other six routes climbed again after reaching a few
hundred overused wires, and at the worst `dp_clk` paths of the seeds that
routed.

## Causes

### The climb of the diverging routes

router2 weights a wire that another net also uses by `1 + n * w`, where `w`,
the present-congestion weight, starts at 0.5 and is multiplied after every
iteration by `router2/currCongWeightMult` (2.0 unless set) until it reaches
its ceiling of 1e9. With 2.0 the ceiling is reached at iteration 32. From
then on a shared wire costs a billion times its delay, so the search can no
longer tell two paths apart by delay or by the history cost that the flow
raised to 2.0. The diverging seeds of `a28221c` had their fewest overused
wires at iterations 37 to 50 (seeds 1, 3, 4, 5), 65 (seed 7) and 104 (seed
8), and climbed after that; three of them were routed again with a heat map
(`--router2-heatmap`) and reached their lowest counts at iterations 33, 35
and 50 (327, 403 and 174 wires), close to the ceiling.

The heat maps show no single hot spot. At its lowest point seed 4 had 348
overused wire uses, a quarter of them in the 8 by 8 tiles at rows 40 to 47,
columns 64 to 71, where the sequencer, the register file and the detector
meet around the middle block RAM row; by unit the detector, the sequencer
and the register file held 86, 72 and 32 of them (table write decode,
header address, event memory pointers, register read data). Seed 1 at its
lowest had them spread over rows 16 to 71 of the left and middle columns,
mostly on engine and detector nets.

### `dp_clk` on the seeds that routed

| Seed, growth | `dp_clk` (MHz) | Worst path |
|---|---|---|
| 2, 2.0 (`runs/pnr-full-2026-12-21-depth.md`) | 73.81 | sequencer `table_request_index` over 5.77 ns, four levels of the header field decode, 3.38 ns into a shadow header enable |
| 2, 1.3 | 69.93 | the same decode, 7.00 ns and 3.13 ns of wire |
| 6, 1.3 | 67.59 | the same decode, 7.96 ns and 2.87 ns of wire |
| 1, 1.3 | 74.82 | bank `engine_half` over 12.58 ns of wire into the `partial_data` half multiplexer |
| 3, 1.15 | 66.03 | the same sequencer decode |
| 4, 1.2 | 76.70 | met |

The sequencer's table write decode was the worst path on five of the six
routes, and the sixth was the bank's half select, one flop driving the 576
output multiplexers of both partial halves along the bank's row of 24 block
RAMs.

## Fixes

| Part | Change |
|---|---|
| Flow | `router2/currCongWeightMult` set, written into the placed design with the other router2 settings and checked in the routed one |
| Sequencer | the shadow header's field enables are decoded in the check stage, a cycle before the write, and registered per field; an assertion ties them to the old decode |
| Accumulator bank | every block column (36 bits) takes its own registered copy of the half select; an assertion ties the copies to the single select they replace |

### Growth of the present-congestion weight

The placements of `a28221c` (seeds 1, 2, 3, 4 and 6 of
`runs/pnr-full-2026-12-21-depth.md`) were routed again with the growth
lowered. The placement is the same in every row of a column.

| Growth (ceiling at iteration) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 6 |
|---|---|---|---|---|---|
| 2.0 (32), the flow of `464aa3f` | 482 at 37, climbed | routed, 133 iterations | 327 at 46, climbed | 413 at 38, climbed | routed, 76 |
| 1.5 (54) | 135 at 60, climbed | not run | 151 at 63, climbed | 9 at 151, climbed | not run |
| 1.3 (83) | routed, 115 | routed, 79 | 64 at 104, climbed | 27 at 96, climbed | routed, 121 |
| 1.2 (119) | 9 at 140, climbed to 660 at 238 | routed, 93 | 28 at 96, climbed to 1,458 at 185 | routed, 77 | 179 at 64, climbed to 1,839 at 107 |
| 1.15 (155) | not run | not run | routed, 113 | 2 at 143, climbed to 115 at 292, stopped | not run |

"n at i, climbed" gives the fewest overused wires and the iteration where
they were reached. Growth of 1.3 routed three of the five placements,
where 2.0 routed two; 1.2 routed two and 1.15 one of the two it was tried
on. Every slower growth still climbed on some placements once its weight
had grown large, later than with 2.0. The flow takes 1.3.

## Full device with both changes

The sequencer and bank changes were synthesized together (39,811 LUT4, 8,754
CCU2C, 54,857 flip-flops, 471 distributed RAMs; 64,252 logic cells of 83,640
after packing) and placed and routed on seeds 1 to 8 with growth 1.3
(`make seed-1` to `make seed-8`, `TIMING=record`). Six of eight seeds
routed, against two of eight before. Seeds 5 and 6 came down to 8 and 7
overused wires (iterations 128 and 189) and were stopped at iterations 318
and 339, still at 32 and 137.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|
| `dp_clk` | 75 | 76.24 | 70.79 | 72.29 | 83.81 | 76.02 | 73.80 |
| `eth_clk` | 125 | 148.19 | 138.24 | 140.94 | 133.69 | 139.12 | 135.39 |
| `mem_clk` | 100 | 104.90 | 95.86 | 103.93 | 108.10 | 89.38 | 90.70 |
| link clock 0 | 125 | 136.54 | 132.63 | 148.46 | 148.39 | 133.56 | 139.66 |
| link clock 1 | 125 | 141.56 | 105.94 | 118.96 | 145.14 | 143.88 | 151.49 |
| link clock 2 | 125 | 151.47 | 132.68 | 139.80 | 103.86 | 138.06 | 124.39 |
| link clock 3 | 125 | 155.96 | 149.25 | 157.48 | 141.30 | 130.92 | 137.53 |
| `eth_rx_clock` | 125 | 169.18 | 153.26 | 178.89 | 170.27 | 164.45 | 180.54 |
| router2 iterations | | 107 | 84 | 105 | 71 | 77 | 134 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| crossing check (passed, failed) | | 96, 0 | 96, 0 | 96, 0 | 96, 0 | 96, 0 | 96, 0 |

Seed 1 meets every clock, the first seed of the design with every unit to
do so, and its bitstream was packed. The other five each miss one to three
clocks, on paths that no longer include the sequencer's table decode or the
bank's half select:

```
dp_clk   seeds 2, 3: bank half_memory DOB15 / DOA7 (5.05 / 4.85 ns clock to
                     output) -> 8.75 / 8.65 ns wire -> partial_data
         seed 8:     register_file.block -> three levels through the PHY
                     management unit's ready and response -> rdata (13.55 ns)
mem_clk  seeds 7, 8: capture stream state -> live decode -> abort -> beat
                     planned -> word tag -> counter enable, five levels (11.2 ns)
         seed 2:     mem_clk domain reset -> 5.26 ns -> one LUT -> 4.51 ns ->
                     DQ output enables in the pins' I/O logic
link     seeds 2, 3: training decode (centre, load) -> lane expected-word
                     set, three levels with 4.4 ns of wire
         seeds 4, 8: framer decode over a 6.74 ns wire; deskew word start
                     across three lanes, five levels
```

Seeds 9 to 14 were then run on the same netlist and flow (`make seed-9` to
`make seed-14`). All six routed, in 68 to 94 iterations, with no hold
violation and the crossing check passed (96, 0) on each.

| Clock (MHz) | Target | Seed 9 | Seed 10 | Seed 11 | Seed 12 | Seed 13 | Seed 14 |
|---|---|---|---|---|---|---|---|
| `dp_clk` | 75 | 76.45 | 72.52 | 74.40 | 68.74 | 76.27 | 76.42 |
| `eth_clk` | 125 | 141.82 | 143.66 | 142.11 | 142.86 | 145.56 | 142.63 |
| `mem_clk` | 100 | 89.94 | 101.34 | 103.01 | 99.13 | 108.27 | 103.87 |
| link clock 0 | 125 | 140.45 | 98.41 | 154.58 | 124.35 | 155.26 | 151.15 |
| link clock 1 | 125 | 142.21 | 139.33 | 132.19 | 138.10 | 145.90 | 148.92 |
| link clock 2 | 125 | 129.72 | 133.83 | 136.39 | 130.77 | 117.38 | 146.18 |
| link clock 3 | 125 | 146.86 | 154.99 | 124.01 | 141.92 | 154.97 | 133.78 |
| `eth_rx_clock` | 125 | 181.42 | 186.95 | 172.71 | 160.44 | 184.84 | 142.47 |

Seed 14 meets every clock as well. Of the fourteen seeds of this netlist,
twelve routed and two (1 and 14) meet every clock. `mem_clk` failed on
seeds 9 and 12 on the same capture stream path as on seeds 7 and 8, and
the `dp_clk` misses of seeds 9 to 12 are single long wires in the engines
and banks (6.3 to 9.9 ns between two LUTs).

## Floorplan boxes for the banks and receivers, tried and dropped

Boxes were added for the logic of each bank (six rows either side of its
block RAM row) and each link receiver (between its pins and its FIFO), to
keep the block RAM output registers and the training and deskew logic
compact. The static placer did not finish on any of seeds 1 to 8: each
reached strict legalisation after 11 minutes and was still in it 38 minutes
later, when it was stopped, while the whole placement with the committed
boxes had taken about 27 minutes under a similar load. The boxes were not
kept, and which of them the legaliser could not fill was not found.

## Capture stream and SDRAM pin reset

The `mem_clk` misses of seeds 2, 7, 8, 9 and 12 were all in the capture
controller, so it was changed before the next round. The stream's live flag
is a flop of its own, set and cleared with the state, and the tag status of
the head word is decoded as the word is loaded, which takes the counter
enables from six levels to three out of context. A planned write beat is
always a valid one, so the stream uses the planned flag alone. The SDRAM
command, mask and data-enable pins take their reset from a copy beside
them (`local_sdram_rst`), so they see a reset one `mem_clk` cycle later;
the command and beat already in the second stage still go out, which the
SDRAM rules allow because every reset holds the bus idle far longer than a
burst needs to finish. Each new flop has an assertion, seen to fire on a
wrong copy. The capture bench kept its 280 checks; out of context
`mem_clk` went from 133.48 to 157.60 MHz (`make -C tb/unit/capture ooc`,
133 MHz needed), its worst path now one LUT behind a block RAM output.

This netlist (39,822 LUT4, 8,754 CCU2C, 54,861 flip-flops; 64,263 logic
cells after packing) was placed and routed on seeds 1 to 12 with the flow
above. Nine seeds routed, in 61 to 145 iterations; seeds 5, 7 and 9 came
down to 39, 120 and 29 overused wires and climbed again (2,341, 3,000 and
1,779 when they were stopped).

| Clock (MHz) | Target | 1 | 2 | 3 | 4 | 6 | 8 | 10 | 11 | 12 |
|---|---|---|---|---|---|---|---|---|---|---|
| `dp_clk` | 75 | 82.14 | 71.83 | 66.80 | 77.78 | 68.85 | 70.06 | 73.44 | 74.87 | 62.66 |
| `eth_clk` | 125 | 128.60 | 138.68 | 134.44 | 151.01 | 138.70 | 153.02 | 143.18 | 146.89 | 150.24 |
| `mem_clk` | 100 | 121.36 | 97.90 | 108.11 | 110.12 | 102.19 | 97.48 | 102.93 | 105.98 | 109.18 |
| link clock 0 | 125 | 134.32 | 163.56 | 147.19 | 148.46 | 139.37 | 131.20 | 151.29 | 145.62 | 127.84 |
| link clock 1 | 125 | 125.22 | 134.59 | 142.94 | 152.37 | 141.54 | 123.33 | 143.55 | 109.24 | 141.24 |
| link clock 2 | 125 | 129.20 | 141.74 | 124.94 | 135.80 | 135.35 | 142.11 | 125.22 | 145.75 | 135.67 |
| link clock 3 | 125 | 148.26 | 147.12 | 149.70 | 147.84 | 139.90 | 136.09 | 152.14 | 148.28 | 127.47 |
| `eth_rx_clock` | 125 | 192.38 | 174.52 | 187.37 | 151.06 | 176.65 | 179.73 | 150.20 | 182.98 | 177.68 |
| router2 iterations | | 61 | 102 | 88 | 84 | 64 | 118 | 140 | 120 | 145 |

Every routed seed had no hold violation and passed the crossing check (96,
0), and its bitstream was packed. Seeds 1 and 4 meet every clock, so with
seed 1 committed, one of the three other seeds that `make seeds` runs (2, 3
and 4) meets every clock too. `mem_clk` now misses only on seeds 2 and 8, by
0.21 and 0.26 ns, on the capture registers' status decode behind the
memory-ready flag and on the `mem_clk` reset and arm clearing the stream's
post-trigger count. The `dp_clk` misses moved into the sequencer, each on one long wire
of 5.5 to 9.8 ns (event push data, `target_slot` and `period_zero` into the
slot compare, the commit sorter's bin table, the detector reset copy into
the detect start, the rejoin search into the slot end request), and the
engine of chain 3 on seed 10 (9.6 ns).

| | `a28221c`, flow of `464aa3f` | `5875112` | with the capture change |
|---|---|---|---|
| seeds routed | 2 of 8 | 12 of 14 | 9 of 12 |
| seeds meeting every clock | 0 | 2 (1, 14) | 2 (1, 4) |
| best `dp_clk` of a routed seed (MHz) | 73.81 | 83.81 | 82.14 |
| seeds meeting `mem_clk` | 2 of 2 | 7 of 12 | 7 of 9 |

## Not done

The out-of-context runs of the sequencer were not repeated after its
change, nor were those of the capture controller on more than its default
seed, and the engine and bank pair still does not finish out of context
with the static placer, so the bank change was timed on the full device
only. The four-state, netlist, coverage and full-size runs were not
repeated on this RTL. The bitstreams were packed and not loaded into a
device. The picture is the placement of seed 1 with the capture change
(`pnr-full-2026-12-22-present-cost-placement.png`, row 0 at the top).
