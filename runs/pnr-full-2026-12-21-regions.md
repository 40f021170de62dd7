# Full device, logic regions for the chains

The block RAM and multiplier sites of `flow/floorplan.py` leave the logic
free to spread, and the paths of the previous round lose 78 to 90% of their
delay in routing. These runs add a rectangular region per chain to the
pre-place script (`ctx.createRectangularRegion` and
`ctx.constrainCellToRegion`, every cell under `chain[k].` except the fixed
block RAMs and multipliers) to find out whether the placers honour regions
and whether that shortens the chains' paths. All runs use the netlist of
`79060db` (the CI run of that commit is the reference on seed 1) and the
settings of `flow/pnr.sh` with `--timing-allow-fail`; the scripts lived in the
build folder and are not part of the flow.

| Run | Regions | Placer | Outcome |
|---|---|---|---|
| A | a quarter of the device per chain | static | global placement reached 10% overlap, then strict legalisation ran for 25 minutes without ending and was stopped |
| B | a quarter per chain | heap | initial placement failed: "Unable to find legal placement for cell 'chain[0].engine.partial_swap_…' after 10001 attempts" |
| C | half the width and 59 of 95 rows per chain, overlapping by 12 columns and 23 rows in the middle | heap, cell placement time-out 200,000 | placed; router2 climbed from 3,551 overused wires at iteration 16 to 11,968 at iteration 47 and was stopped |
| D | as C | static | placed and routed (router2, 109 iterations, 546 s) |

Run D kept 76,555 of the 76,567 constrained cells inside their boxes, so the
static placer honours regions, as long as the boxes leave it room to
legalise. The heap placer honours them too but its placement did not route,
as it did not without regions.

| Clock (MHz) | `79060db` seed 1, no regions | D, seed 1 | D, seed 2 |
|---|---|---|---|
| `dp_clk` | 67.24 | 70.89 | 63.89 |
| `eth_clk` | 74.13 | 124.16 | 120.61 |
| link clock 0 | 106.69 | 102.02 | 93.66 |
| link clock 1 | 84.30 | 91.44 | 112.22 |
| link clock 2 | 92.05 | 91.05 | 95.28 |
| link clock 3 | 93.71 | 91.87 | 86.10 |
| `eth_rxc` | 180.57 | 173.22 | 170.24 |

Confining the chains gained 3.6 MHz of `dp_clk` on seed 1 and lost 3.4 on
seed 2, within the spread of single seeds. The `eth_clk` gain comes from the
host port no longer competing with chain logic for the top middle of the
device, which the picture shows (host port in dark blue). The link clocks do
not move, because their worst paths lie inside one receiver, which the box
does not shorten. A third seed of D was stopped by mistake before routing
ended and is not counted.

The regions were not adopted: they do not address the causes recorded in
`runs/pnr-full-2026-12-21-causes.md` (unregistered decisions behind long
wires inside a chain's own area), and a box tight enough to matter (run A)
does not legalise. The picture is the placement of run D, seed 1
(`pnr-full-2026-12-21-regions-placement.png`, row 0 at the top): chain 0
light blue (lower left), chain 1 red (upper left), chain 2 purple (lower
right), chain 3 light pink (upper right), detector dark mauve in the middle,
sequencer yellow, host port dark blue.
