# I/O delays of the routed design, and the reset value of the receive setting

The I/O paths that nextpnr-ecp5 does not time were measured on the release
runs of the RTL of `8beb22b` for seeds 27, 9, 1 and 2 (nextpnr-ecp5 0.11.1).
The SDF of each routed netlist was written as `make pnr-netlist` now does
(`--no-pack --no-place --no-route --timing-allow-fail --sdf`, 50 to 60 s
and 3.2 GB each), and `flow/io_delays.py` and `flow/rx_setting.py` were run
on it against the budgets of the pin and bank plan. `make pnr-netlist`
itself was not run end to end, because a new place and route of each seed
takes hours; its SDF stage and both checks were run by hand on the routed
netlist of seed 27, and the stage skipped the SDF on the second run.

## Seed 27

```
| SDRAM output enable after data, 32 pins, mem_clk | data_pin[9].drive_TRELLIS_FF_Q to sdram_dq[9] T | 5.660 | 3.500 | FAIL |
| SPI clock, dp_clk | flash.u_spi.spi_clock_TRELLIS_FF_Q to flash.u_mclk | 2.942 | 20.000 | pass |
| MISO sample, dp_clk | flash_miso to flash.u_spi.miso_q_TRELLIS_FF_Q/M | 2.629 | 10.000 | pass |
| RGMII receive, spread of Δ | 5 inputs against eth_rxc | 0.000 | 0.500 | pass |
```

## Seed 9

```
| SDRAM output enable after data, 32 pins, mem_clk | data_pin[9].drive_TRELLIS_FF_Q to sdram_dq[9] T | 5.347 | 3.500 | FAIL |
| SPI clock, dp_clk | flash.u_spi.spi_clock_TRELLIS_FF_Q to flash.u_mclk | 3.411 | 20.000 | pass |
| MISO sample, dp_clk | flash_miso to flash.u_spi.miso_q_TRELLIS_FF_Q/M | 2.785 | 10.000 | pass |
| RGMII receive, spread of Δ | 5 inputs against eth_rxc | 0.000 | 0.500 | pass |
```

On every input of both seeds the clock arrives at 0.250 ns and the data at
tap 0 at 0.150 ns, so Δ is 0.100 ns.

## All four seeds

| Figure (ns) | Allowance | 27 | 9 | 1 | 2 |
|---|---|---|---|---|---|
| SDRAM enable after data, worst pin (`sdram_dq[9]`) | 3.5 | **5.660** | **5.347** | **5.257** | **4.641** |
| pins over the allowance | | 3 | 1 | 2 | 3 |
| SDRAM enable after data, median of 32 pins | | 2.390 | 2.399 | 2.509 | 2.464 |
| SCK flop to USRMCLK | 20 | 2.942 | 3.411 | 3.121 | 3.074 |
| MISO pin to sample flop | 10 | 2.629 | 2.785 | 2.785 | 2.367 |
| spread of Δ | 0.5 | 0 | 0 | 0 | 0 |
| Δ | | 0.100 | 0.100 | 0.100 | 0.100 |
| reset taps, margin | 0.3 | 4, 0.600 | 4, 0.600 | 4, 0.600 | 4, 0.600 |

`sdram_dq[4]` (3.690 and 3.688 ns) and `sdram_dq[5]` (3.753 and 3.716 ns)
are the other pins over the allowance on seeds 27, 1 and 2.

## Cause of the late enable

The enable of `sdram_dq[9]` (pin A5, column 15) is over its allowance on
every seed by 1.1 to 2.2 ns. Its flop `data_pin[9].drive` and inverter sit
at column 80 or 81, beside the controller's `io_dq_oe` flop of the same bit,
and not beside the pin as the other enables are. The route from the
inverter to T of the pin is 2.8 to 4.3 ns alone. The pin is then driven up
to 2.2 ns after the 8.0 ns that tIS of the first write beat allows, so that
beat of bit 9 may be written wrong. The check reports it and fails the
target. The design was not changed in this round. Two fixes are open: a
floorplan box that keeps every `data_pin` enable and its `io_dq_oe` source
next to the data pins, or an instantiated bidirectional buffer whose T input
the enable flop drives directly, which nextpnr-ecp5 packs into the tristate
register of the I/O logic.

## Reset value of the receive setting

`flow/rx_setting.py --write` on seed 27 wrote `rtl/rx_default_pkg.sv` with
setting 0 and 4 taps (0.100 ns), where the documented reset value was 0
taps. Seeds 9, 1 and 2 give the same Δ and the same taps, with 0.600 ns of
margin against the 0.3 ns required. The RTL does not import the package yet,
and `rtl/files.f` does not list it.

| Setting | Before | After |
|---|---|---|
| `RX_DEFAULT_FPGA_DELAY` | 0 | 0 |
| `RX_DEFAULT_TAPS` | 0 | 4 |

## Not covered

nextpnr-ecp5's SDF gives no delay to the pin buffers, the DELAYF, the global
buffers and the global network, and no clock to output to the output
registers of the I/O logic. Δ is therefore the same 0.100 ns on every seed
(the 0.25 ns route from the `eth_rxc` buffer to its DCCA, less 0.05 and
0.10 ns into each input's I/O logic), and the real clock network delay is
not in it. The spread of Δ cannot differ from zero while those arcs are
fixed. The link, RGMII transmit and MDIO budgets have no routed check.
Every check was seen to fail on a doctored SDF or a changed allowance in
`tests/flow/test_io_delays.py`.
