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
run on the trial routes. The picture is the placement of seed 1
(`pnr-upgrade-2026-12-23-dsp-placement.png`).
