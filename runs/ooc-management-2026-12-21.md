# PHY management and host port out of context, 2026-12-21

`phy_management` was synthesized alone and placed and routed out of context
with `dp_clk` at 100 MHz, a third above its 75 MHz. `host_port` was run again
after the receive path gained a DELAYF on each input and the second nibble
pairing, with `eth_clk` and `eth_rxc` at 165 MHz and `dp_clk` at 100 MHz.

## Commands

`phy_management`, in an empty build folder with `clocks.py` holding
`ctx.addClock("dp_clk", 100)`:

```
yosys -q -l synth.log -p "read_slang rtl/pucch_pkg.sv rtl/management/phy_management.sv \
  --top phy_management; synth_ecp5 -top phy_management; delete t:\$_TBUF_; \
  expose w:mdio_out w:mdio_drive; write_json phy_management.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
  --pre-pack clocks.py --json phy_management.json --report report.json --seed 1
```

nextpnr stops on the `$_TBUF_` of `eth_mdio` out of context (`cell type
'$_TBUF_' is unsupported`), because a tristate needs an I/O cell. The run
therefore deletes the buffer and makes its data and enable flops outputs,
which keeps every register and times the same paths.

`host_port`: `make -C tb/unit/host ooc`, with `OUT` set to a build folder.
The flow replaces IDDRX1F and ODDRX1F by fabric registers (`ooc_ddr.sv`).
DELAYF has to be replaced as well, since it too lives in the input cell, so
the run used `ooc_ddr.sv` with a pass-through DELAYF added (`assign Z = A`,
`CFLAG` low). The same flow on the previous `rtl/host_port.sv` and
`rtl/host/host_rgmii_rx.sv` gives the before column. Seeds 2 and 3 were run
by hand with `--seed`.

## Result

Both units meet their targets on every clock except `eth_clk` of the host
port, which missed 165 MHz before this change as well.

| Item | `phy_management` |
|---|---|
| `dp_clk` Fmax, seeds 1, 2, 3 | 169.41, 174.28, 176.71 MHz (target 100) |
| TRELLIS_COMB / TRELLIS_FF | 237 / 142 |
| LUT4 / CCU2C / PFUMX / L6MUX21 | 167 / 24 / 33 / 13 |

```
Info: Critical path report for clock 'dp_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source mdio_drive_TRELLIS_FF_Q_DI_LUT4_Z_C_CCU2C_COUT_A1_CCU2C_S1_S0_CCU2C_S1_S0_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  5.90 Source mdio_out_TRELLIS_FF_Q.M
Info: 2.44 ns logic, 3.47 ns routing
Info: Max frequency for clock 'dp_clk': 169.41 MHz (PASS at 100.00 MHz)
```

The critical path runs from a counter flop through a carry chain and the
32-to-1 multiplexer of the frame into the MDIO output flop.

| `host_port`, seed 1 / 2 / 3 | Before | After |
|---|---|---|
| `eth_rxc` Fmax (MHz) | 193.65 / 210.61 / 216.22 | 209.95 / 205.21 / 189.65 |
| `eth_clk` Fmax (MHz) | 153.68 / 158.33 / 158.25 | 158.55 / 156.05 / 158.23 |
| `dp_clk` Fmax (MHz) | 176.96 / 170.50 / 175.69 | 198.93 / 177.97 / 195.20 |
| TRELLIS_COMB / TRELLIS_FF | 2,664 / 2,439 | 2,677 / 2,445 |

```
Info: Max frequency for clock 'eth_rxc': 209.95 MHz (PASS at 165.02 MHz)
Info: Max frequency for clock  'dp_clk': 198.93 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock 'eth_clk': 158.55 MHz (FAIL at 165.02 MHz)
Info:   clk-to-q  4.85  4.85 Source parser.buffer.0.0.DOA3
```

The receive change adds 6 flops (the pairing register of five inputs and the
two-stage synchronizer of the pairing bit, less the PHY reset flop that left
the port) and 13 TRELLIS_COMB for the nibble multiplexers. The `eth_rxc` critical
path stays in the write side of the receive FIFO. `eth_clk` is still limited
by the block RAM read of the parser's request buffer (4.85 ns clock to
output), as in the host port record of 2026-12-20.

## Pins

A small top with `phy_management` and `host_rgmii_rx` on the RGMII, MDIO and
PHY reset pins of `constraints/pucch_top.lpf` was placed and routed in
context and packed with `ecppack`. Each DELAYF went into the input cell of
its pin together with its IDDRX1F:

```
Info: IOLOGIC component rx.control_delay connected to PIO Bel X65/Y0/PIOB
Info: 	            SIOLOGIC:       5/    141     3%
```

## Not checked

The input timing of the RGMII pins is not analysed by nextpnr, so the clock
insertion delay of `eth_rxc` and the tap window in `doc/management.rst` rest
on assumed figures. The MDIO pin timing is not timed either. It has more than
100 ns of margin at 2.34 MHz. The full design was not placed and routed with
the block connected.
