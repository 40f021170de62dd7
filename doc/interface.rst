PUCCH detector interfaces
=========================

The host reaches every register over the Ethernet port (packets in the
specification, section Host port). Registers are 32 bits at byte addresses
that are multiples of four. A read of a write-only register returns zero. A
write to a read-only register, or any access to an address not listed, gets
status ADDRESS. Every register except those of the host port itself is in
the ``dp_clk`` domain and gets status REFUSED while that domain is in reset.

Control registers
-----------------

==========  ======================  ====  ==========  ==============================================
Address     Name                    Type  Reset       Contents
==========  ======================  ====  ==========  ==============================================
0x00000     ``ID``                  RO    0x50554343
0x00004     ``VERSION``             RO    0x00010000
0x00008     ``CONTROL``             RW    0           [0] enable processing
0x0000C     ``N_RB``                RW    40          RBs per symbol, 1 to 40; REFUSED while enabled
0x00010     ``SYMBOL_PERIOD``       RW    2679        watchdog period, ``dp_clk`` cycles
0x00014     ``WATCH_WINDOW``        RW    75          header early or late limit
0x00018     ``STALL_LIMIT``         RW    150         longest gap inside a frame
0x0001C     ``FRAME_TIMEOUT``       RW    1950        longest frame from its header
0x00020     ``WAIT_LIMIT``          RW    2812        symbol start limit after the first link
0x00024     ``LINK_ENABLE``         RW    0xF         [3:0] links allowed in the active set
0x00028     ``LOSS_COUNT``          RW    4           bad or missing frames in a row for loss
0x0002C     ``DOMAIN_RESET``        WO                [0] ``dp_clk``, [1] ``eth_clk``, [2]
                                                      ``mem_clk``, [3] flash port
                                                      (``flash_rst``), [7:4] ``link_clk[k]``
0x00030     ``COMMIT``              WO                page id; the response carries the outcome
0x00034     ``COMMIT_STATUS``       RO    0           [31:16] slot, [15:8] page id low byte,
                                                      [7:0] status of the last commit
0x00038     ``SLOT_STATUS``         RO    0           [15:0] slot in the sequencer, [19:16] active
                                                      set, [23:20] links valid for that slot
0x0003C     ``RESULTS_DISCARDED``   RO    0           records dropped while ``eth_clk`` was in reset
0x00040+4k  ``LINK_STATUS[k]``      RO    0           [1:0] state (0 down, 1 training, 2 locked,
                                                      3 active), [15:8] losses, [31:16] rejoins
0x00050+4k  ``LINK_BAD[k]``         RO    0           frames failed (CRC or cut off)
0x00060+4k  ``LINK_MISSING[k]``     RO    0           frames missing
==========  ======================  ====  ==========  ==============================================

Counters wrap. ``DOMAIN_RESET`` resets the named domains for 16 cycles of
their own clock. A write that resets ``dp_clk`` gets its response before the
reset starts. Bit 3 resets only the flash port, whose reset ``flash_rst`` runs
on ``dp_clk`` apart from ``dp_rst``.

Tables
------

==========================  ====  =============================================
Address                     Type  Contents
==========================  ====  =============================================
0x10000 + 4w, w < 25        RW    shadow page header word w
0x11000 + 8r                RW    resource r, word 0
0x11004 + 8r                RW    resource r, word 1
0x20000 + 0x1000 b + 4 n    RW    sequence bank b, value n = 12 u + k
                                  (sequence u < 32, subcarrier k)
0x30000 + 0x1000 b + 4 n    RW    cover bank b, entry n = 64 N + 8 i + m
==========================  ====  =============================================

Word formats are in the specification, section Tables.

Blocks
------

Three blocks of 64 KB each decode their own registers. The register file
passes every request in their range to the block with the offset inside it
and returns the block's response as it is, so a block answers ADDRESS for an
offset it does not hold.

==================  ==================  ============================================
Range               Block               Registers
==================  ==================  ============================================
0x40000-0x4FFFF     capture             ``doc/capture.rst``, ``mem_clk`` domain
0x50000-0x5FFFF     flash port          ``doc/flash.rst``, ``dp_clk``, own reset
0x60000-0x6FFFF     PHY management      ``doc/management.rst``
==================  ==================  ============================================

A block gets status REFUSED while its own domain is in reset, as well as while
``dp_clk`` is.

Host port registers
-------------------

These are in the ``eth_clk`` domain and never refused for a reset of another
domain.

==========  ======================  ====  ==================  ==========================
Address     Name                    Type  Reset               Contents
==========  ======================  ====  ==================  ==========================
0x80000     ``MAC_HIGH``            RW    0x0200              [15:0] own MAC bytes 0 to 1
0x80004     ``MAC_LOW``             RW    0x00000001          own MAC bytes 2 to 5
0x80008     ``RX_FRAMES``           RO    0                   frames accepted
0x8000C     ``RX_DROPPED``          RO    0                   FCS errors, runts, overflows
0x80010     ``TX_FRAMES``           RO    0                   frames sent
==========  ======================  ====  ==================  ==========================

The port accepts frames addressed to its own MAC address or to broadcast,
with EtherType 0x88B5. Responses, results and events go to the source
address of the last request executed.

Where requests meet
-------------------

==================================================  ===========================================
Case                                                Outcome
==================================================  ===========================================
Shadow page written while a commit sorts it         write refused (REFUSED), shadow unchanged
Commit repeated with the slot and page id of the    first status returned, nothing executed
last accepted commit
Commit for a slot that has started or passed        rejected, reason late
Commit while a page is already pending              rejected, reason no free page buffer
Bank written while a pending, sequencing or         write refused, bank unchanged
detecting page names it
Register access to ``dp_clk`` while it is in        REFUSED, not executed
reset
Request repeated with the last sequence number      stored response resent, not executed
Request after an ``eth_clk`` reset, before a        RESET, not executed
resynchronize
``N_RB`` written while processing is enabled        REFUSED
Capture readout or setup while recording            REFUSED, not executed
Capture register access while ``mem_clk`` is in     REFUSED, not executed
reset
==================================================  ===========================================

Unit interfaces
---------------

The units meet on the buses declared in ``rtl/pucch_pkg.sv``. All of them
except the link receiver's FIFO write side are in the ``dp_clk`` domain.

Link receiver to alignment buffer
  The receiver's FIFO presents 36-bit frame words (specification, Link
  receiver output) with ``valid`` and ``ready``. The buffer holds ``ready``
  high except while in reset.

Alignment buffer to sequencer
  One ``frame_event_t`` per frame: good with its buffer slot, failed, or
  missing, with the slot and symbol it is charged to. The sequencer drives
  the read address of no buffer; each engine reads its own buffer at address
  1,920 b + 4 (12 rb + k) + a with ``BUFFER_READ_LATENCY`` cycles of latency.

Sequencer to engines
  ``element_cmd_t`` and ``update_cmd_t`` are broadcast to the four engines,
  with ``slot_start`` and ``slot_end`` pulses. The sequencer keeps to this
  contract, and the engines rely on it:

  * the elements of an RB are issued in antenna-major order, 48 of them, not
    necessarily on consecutive cycles, and ``noise_mask`` is constant within
    the RB (bit t set means tap t is a noise tap);
  * an update of RB b is issued no earlier than ``TAP_LATENCY`` cycles after
    the last element of RB b, and ``half`` equals bit 0 of b;
  * no element of RB b + 2 is issued before the last update of RB b, and an
    engine reads the taps of an update within ``TAP_READ_WINDOW`` cycles;
  * after an update with ``last`` set, the next ``FOLD_BUBBLES`` cycles carry
    no update;
  * no address is updated twice within ``ACC_HAZARD_WINDOW`` cycles;
  * ``slot_start`` comes before the first element of symbol 0, and
    ``slot_end`` after the last update of symbol 13. Each engine answers
    ``slot_end`` with ``slot_done`` once its last fold is written, its partial
    halves have swapped and its noise sums are latched.

Accumulator banks to detector
  The detector presents ``partial_address`` with ``partial_component`` (0
  for E, 1 for C_I, 2 for C_Q). Each chain returns that component of its
  four antennas, 96 bits with antenna a in bits 24a + 23 to 24a,
  ``PARTIAL_READ_LATENCY`` cycles later, counted at the detector's ports
  (one register stage each way in the chain's part of ``pucch_top`` and two
  in the bank). In the bank antenna a occupies bits 72a + 71 to 72a of a
  288-bit word: E in [71:48], C_I in [47:24] and C_Q in [23:0]. The chains
  pick the component so that only 96 bits per chain cross the device.

  The noise sums are read the same way: the detector presents
  ``noise_position`` and each chain returns the 48-bit sum of its antenna at
  that position two cycles later. The latched noise sums and the noise count
  (16 bits per link) stay stable from ``slot_done`` to the next
  ``slot_done``.

Alignment buffers to capture controller
  For each link the 36-bit frame word and a valid bit, in the cycle the
  buffer takes the word, registered twice on the way (``chain_tap_*`` in the
  chain, ``capture_tap_*`` beside the controller).

Sequencer to detector
  With ``detect_start``, the slot number, the links valid for the slot and
  the detecting page. The detector reads resource entries of that page at
  ``page_address`` with ``PAGE_READ_LATENCY`` cycles of latency and takes the
  resource count, β and Q_min as levels.

Detector to host port
  ``result_word_t`` words into the record FIFO: one ``RESULT_SLOT`` word per
  slot, then its records, and ``RESULT_EVENT`` words at any time between
  slots. A slot word holds [63:48] slot, [47:44] valid links, [43:40] used
  links, [39:32] flags as in byte 7 of the result frame, [31:16] record count.
  The detector stalls on ``ready`` low, except while ``eth_clk`` is in reset,
  when it drops records and counts them.

Register bus
  The host port presents requests on ``dp_clk`` (``valid``, ``ready``,
  ``write``, 32-bit ``address`` and ``wdata``) and takes one response per
  request (``valid``, 8-bit ``status``, 32-bit ``rdata``). One request is
  outstanding at a time.

Register file to blocks
  Each block has its own ``reg_valid`` and ``reg_ready`` on ``dp_clk`` and
  shares ``reg_write``, the 16-bit offset ``reg_address`` and ``reg_wdata``.
  A request is taken in a cycle with both high. The block answers it with
  exactly one ``reg_response_valid`` pulse carrying ``reg_status`` and
  ``reg_rdata``, in that cycle or later. One request is outstanding at a
  time.
