# Full device: route congestion after the clocks reached the globals

With the flash port on `dp_clk`, every clock is on a global network
(`pnr-full-2026-12-21-globals.md`, attempt 4), and the route of the design
with every unit still diverged. These runs look for the cause. All use the
settings of `flow/pnr.sh` with `--timing-allow-fail` (static placer, router2)
unless the table says otherwise, on the netlist of `be1fb57` or of the tree
just before it, which differs only in the flash deselect counter.

## Where the overuse is

router2 falls to a minimum of overused wires and then climbs without end.
The heat maps of `--router2-heatmap` at the minimum put the remaining
overuse in one place: the inner part of the lower left quarter, columns 20
to 50 and rows 53 to 80, between the lower left chain's multipliers (row 58),
banks (row 70) and alignment buffer (row 82). The overused nets belong to
that chain's engine products and fold stages, its bank's write data and
output word, and its bank reset copy:

```
chain[1].engine.product[1]_TRELLIS_FF_Q_216_DI[24],5
chain[1].engine.fold_second_LUT4_D_Z[1],4
chain[1].bank.gen_half[0].half_memory.write_data[112],4
chain[1].bank.half_q[555],2
chain[1].local_bank_rst_TRELLIS_FF_LSR_Q[0],3
```

The same area was the worst with chain 0 in that position (the earlier heat
map of `pnr-full-2026-12-21-globals.md`), and the lower right chain, its
mirror, is clean in both. So the cause is the position, not the chain.

## Causes found and fixes

1. Each link's pins lay in the other chain's area. Links 0 and 2 enter in
   rows 47 to 56 and links 1 and 3 mostly in rows 71 to 74, but chains 0 and
   2 had their receivers in row 82 and chains 1 and 3 in row 46. Swapping
   the two chains of each side (chains 0 and 2 upper, 1 and 3 lower) lowered
   the minimum from about 1,200 to 44 to 226 overused wires.
2. The left half held about 3,000 logic cells more than the right: the
   sequencer (about 5,000 logic cells and 3,900 flip-flops) had 10 of its 13
   memories left of the centre, the capture controller (2,700 and 2,100) was
   on the right, and the flash port sits at the lower left next to its pins.
   Runs C1 to C4 put the sequencer's memories right of the centre and the
   capture's left of it. The route got worse on every seed (lowest 269 to
   610 overused wires against 44 to 226), so this change was reverted: the
   balance of cell counts was not the cause.
3. Runs R1 and R2 added one box per chain to the pre-place script (half the
   width plus 6 columns, rows 0 to 58 for the upper chains and 36 to 94 for
   the lower ones, as run D of `pnr-full-2026-12-21-regions.md`) on the
   floorplan of C. The route was worse again (lowest 1,588 and 2,170), so
   the boxes were not adopted.

| Run | Floorplan | Seed | Router | Lowest overused wires (iteration) | Outcome |
|---|---|---|---|---|---|
| A1 | chains 0 and 2 lower, flash buffer in row 82 | 1 | router2 | 1,373 (32) | climbed to 4,187 at 46, stopped |
| A2 | as A1 | 2 | router2 | 1,186 (29) | 5,775 at 50, stopped |
| B1 | chains swapped | 1 | router2 | 48 (89) | 1,222 at 137, stopped |
| B2 | as B1 | 2 | router2 | 226 (60) | 2,780 at 92, stopped |
| B3 | as B1 | 3 | router2 | 44 (82) | 7,369 at 141, stopped |
| B4 | as B1 | 4 | router2 | 161 (65) | 5,771 at 117, stopped |
| B1r1 | as B1 | 1 | router1 | | 214,361 arcs left after 130,000 iterations, falling by under 1,000 per 10,000; stopped |
| C1 | B with the sequencer right of the centre and the capture left | 1 | router2 | 519 (38) | 994 at 63, stopped |
| C2 | as C1 | 2 | router2 | 269 (56) | 1,147 at 87, stopped |
| C3 | as C1 | 3 | router2 | 610 (42) | 941 at 55, stopped |
| C4 | as C1 | 4 | router2 | 424 (41) | 2,125 at 68, stopped |
| R1 | C1 with a box per chain | 1 | router2 | 2,170 (26) | 2,388 at 29, stopped |
| R2 | as R1 | 2 | router2 | 1,588 (30) | 1,772 at 34, stopped |

router1 is not a way out: it rips up almost as much as it routes in the
congested area. A placed netlist of nextpnr-ecp5 0.11 loaded again fails in
the packer (`Assertion failure: bel != BelId()`), but with `--no-pack
--no-place` it loads and routes; the settings stored in it (the router
among them) then override the command line.

## Place, then route in a second run

Runs P1 to P4 placed floorplan B with the static placer (seeds 1 to 4,
`--no-route --write placed.json`), and each placement was routed in a
second run (`--no-pack --no-place`) in two ways: router2 as in the flow
(timing-driven, "td"), and router2 with `timing_driven` set to 0 in the
stored settings ("nt"), to test whether the timing weighting caused the
divergence. In the router2 source of nextpnr, an arc's congestion cost is
scaled by max(0.05, 1 − criticality²), so an arc on a failing path pays a
twentieth of the congestion cost of other arcs. Runs N1 and N2 placed and
routed in one run with `--no-tmdriv` (placement and routing without timing).

| Run | Placement | Route | Lowest overused wires (iteration) | Outcome |
|---|---|---|---|---|
| P1 td | B, seed 1 | router2 | 0 (121) | routed in 660 s |
| P2 td | B, seed 2 | router2 | 0 (68) | routed in 559 s |
| P3 td | B, seed 3 | router2 | 0 (126) | routed in 877 s |
| P4 td | B, seed 4 | router2 | 0 (114) | routed in 800 s |
| P1 nt | B, seed 1 | router2 without timing | 1,006 (30) | 2,411 at 43, stopped |
| P2 nt | B, seed 2 | router2 without timing | 629 (31) | 2,301 at 51, stopped |
| P3 nt | B, seed 3 | router2 without timing | 1,328 (29) | 2,798 at 41, stopped |
| P4 nt | B, seed 4 | router2 without timing | 955 (26) | 2,236 at 45, stopped |
| N1 | B, seed 1, `--no-tmdriv` | router2 without timing | 4,997 (19) | 19,299 at 35, stopped |
| N2 | B, seed 2, `--no-tmdriv` | router2 without timing | 5,080 (18) | 20,010 at 35, stopped |

The timing weighting is not the cause: without it every route was worse.
The timing-driven route of the written placement converged on all four
seeds, where B1 to B4, on the same floorplan and seeds in one run, did not. The
placer is seeded the same way in both; whether the placements are
identical was not checked. The route certainly differs in the random
numbers router2 draws from the context, whose state after a reload is not
the state after placement. If that alone separates a route that converges
from one that diverges, the design at 76% of the logic cells is close to
the edge of what router2 resolves; it is recorded as a known issue, not as
a cure. `flow/pnr.sh` now places and routes a
full-device run in two runs of nextpnr-ecp5 with the same settings, and
checks that the second used router2.

The runs P1 and P2 still had the receive clock after its DCCA
(`eth_rx_clock`) at nextpnr's 12 MHz default, which `flow/report.py`
reported as a fault; the LPF now constrains that net to 125 MHz and
`flow/cdc_check.py` maps it to the `eth_rx_clk` domain. Their clocks:

| Clock (MHz) | Target | P1 td | P2 td |
|---|---|---|---|
| `dp_clk` | 75 | 68.96 | 64.51 |
| `eth_clk` | 125 | 118.11 | 104.34 |
| `mem_clk` | 100 | 85.04 | 96.72 |
| link clock 0 | 125 | 106.71 | 121.95 |
| link clock 1 | 125 | 120.86 | 107.83 |
| link clock 2 | 125 | 109.61 | 118.86 |
| link clock 3 | 125 | 116.40 | 100.63 |
| `eth_rx_clock` | 125 | 173.46 | 179.69 |
| hold violations | | 0 | 0 |

With the constraint in place, `make seeds` on the committed flow routed all
four seeds in 88 to 137 iterations; their figures are in
`pnr-full-2026-12-21-routed.md`.

