# Full device, first routed runs

The runs recorded in `pnr-full-2026-12-20.md` did not route. Three changes
followed, and the design now places, routes and packs. Timing is not met.

## Netlist changes

The router's heatmap had pointed at the buses that converge on the detector
and at the block RAM outputs. Synthesis showed two causes that the estimate
did not carry:

* Yosys built a read-first bypass around every bank memory, because a DP16KD
  does not define a read of the address written in the same cycle. For each
  bank that was a 288-bit and a 144-bit register of the write data, an
  address compare and an output multiplexer, about 600 LUTs and 900
  flip-flops. The banks never read an address in its write cycle (the
  read-modify-write hazard checks already imply it), so the memories now
  carry `no_rw_check` and the bank asserts the rule. An engine testbench
  case repeats an update three cycles after itself and is refused with the
  new message.
* The detector took 1,152 bits of partials and 768 bits of noise sums from
  the four chains and chose among them itself. Each chain now picks the
  component and the antenna that the detector asks for, so 96 and 48 bits
  per chain cross the device.

The sequencer and detector also take registered reset copies, as the chains
did already.

| Synthesis (`synth_ecp5 -nowidelut`) | Before | After |
|---|---|---|
| LUT4 | 38,780 | 36,585 |
| CCU2C | 8,064 | 8,061 |
| TRELLIS_FF | 55,240 | 50,388 |
| DP16KD / MULT18X18D | 173 / 128 | 173 / 128 |

## Placement

Four seeds of the static placer on the new netlist never finished. The
placer legalises block RAMs and multipliers only when their overlap falls
below 15%, and in every seed the block RAM overlap stayed at 18.5% (32 of
173 cells) for more than 3,000 iterations while the logic overlap was
already down to 3%:

```
Info: overlap: COMB=3.0%, FF=0.8%, RAM=18.5%, MUL=0.0%
Info: iter=4334 steplen=1.717103 a=2169.941162 penalty=[3788.23, ...]
```

They were stopped after 35 minutes. `flow/floorplan.py` now fixes every
DP16KD and MULT18X18D before placement (the `BEL` attribute, which the
static placer binds and holds). Chains 0 and 1 take the left half, beside
their links' pins, chains 2 and 3 the right half. The lower chain of a side
has its multipliers in row 58, its banks in row 70 and its alignment buffer
in row 82; the upper one uses rows 10, 22 and 46. The detector's 32
multipliers are in the middle of row 34 and the sequencer and detector
memories in the middle of row 46. The script fails the run if a block RAM
or multiplier has no planned site or a group has more cells than sites (its
first version failed on a Python iterator error and nextpnr stopped with an
error, as it should).

With the floorplan the placer legalised the fixed cells at once and the
logic after about 560 iterations, in 12 minutes:

```
Info: Strict legalising 160 cells...
Info: Strict legalising 61812 cells...
Info: HPWL after legalise: 570852.000000 (delta: 49711.312500)
```

against 760,355 after legalisation in the earlier run.
`pnr-full-2026-12-20-routed-placement.png` (seed 3, colours as in the
earlier picture) shows each chain in one quarter of the device, the host
port at the top centre next to the RGMII pins and the detector in the
centre right. The sequencer's logic spreads from the centre down to the
bottom edge.

## Routing

| Seed | Router | Result |
|---|---|---|
| 3 | router2 | routed, overused wires 84,765 at iteration 1, 21 at 53, 0 at 90; 372 s |
| 1, 2, 4 | router1 | 42,700, 53,800 and 22,000 arcs left after 11 minutes, slowing; stopped |

`flow/pnr.sh` now uses router2.

## Timing of seed 3 (routed)

| Clock | Fmax (MHz) | Target (MHz) |
|---|---|---|
| `dp_clk` | 55.22 | 75 |
| `eth_clk` | 93.58 | 125 |
| `link_clk` of chains 0 to 3 | 96.57, 99.88, 85.14, 93.61 | 125 |
| `eth_rxc` | 143.29 | 125 |

No hold violations were reported. `eth_txc_clk` has no register-to-register
path (it drives only the output DDR register of `eth_txc`), and no register
runs on `mem_clk` while the capture controller is not connected. The
crossing check passed on the routed netlist (67 passed, with the two
`mem_clk` rows of the specification's table not found).

Utilization: 59,049 of 83,640 TRELLIS_COMB (71%), 50,388 TRELLIS_FF, 173 of
208 DP16KD, 128 of 156 MULT18X18D, 105 I/O.

The critical paths, and the fixes that followed:

* link clocks, 8.1 to 8.9 ns of 10.0 to 11.8 ns in routing: the write side
  of the crossing FIFO subtracted the synchronized read pointer, compared
  the level with the depth and drove the framer's register enables in the
  same cycle. `wr_ready` now comes from a register that keeps one word in
  hand.
* `dp_clk`, 18.11 ns: the crossing FIFO's DP16KD output (5.05 ns clock to
  output) fed the alignment buffer's frame logic directly, across 11.8 ns of
  routing. The FIFO's read side now has a second register, so the block RAM
  output feeds only a register.
* `eth_clk`, 10.69 ns: `eth_rst` from the reset block in the middle of the
  device reached the host port's record FIFO at the top edge over 7.30 ns of
  routing. The host port now takes registered copies of `eth_rst` and
  `dp_rst`.

```
Info:   clk-to-q  5.05  5.05 Source chain[1].receiver.crossing.memory.0.1.DOB17
Info:    routing  1.65  6.70 Net chain[1].frame_word[35] (6,46) -> (21,49)
...
Info:      setup  0.00 18.11 Source chain[1].buffer.queue[1]_TRELLIS_FF_Q_4.CE
Info: 6.29 ns logic, 11.82 ns routing
```

The slack histogram of seed 3 puts between 1,500 and 2,000 endpoints below
zero across all clocks, so the paths above are the worst of many. Only the
worst path of each clock is reported by nextpnr, and no run has yet shown
the next ones.
