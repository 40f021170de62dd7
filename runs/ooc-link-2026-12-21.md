# Link receiver crossing FIFO write side, 2026-12-21

The link framer writes into the crossing FIFO at `link_clk`. Its write
enable used to depend on the FIFO's `wr_ready` in the cycle of the write. A
refused word was detected as `fifo_valid && !fifo_ready`, and that term,
with the end-word acknowledge, steered the framer's data enables and its
frame flags. In the full device the FIFO's registered room flag `wr_room`
reached these enables over 3.0 to 3.6 ns wires with two LUT levels after
them.

## Change

`async_fifo` takes a parameter `WORDS_IN_HAND` (default 1, the present
behaviour). With a larger value the registered room flag behind `wr_ready`
is computed against `DEPTH - WORDS_IN_HAND`, and `wr_ready` high in a cycle
allows a word `WORDS_IN_HAND - 1` cycles later whatever `wr_ready` is then.
With two words in hand a writer can register its valid against `wr_ready`.
Every write is still checked against the one-word flag, so a writer that
breaks the rule can lose a word but never overwrite one. In simulation such
a word raises an error.

The link receiver uses three words in hand. The framer copies `fifo_ready`
into a register of its own (`fifo_room`) and registers every word against
that copy, so the only path from the FIFO into the framer ends at one flop.
A word that finds no room in the copy cuts the frame as a refused word did
before, and the failed end word goes out once the copy shows room again. The
frame is now cut up to two words earlier when the FIFO fills, and a flush
that closes the FIFO is seen two cycles later as no room.

In the synthesized `link_receiver_ooc` the room flag reached 34 framer flops
before, on their CE and D pins through up to two LUTs. Now `wr_room` stays
inside the FIFO, and `wr_room_ahead` reaches one framer flop through one LUT
(the AND with `wr_open`).

## Commands

```
make -C tb/unit/link timing SEEDS=1 BUILD=<build folder>
```

and the three nextpnr commands of that target with `--seed 2` and
`--seed 3`, three at a time, followed by `tb/unit/link/timing.py` over seeds
1 to 3. The before column is the same flow on the sources as they were
before this change.

## Result

Every top meets its target on every seed, before and after.

| Top | Clock | Target (MHz) | Before, seeds 1 to 3 (MHz) | After, seeds 1 to 3 (MHz) |
|---|---|---|---|---|
| `link_receiver_ooc` | `link_clk` | 165 | 175.0, 179.0, 184.0 | 182.4, 173.5, 169.0 |
| `link_receiver_ooc` | `dp_clk` | 100 | 162.8, 162.5, 161.9 | 165.4, 165.2, 163.8 |
| `link_core` | `link_clk` | 165 | 185.2, 177.3, 178.4 | 170.9, 180.7, 185.8 |
| `alignment_buffer` | `dp_clk` | 100 | 141.6, 146.1, 140.2 | 122.0, 136.7, 120.2 |

| Top | TRELLIS_COMB before / after | TRELLIS_FF before / after |
|---|---|---|
| `link_receiver_ooc` | 1,926 / 1,981 | 1,355 / 1,357 |
| `link_core` | 1,708 / 1,720 | 1,137 / 1,138 |
| `alignment_buffer` | 935 / 958 | 438 / 438 |

Out of context the room flag was not the slowest path before either, so the
Fmax moved within the spread of the seeds. The slowest receiver path after
the change (seed 3, 5.92 ns) runs inside the FIFO, from the synchronized
read pointer through the count into `wr_room`. The slowest `link_core` paths
are in the framer's payload count (seeds 1 and 2, 5.85 and 5.53 ns) and a
lane's word flag (seed 3).

```
Info: Max frequency for clock 'link_clk': 168.98 MHz (PASS at 165.02 MHz)
Info:   clk-to-q  0.46  0.46 Source crossing.rd_ptr_in_wr_TRELLIS_FF_Q_8.Q
Info:      setup  0.00  5.92 Source crossing.wr_room_TRELLIS_FF_Q.DI
```

The alignment buffer was not changed. Its LUT4 count went from 573 to 596
because `ebr_registered_ram` gained read enables and a read clock, all
constant there, which moved the ABC mapping of the buffer's control logic.
Its slowest paths after the change start at `late_limit` and `link_locked`,
not at the block RAM.

## Verification

`make -C tb/unit/link` passes its five runs, and the receiver testbench its
1,032,240 checks, as before. With the framer's cut taken out (`blocked` tied
low) the receiver testbench fails 263 checks in the full FIFO case, and with
two words in hand instead of three the FIFO's error stops it in the same
case. Without that error the full FIFO case did not tell one word in hand
from three, because the words lost belong to a frame that is cut anyway.
`tb/unit/common/tb_async_fifo.sv` runs two new writers, one that registers
its valid against `wr_ready` with two words in hand and one that copies
`wr_ready` first with three, through the same resets and stalls as the
others. With the room flag computed for one word fewer in hand both fail
(3,459 and 1,066 errors).

## Not checked

The full device was not placed and routed, so the effect on the FIFO to
framer paths there (down to -2.14 ns of slack on `78b7273`) is inferred from
the netlist and not measured. Paths between `link_clk` and `dp_clk` are not
timed out of context.
