# Flash port out of context with the start log and alive mark, 2026-12-23

The flash port now reads the start log page after the record, counts the
log while it streams in, writes start marks in the golden role and the
alive mark in the upgrade role, and takes `host_seen` from the register
file. `bash flow/ooc_flash.sh OUT_DIR SEED ROLE` was run on seeds 1 to 3 for
each role, three runs side by side, with `dp_clk` constrained to 100 MHz, a
third above its 75 MHz. The script now takes the image role as a third
argument and gives the wrapper a `host_seen` input, because the golden
image has no alive mark logic and the upgrade no decision logic, so one
role alone does not time the whole port. nextpnr-ecp5 0.11.1, yosys 0.69.

The first version of the new RTL met 100 MHz on every run, but only by
0.14 ns on seed 3 of the upgrade (101.37 MHz). The worst path of every
run, before the change and after it, starts at the page buffer's block RAM
output (5.05 ns clock to output, no output register) and passes four LUTs
to `spi_byte` or to `response_rdata`. The larger unit only lengthened its
routes:

```
Info:   clk-to-q  5.05  5.05 Source port.u_control.buffer.0.0.DOB0
...
Info:      setup  0.00  9.86 Source port.u_control.response_rdata_TRELLIS_FF_Q_3.DI
Info: 5.88 ns logic, 3.99 ns routing
```

Both selects were moved a cycle ahead of the block RAM data. `T_LOAD` now
registers the byte to send and whether it comes from the buffer, and
`T_SEND` only chooses between that byte and the buffer output. A buffer
access collects its lanes in a word of its own, loaded by lane enables
registered one access step ahead, and the response is that word or the
register word. No cycle count changes (the unit testbench times every
access, SPI byte and READ PAGE exactly). Simulation assertions compare the
registered selects with the expressions they replace. The final RTL also
stops the alive mark from being tried again after a wait for the flash has
timed out. Its worst path has two LUTs after the block RAM, or is a route
of the decision logic:

```
Info:   clk-to-q  5.05  5.05 Source port.u_control.buffer.0.0.DOB2
...
Info:      setup  0.00  7.80 Source port.u_spi.miso_q_LUT4_D_Z_LUT4_Z_2_B_TRELLIS_FF_Q.DI
Info: 5.46 ns logic, 2.34 ns routing
```

```
Info:   clk-to-q  0.46  0.46 Source port.u_control.mark_lost_LUT4_B_Z_LUT4_Z_2_B_TRELLIS_FF_Q_1.Q
...
Info: 1.92 ns logic, 6.10 ns routing
```

| Seed, role | Before (`277380e`) MHz | New logic MHz | Final RTL MHz |
|---|---|---|---|
| 1, golden | 113.13 | 109.65 | 131.42 |
| 2, golden | 111.22 | 114.21 | 128.17 |
| 3, golden | 113.69 | 108.57 | 130.21 |
| 1, upgrade | 109.42 | 111.15 | 130.45 |
| 2, upgrade | 113.77 | 108.41 | 124.77 |
| 3, upgrade | 111.74 | 101.37 | 132.08 |

| Role | Before LUT4 / FF | Final LUT4 / FF |
|---|---|---|
| golden | 589 / 593 | 683 / 670 |
| upgrade | 588 / 593 | 680 / 674 |

Each run also has one DP16KD. The path from the SPI clock flop to USRMCLK
was 4.88 to 5.59 ns on the final RTL, against 5.10 to 5.34 ns before.

The before figures of the upgrade role were taken with a copy of the
earlier script that set `IMAGE_ROLE` to 1. Only seeds 1 to 3 were run, and
the port was not placed and routed inside the full design.

## After the last revision of the flash document

With OPEN UPDATE erasing the record first, CONFIRM after the alive mark,
RECONFIGURE start marks and the damaged-log rule (RTL of `6c1ec3f`),
`flow/ooc_flash.sh` in the golden role gave 128.09 MHz on seed 1 and
119.55 MHz on seed 2 (100 needed). The upgrade role and seed 3 were not run
again.
