# Capture controller, full-size run

`make capture-full` (unit testbench `tb/unit/capture`, Verilator, the full
256 Mbit model with its ring of 8,388,608 words) on the RTL of this commit,
with the refresh limit `REFRESH_DUE` at 680 cycles. It took 5 minutes 22
seconds, of which 307 s were simulation, and gave 24 passed, 0 failed, with
no timing violation at the memory.

Four links send 40-RB frames on a grid of 1/28,000 s, skewed by 0, 400, 1,100
and 2,000 `dp_clk` cycles. Antenna A is link 1 antenna 2 and B is link 2
antenna 1. Slots run from 65,400 and wrap past 65,535 to 487. The trigger is a
tag match on symbol 13 of the 624th slot, with 100 words kept after it.

| Figure | Value |
|---|---|
| Words and memory cycles while recording | 8,393,466 of 31,193,142, 26.91% (two antennas need 26.9%) |
| Refreshes | 45,664, 1.02% of the cycles inside tRFC; longest gap 6,960 ns against the controller's 7.2 µs |
| Activates | 1,056,773, 3.39% of the cycles |
| Crossing FIFO and lanes at most | 12 and 276 words |
| `WRITE_POINTER` around the wrap | 8,388,569 at 311.967 ms, then 248 at 311.978 ms, wrapped flag set |
| Record across the end of the ring | slot 487 symbol 7, words 8,388,569 to 921, tag at 921 |
| Records written and whole records kept | 8,736 and 8,728 (slot 65,400 symbol 8 to slot 487 symbol 13), none missing or damaged |
| Final pointers | `WRITE_POINTER` 6,788, `LAST_TAG` = `TRIGGER_POINTER` = 6,687 |
| Oldest whole slot read back through `READ_DATA` | 13,454 words (13,454 to 26,907), 0 differ |
| Last slot read back, across the ring end | 13,454 words (8,381,842 to 6,687), 0 differ |

The ring keeps the last 6 symbols of the first slot and then 623 whole slots,
which is the capacity the specification derives.

Before this run the model was given the controller's own refresh limit of
7.2 µs. With `REFRESH_DUE` at 700 the unit's ring-wrap case then failed once
(a gap of 7,230 ns), because the refresh timer starts when the memory becomes
ready, about 12 cycles after the last initialization refresh, and prefetch
reads of the readout can add about 10 more. At 680 the longest gaps are 6,960
ns here and 7,070 ns in the wrap case, and a saturated write stream still
puts a word on 98.26% of the cycles.

Not checked here: results running during readout (a top-level case), the
part's own 7.8 µs limit (the stricter 7.2 µs is checked instead), and board
delays other than the unit testbench's 4.0 ns out and 1.5 ns in. Refresh and
activate shares are counted from commands, not from bus occupancy.
