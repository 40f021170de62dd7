# Upgrade image: products in the multipliers' registers, then timing-driven rip-up, 2026-12-23

## Cause

Of eighteen seeds of the short-format upgrade image run so far, one routed
(`pnr-upgrade-2026-12-23-seeds.md`), and four more came below a hundred
overused wires before climbing. The netlist held 55,567 flip-flops, 66% of
the sites. About 5,900 of them were copies of multiplier inputs and
outputs: the engines registered each of their 24 products per chain in the
fabric, and the detector registered its 32 products' operands, raw products
and outputs there, although every MULT18X18D has operand, pipeline and
output registers of its own. Each such flip-flop took a logic cell and a
route to and from the multiplier rows, where the chains are densest.

## Fix

`rtl/common/dsp_multiply.sv` places one MULT18X18D with its output register
(the engines, one cycle as before) or with its operand, pipeline and output
registers (the detector, three cycles as before). Arithmetic and latency are
unchanged. The engine bench (169,621 checks), the detector bench (4,166,
Verilator and Icarus), the top-level CI cases (472) and the netlist smoke
case (8) passed, and the cell model test compares both settings on the
netlist with the RTL and fails on a planted sign or stage fault.

| Figure | `5a78818` | `99f8e41` |
|---|---|---|
| TRELLIS_FF | 55,567 | 49,647 |
| LUT4 | 40,416 | 40,366 |
| CCU2C | 8,856 | 8,857 |
| MULT18X18D | 128 | 128 |

## Seeds 1 to 8 of the new netlist, flow of `99f8e41`

| Seed | Placer estimate of `dp_clk` | Lowest overused (iteration) | Last seen | Result |
|---|---|---|---|---|
| 1 | 67.39 MHz | 0 (139) | | routed |
| 2 | 70.68 MHz | 73 (98) | 6,694 (161) | stopped |
| 3 | 74.81 MHz | 0 (124) | | routed |
| 4 | 76.85 MHz | 388 (52) | 6,010 (81) | stopped |
| 5 | 80.49 MHz | 0 (77) | | routed |
| 6 | 77.33 MHz | 221 (57) | 8,301 (87) | stopped |
| 7 | 74.41 MHz | 237 (51) | 7,558 (93) | stopped |
| 8 | 80.89 MHz | 32 (102) | 6,603 (167) | stopped |

Three of eight routed, against one of nine before. None met every clock:

| Clock (MHz) | Target | Seed 1 | Seed 3 | Seed 5 |
|---|---|---|---|---|
| `dp_clk` | 75 | 71.45 | 63.70 | 76.59 |
| link clock 0 | 125 | 109.02 | 122.96 | 123.47 |
| link clock 2 | 125 | 136.71 | 116.54 | 112.44 |
| link clock 3 | 125 | 134.92 | 118.46 | 134.90 |

The failing paths were short in logic and long in wire, with detours that
the congestion forced on nets between neighbouring tiles:

```
seed 3  detector.lambda_hold[7]  (58,47) -> (58,47)  routing 6.85 ns
seed 1  chain[0].receiver.core.framer check_parts  (5,33) -> (5,41)  3.48 ns, then (5,41) -> (5,44)  3.71 ns
seed 5  chain[2].receiver.core.framer check_parts -> source_data  (122,69) -> (120,65)  5.59 ns
```

## Timing-driven rip-up

The three placements were routed again with `--tmg-ripup` in the routing
run only, each in a folder of its own by hand (the arguments of
`flow/pnr.sh` otherwise). Rip-up reroutes the arcs that fail once the route
is legal. All three converged, in 91 to 149 iterations, and two met every
clock:

| Clock (MHz) | Target | Seed 1 | Seed 3 | Seed 5 |
|---|---|---|---|---|
| `dp_clk` | 75 | 76.60 | 74.12 | 75.05 |
| `eth_clk` | 125 | 151.29 | 145.96 | 132.29 |
| `mem_clk` | 100 | 110.68 | 115.74 | 113.90 |
| link clock 0 | 125 | 136.18 | 145.99 | 132.07 |
| link clock 1 | 125 | 140.86 | 142.07 | 142.27 |
| link clock 2 | 125 | 125.05 | 136.93 | 126.09 |
| link clock 3 | 125 | 130.68 | 128.34 | 139.65 |
| `eth_rx_clock` | 125 | 178.79 | 178.22 | 182.45 |

The release 1.0 flow left rip-up out because on the netlists of that time
it ran on toward router2's limit of 1,000 iterations; here it ended within
the iterations the plain route took. The flow now passes it to the routing
run of every full-device route (`TIMING_RIPUP=1`), and the placement run
stays as it was, which a flow test checks. These trial routes were made
outside the flow, and nextpnr has routed one placement differently under
other output names, so the committed flow was run again on seeds 1 to 8
(next section). The crossing, I/O delay and receive-setting checks were not
run on the trial routes.

## Seeds 1 to 8 in the committed flow (`e6fdd60`)

`make upgrade-seed-1` to `make upgrade-seed-8` in a clean clone, eight
side by side. The placements were those of the runs above, as the placer
estimates show. The routes were not: seed 1 took 282 iterations where the
trial took 102, and seed 5, which met every clock in the trial, climbed
again. The routing runs of the flow differ from the trials only in the
form of their file arguments (`./placed.json` and the like), the place of
`--tmg-ripup` among them and the configuration output, and router2's route
has followed such differences before (`pnr-full-2026-12-22-enforced.md`).

| Seed | Lowest overused (iteration) | Last seen | Result |
|---|---|---|---|
| 1 | 0 (282) | | routed, link clock 0 at 124.08 MHz |
| 2 | 71 (72) | 4,962 (128) | stopped |
| 3 | 0 (251) | | routed, `dp_clk` at 74.76 MHz |
| 4 | 349 (41) | 5,667 (81) | stopped |
| 5 | 14 (85) | 3,127 (240) | stopped |
| 6 | 362 (46) | 6,288 (75) | stopped |
| 7 | 37 (77) | 3,297 (159) | stopped |
| 8 | 27 (83) | 3,394 (150) | stopped |

Both routed seeds miss one clock by less than 0.07 ns, every other clock
met:

```
seed 1  chain[0].receiver gear match: (4,72) -> (4,71) 1.94 ns, (4,71) -> (4,37) 3.24 ns, (4,37) -> (12,49) 2.00 ns
seed 3  sequencer detect_start -> period_single -> ready -> claim_now -> claim_use -> detect_valid -> started_slot
        -> register_file.control_rdata CE, seven LUTs, 11.46 ns of wire
```

No seed of the eight meets every clock in the flow, so the headroom aim
(half of eight seeds) is missed on this netlist and flow. The misses are
single paths that move from seed to seed, as in the release 1.0 record.

## Seeds 9 to 18 in the committed flow

Ten more seeds side by side (`make upgrade-seed-9` to `-18`).

| Seed | Lowest overused (iteration) | Result |
|---|---|---|
| 9 | 0 (121) | routed, link clock 2 at 124.81 MHz |
| 10 | 231 (52) | climbed to 6,111 at 93, stopped |
| 11 | 75 (56) | climbed to 5,033 at 129, stopped |
| 12 | 73 (81) | climbed to 4,376 at 136, stopped |
| 13 | 165 (53) | climbed to 4,720 at 100, stopped |
| 14 | 0 (131) | every check of `make flash-upgrade` passed |
| 15 | 0 (108) | routed, link clock 0 at 121.43 MHz |
| 16 | 62 (107) | climbed to 2,477 at 153, stopped |
| 17 | 0 (103) | routed, link clock 2 at 124.91 MHz |
| 18 | 18 (108) | 1,162 at 292, stopped |

Seed 14 meets every clock with no hold violation; crossing check 97 passed,
0 failed; I/O delay checks and the receive setting passed:

| Clock | Fmax (MHz) | Target (MHz) |
|---|---:|---:|
| `dp_clk` | 75.94 | 75 |
| `eth_clk` | 141.86 | 125 |
| `mem_clk` | 117.10 | 100 |
| link clock 0 | 126.10 | 125 |
| link clock 1 | 126.66 | 125 |
| link clock 2 | 136.46 | 125 |
| link clock 3 | 143.78 | 125 |
| `eth_rx_clock` | 176.62 | 125 |

Its smallest setup slack is 0.065 ns (link clock 0). Seeds 9 and 17 missed
link clock 2 by 0.012 ns and 0.006 ns, in the gear's word match and the
framer's held half enable of the receiver at the right edge, where a route
between two cells of one tile took 2.58 ns.

## Seeds 19 to 30 in the committed flow

Twelve more seeds side by side. Seed 19 passed every check of `make
flash-upgrade`, seed 27 routed and missed `dp_clk` (74.44 MHz), and the
other ten were stopped while still routing, when the release run was due.

| Seed | Lowest overused (iteration) | When stopped |
|---|---|---|
| 20 | 11 iter=104 | iter=109 overused=27 |
| 21 | 50 iter=73 | iter=124 overused=324 |
| 22 | 18 iter=100 | iter=137 overused=28 |
| 23 | 16 iter=106 | iter=169 overused=145 |
| 24 | 63 iter=68 | iter=137 overused=1143 |
| 25 | 1 iter=118 | iter=167 overused=3 |
| 26 | 3 iter=122 | iter=212 overused=88 |
| 28 | 18 iter=118 | iter=133 overused=52 |
| 29 | 268 iter=54 | iter=78 overused=1316 |
| 30 | 34 iter=86 | iter=150 overused=271 |

| Clock | Seed 19 Fmax (MHz) | Target (MHz) |
|---|---:|---:|
| `dp_clk` | 75.60 | 75 |
| `eth_clk` | 147.60 | 125 |
| `mem_clk` | 121.45 | 100 |
| link clock 0 | 127.26 | 125 |
| link clock 1 | 143.35 | 125 |
| link clock 2 | 142.63 | 125 |
| link clock 3 | 128.52 | 125 |
| `eth_rx_clock` | 166.81 | 125 |

Seed 19 has no hold violation (its placement is
`pnr-upgrade-2026-12-23-dsp-placement.png`), the crossing check passed 97 with none
failed, and the I/O delay and receive-setting checks passed. Its smallest
setup slack is 0.106 ns (`dp_clk`), against 0.065 ns for seed 14, so 19 is
the committed upgrade seed and 14, 17 and 9 the other three of `make
upgrade-seeds`. In all, of the 30 seeds of this netlist, 2 passed every
check (19 and 14), 8 routed, and 4 more missed one clock by less than
0.07 ns. The headroom aim (0.3 ns on every clock of the committed seed, half
of eight seeds meeting every clock) is not met: seeds 1 to 8 gave none.
