# Flash port out of context, 2026-12-21

`bash flow/ooc_flash.sh OUT_DIR SEED`, for seeds 1 to 3, runs
`synth_ecp5 -nowidelut` on `flash_port` alone and `nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context --placer static --router
router2` with `ref_clk` constrained to 33.3 MHz and `dp_clk` to 100 MHz, a
third above their 25 and 75 MHz. nextpnr-ecp5 0.11.1, Yosys 0.69.

## Result

| Item | Value |
|---|---|
| `ref_clk` Fmax | 111.94 MHz (target 33.3) |
| `dp_clk` Fmax | 183.99 MHz (target 100) |
| LUT4 / CCU2C | 494 / 30 (576 TRELLIS_COMB) |
| TRELLIS_FF | 583 |
| DP16KD | 1, the page buffer |
| USRMCLK | 1 |

```
Info: Max frequency for clock  'dp_clk': 183.99 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'ref_clk': 111.94 MHz (PASS at 33.30 MHz)
Info: Max delay posedge dp_clk  -> posedge ref_clk: 1.29 ns
Info: Max delay posedge ref_clk -> <async>        : 5.12 ns
Info: Max delay posedge ref_clk -> posedge dp_clk : 1.40 ns
```

The worst `ref_clk` path runs from the page buffer output (4.85 ns clock to
output) through the register read multiplexer to the response register, 8.93
ns against a period of 30 ns. The worst `dp_clk` path goes from the
acknowledge synchronizer through `reg_ready` to the enables of the response
register. The crossing paths to the first synchronizer flops are at most
1.6 ns against the bound of 13.33 ns, and the `<async>` path is the route from
the SPI clock flop to the USRMCLK site.

| Seed | `ref_clk` MHz | `dp_clk` MHz | Longest crossing ns |
|---|---|---|---|
| 1 | 111.94 | 183.99 | 1.40 |
| 2 | 118.61 | 214.73 | 1.58 |
| 3 | 118.69 | 187.97 | 1.51 |

The unit takes about 580 LUTs and one EBR, well inside the 1,500 LUTs and 2
EBR of the estimate. The 154 synchronizer flops of the request and response
words are a quarter of the flops.

## Page buffer ports

The first build read and wrote the page buffer through one address, so Yosys
made a single port of the DP16KD. Its second output was left connected with
no clock, and `flow/cdc_check.py` stopped with a Python error on the routed
netlist of a small test design (`TypeError` in sorting its rows, from a block
RAM row whose target domain is `None`). The writes now pass through a
register, so the memory has a write port and a read port on `ref_clk`, and
the check passes.

| Build | `ref_clk` MHz | `dp_clk` MHz | TRELLIS_COMB | FF | `cdc_check.py` |
|---|---|---|---|---|---|
| one shared port | 121.37 | 192.09 | 545 | 540 | crashed |
| registered write port | 111.94 | 183.99 | 576 | 583 | 7 passed, 0 failed |

The check ran on a small test design of `clock_reset` (with its `flash_rst`
output) and `flash_port`, placed and routed on the device with the flash pins
of `constraints/pucch_top.lpf`:

```
dp_clk   ref_clk  u_flash.u_request_sync             41    2 flops     1.563     0.759    13.333    pass
dp_clk   ref_clk  u_flash.u_request_toggle_sync      1     2 flops     1.127     -        13.333    pass
ref_clk  dp_clk   u_flash.u_acknowledge_sync         1     2 flops     1.130     -        none      pass
ref_clk  dp_clk   u_flash.u_flash_reset_sync         1     2 flops     1.378     -        none      pass
ref_clk  dp_clk   u_flash.u_response_sync            33    2 flops     1.662     0.838    none      pass
```

## Not checked

`flow/cdc_check.py` gives no bound to crossings that start on `ref_clk`, so
the response, acknowledge and reset rows are measured but not held to
13.33 ns. No full-device run of `pucch_top` with the flash port was made. The
delay of the USRMCLK pad and of the flash pins is not in the nextpnr timing
model, so the SPI sampling margin rests on the 40 ns half period and the
figures above.
