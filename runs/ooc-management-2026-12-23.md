# PHY management and host port out of context, 2026-12-23

`phy_management` gained the reset value of the receive setting, the wait
for confirmation with its fallback, and the search over ten settings driven
by two frame toggles from the host port. `host_port` gained those two
toggles in `host_mac_rx`. Both units were placed and routed alone on seeds
1, 2 and 3, before and after the change, and both stay at least a third
faster than their clocks: `dp_clk` at 100 MHz or better, `eth_clk` and
`eth_rxc` at 166.7 MHz or better.

## Commands

`phy_management` was run as in the record of 2026-12-21, with
`rtl/common/sync_bits.sv` added to the sources and `clocks.py` holding
`ctx.addClock("dp_clk", 100)`:

```
yosys -q -l synth.log -p "read_slang rtl/pucch_pkg.sv rtl/common/sync_bits.sv \
  rtl/management/phy_management.sv --top phy_management; synth_ecp5 -top phy_management; \
  delete t:\$_TBUF_; expose w:mdio_out w:mdio_drive; write_json phy_management.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 \
  --pre-pack clocks.py --json phy_management.json --report report-N.json --seed N
```

`host_port` was synthesized by the `host_port.json` target of
`tb/unit/host/Makefile` and routed with the `PNR` command of that Makefile
and `--seed N`. Its clock constraint is 165 MHz, as in the Makefile; the
figures are judged against 166.7 MHz. The before column is the same flow on
`phy_management.sv`, `host_port.sv` and `host_mac_rx.sv` of the commit
before the change. The three seeds of each run went side by side.

## Result

| `phy_management`, `dp_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| before | 178.16 | 175.32 | 167.14 |
| after | 154.27 | 153.96 | 163.37 |

| `host_port` (MHz), before / after | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `eth_clk` | 180.77 / 184.54 | 188.36 / 175.35 | 172.47 / 179.53 |
| `eth_rxc` | 209.51 / 204.83 | 200.24 / 201.45 | 205.38 / 204.54 |
| `dp_clk` | 171.79 / 181.32 | 193.24 / 184.54 | 176.09 / 181.46 |

| Item | Before | After |
|---|---|---|
| `phy_management` TRELLIS_COMB / TRELLIS_FF | 226 / 177 | 320 / 235 |
| `phy_management` LUT4 / CCU2C / PFUMX / L6MUX21 | 156 / 24 / 31 / 8 | 218 / 38 / 42 / 10 |
| `host_port` TRELLIS_COMB / TRELLIS_FF | 2,655 / 2,408 | 2,636 / 2,410 |

```
Info: Max frequency for clock 'dp_clk': 153.96 MHz (PASS at 100.00 MHz)
Info:   clk-to-q  0.46  0.46 Source rx_delay_taps_TRELLIS_FF_Q_2.Q
Info:      setup  0.36  6.49 Source step_state_TRELLIS_FF_Q.LSR
Info: 2.47 ns logic, 4.02 ns routing
```

The slowest path of `phy_management` moved from the MDIO frame multiplexer
(5.70 ns on seed 2 before) to the choice of the setting to apply. It runs
from the present taps through the compare that tells a changing write, the
multiplexer of written, fallback and search settings and the compare of the
new taps with the present ones, into the restart of the delay stepping
(6.12 to 6.49 ns). That leaves more than 3.5 ns at 100 MHz, so it was left
as it is. The timer of the wait and the windows is 28 bits, counted down to
-1 so that its sign bit ends a wait; its carry chain is not on the
critical path.

The host port adds two flops. Its figures move within the spread of the
seeds, and the slowest `eth_rxc` path stays in the write side of the
receive FIFO (`receive_fifo.wr_ptr` to `wr_room`, 4.96 ns on seed 2 after).

## Not checked

The full design was not placed and routed with this change, so the new
`eth_rx_clk` to `dp_clk` crossing of the toggles has no routed delay yet.
`flow/cdc_check.py` was run with the new table on a routed netlist of seed
27 of the RTL before the change, whose RTL is that of `8beb22b`. It passes
96 crossings and reports the row of the toggles as listed but not found,
which `--every-row`, as `make pnr` runs it, counts as a failure until the
new RTL is routed. Out of context the crossing bounds and the RGMII pin
timing are not timed, as before.
