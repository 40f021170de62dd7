# Full device, timing rounds

Each round below took the worst path of every clock from the routed runs of
the previous netlist, fixed its cause in the RTL or the flow, and placed and
routed the new netlist on seeds 1 and 3 side by side (`flow/pnr.sh` with the
fixed block RAM and multiplier sites of `flow/floorplan.py`, `--placer
static`, `--router router2`, `--allow-timing-fail`). The figures are the
routed Fmax in MHz from `flow/report.py`; no run reported a hold violation.
Targets: `dp_clk` 75, `eth_clk` 125, link clocks 125, `eth_rxc` 125.

| Netlist | Change | Seed | `dp_clk` | `eth_clk` | link clocks 0 to 3 | `eth_rxc` |
|---|---|---|---|---|---|---|
| `ad1e214` | narrowed buses, fixed sites (first routed netlist) | 3 | 55.22 | 93.58 | 96.57, 99.88, 85.14, 93.61 | 143.29 |
| `ad1e214` | the same, through `make pack TIMING=record` | 1 | 50.26 | 108.27 | 87.92, 95.63, 108.84, 90.50 | 112.40 |
| `b44f672` | FIFO write room and read output registered, host reset copies | 1 | 52.44 | 119.75 | 87.67, 118.34, 106.16, 103.39 | 167.42 |
| | | 3 | 54.73 | 105.93 | 114.26, 102.41, 108.32, 107.31 | 153.54 |
| `4662d37` | a reset copy beside every unit | 1 | 65.35 | 80.96 | 102.28, 124.89, 80.19, 123.61 | 159.57 |
| | | 3 | 60.70 | 102.07 | 105.19, 119.08, 106.79, 126.15 | 136.87 |
| `392bfaf` | alignment buffer input and FIFO read count registered | 1 | 64.52 | 100.14 | 86.21, 122.76, 105.39, 106.58 | 142.59 |
| | | 3 | 63.55 | 89.93 | 98.43, 103.66, 110.60, 120.50 | 129.18 |
| `7871621` | FIFO sides opened by a flag that the unit reset clears asynchronously | 1 | 66.96 | 107.96 | 96.94, 117.03, 113.28, 113.69 | 174.43 |
| | | 3 | 62.46 | 115.01 | 121.86, 109.97, 97.19, 101.86 | 165.37 |
| | the same placement, router2 with `--tmg-ripup` | 3 | 73.79 | 131.13 | 125.83, 126.65, 126.63, 124.01 | 174.25 |
| `08ccd3c` | IDFT base picked a cycle ahead, watchdog limits and header length registered | 1 | 62.90 | 97.61 | 119.52, 134.05, 116.21, 113.65 | 151.63 |
| | | 3 | 68.73 | 116.70 | 110.80, 107.47, 132.28, 124.56 | 185.12 |
| | the same placement, router2 with `--tmg-ripup` | 3 | 74.01 | 125.30 | 126.49, 122.73, 122.68, 127.42 | 177.30 |
| `dec8fad` | header write strobe registered, Gray conversion as a tree (the CI run of this commit gave the same figures) | 1 | 68.30 | 116.44 | 117.12, 106.47, 124.10, 136.91 | 180.67 |
| `79060db` | data share of the CRC step registered with the chunk (CI run) | 1 | 67.24 | 74.13 | 106.69, 84.30, 92.05, 93.71 | 180.57 |
| `9465367` | a flop of its own for each reset leaving the host port (CI run) | 1 | 63.19 | 86.14 | 90.77, 111.42, 78.12, 106.66 | 182.22 |

## Causes and fixes

The first routed netlist lost most of each period in routing: 8 to 18 ns of
paths of 10 to 20 ns. Three kinds of path came up in turn.

Crossing FIFOs. The write side subtracted the synchronized read pointer and
compared the level in the writer's enable path, the read side fed the
DP16KD output latch (5.05 ns clock to output) straight into the consumer's
logic, and later both sides' busy terms carried the unit's reset net into
the enables. The FIFO now keeps a registered room flag with one word in
hand, a second output register, a registered word count, and an open flag
per side that the side's reset clears asynchronously.

Resets. A chain's single reset copy drove all four of its units and was
placed 40 rows from some of them, so the worst `dp_clk` path of seed 1
started with 7.95 ns of reset routing. Every unit now has a copy of its own,
two register stages from `dp_rst`.

Logic between units and settings. The alignment buffer's frame logic took
the FIFO output directly and its watchdog computed its limits from the
settings in the path; the engine's IDFT chose the group's base with a
decoded 4-to-1 multiplexer in front of the B1 and B2 adders; the framer
computed the header length from N_RB in the path. Each is now registered a
cycle ahead.

The router made the largest single difference. On the same placement,
router2's timing-driven rip-up (`--tmg-ripup`, marked experimental in
nextpnr 0.11.1) raised every clock, by 11 MHz on `dp_clk`, 16 on `eth_clk`
and up to 30 on the link clocks, for 465 s of routing instead of 403 s.

The rip-up does not always end, though. With it, router2 routes again every
arc that fails slack and stops only when none is left, and it gives up with
an error at its 1,000th iteration. On netlist `19944ce` (the IDFT base
picked a cycle ahead) all three seeds reached zero overused wires by
iteration 111 to 180 and then held 16 to 39 failing arcs for another 150 to
250 iterations; they were stopped at iterations 236 to 359, before they
could give up. Their post-placement estimates were `dp_clk` 60.7 to 64.9
MHz. `flow/pnr.sh` therefore takes the rip-up as an option: the release
setting (`TIMING=enforce`, which must meet timing anyway) uses it, and CI,
which records the shortfall, routes without it.

```
Info:   clk-to-q  0.46  0.46 Source chain[0].local_symbol_period_TRELLIS_FF_Q_12.Q
...
Info:    routing  2.06 10.94 Net chain[0].buffer.missing_push (61,79) -> (40,89)
...
Info:      setup  0.00 13.55 Source chain[0].buffer.queue[1]_TRELLIS_FF_Q_6.CE
Info: 3.10 ns logic, 10.45 ns routing
```

That path (the watchdog limits, seed 3 with `--tmg-ripup`) and the link
clock 3 path (the header length from N_RB, 8.06 ns) were the worst left,
and both are registered in `08ccd3c`.

On `08ccd3c` the rip-up run ended after 130 iterations (524 s) with
`eth_clk` met and `dp_clk` 1 MHz short. Its worst paths were the
sequencer's header write, where the refusal, the access step and the field
decode drove the enables of the 449-bit shadow header across 11.8 ns of
routing, the Gray-to-binary conversion of a FIFO's synchronized pointer,
written as a chain of ten XORs (8.15 ns on link clock 2), and the framer's
CRC, 20 bits a cycle (8.15 ns on link clock 1). The first two are fixed in
the next commit: the write strobe is registered in the step before, and
each binary bit is its own XOR reduction. The CRC is left as it is.

On `dec8fad` the run without rip-up (seed 1, the same as the CI run of
that commit) improved `dp_clk` by 5.4 MHz over seed 1 of `08ccd3c`. Two
runs with the rip-up (seeds 1 and 3) were still alternating between 2 and 6
overused wires with 63 to 128 arcs failing slack at iteration 245 and were
stopped, and two more (seeds 2 and 4) were stopped at iterations 404 and
451 in the same state, so this netlist has no rip-up figure. A rip-up run
of `79060db` (seed 3) was stopped during routing when that netlist failed
its crossing check.

## Other runs

The heap placer with the same fixed sites (seed 1, netlist `392bfaf`)
placed at a wirelength of 551k, but router2 first fell to 975 overused
wires at iteration 31 and then climbed again to 17,526 at iteration 64, so
it was stopped. The static placer routed in 87 to 105 iterations on every
netlist above.

On `79060db` the CI run failed its crossing check: the `dp_clk`
synchronizer of the `eth_clk` reset took its input from the host port's
reset copy, which the placer had put between the host port and the
detector, 10.88 ns from the synchronizer against the 8 ns bound of the
specification's table. The same copy also drove the host port's logic, so
its place was a compromise. In `9465367` each reset that leaves the host
port does so through a flop that feeds only the other domain's
synchronizer.

The figures of one seed move a lot between netlists that differ in a few
hundred LUTs: seed 1 gave `eth_clk` 116.44 MHz on `dec8fad` and 74.13 MHz
on `79060db`. A single seed per round shows where the worst path is, not
whether a round gained or lost in general. The CI run of `9465367` passed
its crossing check (67 passed, 0 failed) and routed in 119 iterations
(563 s), after 478 s of placement refinement.

