PUCCH detector specification
============================

Design
------

The detector receives frequency-domain resource elements of 16 antennas on
four LVDS links, detects the PUCCH format 1 and short-format resources of up
to 256 users per slot, and sends one 8-byte record per user to the host over
RGMII. A format 1 user can have a HARQ-ACK resource and an SR resource in the
same slot, and a short-format user has one resource per hypothesis (`Short
format`_), so a slot holds up to 512 resources. The top level is ``pucch_top`` on the LFE5U-85F, speed
grade 7, in the CABGA554 package.

Each link feeds its own receive chain: a link receiver, an alignment buffer, a
correlation engine and an accumulator bank. One slot sequencer drives the four
engines in lockstep, symbol by symbol, from the page of tables that the host
committed for the slot. Each engine correlates every resource block (RB) of a
symbol against the conjugate base sequence, takes a 12-point IDFT per antenna
to get a cyclic-shift delay profile, and despreads the time covers of the
reference and data symbols of every resource into the accumulator bank. At the
last symbol of each hop the bank folds the resource into per-antenna partial
sums. At the end of the slot the detector normalizes every antenna by its own
noise estimate, combines the antennas of the valid links, tests each resource
against its threshold, decides HARQ-ACK and SR, and reports SINR.

Fixed figures
~~~~~~~~~~~~~

=====================================  ===============================
Antennas                               16 (four per link)
Control region                         40 RBs, 480 subcarriers
Symbol rate                            28,000 symbols/s (35.714 µs)
Symbols per slot                       14 (slot 500 µs)
Users per slot                         256, with up to 512 resources
Elements per antenna                   13.44 M/s
Elements in all                        215 M/s
=====================================  ===============================

Clocks
~~~~~~

=================  ===========  ================================================
Clock              Frequency    Source
=================  ===========  ================================================
``ref_clk``        25 MHz       oscillator on ULC_GPLL0T_IN
``dp_clk``         75 MHz       PLL A
``eth_clk``        125 MHz      PLL A
``eth_txc``        125 MHz      ``eth_clk`` through an output register, edge-aligned
``eth_rx_clk``     125 MHz      PHY RXC on a PCLK pin
``mem_clk``        100 MHz      PLL B
``link_eclk[k]``   250 MHz      forwarded link clock on a PCLKT pin, ECLKSYNCB
``link_clk[k]``    125 MHz      CLKDIVF ÷2 of ``link_eclk[k]``
=================  ===========  ================================================

Rates and sizes
---------------

One symbol period is 1/28,000 s = 35.714 µs, which is 2,678.6 cycles of
``dp_clk`` and 4,464.3 cycles of ``link_clk``. A link carries four antennas of
480 elements, that is 1,920 elements or 61,440 payload bits per symbol
(53.76 M elements/s, 1.72 Gb/s). The engine takes one element per cycle, so it
is busy for 1,920 of 2,678 cycles (71.7%).

The five lanes of a link run at 500 Mb/s, 2.5 Gb/s in all. After 1:4 gearing a
link delivers 20 bits per ``link_clk`` cycle. A frame of 40 RBs is 771 lane
words of 80 bits (`Link frame`_), which takes 3,084 cycles of the 4,464 in a
symbol period, a load of 69%.

Engine cycles per symbol
~~~~~~~~~~~~~~~~~~~~~~~~

An RB takes 48 element cycles. Updates for an RB overlap the elements of the
next RB, and an update takes one cycle, or three at the last symbol of a hop
because the fold uses the cover multipliers for two more cycles. The elements
of RB b+2 wait until every update of RB b has been issued, because they
overwrite its half of the tap buffer.

* Spread load: the updates of RB b may start ``TAP_LATENCY`` (32) cycles
  after its last element, and RB b + 2 waits for the last of them, so up to
  16 update cycles per RB hide behind the elements of RB b + 1. With 512
  resources over 40 RBs (about 13 per RB) a symbol takes 1,920 cycles plus
  the pipeline tail; the sequencer's unit testbench measures 1,954 to 1,987.
* Worst case: all 512 resources end their hop in one symbol and are packed
  into six RBs (85 or 86 each), so each of the six RBs holds the element
  stream for up to 3 × 86 − 16 = 242 cycles. The sequencer's unit testbench
  measured 3,198 cycles for the symbol at 40 RBs (42.6 µs, 1.19 periods),
  because the fold bubbles of one RB partly overlap the elements of the
  next. The commit now rejects that page at 40 RBs (`Symbol cost`_), and the
  testbench runs it at 30 RBs, where it takes 2,718 cycles against the bound
  of 2,960.

A long symbol delays the next one. The commit bounds the delays of every
page so that no link overwrites a symbol before it is read (`Symbol cost`_).

Memories and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

Block RAM is counted in DP16KD blocks (18 kbit, 512 × 36 or 1,024 × 18).

===========================================  =====  ======  ========
Use                                          Count  Each    EBR
===========================================  =====  ======  ========
Link receiver FIFO (1,024 × 36)              4      2       8
Alignment buffer (3 × 1,920 × 32)            4      12      48
Accumulator words (512 × 288)                4      8       32
Partials, two halves of 512 × 288            4      16      64
Detector record and weight buffers           1      4       4
Host port packet buffers                     1      8       8
Capture FIFOs                                1      4       4
Page buffers, sequences, covers, lists       1      10      10
Hop ends per RB and symbol (1,024 × 9)       1      1       1
Clock and flash control                      1      2       2
Total                                                       181 of 208
===========================================  =====  ======  ========

The partial store is per antenna (`Detector`_), which costs 48 EBR more than
per-link partials and is what keeps the false-alarm rate when the antennas of
one link see different noise.

Every multiplier operand is at most 18 bits, so each real product is one
MULT18X18D, except the detector's 24 × 17 products, which take two each.
Each product is registered in the block that forms it, so the multipliers
take no fabric flip-flops for their products. The engine's products use the
block's output register alone, one cycle from operands to product. The
detector's use its operand, pipeline and output registers, three cycles.

===========================================  =====  ======  ========
Use                                          Count  Each    MULT18
===========================================  =====  ======  ========
Sequence multiply (complex, 16 × 16)         4      4       16
IDFT √3 products                             4      2       8
Cover multiply and fold (four antennas)      4      16      64
Tap energy for the noise sums                4      2       8
Detector weighted sums (16 products)         1      32      32
Total                                                       128 of 156
===========================================  =====  ======  ========

The customer's summary gives 126 EBR (61%) and 98 multipliers (63%). Those
totals are estimates of the same plan without per-antenna partials and the
detector's second multiplier per product. The device limits of 208 EBR and 156
MULT18X18D are the binding figures.

Link frame
----------

Each link carries one frame per symbol on five data lanes with a forwarded
clock. A lane runs at 500 Mb/s, double data rate on a 250 MHz clock, and
carries 16-bit lane words, most significant bit first. The five lane words
sent together form an 80-bit super-word, with lane 0 holding bits 79 to 64
and lane 4 bits 15 to 0.

Idle and sync
~~~~~~~~~~~~~

Between frames every lane sends the sync word ``0xF628``, which also serves
for training. A frame starts with a super-word whose lanes all hold the start
word ``0x0A3D``, sent after at least two sync words.

Frame layout
~~~~~~~~~~~~

================  ===============  =========================================
Super-word        Count            Contents
================  ===============  =========================================
Start             1                ``0x0A3D`` on every lane
Header            1                header fields, below
Payload           P                elements, below
CRC               1                lane 0: CRC[31:16], lane 1: CRC[15:0],
                                   lanes 2 to 4: zero
================  ===============  =========================================

Header super-word (bit 79 is lane 0's first bit):

==========  ======  ==============================================
Bits        Field   Meaning
==========  ======  ==============================================
79:72       magic   ``0xA5``
71:70       link    link number 0 to 3
69:54       slot    slot number, wraps at 65,536
53:50       symbol  symbol number 0 to 13
49:44       n_rb    number of RBs in the payload (1 to 40)
43:36       count   frame counter, wraps at 256
35:0        zero
==========  ======  ==============================================

The payload holds the elements of the symbol in subcarrier-major order with
the four antennas interleaved, so element e = 4 × k + a for subcarrier k and
antenna a. An element is 32 bits, in-phase (I) then quadrature (Q), each a
16-bit two's complement value with full scale ±1 (Q1.15). The payload is cut
into 16-bit half-words (I0, Q0, I1, Q1, and so on) and half-word h goes to
lane h mod 5 of super-word h div 5. A payload of n_rb RBs has 96 × n_rb
half-words and P = ⌈96 × n_rb / 5⌉ super-words, and the unused half-words of
the last super-word are zero. A 40-RB frame has P = 768 and 771 super-words in
all.

The CRC is CRC-32 with polynomial ``0x04C11DB7``, initial value
``0xFFFFFFFF``, no bit reflection and a final exclusive OR with
``0xFFFFFFFF``. It covers the header and payload super-words in order, each fed
as 80 bits from bit 79 down to bit 0.

Training and lock
~~~~~~~~~~~~~~~~~

After a link reset the receiver trains every lane on the sync words:

#. The ECLKSYNCB is stopped, the CLKDIVF and IDDRX2F are reset, and the edge
   clock is started again, so that the divided clock and the gearing are
   aligned.
#. Each lane's DELAYF is swept over its 128 taps. At each tap the lane is
   sampled for 64 words; the tap is good when the sync word is seen at one
   fixed bit offset in every word. The delay is set to the middle of the
   longest run of good taps.
#. The word boundary is found by bit slip (ALIGNWD and a barrel shift) until
   the sync word is seen in 16 consecutive words.
#. The lanes are deskewed on the start word, by up to three lane words.

The link is locked when every lane holds its word boundary and the lanes are
deskewed. While locked, a lane word that is neither a sync word between
frames, nor part of a frame, counts as an error. Sixteen such errors in a row
on any lane drop lock, and the receiver trains again.

Link receiver output
~~~~~~~~~~~~~~~~~~~~

The link receiver passes each frame to ``dp_clk`` through an asynchronous
FIFO of 36-bit words:

=========  ==============================================================
[35:34]    Word
=========  ==============================================================
0          element: [31:16] I, [15:0] Q
1          header: [31:16] slot, [15:12] symbol, [11:10] link,
           [9:4] n_rb, [3:0] zero
2          end of frame, CRC good
3          end of frame, CRC failed or frame cut off by loss of lock
=========  ==============================================================

The frame counter and magic are checked in the link receiver. A header with a
wrong magic, link number or n_rb ends the frame as a failed one. The lane
words after it are discarded up to the next sync word on every lane, and they
are not lane errors. The FIFO
holds 1,024 words. The alignment buffer always accepts, so a full FIFO can
only mean a fault, and the receiver then cuts the frame off.

Alignment buffer
----------------

The alignment buffer stores three symbols of a link, 3 × 1,920 words of 32 bits
in 12 EBR. Word address = 1,920 × b + e for buffer slot b and element e. A new
frame goes to the buffer slot after the one last written, counted modulo three
by the buffer itself, never derived from the slot number, whose wrap at 65,536
is not a multiple of three.

Margin
~~~~~~

With links up to one symbol apart, the sequencer starts a symbol 1.05
periods after the first link completed it, unless the engines are still
reading the symbol before. The earliest link writes its third next frame
into the same buffer slot from 2 periods after completing the symbol plus
its frame start gap (0.31 periods), that is from 2.31 periods, so the read
must end by then. A single long symbol of 1.19 periods ends its read at 2.24
periods, a margin of 0.07 periods (190 cycles). A long symbol delays the
start of the next one, and a run of long symbols delays the starts further,
so the commit keeps every read within 2.24 periods (`Symbol cost`_).

An engine whose link has no good frame for the symbol (the link is invalid
for the slot or not in the active set) still reads its buffer, and its data is
not used. It is given the buffer slot of the link's last frame that ended,
good or failed. A frame in progress at the symbol start began at most
``FRAME_TIMEOUT`` (0.73 periods) before it, and the link writes that buffer
slot again two headers later, at least 2 × (``SYMBOL_PERIOD`` −
``WATCH_WINDOW``) (1.94 periods) after that frame began, which is at least
1.21 periods after the start. The read takes at most 1.19 periods and ends
before that write.

Overflow
~~~~~~~~

The margin above holds while every page keeps to its symbol cost (`Symbol
cost`_), the links are up to one symbol apart and ``SYMBOL_PERIOD`` and
``WAIT_LIMIT`` keep their defaults. A host that raises ``WAIT_LIMIT``, links
further apart, or a detector stall that holds the swap can still let a link
overwrite a symbol before the engines have read it. The sequencer checks
every symbol that it reads from a link whose data the slot uses, that is a
link valid for the slot and in its active set. Each link numbers the frames
that it begins, and the sequencer notes the number of the frame that holds
the symbol. When the link has begun the third frame after that one before
the engines have read the last element of the symbol, the buffer slot has
been written again, and the symbol overflowed. Frames that the engines never
read for a used link, such as those written before the first slot after a
reset or while no link is active, are not checked.

An overflow flags the slot that the overwritten symbol belongs to: its result
frames set header byte 7 bit 4 and every one of its records sets byte 6 bit
1. ``SLOT_STATUS`` [24] is set at the first overflow and stays set until a
reset of ``dp_clk``. The frame that overwrote the symbol is written and used
as usual.

Frame watchdog
~~~~~~~~~~~~~~

Each link has a watchdog on ``dp_clk``. Its figures are registers
(`interface.rst`) with these defaults:

==================  =======  ===============================================
Register            Default  Rule
==================  =======  ===============================================
``SYMBOL_PERIOD``   2,679    expected cycles from one header to the next
``WATCH_WINDOW``    75       a header more than this early or late (1 µs,
                             which covers the long cyclic prefix) is a
                             missing frame
``STALL_LIMIT``     150      a frame with no word for this long (2 µs) is
                             cut off as failed
``FRAME_TIMEOUT``   1,950    a frame not ended this long after its header
                             is cut off as failed
==================  =======  ===============================================

The first header after lock starts the watchdog. Each missing frame is charged
to the slot and symbol that follow the last header seen.

Link validity per slot
~~~~~~~~~~~~~~~~~~~~~~

Validity is kept per link and per slot number, and every bad or missing frame
is charged to its own slot, not to the slot that the sequencer is working on.
The buffer reports one event per frame to the sequencer: good, failed or
missing, with the slot and symbol and, for a good frame, its buffer slot.

A link is valid for slot n when it was in the active set at the start of slot
n, and every symbol of slot n that the sequencer started had been completed
by the link with a good CRC at that moment. A link is invalid for slot n as
soon as any frame of slot n fails or is missing, or when the sequencer starts a
symbol of slot n that the link has not completed. Its data then takes no part
in the decisions of slot n, whatever arrives later.

Slot sequencer
--------------

Symbol start
~~~~~~~~~~~~

The sequencer works on slot n, symbol s. It starts s when every link still
valid for slot n has completed (n, s) with a good CRC, or ``WAIT_LIMIT``
cycles (default 2,812, 1.05 periods) after the first link completed it. Every
link that is still valid and has not completed (n, s) then becomes invalid for
slot n. The sequencer does not wait for an invalid link. The first symbol after
a reset is symbol 0 of the first slot that the links announce.

When an active link delivers symbol 0 of a slot later than the one the
sequencer is about to start, the links have skipped slots. Once the slot
before has closed, the sequencer gives up the symbol 0 it prepared, takes the
announced slot and starts it by the same rule. The page of the skipped slot
and a pending page for the announced slot are dropped (`Commit`_).

While no link is active, the sequencer runs slots of 14 ``SYMBOL_PERIOD`` on
its own timer, numbered on from the last slot, and sends each slot's result
header at its start.

Symbol processing
~~~~~~~~~~~~~~~~~

For every RB b of 0 to n_rb − 1 the sequencer issues the 48 elements of b in
antenna-major order (antenna 0, subcarriers 0 to 11, then antenna 1, and so
on), each with the base-sequence value of its subcarrier, then the updates of
every resource that occupies b at symbol s. All four engines receive the same
stream, each reading its own buffer slot.

A resource with first RB r0, second RB r1, start symbol l0 and length L
occupies these symbols and RBs:

==========  =========================  ==================================
Hopping     Hop 0                      Hop 1
==========  =========================  ==================================
No          r0, l0 to l0 + L − 1
Yes         r0, l0 to l0 + ⌊L/2⌋ − 1   r1, l0 + ⌊L/2⌋ to l0 + L − 1
==========  =========================  ==================================

Within a hop of n symbols starting at symbol h0, symbol j = s − h0 is a
reference symbol for even j and a data symbol for odd j. The reference
symbols of the hop use the cover of length N_ref = ⌈n/2⌉ at position j/2 and
the data symbols the cover of length N_data = ⌊n/2⌋ at position (j − 1)/2,
both with the resource's cover index i.

The tap of a resource at symbol s is

   t = (−(m0 + n_cs(s))) mod 12

for initial shift m0 and the page's shift offset n_cs(s). With the IDFT of the
next section, a resource sent with cyclic shift α = 2π(m0 + n_cs)/12 (that is
e^{+jα k} on subcarrier k) peaks at exactly this tap.

Update
~~~~~~

An update carries the resource address, the tap, the cover value, whether the
symbol is a reference or data symbol, and four flags:

* first: the first reference or the first data symbol of the hop. The update
  writes its word instead of adding to it. The reference and data words have
  their own first flags, so no stale value survives from another resource or
  slot.
* last: the last symbol of the hop. After this update the bank folds the
  resource into its partials.
* fold first: the first fold of the resource in the slot. The fold writes the
  partials instead of adding to them.
* short format: the resource is of the short format. The engine then
  multiplies by exactly one in place of the cover value (`Cover multiply`_).
  The page buffer holds no format bit, so the sequencer sets the flag for a
  length below 4, which the commit allows to the short format only.

A resource is updated at most once per symbol, and the sequencer never issues
two updates to one address within ``ACC_HAZARD_WINDOW`` (8) cycles, which
covers the read-modify-write pipeline. A testbench assertion checks this.

Sequence choice
~~~~~~~~~~~~~~~

The page holds two sequence indices per symbol, one for hop index 0 and one
for hop index 1. A non-hopping resource has hop index 0 throughout, and a
hopping resource has hop index 0 in its first hop and 1 in its second. With
group hopping the two indices differ, so the sequencer chooses the sequence
for every RB and symbol from the hop index of the resources in it. A page in
which two resources occupy the same RB and symbol with different hop indices
is rejected at commit, because one RB can be correlated against only one
sequence. RBs with no resource use the hop-0 index.

Noise taps
~~~~~~~~~~

In every RB of every symbol, a tap is a noise tap when no resource that
occupies the RB at that symbol has its tap within g of it, cyclically, where g
is the page's guard of 0 to 2 taps. For every noise tap the engine adds
``|Y|²`` of each of its four antennas to that antenna's noise sum, and adds one
to the link's noise count. RBs with no resource therefore give 12 noise taps
each. The host must leave the control region free of any signal that is not
in the page.

Correlation engine
------------------

All values are two's complement integers. ``round(x / 2^s)`` means
``(x + 2^(s−1)) >> s`` with an arithmetic shift, so halves round up.

============================  ======  =======  ===========================
Value                         Bits    Scale    Note
============================  ======  =======  ===========================
Element y (I, Q)              16      2^−15    from the link
Sequence r (I, Q)             16      2^−15    page bank, unit modulus
Correlated z = y · conj(r)    17      2^−15    round(· / 2^15)
IDFT tap Y                    18      2^−12    see below
Cover w (I, Q)                16      2^−15    includes 1/√N
Short-format cover            18      2^−15    exactly one, 2^15 + j0
Cover product T · conj(w)     18      2^−11    round(· / 2^16)
Accumulator word component    18      2^−11    sum over one hop
Partial E (per antenna)       24      note     unsigned, saturating
Partial C (per antenna, I/Q)  24      note     signed, saturating
Noise sum (per antenna)       48      2^−24    sum of Y_I² + Y_Q²
Noise count (per link)        16               noise taps in the slot
============================  ======  =======  ===========================

Sequence multiply
~~~~~~~~~~~~~~~~~

   z_I = round((y_I r_I + y_Q r_Q) / 2^15)

   z_Q = round((y_Q r_I − y_I r_Q) / 2^15)

Because ``|r| ≤ 1``, ``|z| ≤ |y| ≤ √2``, so z fits 17 bits without saturation.

IDFT
~~~~

The 12-point IDFT X[t] = Σ_k z[k] e^{+j2πkt/12} is computed as a 3 × 4
prime-factor transform with no twiddle factors. Input k = (4 k1 + 3 k2) mod 12
for k1 = 0..2 and k2 = 0..3, and output t = (4 t1 + 9 t2) mod 12.

Stage 1, for each k2, a 3-point IDFT of a0, a1, a2 = z[(4 k1 + 3 k2) mod 12],
computed at twice its value to avoid the halving:

   s = a1 + a2, d = a1 − a2 (18 bits)

   B0 = 2 a0 + 2 s

   B1 = 2 a0 − s + j P,  B2 = 2 a0 − s − j P

where P is the complex product √3 · d rounded per component,
P_I = round(d_I × 113,512 / 2^16) and P_Q = round(d_Q × 113,512 / 2^16)
(113,512 = round(√3 × 2^16)), and j P = −P_Q + j P_I.

Stage 2, for each t1, a 4-point IDFT of b[k2] = B_t1 at k2:

   X2[t2] = Σ_k2 b[k2] · j^(k2 × t2)

which needs only additions and the swap and negation of I and Q. X2 is twice
the true IDFT in units of 2^−15, that is the true IDFT in units of 2^−16, and
fits 22 bits. The tap is

   Y[t] = round(X2 / 2^4)

which has scale 2^−12 and fits 18 bits, since ``|Y| ≤ 12 √2 < 2^5``.

Cover multiply
~~~~~~~~~~~~~~

For each antenna a, with T the tap of the update:

   v_I = round((T_I w_I + T_Q w_Q) / 2^16)

   v_Q = round((T_Q w_I − T_I w_Q) / 2^16)

The cover includes the factor 1/√N of its length, so the sum over a hop is
bounded by √7 × 12 √2 × 2^11 < 2^17 and the words never overflow. A first
update writes v, and a later one adds v to the word.

A short-format update takes w = 2^15 + j0 instead of its cover word, so that
v = round(T/2) per component. The value is exactly one, which the 16-bit
cover word cannot hold and the 18-bit multiplier operand can. The cover word
of entry (1, 0, 0) is 0x7FFF, one LSB short of one, and with it every odd
tap component would round towards zero. E of a one-term word would then lose
about 2/√(π N0) of its mean, a share that grows as the noise falls (1.4% at
−45 dBFS). Format 1 updates always use their cover words.

Fold
~~~~

At the last update of a hop, with h the reference word and d the data word of
antenna a:

   e = h_I² + h_Q² + d_I² + d_Q²

   c_I = h_I d_I + h_Q d_Q

   c_Q = h_I d_Q − h_Q d_I

   E ← sat_u24(E' + round(e / 2^6)),  C ← sat_s24(C' + round(c / 2^6))

where E' and C' are zero on the first fold of the resource in the slot and the
stored partials otherwise. A hop of one symbol (short format only) has no data
symbol, and its fold takes d as zero, so e = h_I² + h_Q² with h = round(T/2)
of its one tap. ``sat_u24`` limits to 0 to 2^24 − 1 and ``sat_s24``
to −2^23 to 2^23 − 1. At the top of the noise range (−25 dBFS per element) the
noise mean of E is about 4,970 per hop, so E saturates 35.3 dB above it
(32.3 dB for two hops). With the despreading gain of a 14-symbol resource
(19.2 dB) that is an element SNR of about 16 dB. Saturation leaves
the decisions unchanged, because the signs of C survive and a saturated E is
far above any threshold, but the SINR of such a user is reported low.

The accumulator bank swaps its two partial halves at the end of every slot.
The detector reads the finished half while the engines fold the next slot
into the other. The sequencer holds ``slot_end``, and so the swap, until the
detector has finished the previous slot, because the swap hands the half that
the detector reads to the engines. The detector takes at most 26 µs of the
500 µs slot, so this stall does not occur in normal operation, and the
symbols that arrive meanwhile wait in the alignment buffers.

Noise sum
~~~~~~~~~

   S_a ← S_a + Y_I² + Y_Q²  for every noise tap of antenna a

   Q ← Q + 1  for every noise tap (per link)

Both are cleared at the start of a slot and latched at its end for the
detector.

Detector
--------

Noise estimate and weights
~~~~~~~~~~~~~~~~~~~~~~~~~~

Under noise alone, each of the reference and data words of an antenna,
scaled by the 1/√N of the cover, has a mean square of N0/4 in word units,
where N0 = S_a / Q is the noise per tap in tap units. After the fold's shift
of 2^6, a word contributes N0/256 to E on average. The weight that gives every
word a unit mean is therefore w_a = 256 Q / S_a.

For each link k of the slot, the detector decides whether it has a usable
noise estimate:

* Q_k ≥ Q_min (from the page): the weights come from this slot. The link's
  estimate is fresh.
* Q_k < Q_min and an earlier slot gave weights since the last reset or
  rejoin of the link: those weights are used. The link's estimate is held.
* Otherwise the link has no usable estimate, and it is left out of the slot
  as if invalid.

A link is fresh only when Q_k ≥ max(Q_min, 1), and only a slot with a page
gives weights. Held weights are the (M, X) pairs of the link's last fresh
slot, each antenna's mantissa at its own exponent X_a. A link that is invalid
for a slot neither uses nor updates them, and a rejoin clears them.

The weights are held in block floating point with one exponent for the slot.
For each antenna a of a link with fresh weights, S'_a = max(S_a, Q_k), which
limits N0 to one unit, and X_a is the integer for which
2^16 ≤ ⌊256 Q_k 2^X_a / S'_a⌋ < 2^17. Held weights keep their own (M, X)
pair. The slot exponent X is the smallest X_a of the used antennas, and the
mantissa of every used antenna is

   M_a = ⌊256 Q_k 2^X / S'_a⌋ (fresh) or M_held >> (X_held − X) (held)

so every M_a is below 2^17 and the largest is at least 2^16.

Statistic and threshold
~~~~~~~~~~~~~~~~~~~~~~~

For resource r over the used antennas:

   Λ_r = Σ_a E_{r,a} M_a,   C_r = Σ_a C_{r,a} M_a

exact integers (Λ_r below 2^45). The statistic is Λ_r 2^−X. Under noise alone
it is the sum of L = 2 × antennas × hops unit-mean exponential terms, so the
threshold depends only on the number of used links (1 to 4) and on whether the
resource hops. The page holds β for each of these eight cases as an integer B
in UQ16.8 (B = 256 β). The resource is present when

   Λ_r ≥ B × 2^(X − 8)

Threshold derivation
~~~~~~~~~~~~~~~~~~~~

A sum of L independent unit-mean exponential terms has the Gamma(L, 1)
distribution, whose tail is P(Λ > β) = e^(−β) Σ_{i<L} β^i / i!. The model
solves this for the configured false-alarm rate and writes β rounded up to
the next 1/256. For 1%:

====================  ===  ===========
Case                  L    β
====================  ===  ===========
4 links, no hopping   32   46.609375
3 links, no hopping   24   36.84375
4 links, hopping      64   84.0703125
3 links, hopping      48   65.57421875
====================  ===  ===========

The estimate of N0
from a finite number of noise taps widens the distribution of the statistic
slightly. The minimum count Q_min is chosen from the model so that the
false-alarm rate stays within 0.3 points of its target (`Statistics`_).

HARQ-ACK and SR
~~~~~~~~~~~~~~~

A user has a HARQ-ACK resource, an SR resource, or both. The detector tests
each resource and then decides the user:

#. If neither resource is present, the user is DTX.
#. If one is present, that one is chosen.
#. If both are present, one of them is a false alarm. The one with the larger
   normalized statistic is chosen, comparing Λ_A L_B with Λ_B L_A exactly
   (the exponent is common). A tie chooses the HARQ-ACK resource. Taking the
   HARQ-ACK from the SR resource whenever it is present would replace a good
   HARQ-ACK with noise in 1% of slots.

SR is positive when the chosen resource is the SR resource. The HARQ-ACK bits
come from the chosen resource's C, with the bit count of the user's HARQ-ACK
resource (zero when it has none). With the usual BPSK and QPSK mappings:

* one bit: b0 = 1 when C_I + C_Q < 0, because BPSK lies on the diagonal;
* two bits: b0 = 1 when C_I < 0, and b1 = 1 when C_Q < 0.

SINR
~~~~

For the chosen resource (for a DTX user, the one with the larger normalized
statistic, compared as above, and the HARQ-ACK resource on a tie),
D = Λ_r − L × 2^X. When D ≤ 0 the code is −128. Otherwise the
estimate ρ = D / (L 2^X) is reported as a code close to round(40 log10 ρ), in
steps of 0.25 dB. The steps below define the code, which can differ from the
rounded logarithm by one:

#. lg(x) for a positive integer x with leading one at bit p: take the six
   bits below the leading one, f (zero-filled when p < 6), and
   lg(x) = 1,024 p + F[f], where F[f] = round(1,024 log2(1 + f/64)).
#. ℓ = lg(D) − lg(L) − 1,024 X.
#. code = (ℓ × 12,330 + 2^19) >> 20, limited to −127 to 127.

Records
~~~~~~~

Every user in the page gets one record per slot, in ascending user order. A
record is undecided when the slot has no used link; it then carries SINR
−128, the HARQ-ACK bit count and zero links. A DTX record has SR, b0 and b1
at zero, and bit 0 of byte 1 names the resource whose SINR is reported. A
slot with no page, or in which no link was active, sends no records, but
still gets its result header (`Host port`_).

Short format
------------

A short-format user sends one base sequence in one RB for one or two symbols
and carries its HARQ-ACK and SR in the choice of cyclic shift. Every
hypothesis that the user can send is one resource of the page at its own
initial shift m0, which the host takes from its own table of shifts, so the
RTL holds no shift table. The resources of a short-format user pass through
the sequencer, the engines and the banks like those of format 1, and the
detector picks the hypothesis with the most energy.

Hypotheses
~~~~~~~~~~

The user's configuration is its HARQ-ACK bit count n_b (0 to 2) and whether
an SR occasion falls in the slot. It fixes the hypothesis count H and the
class c = log2 H that selects the threshold:

========================  =====  =====  ======================================
Configuration             H      c      Hypotheses (b1 b0, SR)
========================  =====  =====  ======================================
SR alone                  1      0      SR
1 bit                     2      1      b0 = 0, 1
1 bit and SR              4      2      b0 = 0, 1, each with and without SR
2 bits                    4      2      b1 b0 = 00, 01, 10, 11
2 bits and SR             8      3      the four pairs, with and without SR
========================  =====  =====  ======================================

A hypothesis is written in bits 13:12 and 8 of resource word 1 (`Tables`_).
It is outside its configuration when it sets b0 with a bit count of 0, b1
with a bit count below 2 or SR without an SR occasion, or when an SR-alone
resource has SR at zero. DTX is the outcome when no hypothesis passes the
threshold, so a negative SR alone is reported as DTX. The host writes
exactly one resource for each hypothesis of the configuration, each at its
own shift. A shift that the user can send but that no resource names would
count as a noise tap and raise the noise estimate of the slot, so the commit
rejects a user whose resources do not cover its hypotheses
(`Order of a user's resources`_).

Delay profile and energy
~~~~~~~~~~~~~~~~~~~~~~~~

A short-format resource has length L of 1 or 2 and is taken apart into hops
by the rule of `Symbol processing`_. Hopping needs L = 2. A one-symbol resource and a hopping
two-symbol resource have hops of one symbol each, with a reference symbol
and no data symbol. A non-hopping two-symbol resource has one hop with a
reference symbol and a data symbol. Every symbol is multiplied by exactly
one (`Cover multiply`_), so each word holds round(T/2) of its tap. The cover
entry (1, 0, 0) that the update names is not used. The tap of each symbol
follows the shift offset n_cs(s) of the page, as for format 1, so that a
hypothesis whose shift changes with the symbol is followed.

The fold of a hop without a data symbol takes the data word as zero, so e is
the energy of the one reference word of each antenna. Format 1 hops have at
least two symbols, so their folds are unchanged. E of a short-format
resource is therefore the energy of the delay profile at its tap, summed over
its symbols for each antenna. The noise taps and noise sums of the slot are
those of `Noise taps`_, so every shift of an RB that lies outside the guard
of every resource, of either format, counts as noise.

Short-format threshold
~~~~~~~~~~~~~~~~~~~~~~

The statistic of hypothesis h is Λ_h of `Statistic and threshold`_, with the
same weights. Under noise alone it is the sum of L_s = A × L unit-mean
exponential terms, where A is the number of used antennas, so it depends
only on the used links, the length and nothing else. The user's decision
statistic is the largest Λ_h of its hypotheses. Under noise alone the H
statistics are independent, because their taps differ, and

   P(max Λ_h > β) = 1 − (1 − P(Λ > β))^H

The model solves this for the configured rate and writes β in UQ16.8,
rounded up to the next 1/256, for every used link count, length and class.
The words B = 256 β for 1% are:

=====  ==========  ==========  ==========  ==========  ==========
Links  Length      c = 0       c = 1       c = 2       c = 3
=====  ==========  ==========  ==========  ==========  ==========
4      1 symbol    6847        7209        7557        7891
4      2 symbols   11932       12399       12843       13268
3      1 symbol    5502        5831        6147        6453
3      2 symbols   9432        9851        10251       10634
2      1 symbol    4096        4386        4665        4937
2      2 symbols   6847        7209        7557        7891
1      1 symbol    2572        2810        3042        3270
1      2 symbols   4096        4386        4665        4937
=====  ==========  ==========  ==========  ==========  ==========

The β words live in the sequence and cover bank of the page, at cover
entries n = 8 (links − 1) + 4 (L − 1) + c, which lie in the unused range
N = 0 of the cover table (`Sequence and cover banks`_). The bank cannot be
written while a page names it, so the detector reads the words of its slot
unchanged. The user is present when

   max Λ_h ≥ B_s × 2^(X − 8)

with B_s the word of the used link count, the user's length and its class.

Short-format decision
~~~~~~~~~~~~~~~~~~~~~

The chosen hypothesis is the one with the largest Λ_h, and a tie chooses
the resource with the lower index (`Order of a user's resources`_). A present user reports the HARQ-ACK bits and the SR of the
chosen hypothesis and the user's bit count. A DTX user reports SR, b0 and b1
at zero. In both cases bit 0 of record byte 1 is the SR of the hypothesis
with the largest Λ_h, whose SINR is reported.

SINR follows `SINR`_ with L = L_s. There is no coherent C term, so the
partials C of a short-format resource are computed but never read. The
short format decides by E alone, so a saturated E could make two hypotheses
tie, and the tie then chooses the lower index. E of a one-symbol resource
saturates only above +2.5 dBFS per element and that of a two-symbol resource
above −0.5 dBFS, which is 24.5 dB above the top of the noise range
(`Statistics`_).

Order of a user's resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host writes the hypotheses of a short-format user as consecutive
resources of the resource table, all with the same r0, r1, hopping, l0, L,
bit count and SR occasion, with distinct hypotheses and distinct m0, and
with exactly H of them. The commit checks each such run against its first
resource and rejects the page with reason 3 when a run breaks any of these
rules, when a user has two runs, or when a user has resources of both
formats (`Commit`_). The detector reads the resources in the order of the
table and takes the maximum over each run, and a tie chooses the resource
with the lower index. The detector does not rely on the commit here: a
short-format resource whose user already has a result from an earlier run
makes the user's record undecided: state 2, SINR code −128, SR, b0, b1 and
byte 1 bit 0 at zero, the bit count of its first resource, the links of the
slot in byte 3 and byte 6 bit 0 set.

Both formats in one slot
~~~~~~~~~~~~~~~~~~~~~~~~

The two formats share the 256 users and the 512 resources of a page. A user
is of one format in a slot. A short-format user takes H of the resources,
so the page holds, for example, 128 format 1 users with one resource each
and 128 short-format users of the 1-bit configuration with two each
(384 resources), or 64 short-format users with 2 bits and SR (512
resources). Both formats can share an RB and symbol. They then use the one
sequence of that RB and symbol (`Sequence choice`_), and the host places
the taps of resources of different users apart by more than the guard,
because a resource at or next to the tap of a short-format hypothesis adds
its energy to that hypothesis. This holds between two short-format users as
well.

A symbol of the short format is no longer than the worst case of `Engine
cycles per symbol`_ (512 resources ending their hop in one symbol), but a
hopping two-symbol resource ends a hop at both of its symbols, so symbols 12
and 13 of one page and 0 and 1 of the next can all be long. A long symbol
delays the start of the next, and with links one symbol apart the delays of
a run of long symbols add up until a link overwrites a symbol that the
engines have not yet read. The commit therefore bounds the cycles of every
symbol of a page and rejects a page whose symbols would overrun the
alignment buffer (reason 7, `Symbol cost`_). The rule holds for both
formats. The detector spends the same three cycles per resource on either
format, and ``WAIT_LIMIT`` runs from the first link's completion of a
symbol, so a backlog of symbol 12 ends inside the wait and the latency
budget is unchanged.

Short-format noise count
~~~~~~~~~~~~~~~~~~~~~~~~

The noise count of a slot is taken as for format 1, and the page's Q_min
applies to both formats. The host must set Q_min to the larger of the two
formats' minimum counts (`Statistics`_) on every page, whichever formats it
carries. A short-format user with H hypotheses in an RB at one symbol leaves
12 − H shifts of that RB, of which those outside the guard of every
hypothesis are noise taps. A slot holds at most 512 resources, and a
short-format resource removes at most 2g + 1 taps at each of its L symbols,
so a page of short-format resources only leaves at least
168 n_rb − 512 × 2 × (2g + 1) noise taps per link (1,600 for 40 RBs and a
guard of 2), far above either count. Below 32 RBs with a guard of 2 the host
must count the noise taps of its page. A page that fills most RBs with
format 1 resources must still leave Q_min noise taps per link, as before.

Host port
---------

Packets are raw Ethernet II frames with EtherType ``0x88B5`` at 1,000 Mb/s
full duplex. Multi-byte fields are big-endian. Every packet starts with a
4-byte header:

=====  ======  =========================================================
Byte   Field   Meaning
=====  ======  =========================================================
0      type    packet type, below
1      status  zero in requests; result status in responses
2-3    seq     sequence number
=====  ======  =========================================================

=======  ===================  ===========================================
Type     Direction            Body
=======  ===================  ===========================================
0x01     host to detector     register write: address (4), value (4)
0x02     host to detector     register read: address (4)
0x03     host to detector     burst write: address (4), count (2),
                              reserved (2), count values (4 each)
0x04     host to detector     burst read: address (4), count (2),
                              reserved (2)
0x05     host to detector     resynchronize
0x81     detector to host     response: address (4), count (2), reserved
                              (2), values read (4 each)
0x90     detector to host     result frame
0xB0     detector to host     event
=======  ===================  ===========================================

A burst holds at most 256 words. Burst addresses increase by four.

Duplicate requests
~~~~~~~~~~~~~~~~~~

The port keeps the sequence number and the response of the last request it
executed. A request with the same sequence number is answered again with the
stored response and is not executed a second time. Any other sequence number
is executed. After a reset of ``eth_clk`` the port has no stored request, so
it answers every request except a resynchronize with status RESET and does
not execute it. These RESET answers are not stored. After the resynchronize
the host sends its outstanding request again under a new sequence number. A resynchronize executes nothing, stores its sequence number
and makes the port execute requests again. The commit register also keeps the
slot, page id and status of the last accepted commit, so a repeated commit of
the same page for the same slot returns its first status even across a reset
of ``eth_clk``.

Response status
~~~~~~~~~~~~~~~

======  ============  ======================================================
Code    Name          Meaning
======  ============  ======================================================
0       OK            executed
1       RESET         port reset since the last resynchronize, not executed
2       ADDRESS       no register at the address
3       REFUSED       target in reset, bank in use, shadow page busy, or
                      capture readout while recording
4       FORMAT        malformed request
16+c    COMMIT        commit rejected with reason c (`Tables`_)
======  ============  ======================================================

A burst stops at the first word that is not OK, and the response carries the
values read before it.

Result frame
~~~~~~~~~~~~

Each slot gives one or more result frames of at most 180 records. The type
byte is ``0x90`` and the sequence number counts result frames.

=====  ===============================================================
Byte   Field
=====  ===============================================================
4-5    slot number
6      [7:4] links valid for the slot, [3:0] links used (usable N0)
7      [0] last frame of the slot, [1] slot had no page, [2] no link
       was active, [3] N0 held on a used link, [4] a symbol of the
       slot was overwritten in an alignment buffer (`Overflow`_)
8-9    index of the first record in this frame
10-11  record count in this frame
12     records, 8 bytes each
=====  ===============================================================

Record:

=====  ======================================================================
Byte   Field
=====  ======================================================================
0      user index
1      [7:6] state (0 DTX, 1 present, 2 undecided), [5] SR,
       [4:3] HARQ-ACK bit count, [2] b1, [1] b0, [0] chosen resource is SR
2      SINR code, signed, 0.25 dB
3      [7:4] links used, [3:0] links whose N0 was held
4-5    slot number
6      [0] short-format user, [1] a symbol of the slot was
       overwritten in an alignment buffer, [7:2] zero
7      zero
=====  ======================================================================

A result frame leaves ahead of responses and capture data at the next frame
boundary. Records produced while ``eth_clk`` is in reset are counted in
``RESULTS_DISCARDED`` and dropped.

Events
~~~~~~

An event packet (``0xB0``) carries one 8-byte event: [0] code, [1] link or
zero, [2-3] slot, [4-7] argument. Codes: 1 page rejected late (argument: page
id), 2 link lost, 3 link rejoined, 4 results discarded (argument: count).

Tables
------

The host writes a page into the shadow page and commits it. The commit sorts
the shadow into a free page buffer. The page is used by the sequencer for its
named slot and by the detector during the slot after. There are three page
buffers (pending, sequencing and detecting) besides the shadow.

Page header
~~~~~~~~~~~

========  ===========  ========================================================
Word      Bits         Field
========  ===========  ========================================================
0         15:0         slot number the page is for
0         31:16        page id
1         9:0          resource count (0 to 512)
1         16           sequence and cover bank (0 or 1)
1         21:20        guard g (0 to 2)
2         15:0         Q_min, minimum noise count per link
3 to 10   23:0         β in UQ16.8 for links 1 to 4, no hopping (3 to 6) and
                       hopping (7 to 10)
11 to 24               symbol table, one word per symbol 0 to 13:
          3:0          shift offset n_cs (0 to 11)
          12:8         sequence index for hop index 0 (0 to 31)
          20:16        sequence index for hop index 1
========  ===========  ========================================================

Resource entry, two words at resource r:

======  ======  ===========================================================
Word    Bits    Field
======  ======  ===========================================================
0       5:0     RB of hop 0 (r0)
0       13:8    RB of hop 1 (r1), ignored without hopping
0       15      hopping
0       19:16   start symbol l0
0       23:20   length L (4 to 14, short format 1 or 2)
0       27:24   initial shift m0 (0 to 11)
0       30:28   cover index i
1       7:0     user index
1       8       type: 0 HARQ-ACK, 1 SR; short format: SR of the hypothesis
1       10:9    HARQ-ACK bit count (0 to 2)
1       11      format: 0 format 1, 1 short format
1       12      short format: b0 of the hypothesis
1       13      short format: b1 of the hypothesis
1       14      short format: the user has an SR occasion in the slot
======  ======  ===========================================================

Bits 14:11 of word 1 are zero in a format 1 resource.

Sequence and cover banks
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the two banks holds 32 base sequences of 12 values and the cover
table. A sequence value or cover value is one word, [31:16] I and [15:0] Q,
Q1.15. Cover entry (N, i, m) for length N of 1 to 7, index i and position m
holds the cover value sent at position m, already multiplied by 1/√N. The
engine multiplies by its conjugate. Cover entries 0 to 31, which no length N
of 1 to 7 reaches, hold the β words of the short format
(`Short-format threshold`_) in bits 23:0. The sweep after a reset writes
0x00FFFFFF into these entries of both banks and zero into every other word,
so a β word that the host never wrote gives DTX. A bank write accepted while
a commit sorts is used by that page, because the bank is protected only once
a page buffer names it.

Commit
~~~~~~

A write of the page id to ``COMMIT`` starts the commit. The response to that
write carries the outcome, after the sort, within 10,000 ``dp_clk`` cycles.
Reasons for rejection (status 16 + c):

===  ===========================================================
c    Reason
===  ===========================================================
1    resource count above 512
2    a field out of range (RB at or above n_rb, length, start +
     length above 14, m0, guard, bit count, cover index not below
     max(N_data, 1) of each hop, a short-format hypothesis outside
     its configuration, a short-format resource with neither a bit
     count nor an SR occasion, hopping with L = 1)
3    a user with two format 1 resources of one type, with
     resources of both formats, or whose short-format resources
     break the rules of `Order of a user's resources`_
4    two hop indices in one RB and symbol
5    the slot has already started or passed (late)
6    no free page buffer (a page is already pending)
7    the symbols of the page would overrun the alignment buffer
     (`Symbol cost`_)
===  ===========================================================

When a page breaks several rules, the status carries the lowest of reasons
1 to 4 that applies, then reason 7. A page that breaks none of them is
rejected with reason 5 when it is late at the end of its sort, and
otherwise with reason 6 when no page buffer is free.

Symbol cost
~~~~~~~~~~~

A hop ends at its last symbol, the one whose update takes three cycles. A
resource without hopping has one hop end, at symbol l0 + L − 1 in RB r0, and
a hopping resource has two, at l0 + ⌊L/2⌋ − 1 in r0 and at l0 + L − 1 in r1.
With E_b,s the hop ends in RB b at symbol s, E_s their sum over the RBs and
K the resource count of the page, the commit bounds the engine cycles of
symbol s by

   D_s = 48 n_rb + 80 + Σ_b max(0, 3 E_b,s − 16) + (K − E_s)

following `Engine cycles per symbol`_. An RB hides up to 16 update cycles
behind the elements of the next, and its hop ends need 3 each. A resource
has at most one hop at any symbol, so at most K − E_s hops pass through the
symbol without ending, at one cycle each, and the 80 cycles cover the
pipeline tail (34 to 67 in the sequencer's unit testbench). The bound counts
every RB apart, which an RB next to another long RB does not need: for 512
hop ends in six neighbouring RBs it gives 3,440 cycles against the 3,198
measured. The commit holds each E_b,s at 511 or below, which changes D_s by
at most 3 cycles, and only on pages of more than 511 hop ends in one RB and
symbol.

Symbol s starts A_s cycles after the first link completed it. With links up
to one symbol apart,

   A_s = max(W, A_s−1 + D_s−1 − T)

where T = 2,679 and W = 2,812 are the defaults of ``SYMBOL_PERIOD`` and
``WAIT_LIMIT``. The read of the symbol ends at A_s + D_s, which must not
exceed R = 6,000 cycles (2.24 periods), so that the 190 cycles of `Margin`_
remain before the first link writes the same buffer slot again. The commit
runs this over symbols 0 to 13 of the page from A_0 = Λ = 3,100 and rejects
the page with reason 7 when a read would end after R, or when the page would
hand the next one a start later than Λ, that is max(W, A_13 + D_13 − T) > Λ.
Every accepted page starts from Λ and hands on no more, so the rule holds
across pages without looking at the page before.

A page of 512 format 1 resources of 14 symbols over 40 RBs needs at most
2,896 cycles at symbol 13, ends that read 5,708 cycles after the first link
and hands on 3,029, so it is accepted. The same page packed into six RBs at
85 or 86 hop ends each would need 3,440 cycles and is rejected: without
hopping, six RBs take at most 59 hop ends each at one symbol. A page of hopping
two-symbol short-format resources over 40 RBs is accepted with up to 11 hop
ends per RB and symbol at symbols 0 and 1 (440 resources) and with up to 12
at symbols 12 and 13 (480 resources), so four long symbols in a row are read
in time. The scan of the counts takes 14 (n_rb + 3) cycles
after the checks, within the commit's 10,000.

A page for slot n is late when the sequencer has begun building the update
list of symbol 0 of slot n, which happens when it starts symbol 13 of slot
n − 1, or when slot n has passed. A commit whose sort is still running at that
moment is rejected as late when the sort ends. A late page is rejected and
never applied to a later slot. A page that was accepted but whose slot is
skipped (for example because no link was active) is dropped at that slot and
an event is sent. A page is also dropped, with the same event, when its slot
follows a slot other than the one before it (the links announce slot n + 2
after slot n), because symbol 0 was prepared for slot n + 1. Slot numbers are
compared modulo 65,536 over half the range. Before the first slot after a
reset of ``dp_clk`` has started, no page is late.

``COMMIT_STATUS`` shows the last commit, accepted or rejected, but the repeat
check keeps only the last accepted commit. A rejected commit changes no other
state, so repeating it executes it again, and it may then be accepted, for
example once a pending page has been taken into use.

While a commit sorts, writes to the shadow page are refused. A commit that
repeats the slot and page id of the last accepted commit returns that
commit's status and does nothing else. Writes to a bank named by a pending,
sequencing or detecting page are refused.

Capture memory
--------------

The capture controller records two antennas chosen by register, with one tag
word per symbol, into the 256 Mbit SDR SDRAM as a ring, stops on a trigger
plus a post-trigger count, and is then read out by the host. Two antennas
need 2 × 13.44 M × 32 bits = 0.86 Gb/s of the 2.24 Gb/s that the 32-bit
memory gives at 100 MHz and 70% efficiency. A slot takes
2 × 6,720 × 32 bits plus 14 tag words, 430,528 bits, so the memory holds 623
slots. Writes use bank-interleaved bursts and a refresh every 7.8 µs.
Readout while recording is refused. A reset of ``mem_clk`` aborts a capture.

The capture controller, its registers and its memory layout are described
in ``doc/capture.rst``.

Flash and fallback
------------------

The SPI flash holds the golden image at address 0, the upgrade image at
0x400000, a start log in the sector below the last and a boot record in the
last sector. The device always loads the golden image at power-up, because
it is the image at address 0. The golden image is packed with the upgrade's
address as its next boot address, and the upgrade with address 0. The
golden image writes a start mark into the log before each load of the
upgrade, and the upgrade writes the alive mark of that start once the host
has reached it.

=========================  ===================================================
Boot record and log        Golden image at power-up
=========================  ===================================================
no upgrade                 stays in control
installed, log empty       writes a start mark, then pulses ``reconfig_n``
                           to load the upgrade on trial
installed, a start         the trial failed or was never confirmed: stays in
                           control and reports the failed trial to the host
confirmed, the last start  writes the next start mark, then pulses
proved itself              ``reconfig_n``
confirmed, the last start  stays in control and reports the failed start
has no alive mark
=========================  ===================================================

The upgrade writes "confirmed" when the host confirms it after its alive
mark. Because the golden image alone decides at every power-up, and never
starts the upgrade by itself again after a start without an alive mark, an
upgrade that fails to load costs one load, and one that hangs is left at the
next power cycle. The flash port never writes the golden region. An update
erases the boot record and then the log, writes the image, and marks it
installed last, so an interrupted update is never tried. The marks, the
decision and the outcome of a power loss after every write are given in
``doc/flash.rst``. The decision is taken once per configuration. A later
reset of the flash port reads the record and the log again for its status
but never acts on them.

Clock domains and resets
------------------------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. No port accepts a transfer while the logic behind it is in
reset: a FIFO refuses writes while either side is in reset, and a register
access to a domain in reset gets status REFUSED.

=================  ==========================================================
Domain reset       Effect
=================  ==========================================================
``dp_clk``         Pages, tables, partials and noise state are cleared. No
                   record is produced until a page is committed; a slot
                   without a page still sends its header once processing
                   is enabled again. Link
                   receivers are restarted. Requests to ``dp_clk`` registers
                   are refused until the reset ends.
``link_clk[k]``    Behaves as a loss of link k: the link is retrained and
                   rejoins by the normal rule.
``eth_clk``        Packets in flight are dropped, though a frame already on
                   the wire when the reset is requested may end first. The
                   port needs a resynchronize. Records already handed to the
                   host port are dropped uncounted, and
                   ``RESULTS_DISCARDED`` counts the records produced from the
                   reset on and the rest of that slot, which are dropped.
``mem_clk``        A capture is aborted.
flash port         The flash port (on ``dp_clk`` with a reset of its own,
                   ``flash_rst``) stops its command, though
                   the flash finishes an erase or program it has begun. The
                   update is closed, the page buffer must be filled again
                   and the boot record is read again for its status only.
                   Flash register requests are refused until the reset ends.
=================  ==========================================================

Clock crossings
---------------

================  ================  ==============================  =====  ======================================
From              To                Signals and method              Bound  Synchronizer or signal
================  ================  ==============================  =====  ======================================
``link_clk[k]``   ``dp_clk``        frame words, async FIFO         8 ns   ``chain[k].receiver.crossing``
``link_clk[k]``   ``dp_clk``        lock, loss and heartbeat,       8 ns   ``chain[k].receiver.status_sync``
                                    2 flops
``dp_clk``        ``link_clk[k]``   restart, async reset            8 ns   ``chain[k].receiver.link_reset``
``dp_clk``        ``link_clk[k]``   ``n_rb``, quasi-static,         8 ns   ``chain[k].receiver.n_rb_sync``
                                    2 flops per bit
``dp_clk``        ``link_clk[k]``   CLKDIVF and IDDRX2F reset       8 ns   ``chain[k].receiver.gear_rst``
                                    during a restart, held
``dp_clk``        ``link_eclk[k]``  edge clock stop during a        none   ``chain[k].receiver.eclk_stop``
                                    restart, held static
``dp_clk``        ``eth_clk``       records, async FIFO             8 ns   ``host_port.record_fifo``
``dp_clk``        ``eth_clk``       ``dp_clk`` in reset, reset      8 ns   ``host_port.dp_reset_seen``
                                    synchronizer
``dp_clk``        ``eth_clk``       ``DOMAIN_RESET`` [1] request,   8 ns   ``clock_reset.domain[1].u_hold_sync``
                                    reset synchronizer
``eth_clk``       ``dp_clk``        register requests and           8 ns   ``host_port.command_fifo``,
                                    responses, async FIFOs                 ``host_port.response_fifo``
``eth_clk``       ``dp_clk``        ``eth_clk`` in reset, reset     8 ns   ``host_port.eth_reset_seen``
                                    synchronizer
``eth_rx_clk``    ``eth_clk``       received bytes, async FIFO      8 ns   ``host_port.receive_fifo``
``eth_rx_clk``    ``dp_clk``        frame and good-frame toggles,   8 ns   ``management.toggle_sync``
                                    2 flops
``eth_clk``       ``eth_rx_clk``    receive reset, reset            none   ``host_port.receive_reset``
                                    synchronizer
``dp_clk``        ``eth_rx_clk``    receive nibble pairing,         8 ns   ``host_port.rgmii_rx.fpga_delay_sync``
                                    2 flops
``dp_clk``        ``eth_rx_clk``    delay taps, held                8 ns   ``rx_delay_loadn``,
                                                                           ``rx_delay_move``
``dp_clk``        ``mem_clk``       capture elements, FIFO          10 ns  ``capture.u_word_fifo``
``dp_clk``        ``mem_clk``       capture register requests and   10 ns  ``capture.u_bridge.u_request_fifo``,
                                    responses, async FIFOs                 ``capture.u_bridge.u_response_fifo``
``dp_clk``        ``mem_clk``       capture abort on ``dp_clk``     10 ns  ``capture.u_abort_sync``
                                    reset, 2 flops
``dp_clk``        ``mem_clk``       ``DOMAIN_RESET`` [2] request,   10 ns  ``clock_reset.domain[2].u_hold_sync``
                                    reset synchronizer
``mem_clk``       ``dp_clk``        recording flag and reset,       10 ns  ``capture.u_live_sync``,
                                    2 flops                                ``capture.u_bridge.u_mem_reset_sync``
``mem_clk``       ``dp_clk``        antenna selection and trigger   10 ns  ``capture.antenna_a_mem``,
                                    match, taken after the                 ``capture.antenna_b_mem``,
                                    synchronized flag, held while          ``capture.trigger_match_mem``
                                    recording
``ref_clk``       all               resets, reset synchronizers     none   ``clock_reset.domain[0].u_hold_sync``,
                                                                           ``clock_reset.domain[1].u_hold_sync``,
                                                                           ``clock_reset.domain[2].u_hold_sync``,
                                                                           ``clock_reset.u_flash_hold_sync``
``ref_clk``       ``dp_clk``        PLL lock on the status LEDs,    none   ``led``
                                    held
================  ================  ==============================  =====  ======================================

The last column gives the instance of each synchronizer or asynchronous FIFO,
or the held signal, by its hierarchical name in the netlist, with k for the
link. A FIFO row covers the FIFO's return path as well. The method is the last
phrase of Signals and method. Every crossing of the routed design must be
named in a row of its own domains and method (Pins, clocks and resets,
section Crossing check).

The bound is the shorter of the two clock periods. It limits the routed delay
from the launching register of every bit of a Gray-coded bus or synchronized
group to the first synchronizer flop, and the skew between the bits. A row
with no bound is a reset synchronizer, the edge clock stop, which the restart
sequence holds for many cycles of ``dp_clk`` before and after the edge clock
changes, or PLL lock on the status LEDs, which drive pins only.

``n_rb`` is synchronized bit by bit, and after a change a link can see a mixed
value for one ``link_clk`` cycle. It is quasi-static. The register file
answers REFUSED to a write of ``N_RB`` while ``CONTROL`` [0] is set and leaves
``N_RB`` unchanged, so ``N_RB`` changes only by a write while ``CONTROL`` [0]
is clear, or by a ``dp_clk`` reset, which clears ``CONTROL`` [0] and sets
``N_RB`` to 40 at once.

Latency
-------

The budget runs from the last element of a slot at the pins of the latest
link that delivers the slot to the last result byte at the RGMII pins. The
worst case combines a link that falls silent during symbol 13, one symbol of
skew and the worst packing of the resources.

============================================================  =========
Step                                                          Time
============================================================  =========
Link receiver, CRC, FIFO, buffer hand-off                     1.5 µs
Wait for a silent or lagging link (``WAIT_LIMIT``)            37.5 µs
Last symbol in the engines, read ended by R (3,188 cycles)    42.5 µs
Fold flush, weights, 512 × 16 antennas × 3 products at 16
per cycle (1,536 cycles), decisions (1,938 cycles)            26 µs
A frame already on the wire (12.3 µs), then two result
frames (17 µs)                                                29.3 µs
Total                                                         136.8 µs
============================================================  =========

The limit is 150 µs. Records stream into result frames as they are decided, so
the last step overlaps the detector in practice.

Statistics
----------

The model measures the false-alarm rate of the statistic with the noise
estimated from a finite count of noise taps. The target is the configured 1%
within 0.3 points, over a 20 dB range of the noise level (noise power per
element from −45 to −25 dBFS), with 16 and 12 antennas, with and without
hopping, and at the minimum count Q_min under light and full load. For the
short format a trial is one user, and the target holds for one symbol, two
symbols and two symbols with hopping, in every class.

The minimum count of format 1 is 216 noise taps per link per slot. It is the
smallest count at which the worst case (four links, hopping) stays at or
below 1.2%, which keeps 0.1 points for the spread of a measurement whose
trials share one noise estimate per slot. A strict 1.3% bound would allow
about 150. A slot of 40 RBs with every RB carrying resources at four shifts
and a guard of 1 leaves no noise tap, so the host must leave at least 216
noise taps per link per slot, for example two RBs with no resource for the
whole slot (336 taps) or two free shifts outside the guard in 8 RBs at every
symbol (224 taps).

The minimum count of the short format, found by the same rule from the
largest of a user's H statistics, is also 216 noise taps per link per slot.
Its worst case is four links, two symbols and class 3, at 1.198% with a
sampling spread of about ±0.01 points. The H statistics of a user share the
N0 estimate, so the error of the estimate weighs more with more hypotheses
and more terms per antenna. The page's Q_min is therefore 216 for either
format and for a page that carries both.

The HARQ-ACK error rate and the missed SR rate of the short format are
measured figures of the model over a fading channel, not requirements.
