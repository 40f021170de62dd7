# Full device: router2 settings and the register file's place

On the netlist of `7ec4365` no seed routed (`pnr-full-2026-12-21-pipelined.md`):
router2 fell to 1,202 to 1,699 overused wires near iteration 27 and then
climbed. These runs look for what makes it converge. All start from that
netlist and use the flow's static placer and timing-driven router2 with
`--timing-allow-fail`; the placements are written out and routed in a second
run as in `flow/pnr.sh`. Router settings that nextpnr-ecp5 has no option for
were written into the stored settings of the placed design, where it reads
them.

## Where the overuse is

The placement of seed 1 routed again with `--router2-heatmap` reached its
lowest count at iteration 25 (1,555 overused wires) and climbed to 3,163 by
iteration 39. About 2,400 of the 3,114 units of overuse at iteration 25 lie
in rows 56 to 80, columns 48 to 96, below the middle row of block RAM. The
most overused nets there:

```
partial_data_TRELLIS_FF_Q_171_DI_LUT4_Z_10_D[1],14
sequencer.now_valid_LUT4_Z_3_D_..._LUT4_Z_1_D[1],12
chain[3].component_delay[2],11
chain[3].bank.engine_half_TRELLIS_FF_DI_Q[0],10
register_file.control_rdata_TRELLIS_FF_Q_1_DI_..._LUT4_Z_1_B[2],8
frame_event[65],7
```

The placement picture shows why: the sequencer is split in two, one part
beside its memories in row 46 and one in a band across rows 60 to 78, drawn
down to the register file, which sits at the bottom edge with the PHY
management unit and the flash port by their pins. The lower band crosses
the inner ends of the lower chains' banks and multipliers.

## Router settings

In the router2 source of nextpnr-ecp5 0.11, each overused wire's history
cost grows by `histCongWeight` (1.0) per iteration, the present-congestion
weight grows by `currCongWeightMult` (2.0) per iteration, and each net is
searched inside its bounding box widened by `bbMargin` (3 tiles), which
grows only after a net has failed three times. The timing weighting was
ruled out once more: with `timing_driven` set to 0 in the stored settings
the four placements of `7ec4365` fell only to 3,371 to 4,147 overused wires
and climbed, as in `pnr-full-2026-12-21-congestion.md`.

Each setting was tried alone on the placement with the lowest count, seed 2
of floorplan F2 below (171 overused wires at iteration 22 with the defaults,
then 3,764 at iteration 111):

| Run | Setting | Outcome |
|---|---|---|
| default | | lowest 171, climbed to 3,764 at iteration 111, stopped |
| alternative weights | `--router2-alt-weights` (on seeds 1 and 2 of `7ec4365`) | held at 8,000 to 8,500 overused wires from iteration 18, stopped |
| hA | `histCongWeight` 0.5 | fell slowly, 34 at iteration 144, stopped |
| hB | `histCongWeight` 2.0 | routed, 92 iterations, 573 s |
| hC | `currCongWeightMult` 4.0 | lowest 1,324, climbed to 2,692 at iteration 40, stopped |
| hD | `bbMargin` 6 in x and y | routed, 83 iterations, 534 s |

A history cost that grows faster moves nets off the few contested wires
before the present-congestion weight pushes many of them into long detours,
and a wider box lets a net find its detour without first failing three
times. With both settings the four placements of `7ec4365` and seed 1 of
F1 still diverged (lowest 968 to 1,742 near iteration 30), so the settings
help only where the placement leaves room.

| Clock (MHz) | Target | hB | hD |
|---|---|---|---|
| `dp_clk` | 75 | 71.72 | 70.72 |
| `eth_clk` | 125 | 123.30 | 120.28 |
| `mem_clk` | 100 | 93.27 | 94.39 |
| link clock 0 | 125 | 123.29 | 139.53 |
| link clock 1 | 125 | 109.48 | 122.22 |
| link clock 2 | 125 | 115.38 | 140.57 |
| link clock 3 | 125 | 116.77 | 116.51 |
| `eth_rx_clock` | 125 | 161.55 | 180.38 |

In hB only six `dp_clk` endpoints failed, all in chain 3 behind single
wires of 8.3 to 9.5 ns (bank block RAM output into `partial_data`, engine
stage registers into the fold adders). A further run of each routed design
with timing-driven rip-up reloaded its routes as unrouted and started again
from about 8,000 overused wires, so it was stopped.

## Floorplans

Each floorplan changes only the boxes of `flow/floorplan.py`; the block RAM
and multiplier sites stay. Placed on seeds 1 and 2, the placer's estimate of
`dp_clk` and the route (router2 defaults for F1 to F3, both settings above
for F4 and F5):

| Floorplan | Boxes | `dp_clk` estimate | Route |
|---|---|---|---|
| F1 | sequencer in columns 18 to 80, rows 30 to 62 (was rows 38 to 78) | 85.74, 86.90 | diverged from 1,666 and 1,996 |
| F2 | no sequencer box | 67.33, 67.98 | diverged from 281 and 171 (routed with either setting, above) |
| F3 | F1 and the register file in columns 44 to 82, rows 20 to 50 | 80.33, 80.33 | diverged from 329 and 675; with both settings from 256 and 674 |
| F4 | the sequencer box as before and the register file box of F3 | 76.46, 80.85 | routed, 93 and 92 iterations |
| F5 | no sequencer box, the register file box of F3 | 69.95, 72.53 | seed 2 routed (65 iterations); seed 1 held at about 500 to iteration 250, stopped |

| Clock (MHz) | Target | F4 seed 1 | F4 seed 2 | F5 seed 2 |
|---|---|---|---|---|
| `dp_clk` | 75 | 68.61 | 73.94 | 66.64 |
| `eth_clk` | 125 | 133.83 | 126.55 | 131.22 |
| `mem_clk` | 100 | 86.13 | 72.58 | 89.17 |
| link clock 0 | 125 | 139.47 | 139.90 | 133.87 |
| link clock 1 | 125 | 114.01 | 99.00 | 127.08 |
| link clock 2 | 125 | 137.19 | 140.57 | 129.84 |
| link clock 3 | 125 | 131.30 | 138.29 | 122.43 |
| `eth_rx_clock` | 125 | 185.22 | 134.19 | 186.74 |

F4 is the floorplan and the two settings the flow now uses (`464aa3f`). Its
worst paths: `dp_clk` from the register file's commit page id over a 7.0 ns
wire into six levels of the sequencer's commit decision (seed 1) and an
engine operand over a 7.1 ns wire into a multiplier (seed 2); `mem_clk`
from the capture registers' held address through seven levels of decode
into the read word; the link clocks in the framer's CRC step. The RTL
changes of `73cbebe`, `c45ae72` and `1ca3c9f` address the first, third and
fourth of these.

## Not done

The heat map was taken on seed 1 of `7ec4365` only. Seeds 3 and 4 of the
floorplans were not placed. The crossing check was not run and the hold results were not read on
these trial routes; both are part of the round of the committed flow.
The picture is the placement of F4, seed 2
(`pnr-full-2026-12-21-router-placement.png`, row 0 at the top): register
file brown in the middle, sequencer yellow left of the centre.
