Capture controller
==================

The capture controller records two chosen antennas into the 256 Mbit SDR
SDRAM for field diagnosis (``rtl/capture_controller.sv``). It is instantiated
in ``pucch_top`` as ``capture``, beside the top banks that carry the SDRAM
pins, and its registers are the block at 0x40000 of the register file.

Records
~~~~~~~

The controller follows two antennas, each named by its link and antenna index,
in the frame words that the alignment buffers receive. For every symbol it
writes one record of the two antennas' elements in pairs, A then B for each
subcarrier, followed by a tag word. A record of n_rb RBs is 24 × n_rb + 1 words
(961 for 40 RBs). Records follow one another without gaps in a ring of
8,388,608 words.

=======  ======================================================
Bits     Tag word
=======  ======================================================
31:16    slot
15:12    symbol
11:6     n_rb of the record
5:4      status of antenna A
3:2      status of antenna B
1:0      zero
=======  ======================================================

The status is 0 good, 1 failed (CRC failed or frame cut off by the receiver at
a loss of lock), 2 incomplete (words lost by the capture, a frame shorter or
longer than its header says, or a frame cut off by a restart of its link) or 3
missing. Elements that did not arrive are written as zero.

The frames of the two links are paired by slot and symbol. A frame whose
partner has not begun after 2,900 ``dp_clk`` cycles (1.08 symbol periods), or
whose lane is nearly full, is recorded alone with its partner missing. Each
lane holds 1,024 words, more than two frames of one antenna at 40 RBs, so
frames pair for any link skew up to the 2,900-cycle limit, which covers the
one symbol of skew that the links may have. The limit is fixed in cycles, so
the pairing rule assumes frames at the default ``SYMBOL_PERIOD``.

Until the first pair after arming, a frame without a partner that began
within 2,900 ``dp_clk`` cycles after arming took effect can be dropped,
because it may be the late half of a pair that began before arming. Frames
that began later follow the rule above from the start. With one link down at
arming, the records therefore hold the other antenna alone, one per symbol,
each is counted in ``PARTNER_MISSING``, and a trigger on a tag that is not
good fires on the first of them.

Ring and trigger
~~~~~~~~~~~~~~~~

Arming starts the ring at word 0 with the first complete record. The trigger
is a write to ``CAPTURE_CONTROL`` or, when enabled in ``TRIGGER_MATCH``, a tag
whose slot and symbol match, or a tag with an antenna that is not good. The
trigger word is the next word written after a register trigger, or the tag
itself. After a register trigger the state reads recording until the trigger
word is written. The capture writes ``POST_TRIGGER`` more words and stops. The
host finds the last tag in ``LAST_TAG`` and walks back through the records
with the n_rb of each tag. The oldest word is at ``WRITE_POINTER`` once the
ring has wrapped, and at 0 before.

Memory
~~~~~~

The memory is 256 Mbit x32 with 4 banks of 4,096 rows of 512 columns. Word
address w has column {w[10:5], w[2:0]}, bank w[4:3] and row w[22:11], so
successive bursts of eight words rotate through the banks and each burst
activates its bank while the previous one transfers. Writes and reads are
bursts of 8 with auto precharge at CAS latency 3. A refresh is issued within
7.2 µs of the last one. After configuration the controller waits 200 µs, then
precharges all banks, issues 8 refreshes and loads the mode register. A reset
of ``mem_clk`` repeats this without the wait. The SDRAM pins take the reset
one ``mem_clk`` cycle after the controller, so a command or write beat already
in the output stage still goes out; the reset and the precharge that follows
it leave the memory idle long before the next command.

Two antennas at the full rate are 26.9 M words/s, 26.9% of the memory cycles.
When words arrive faster than the memory takes them, 98.3% of the cycles carry
a word. The host reads about 2 M words/s: a burst read of 256 words of
``READ_DATA`` is answered about 132 µs after its request, because the host
port executes a burst one word at a time through the clock crossings.

The SDRAM clock pin rises half a cycle after ``mem_clk``. Read
data is taken by the input register CL + 1 cycles after the command leaves its
output register. This holds when the output delay of the clock pin plus the
input delay of a data pin is at least 2.5 ns plus the hold time of the input
register and at most 9.5 ns less its setup time (tAC 5.5 ns, tOH 2.5 ns).

Top-level connection
~~~~~~~~~~~~~~~~~~~~

The controller takes from each chain the frame word that the alignment
buffer accepts (``frame_valid`` and ``frame_ready`` both high). The word is
registered in the chain's part of ``pucch_top`` and again beside the
controller, because the chains sit in the four quarters of the device. Its
``dp_clk`` side takes ``local_capture_rst``, two stages from ``dp_rst`` like
every other unit, and its ``mem_clk`` side takes ``mem_rst`` from
``clock_reset``.

Every SDRAM output leaves through an I/O register on ``mem_clk``, and the
data pins return through one. The controller's own output flops then feed
these registers from the fabric.

======================================  =====================================
Pins                                    I/O cell
======================================  =====================================
``sdram_clk``                           ODDRX1F on ``mem_clk``, D0 low,
                                        D1 high
``sdram_cke``, ``cs_n``, ``ras_n``,     ODDRX1F on ``mem_clk``, D0 = D1
``cas_n``, ``we_n``, ``ba``,
``addr``, ``dqm``, ``dq`` (out)
``sdram_dq`` (in)                       IDDRX1F on ``mem_clk``, Q0 used
``sdram_dq`` (output enable)            one flop per pin in the fabric
======================================  =====================================

The output register adds one ``mem_clk`` cycle to every command and write
beat alike, so their relation at the pins is unchanged. IDDRX1F retimes the
word it takes on the rising edge, so Q0 follows one cycle after the capture
edge. Read data therefore reach the controller three cycles later than with
its own flops at the pins, and ``pucch_top`` sets ``CAPTURE_DELAY`` to 4. The
capture edge itself is still CL + 1 cycles after the command leaves its output
register.

nextpnr-ecp5 0.11 packs a flop into the tristate register of the I/O logic
only when the flop drives the T input of an instantiated I/O buffer directly.
For an inferred tristate it places a LUT inverter between the enable and T,
so the enable flops stay in the fabric. The output enable turns on with the
first write beat, which the device samples 9.5 ns after the launch edge.
With tIS of 1.5 ns the pin must drive by 8.0 ns, which allows the enable
path some time beyond the data's 4.5 ns through their I/O register and the
trace. The allowance is given in the SDRAM timing budget of the pin and bank
plan, and the top-level testbench delays the enable by exactly that much.
nextpnr does not time this path, because the flow sets no output
constraints, so the flow measures it on every routed run.

``CAPTURE_ROW_BITS`` of ``pucch_top`` (default 12) sets the row bits and so
the ring of 2^(CAPTURE_ROW_BITS + 11) words. The top-level testbench builds
with 1, a ring of 4,096 words (``tb/top/run.py --capture-row-bits``).



Capture registers
-----------------

These are in the ``mem_clk`` domain and get status REFUSED while it is in
reset and for two ``dp_clk`` cycles after.

====================  =====================  ====  ========  ===========================================
Address               Name                   Type  Reset     Contents
====================  =====================  ====  ========  ===========================================
0x40000               ``CAPTURE_CONTROL``    WO              [0] arm, [1] trigger, [2] abort
0x40004               ``CAPTURE_STATE``      RO    0         [1:0] state (0 idle, 1 recording,
                                                             2 triggered, 3 done), [4] ring wrapped,
                                                             [8] memory ready
0x40008               ``ANTENNA_A``          RW    0x00      [5:4] link, [1:0] antenna
0x4000C               ``ANTENNA_B``          RW    0x01      [5:4] link, [1:0] antenna
0x40010               ``TRIGGER_MATCH``      RW    0         [15:0] slot, [19:16] symbol, [24] trigger
                                                             on that tag, [25] trigger on a tag that
                                                             is not good
0x40014               ``POST_TRIGGER``       RW    0x400000  [22:0] words kept after the trigger word
0x40018               ``WRITE_POINTER``      RO    0         [22:0] next word to be written
0x4001C               ``TRIGGER_POINTER``    RO    0         [22:0] trigger word
0x40020               ``LAST_TAG``           RO    0         [22:0] last tag written
0x40024               ``READ_ADDRESS``       RW    0         [22:0] word that ``READ_DATA`` returns next
0x40028               ``RECORDS``            RO    0         records written since arming
0x4002C               ``PARTNER_MISSING``    RO    0         records with an antenna missing
0x40030               ``DAMAGED``            RO    0         records with a failed or incomplete frame
0x40400 + 4n, n<256   ``READ_DATA``          RO              word at ``READ_ADDRESS``, which advances
====================  =====================  ====  ========  ===========================================

Writes to ``ANTENNA_A``, ``ANTENNA_B``, ``TRIGGER_MATCH``, ``POST_TRIGGER`` and
``READ_ADDRESS``, reads of ``READ_DATA`` and an arm are REFUSED while the state
is recording or triggered. An arm is also REFUSED until the memory is ready.
Arming clears the pointers and counters. An abort stops the capture and keeps
what was written, and the state returns to idle. A trigger outside recording
does nothing. Every address of the ``READ_DATA`` window returns the next word,
so a burst read of up to 256 words returns consecutive words. A reset of
``mem_clk`` returns every register to its reset value and the state to idle.

A reset of ``dp_clk`` while the state is recording or triggered stops the
capture as an abort does, except that the state becomes done.
``WRITE_POINTER``, ``TRIGGER_POINTER``, ``LAST_TAG`` and the counters keep
their values, and nothing written after the reset began is counted as a
record. Words of the record that was cut by the reset can lie after
``LAST_TAG`` and belong to no record. The ``mem_clk`` side learns of the reset
through a two-flop synchronizer, and the lanes take no frames until it has
stopped the capture.

The capture's clock crossings are rows of the Clock crossings table of the
PUCCH detector specification.
