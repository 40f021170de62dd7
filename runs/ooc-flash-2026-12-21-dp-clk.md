# Flash port out of context on dp_clk, 2026-12-21

The flash side of the port moved from `ref_clk` to `dp_clk`, so that
`ref_clk` feeds only the PLLs and the design has eight logic clocks (see
`pnr-full-2026-12-21-globals.md`). The SPI clock is now `dp_clk`/6 through
a divider in `flash_spi`, and the pulse, gap and time-out counts are
parameters. `bash flow/ooc_flash.sh OUT_DIR SEED` now synthesizes a wrapper
that ties `flash_clk` to `dp_clk`, as `pucch_top` does, and constrains
`dp_clk` to 100 MHz, a third above 75 MHz. Seeds 1 to 3, nextpnr-ecp5
0.11.1, working tree of `62a5b20` with the change.

| Seed | `dp_clk` MHz (100 needed) | SPI clock flop to USRMCLK ns |
|---|---|---|
| 1 | 115.07 | 5.34 |
| 2 | 109.71 | 5.37 |
| 3 | 108.14 | 5.35 |

593 TRELLIS_COMB, 593 TRELLIS_FF and one DP16KD, against 576 and 583 on
`ref_clk`; the divider and the wider counts add about ten of each.

The worst path is unchanged in kind. It starts at the page buffer's output
without an output register (5.05 ns clock to output) and passes four LUTs to
the SPI byte load:

```
Info:   clk-to-q  5.05  5.05 Source port.u_control.buffer.0.0.DOB4
Info:    routing  1.18  6.23 Net port.u_control.buffer.0.0_DOB4[1] (62,46) -> (60,44)
...
Info:      setup  0.00  8.69 Source port.u_spi.miso_q_LUT4_D_Z_LUT4_Z_C_TRELLIS_FF_Q.DI
Info: 5.88 ns logic, 2.81 ns routing
```

The margin over 100 MHz is 8 to 15%, less than the other units keep. The
buffer could take its output register at one more cycle of read latency;
that was not done, because the path has 13.3 ns in the device and the port
sits alone near the configuration pins.
