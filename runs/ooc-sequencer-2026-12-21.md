# Sequencer and register file out of context, 2026-12-21

`make -C tb/unit/sequencer ooc` on the RTL of `0105fa2`, after the slot-jump
change (the sequencer follows a jump announced by a good symbol-0 frame and
gives a link without data the buffer slot of its last ended frame) and the
registered `link_state` and `detect_busy` inputs. Both units are held to
100 MHz, a third above `dp_clk`, on seeds 1 to 5.

| Unit | Seeds 1 to 5 (MHz) | Before (2026-12-20) |
|---|---|---|
| `slot_sequencer` | 104.11, 106.08, 103.83, 104.67, 106.20 | 105.7 to 112.2 |
| `register_file` | 146.43, 155.18, 159.31, 160.62, 158.91 | 161 |

The sequencer synthesizes to 3,933 LUT4, 545 CCU2C, 3,879 flip-flops and 13
DP16KD, against 3,398 LUT4 and 513 CCU2C in `runs/size-2026-12-21.md`, so
the slot-jump change and the input registers added about 535 LUT4. It still
meets its target on every seed, with 3.8% of margin at the worst. The paths
of this run were not read.
