# Full device: logic depth of the remaining clocks, routed with the new settings

The routes of `pnr-full-2026-12-21-router.md` put the worst paths of the
clocks other than `dp_clk` in a few places, each several LUT levels deep
behind wires of 1 to 3 ns: the capture registers' request decode (`mem_clk`,
eight levels), the framer's CRC step and the deskew and lock decisions (link
clocks, five to seven), and the host request engine's reply timer and
request checks (`eth_clk`, seven). The worst `dp_clk` path of F4, seed 1 ran
from the register file's commit page id through the sequencer's repeat
compare into the commit decision.

## Changes

| Unit | Change | Commit |
|---|---|---|
| Capture registers | request decoded into flops a cycle before it acts, read word sampled then, ready from a flop; stream burst fields load every cycle | `73cbebe` |
| Link receiver | CRC as one balanced XOR per bit; new-word strobe, active state, count limits, deskew step and limit from registers | `c45ae72` |
| Sequencer | commit request, page id and repeat check registered where they enter | `1ca3c9f` |
| Host port | reply timer times out on its top bit; request type, length and sequence compares, last-word compare, parser byte pick and framer flags from registers | `a28221c` |
| PHY management | request flops start empty at configuration (the four-state run had found `eth_phy_rst_n` unknown on `7ec4365`) | `c719244` |

The unit benches kept their counts (capture 280, link 1,032,240, sequencer
459, host 307, PHY management 2,108), every new stand-in register has an
assertion that was seen to fire on a wrong copy, and the top-level cases
passed (303) on `1ca3c9f`, in the host change's own tree and in the CI run
of `2fce720`, which holds both. Out of context: capture `mem_clk` 133.5, 134.1 and 150.2 MHz (152.4,
142.2, 148.9 before, 133 needed), link core 197.4 to 203.5 MHz and receiver
178.7 to 181.9 (165 needed), host port `eth_clk` 177.43 (178.73 before, 165
needed). The capture's lower figures come from the SDRAM scheduler's
activate decision and the stream's live flag, which are now its worst
paths; they still meet the out-of-context target.

## Full device, `a28221c`

`make seeds TIMING=record` with the flow of `464aa3f` (register file box,
router2 history weight 2.0 and box margin 6): 64,259 logic cells of 83,640
(77%), 54,833 flip-flops. Seeds 5 to 8 were run the same way
(`make seeds SEEDS="5 6 7 8" TIMING=record`) when seeds 1, 3 and 4 diverged.

| Seed | `dp_clk` estimate (MHz) | Lowest overused wires (iteration) | Outcome |
|---|---|---|---|
| 1 | 79.48 | 482 (37) | climbed to 5,048 at 60, stopped |
| 2 | 75.59 | 0 (133) | routed in 752 s |
| 3 | 81.73 | 327 (46) | climbed to 2,320 at 68, stopped |
| 4 | 81.32 | 413 (38) | climbed to 2,487 at 62, stopped |
| 5 | 71.85 | 307 (49) | climbed to 1,429 at 68, stopped |
| 6 | 80.91 | 0 (76) | routed in 735 s |
| 7 | 78.60 | 69 (65) | climbed to 699 at 109, stopped |
| 8 | 76.46 | 35 (104) | 192 at 153, still climbing, stopped |

The placements of seeds 1, 3 and 4 were routed again with stronger settings
to see whether the settings alone could carry them. A history weight of 4.0
(box margin 6) fell only to 1,753 to 2,651 overused wires; a box margin of
12 (history weight 2.0) reached 132 and 68 on seeds 3 and 4 and climbed
again. Neither was adopted.

| Clock (MHz) | Target | Seed 2 | Seed 6 | `5e54a3a`, best of four seeds per clock | F4 seed 2 (`7ec4365`) |
|---|---|---|---|---|---|
| `dp_clk` | 75 | 73.81 | 67.45 | 70.95 | 73.94 |
| `eth_clk` | 125 | 136.07 | 122.03 | 121.09 | 126.55 |
| `mem_clk` | 100 | 107.84 | 101.78 | 103.44 | 72.58 |
| link clock 0 | 125 | 125.50 | 106.67 | 120.05 | 139.90 |
| link clock 1 | 125 | 123.90 | 137.48 | 133.76 | 99.00 |
| link clock 2 | 125 | 127.29 | 138.85 | 142.51 | 140.57 |
| link clock 3 | 125 | 143.35 | 152.30 | 111.26 | 138.29 |
| `eth_rx_clock` | 125 | 163.83 | 143.25 | 191.72 | 134.19 |
| hold violations | 0 | 0 | 0 | 0 | not read |
| crossing check (passed, failed) | | 96, 0 | 96, 0 | 96, 0 | not run |

Seed 2 meets `eth_clk`, `mem_clk`, three link clocks and the receive clock;
`dp_clk` misses by 0.21 ns and link clock 1 by 0.07 ns. Its worst paths:

```
dp_clk: sequencer.table_request_index -> header_address, 5.77 ns wire
        (75,42) -> (30,43), four LUT levels of the table write decode,
        3.38 ns wire into the enable of the shadow header (13.55 ns)
link 1: lane[1] word match -> 2.60 ns wire -> lane[2] expect_word enable
        (two levels, 8.07 ns)
```

Seed 6 misses three clocks, each on one long wire: a bank block RAM output
(4.85 ns clock to output) over a 9.64 ns detour into `partial_data`
(`dp_clk`); a lane's word into the receiver's centre and load decisions over
a 4.77 ns wire (link clock 0); the host command FIFO's write pointer over
7.66 ns into its distributed RAM (`eth_clk`).

## A further change, tried and not adopted

The worst path of seed 2 was taken on: the sequencer's header field
enables were decoded from the table request index in the cycle of the
write. A trial registered one write flag per field in the check stage
before it, with an assertion against the old decode (seen to fire on a
shifted copy; sequencer bench 459 passed). Its netlist was placed and
routed on seeds 1 to 8 with the flow of `464aa3f`. The placer estimated
`dp_clk` at 77.73 to 82.20 MHz, but no seed routed: the lowest overused
wires were 281, 139, 504, 491, 511, 704, 538 and 31 on seeds 1 to 8, and
each climbed again (seed 8 to 1,711 at iteration 159). A netlist change of
this size moves the whole placement, so the routability of one seed does
not carry over. The change was kept out of the RTL: with it no seed routed,
against two of eight without it, so no bitstream could be built from it.

After this round the committed seed of the Makefile (`SEED`) is 2, the
seed that routed and came closest; seeds 1, 3 and 4 are the three others
that `make seeds` reports.

## Not done

The sequencer's table write decode, the bank's block RAM output register and
the lane-to-lane match enables were not changed; they are the next paths.
The route converged on two of eight seeds, so the congestion below the
middle row is reduced, not solved. The top-level cases passed on the tree
of `a28221c` as a whole in the CI run of `2fce720` (303). The picture is the placement of seed 2
(`pnr-full-2026-12-21-depth-placement.png`, row 0 at the top).
