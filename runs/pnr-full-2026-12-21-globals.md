# Full device with every unit, and the clocks that never reached a global

The first full-device runs with the capture controller, flash port and PHY
management connected were made on snapshots of the tree between `b7fb6b8`
and `59444d2` (the latter with the block RAM output registers), with the
settings of `flow/pnr.sh` and `--timing-allow-fail`, seeds 1 to 4 side by
side. None of them finished: router2 reached 600 to 2,300 overused wires by
iteration 30 and then climbed again (9,223 at iteration 79 on seed 1, 29,429
at iteration 61 on an earlier seed 2), and they were stopped.

Reading the logs for the cause showed a fault that is older than these
units. nextpnr-ecp5 promotes every clock to a DCCA, but only 8 of the 16
global networks can feed a clock that also reaches block RAM or multiplier
clock pins, and a clock that reaches only register clock pins takes the
lowest free network even when it is one of those 8. The design had 9 clocks
before this round and 11 after it, and nextpnr routes the largest ones last:

```
Info:     routing clock net $glbnet$mem_clk_pin using global 0
Info:     routing clock net $glbnet$eth_txc_clk using global 1
Info:     routing clock net $glbnet$eth_rxc$TRELLIS_IO_IN using global 2
Info:     routing clock net $glbnet$ref_clk$TRELLIS_IO_IN using global 3
Info:     routing clock net $glbnet$chain[3].receiver.link_clk using global 4
...
Info:     routing clock net $glbnet$chain[2].receiver.link_clk using global 7
```

`dp_clk`, and in this round `eth_clk` and `mem_clk` too, were skipped. A
promoted net is marked global, so router2 does not route it either: the
routed netlist of every earlier full-device run has no routing for
`$glbnet$dp_clk` (its `ROUTING` attribute is empty), nextpnr timed `dp_clk`
as an ideal clock, and the bitstreams packed from those runs had no
datapath clock. The figures for `dp_clk` in `runs/pnr-full-2026-12-20-*.md`,
`runs/pnr-full-2026-12-21-regions.md` and the causes record are therefore
figures of an ideal clock, and the "routes and packs" of the earlier README
did not hold for the datapath. No check looked at it. `flow/report.py
--global`, now part of `make pnr`, fails when the log does not show a clock
routed on a global network; on the regions run it reports `clock dp_clk is
not routed on a global network`.

## Fixes tried

| Attempt | Change | Result |
|---|---|---|
| 1 | 90° transmit clock and 180° SDRAM clock replaced by output registers on `eth_clk` (TXC edge-aligned, delayed by the PHY) and on `mem_clk` (inverted), so that 9 clocks remain | not enough alone: `ref_clk` clocks the flash port and still takes a global |
| 2 | a DCCA in the RTL for each of the 8 clocks other than `ref_clk`, and `--no-promote-globals` | every clock routed on a global (`dp_clk` on global 6), but router2 then stopped at once on all 4 seeds: `ERROR: Failed to route arc 0.0 of net 'chain[3].receiver.link_clk', from X0/Y0/G_CLKO_RDCC10 to X124/Y66/CLK2_SLICE` (and the same for `eth_clk`, `mem_clk`) |
| 2a | the same on a design of one DCCA and eight flip-flops | the same error, so nextpnr-ecp5 0.11 does not route a net from a DCCA of the netlist when promotion is off |
| 3 | the DCCAs of attempt 2 with promotion on | on the small design nextpnr marks the DCCA's net global without adding a buffer and routes it; on the full design it also promoted `ref_clk`, which took global 0, and `chain[3].receiver.link_clk` was left off the globals (seed 1, netlist of `1a8cb67` with the changes of attempts 1 and 2) |

```
Info:     routing clock net $glbnet$ref_clk$TRELLIS_IO_IN using global 0
Info:     routing clock net chain[1].receiver.link_clk using global 1
...
Info:     routing clock net dp_clk using global 7
```

The route of that run, the first with `dp_clk`, `eth_clk` and `mem_clk` on
globals, fell to 783 overused wires at iteration 47 and then climbed again
(5,823 at iteration 66), as the runs without the globals had done, and was
stopped. So the divergence of the runs with every unit is not caused by the
clocks alone; with 76% of the logic cells in use it is congestion.

A second run of the same netlist and seed with `--router2-heatmap` repeated
the same course (585 overused wires at iteration 40, 867 at 50) and showed
where it is. At iteration 47, 1,252 of the 1,566 overused wire counts
belonged to nets of chain 0, against 20 to 49 for each other chain, in the
inner part of the lower left quarter, between its multipliers (row 58) and
its bank (row 70). The most congested nets are the bank's write address and
data, its output word, the engine's fold stages and the chain's bank reset
copy:

```
(11, 'chain[0].local_bank_rst_TRELLIS_FF_LSR_Q[0]'), (7, 'chain[0].bank.reference_q[0]'),
(7, 'chain[0].bank.gen_half[0].half_memory.write_address[4]'), (6, 'chain[0].engine.product[1][134]')
```

Chain 2, its mirror on the right, is not congested. One difference in the
floorplan is that the flash port's page buffer takes two sites of row 70
beside chain 0's bank, which pulls the flash port's logic into that area;
other differences (pin positions, the placer's spread) were not examined.
Moving the flash buffer out of the chains' rows is the cheap first step,
and it was not tried. The run was stopped before it wrote a routed netlist,
so it has no placement picture.

Nine clocks reach logic: the eight with DCCAs and `ref_clk`, which clocks
the flash port (583 flip-flops and its page buffer) and the reset counters.
nextpnr-ecp5 0.11 cannot put nine such clocks on globals, and in the order it
routes them one is always left out. The fix that remains is to clock the
flash port from one of the eight (for example `dp_clk`, with the SPI clock
divided to keep 12.5 MHz) so that `ref_clk` drives only the PLL inputs and
is not promoted. It changes the flash port's clocking, crossings and tests
and was not done in this round.

The flow is left with the DCCAs of attempt 2 and `--no-promote-globals`,
which stops in router2, because attempt 3 gives a bitstream with one link
clock unrouted. `make pnr` therefore fails, as it should until the flash
port moves. No placement picture is kept: the failing runs wrote no routed
netlist. The utilization after packing (netlist of `1a8cb67` with the
changes above) was 63,150 of 83,640 logic cells (75%), 54,148 flip-flops,
180 of 208 DP16KD, 128 of 156 MULT18X18D and 8 DCCA.

## Flash port on dp_clk (attempt 4)

The flash side of the flash port moved from `ref_clk` to `dp_clk` with an SPI
clock divider, so `ref_clk` drives only the two PLLs' CLKI pins and the
design has eight logic clocks, each behind its DCCA. `--no-promote-globals`
was dropped from `flow/pnr.sh`. The page buffer of the flash port also moved
from row 70 to two free sites of row 82, out of the rows between chain 0's
multipliers and banks. Working tree of `62a5b20` with those changes, seeds 1
and 2, with and without `--tmg-ripup`:

```
Info: Promoting globals...
Info:     promoting clock net chain[1].receiver.link_clk to global network
...
Info:     promoting clock net eth_rx_clock to global network
Info: Routing globals...
Info:     routing clock net chain[1].receiver.link_clk using global 0
Info:     routing clock net chain[3].receiver.link_clk using global 1
Info:     routing clock net chain[0].receiver.link_clk using global 2
Info:     routing clock net chain[2].receiver.link_clk using global 3
Info:     routing clock net mem_clk using global 4
Info:     routing clock net eth_clk using global 5
Info:     routing clock net dp_clk using global 6
Info:     routing clock net eth_rx_clock using global 7
```

Exactly the eight DCCA outputs were promoted and each took a global, so the
clock fault is fixed. The route still diverged on both seeds, as before:

| Iteration | 10 | 20 | 25 | 29 | 35 | 40 | 45 | 50 |
|---|---|---|---|---|---|---|---|---|
| seed 1, overused wires | 7,274 | 2,099 | 1,506 | 1,427 | 1,626 | 2,301 | 3,473 | |
| seed 2, overused wires | 6,576 | 1,796 | 1,340 | 1,186 | 1,358 | 1,975 | 3,358 | 5,775 |

The runs with `--tmg-ripup` followed the same course (2,407 and 2,255
overused wires at iterations 39 and 41) and all four were stopped. Moving the
flash buffer did not change the course, so the congestion has another cause.
