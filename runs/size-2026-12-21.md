# Unit sizes against their estimates

Each datapath unit was synthesized alone from `rtl/files.f` with its own
module as the top, the same `local_*` keep rule as `flow/synth.tcl`, and
`synth_ecp5 -nowidelut`. The LUT figure compared with the estimate counts a
CCU2C as two LUT4, because it fills both LUTs of a slice half. Distributed
RAM (TRELLIS_DPR16X4), flip-flops and block RAM are listed apart. The
estimates are the per-instance budgets of the design.

| Unit | Estimate (LUT) | LUT4 | CCU2C | LUT total | Ratio | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| `link_receiver` | 1,100 | 1,343 | 177 | 1,697 | 1.54 | 1,330 | 0 | 2 | 0 |
| `alignment_buffer` | 800 | 561 | 146 | 853 | 1.07 | 499 | 0 | 12 | 0 |
| `correlation_engine` | 5,000 | 3,916 | 1,252 | 6,420 | 1.28 | 6,183 | 72 | 0 | 24 |
| `accumulator_bank` | 300 | 898 | 5 | 908 | 3.03 | 876 | 0 | 24 | 0 |
| `detector` | 6,000 | 3,131 | 990 | 5,111 | 0.85 | 7,445 | 17 | 4 | 32 |
| `slot_sequencer` | 2,500 | 3,398 | 513 | 4,424 | 1.77 | 3,811 | 110 | 13 | 0 |

The bank, the sequencer and the link receiver are above one and a half
times their estimates.

## Accumulator bank

The netlist of the bank holds 864 flip-flops that are the fabric output
registers of its memories (`acc_read_reference` and `acc_read_data`, 144
bits each, and `partial_read_word` and `partial_data`, 288 bits each) and
898 LUT4. Every DP16KD has an output register of its own, which Yosys never
uses, so the flip-flops look like waste. With the memories behind
`ebr_registered_ram` they went to 13, but the full device then routed much
worse (see `pnr-full-2026-12-21-causes.md`). The half selection had
merged with the component selection of `pucch_top` into cones fed straight
from block RAM pins along a row, and keeping the two apart helped only
partly. The bank was restored, and the flip-flops
stay until the block output register can be used together with them, at
one more cycle of read latency.

The LUTs are not waste, and the estimate of 300 did not count them. Every
bit of a partial word must be selected twice, once for the engine and once
for the detector, because the two halves swap owners at each slot
(2 x 288 = 576 LUT4), and the write data is forced to zero while the bank
clears itself after reset (288 LUT4). The read and write address
multiplexers of the two halves (4 x 9 LUT4) and the clear counter make up
the rest. The floor for this structure is therefore about 900 LUT4. The
estimate must be raised to 900 or the bank reorganized, for example with the
detector's component selection (now 3-to-1 over 288 bits in `pucch_top`)
moved into the bank so that only 96 bits leave it.

## Slot sequencer

The sequencer's submodules were synthesized as tops of their own to split
the total.

| Part | LUT4 | CCU2C | LUT total | DPR16X4 |
|---|---|---|---|---|
| four `sequencer_link` monitors | 952 | 132 | 1,216 | 0 |
| `sequencer_commit` | 511 | 56 | 623 | 56 |
| `sequencer_issue` with its queues | 307 | 59 | 425 | 22 |
| `sequencer_scan` | 210 | 33 | 276 | 0 |
| `slot_sequencer` itself (control, table port, header pipeline, page buffers) | 1,418 | 233 | 1,884 | 32 |

Each link monitor compares the event slot with three slots and a run
position and checks three history entries (about 100 LUT4 of 16- and 20-bit
comparators), and counts silence and bad runs on carry chains. Nothing there
is duplicated. The flip-flops are dominated by the page header, which is
held as registers in four places on its way from the host to the detector:
the shadow header, the pending header, the scanned header and the level
sets of the current and the detected page, about 1,300 flip-flops in all
(the flattened netlist names 412 after `shadow`, 220 after `pending_header`,
247 after `scan_header` and 219 after each level set). These cost
flip-flops and load enables, not LUTs, and moving them into distributed RAM
would add about 220 RAM LUTs for the 3-page level table, so it was not done.
The estimate of 2,500 did not count the four link monitors and the commit
pass as they were built, and must be raised to about 4,500.

The two input registers added for timing (see
`pnr-full-2026-12-21-causes.md`) left the size within 30 LUT4 of the figure
above.

## Link receiver

`link_core` takes 1,238 LUT4 and 139 CCU2C: the framer 566 and 30 (its CRC
step over 20 bits a cycle, 252 LUT4, and the header and majority checks),
five lanes at 112 and 17 each (bit window, two 16-bit word matches, the
four-word deskew line with its 4-to-1 multiplexer, eye search counters) and
the training sequencer 99 and 16. The crossing FIFO adds about 100 LUT4 and
35 CCU2C. Each lane's deskew line is 64 flip-flops and 16 LUT4, which
distributed RAM would not make smaller. No part was found to be wasteful.
The estimate of 1,100 left out the CRC step and the per-lane matching and
must be raised to about 1,700.

## After the changes

| Unit | LUT4 | CCU2C | LUT total | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| `accumulator_bank` | 898 (restored) | 5 | 908 | 876 | 24 |
| `alignment_buffer` | 561 → 509 | 146 → 146 | 853 → 801 | 499 → 438 | 12 → 12 |
| `detector` | 3,131 → 3,058 | 990 → 990 | 5,111 → 5,038 | 7,445 → 7,223 | 4 → 4 |
| `slot_sequencer` | 3,398 → 3,427 | 513 → 513 | 4,424 → 4,453 | 3,811 → 3,821 | 13 → 13 |
| `link_receiver` | 1,343 → 1,342 | 177 → 177 | 1,697 → 1,696 | 1,330 → 1,355 | 2 → 2 |

The correlation engine and the bank are as before. The buffer lost its
32-bit fabric output register and gained the two staged events of its queue
(about 50 flip-flops), and Yosys built the smaller queue logic with fewer
LUTs. The detector lost its 106-bit fabric table register and the read-
during-write bypass that Yosys had built around each outcome table (about
100 LUT4 and 110 flip-flops). The link receiver gained the registered CRC
chunk and the local copy of `n_rb`.

For the whole device (`make synth` settings on `78b7273` with these
changes) LUT4 went from 36,876 to 36,712 and TRELLIS_FF from 51,335 to
50,979. With the bank change as well it was 35,145 LUT4 and 47,527
flip-flops.

## Not checked

The figures come from a flattened synthesis, so the split by submodule
comes from separate runs whose constant propagation across the boundaries
differs slightly from the whole unit. Placed TRELLIS_COMB counts are higher
than these LUT totals, because a slice holding a CCU2C or distributed RAM
takes no other logic.
