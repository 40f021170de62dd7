# Capture controller out of context, 2026-12-21

`make -C tb/unit/capture ooc` on the controller as it is connected in the top
level (refresh interval 680 cycles; nothing else changed since the run of
2026-12-20). The flow is the one described there: `synth_ecp5` on
`capture_controller`, then `nextpnr-ecp5 --out-of-context --placer static
--freq 133`, so both clocks are held to a third above `mem_clk`.

| Item | Value |
|---|---|
| `mem_clk` Fmax | 150.90 MHz (target 133) |
| `dp_clk` Fmax | 151.63 MHz (target 100, held to 133) |
| TRELLIS_COMB | 2,655 |
| TRELLIS_FF | 2,125 |
| DP16KD | 4 |

```
Info: Max frequency for clock 'mem_clk': 150.90 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock  'dp_clk': 151.63 MHz (PASS at 133.00 MHz)
```

The placement estimate was 118.99 and 128.78 MHz, and routing then met
both. The run has 140 more flip-flops and 51 more combinational cells than
the run of 2026-12-20; the cause was not traced.
