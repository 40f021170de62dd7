PUCCH detector interfaces
=========================

The detector is seen at its pins, in the packets of its links and of its
Ethernet port, and in its registers. The host reaches every register over the
Ethernet port, one request at a time. Registers are 32 bits at byte addresses
that are multiples of four. A read of a write-only register returns zero. A
write to a read-only register, or any access to an address not listed, gets
status ADDRESS. Every register except those of the host port itself is
reached through the register file on ``dp_clk`` and gets status REFUSED while
that domain is in reset.

References give the title of a document and one of its sections.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Pins
     - Dir
     - Specified in
   * - ``ref_clk``
     - in
     - Pins, clocks and resets, Reference clock
   * - ``linkK_clk_p``, ``linkK_data_p[4:0]`` (K = 0 to 3, LVDS)
     - in
     - frames: PUCCH detector specification, Link frame; pins: Pins, clocks and resets, Links
   * - ``eth_rxc``, ``eth_rx_ctl``, ``eth_rxd[3:0]``
     - in
     - packets below; receive timing: PHY management, Timing at the pins
   * - ``eth_txc``, ``eth_tx_ctl``, ``eth_txd[3:0]``
     - out
     - packets below; Pins, clocks and resets, RGMII
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_addr``, ``sdram_dqm``
     - out
     - Capture controller, Memory; Pins, clocks and resets, SDRAM
   * - ``sdram_dq[31:0]``
     - io
     - as the other SDRAM pins
   * - ``eth_mdc``, ``eth_mdio``, ``eth_phy_rst_n``
     - out, io, out
     - PHY management, MDIO and Reset and configuration
   * - ``flash_cs_n``, ``flash_mosi``, MCLK (through USRMCLK), ``flash_miso``
     - out, in
     - Flash port and boot logic, Timing
   * - ``reconfig_n``
     - out
     - Flash port and boot logic, Boot decision
   * - ``led[3:0]``
     - out
     - [0] PLL A locked, [1] PLL B locked, [2] every link locked, [3] at least one link locked

What each output holds during a reset is given in the Clock and reset plan,
section Outputs during resets.

Registers
---------

=================  ============================  =======================================
Range              Registers                     Domain
=================  ============================  =======================================
0x00000-0x0006C    control registers             ``dp_clk``
0x10000-0x31FFF    tables                        ``dp_clk``
0x40000-0x4FFFF    capture block                 ``mem_clk``, behind ``dp_clk``
0x50000-0x5FFFF    flash port block              ``dp_clk``, ``flash_rst``
0x60000-0x6FFFF    PHY management block          ``dp_clk``
0x80000-0x80010    host port registers           ``eth_clk``
=================  ============================  =======================================

Control registers
~~~~~~~~~~~~~~~~~

==========  ======================  ====  ==========  ==============================================
Address     Name                    Type  Reset       Contents
==========  ======================  ====  ==========  ==============================================
0x00000     ``ID``                  RO    0x50554343
0x00004     ``VERSION``             RO    0x00010200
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
                                                      set, [23:20] links valid for that slot,
                                                      [24] an alignment buffer overflowed since
                                                      the last ``dp_clk`` reset
0x0003C     ``RESULTS_DISCARDED``   RO    0           records dropped while ``eth_clk`` was in reset
0x00040+4k  ``LINK_STATUS[k]``      RO    0           [1:0] state (0 down, 1 training, 2 locked,
                                                      3 active), [15:8] losses, [31:16] rejoins
0x00050+4k  ``LINK_BAD[k]``         RO    0           frames failed (CRC or cut off)
0x00060+4k  ``LINK_MISSING[k]``     RO    0           frames missing
==========  ======================  ====  ==========  ==============================================

Counters wrap. A link taken out of ``LINK_ENABLE`` is not lost. Allowed
again, it rejoins with event 3.

``DOMAIN_RESET`` asserts the named resets, and each is released on the 19th
rising edge of its own clock after the request (Clock and reset plan, Domain
resets). A link bit restarts the link as a loss of lock does. Bit 3 resets
only the flash port, whose reset ``flash_rst`` runs on ``dp_clk`` apart from
``dp_rst``. A write that resets ``dp_clk`` gets its response before the reset
starts.

Tables
~~~~~~

==========================  ====  =============================================
Address                     Type  Contents
==========================  ====  =============================================
0x10000 + 4w, w < 25        RW    shadow page header word w
0x11000 + 8r                RW    resource r, word 0
0x11004 + 8r                RW    resource r, word 1
0x20000 + 0x1000 b + 4 n    RW    sequence bank b, value n = 12 u + k
                                  (sequence u < 32, subcarrier k)
0x30000 + 0x1000 b + 4 n    RW    cover bank b, entry n = 64 N + 8 i + m;
                                  entries 0 to 31 hold the short-format β
==========================  ====  =============================================

Word formats are in the PUCCH detector specification, section Tables. Every
table word reads back as it was written, bits outside the fields included.

Blocks
~~~~~~

Three blocks of 64 KB each decode their own registers. The register file
passes every request in their range to the block with the offset inside it
and returns the block's response as it is, so a block answers ADDRESS for an
offset it does not hold.

==================  ==================  ============================================
Range               Block               Registers
==================  ==================  ============================================
0x40000-0x4FFFF     capture             Capture controller, Capture registers
0x50000-0x5FFFF     flash port          Flash port and boot logic, Registers
0x60000-0x6FFFF     PHY management      PHY management, Registers
==================  ==================  ============================================

A block gets status REFUSED while its own domain is in reset, as well as while
``dp_clk`` is.

Host port registers
~~~~~~~~~~~~~~~~~~~

These are in the ``eth_clk`` domain and never refused for a reset of another
domain.

==========  ======================  ====  ==================  ==========================
Address     Name                    Type  Reset               Contents
==========  ======================  ====  ==================  ==========================
0x80000     ``MAC_HIGH``            RW    0x0200              [15:0] own MAC bytes 0 to 1
0x80004     ``MAC_LOW``             RW    0x00000001          own MAC bytes 2 to 5
0x80008     ``RX_FRAMES``           RO    0                   frames accepted
0x8000C     ``RX_DROPPED``          RO    0                   frames dropped, see Packets
0x80010     ``TX_FRAMES``           RO    0                   frames sent
==========  ======================  ====  ==================  ==========================

Packets
-------

=====================================  ===========================  ============================================
Packet                                 Carried on                   Format
=====================================  ===========================  ============================================
link frame, one per symbol             each link                    PUCCH detector specification, Link frame
requests 0x01 to 0x05                  Ethernet, host to detector   PUCCH detector specification, Host port
response 0x81                          Ethernet, detector to host   PUCCH detector specification, Host port and Response status
result frame 0x90                      Ethernet, detector to host   PUCCH detector specification, Result frame and Records
event 0xB0                             Ethernet, detector to host   PUCCH detector specification, Events
MDIO frame                             ``eth_mdio``                 PHY management, MDIO
SPI command                            flash pins                   Flash port and boot logic, Registers and Timing
SDRAM command                          SDRAM pins                   Capture controller, Memory
=====================================  ===========================  ============================================

The rules of the Ethernet frames below are not stated in the specification.
They are those of the RTL of the host port. The host agent of the top-level
testbench checks every frame that the port sends against the fourth and fifth
(PUCCH detector verification, Host agent).

* A received frame is accepted and counted in ``RX_FRAMES`` when it has a good
  FCS, is at least 64 bytes long with its FCS, is addressed to the port's own
  address (``MAC_HIGH``, ``MAC_LOW``) or to broadcast, carries EtherType
  0x88B5, and starts while the port holds no request.
* A frame with a bad FCS, a frame with RX_ER asserted in it, a frame shorter
  than 64 bytes, a frame that overflows the receive FIFO, and a frame that
  starts while the port holds a request are dropped and counted in
  ``RX_DROPPED``. The port holds a request from the end
  of its frame until its response is queued. Frames for another address or
  EtherType are ignored and counted nowhere.
* A request shorter than its type needs (write 12 bytes of payload, read 8,
  burst write 12 + 4 × count, burst read 12, resynchronize 4), a burst count
  of 0 or above 256, or an unknown type gets FORMAT, or RESET while the port
  is not synchronized.
* Every frame sent has 7 preamble bytes and the SFD, the port's own address
  as source, EtherType 0x88B5, zero padding to 60 bytes before the FCS, and at
  least 12 idle bytes before it. Its destination is the source address of the
  last request executed since the last ``eth_clk`` reset (broadcast before).
  A resynchronize counts as executed, so its answer and later frames go to its
  source.
* A response echoes the request's address (0 for a resynchronize). Its count
  is the number of values read, or of words written for a write, which carries
  no values. For a burst stopped at a word that is not OK it counts the words
  before that one. RESET and FORMAT answers carry count 0.
* Result frames and events are numbered by two counters of their own, which
  start at 0 after an ``eth_clk`` reset.
* A register access not answered within 65,536 ``eth_clk`` cycles (524 µs)
  gets REFUSED.

Where requests meet
-------------------

The host port executes one request at a time, in the order in which their
frames arrive, and the register file passes one request at a time to the
tables and blocks, so two host requests never meet inside the detector. The
tables below list each place where a request meets another request at the
port, the work of the hardware on the same state, or a reset. Each row gives
the outcome and the document that defines it. Where no document defines the
outcome, the row says so and gives what the RTL does, or that the RTL of that
behaviour is not yet written.

The only registers that both the host and the hardware write are the flash
page buffer, which READ PAGE fills, and ``PHY_CONTROL``, whose bit 0 the end
of a PHY reset pulse clears and whose receive setting the fallback and the
search change. Their cases are in the tables of those blocks. ``READ_ADDRESS``
of the capture advances with each ``READ_DATA`` read, within the same
request. Every other writable register is written by the host alone.

Host port
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Case
     - Outcome
     - Defined in
   * - A frame starts while the port holds a request
     - Dropped and counted in ``RX_DROPPED``, no response. The host sends it again.
     - PUCCH detector verification, Test cases of the top level
   * - Requests of two hosts
     - Executed one at a time in the order of their frames. Responses, results and events go to the source address of the last request executed.
     - Packets above
   * - A request repeats the sequence number of the last request executed
     - The stored response is sent again, and the request is not executed.
     - PUCCH detector specification, Duplicate requests
   * - A second host uses the sequence number of the first host's last request, or gets a RESET or FORMAT answer
     - Not defined. The port keeps one sequence number and one destination for all hosts, so the RTL sends the stored response, or the answer, to the address of the last request executed (broadcast after an ``eth_clk`` reset) and does not execute the request.
     - none
   * - A write of ``MAC_HIGH`` or ``MAC_LOW``
     - Not defined. The RTL uses the new address from the response to that write on, as the source of every frame sent and as the address that received frames must carry.
     - none
   * - A request after an ``eth_clk`` reset, before a resynchronize
     - RESET, not executed and not stored.
     - PUCCH detector specification, Duplicate requests
   * - A result frame and a response or capture readout wait at once
     - The result frame goes first, at the next frame boundary. A frame on the wire is never cut.
     - PUCCH detector specification, Result frame
   * - Records produced while ``eth_clk`` is in reset
     - Dropped and counted in ``RESULTS_DISCARDED``. An event with code 4 gives the count.
     - PUCCH detector specification, Result frame and Events
   * - An ``eth_clk`` reset in the middle of a slot's records
     - Not defined. The RTL drops every further record of that slot as well, counts them, and sends one event with code 4 between slots once the reset has ended.
     - none
   * - A result header or an event (late page, link lost or rejoined) produced while ``eth_clk`` is in reset
     - Not defined. The RTL drops it and counts nothing.
     - none
   * - Results come faster than the port sends them
     - The detector waits on the record FIFO, the sequencer holds the end of the next slot, and the symbols wait in the alignment buffers.
     - Unit interfaces below; PUCCH detector specification, Fold

Register file and tables
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Case
     - Outcome
     - Defined in
   * - An access to a ``dp_clk`` register, table or block while ``dp_clk`` is in reset
     - REFUSED, not executed. The port decides it from its own synchronized copy of the reset.
     - Registers above
   * - A request that reaches the register file between the response to a ``DOMAIN_RESET`` write with bit 0 and the reset, 64 ``dp_clk`` cycles later
     - Not defined. The RTL leaves it in the command FIFO, which the reset empties, and the port answers REFUSED. It is not executed.
     - none
   * - A ``DOMAIN_RESET`` write with bit 1 (``eth_clk``)
     - The response is lost with the port's reset, and the port answers RESET until a resynchronize.
     - PUCCH detector verification, Host agent; PUCCH detector specification, Duplicate requests
   * - A ``DOMAIN_RESET`` bit for a domain whose reset runs
     - The reset is asserted again and ends 19 edges of its clock after the new request.
     - Clock and reset plan, Domain resets
   * - A ``DOMAIN_RESET`` link bit while that link restarts (after a loss, a ``dp_clk`` reset or an earlier request)
     - Not defined. The RTL absorbs the request in the restart in progress, which does not begin again.
     - none
   * - A table access or ``COMMIT`` in the first 1,024 ``dp_clk`` cycles after the sequencer leaves a ``dp_clk`` reset, while it clears its tables
     - Not defined. The RTL answers REFUSED and changes nothing.
     - none
   * - The shadow page accessed while a commit sorts it
     - REFUSED, shadow unchanged. A host request cannot reach it, because the response to ``COMMIT`` follows the sort and the port holds one request.
     - PUCCH detector specification, Commit
   * - A bank written while a pending, sequencing or detecting page names it
     - REFUSED, bank unchanged. Reads of the bank are answered.
     - PUCCH detector specification, Commit
   * - ``COMMIT`` for a slot that has started or passed, or whose sort ends after the sequencer has started symbol 13 of the slot before
     - Rejected, reason 5 (late), and never applied to a later slot.
     - PUCCH detector specification, Commit
   * - ``COMMIT`` while a page is pending
     - Rejected, reason 6 (no free page buffer). The same commit may be accepted later.
     - PUCCH detector specification, Commit
   * - ``COMMIT`` of a page whose symbols would overrun the alignment buffer
     - Rejected, reason 7, unless one of reasons 1 to 4 applies. Reason 7 comes before reasons 5 and 6.
     - PUCCH detector specification, Commit and Symbol cost
   * - A link begins the third frame after the one that holds a symbol before the engines have read that symbol, on a link that the slot uses
     - The frame is written. ``SLOT_STATUS`` [24] is set, and the records and result frames of the slot of the overwritten symbol carry the overflow bit.
     - PUCCH detector specification, Overflow
   * - ``COMMIT`` with the slot and page id of the last accepted commit
     - The first status, nothing executed, also after an ``eth_clk`` reset.
     - PUCCH detector specification, Commit and Duplicate requests
   * - The links skip the slot of a pending page
     - The page is dropped with an event.
     - PUCCH detector specification, Symbol start and Commit
   * - ``N_RB`` written while processing is enabled
     - REFUSED.
     - Control registers above
   * - Another setting written while processing is enabled (``SYMBOL_PERIOD``, ``WATCH_WINDOW``, ``STALL_LIMIT``, ``FRAME_TIMEOUT``, ``WAIT_LIMIT``, ``LOSS_COUNT``)
     - Not defined. The specification fixes no cycle. The RTL accepts it, and the units use it one or two ``dp_clk`` cycles after the write. A ``SYMBOL_PERIOD`` lowered in the no-link state in the cycle in which the timer stands at the new period minus one misses that tick, and the timer wraps through 65,536.
     - none
   * - ``CONTROL`` [0] or ``LINK_ENABLE`` written during a slot
     - Not defined. The RTL takes both when it starts the next slot, so the slot in progress ends with the old values. In the no-link state a cleared ``CONTROL`` [0] stops the status slots at once.
     - none
   * - A status word or counter read while the hardware changes it
     - Order free. The RTL returns the value of one ``dp_clk`` cycle before the response.
     - this table

Capture controller
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Case
     - Outcome
     - Defined in
   * - A setup write, a ``READ_DATA`` read or an arm while recording or triggered
     - REFUSED, nothing changed.
     - Capture controller, Capture registers
   * - An arm before the memory is ready
     - REFUSED.
     - Capture controller, Capture registers
   * - A ``READ_DATA`` read before the memory is ready, after a ``mem_clk`` reset
     - Not defined. The RTL answers REFUSED.
     - none
   * - A trigger written outside recording, also while triggered
     - Nothing happens.
     - Capture controller, Capture registers
   * - A register trigger and a matching tag at once
     - One trigger. The trigger word is the next word written, the tag itself when the tag comes first.
     - Capture controller, Ring and trigger
   * - ``CAPTURE_CONTROL`` written with more than one of arm, trigger and abort
     - Not defined. The RTL acts on one: abort before arm, and arm before trigger.
     - none
   * - An abort while idle or done, or just after the post-trigger count ended
     - Not defined. The RTL ignores it, so a capture that has just completed stays done.
     - none
   * - The state, pointers or counters read while recording
     - Answered with the value when the request executes. Order free.
     - Capture controller, Capture registers
   * - A ``dp_clk`` reset while recording or triggered
     - The capture stops as by an abort, but the state becomes done and the pointers and counters keep their values.
     - Capture controller, Capture registers
   * - A capture register access during a ``mem_clk`` reset
     - REFUSED during the reset and for two ``dp_clk`` cycles after it. The reset returns every register to its reset value and the state to idle.
     - Capture controller, Capture registers

Flash port
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Case
     - Outcome
     - Defined in
   * - A command written while a command, the boot decision or the alive mark runs
     - REFUSED, ``FLASH_STATUS`` [7] set.
     - Flash port and boot logic, Registers
   * - A ``FLASH_BUFFER`` access while busy
     - REFUSED.
     - Flash port and boot logic, Registers
   * - ``FLASH_ADDRESS`` written while busy
     - Accepted. The running command keeps the address it took when it was accepted.
     - Flash port and boot logic, Registers
   * - ``FLASH_STATUS`` read while busy
     - Answered, with [5] set.
     - Flash port and boot logic, Registers
   * - ``CONFIRM`` or ``RECONFIGURE`` to the upgrade image before its alive mark is written
     - ``CONFIRM`` is REFUSED until FLASH_STATUS [12] shows the alive mark, and the host waits for it before either command.
     - Flash port and boot logic, Alive mark
   * - The first host request after configuration of the upgrade image is another flash command
     - Not defined. The request's own ``host_seen`` pulse starts the alive mark, and whether the command is taken before the alive mark begins or is refused as busy is not stated. The RTL of the alive mark is not yet written, so it could not be checked.
     - none
   * - ``CONFIRM`` after the record or log changed on the flash
     - It checks the record and log count last read or written by the port.
     - Flash port and boot logic, Registers
   * - A reset of the flash port during the boot decision
     - The decision ends and the golden image stays. A start mark already written counts as a start without an alive mark at the next decision. The decision ends within a few milliseconds of configuration, before the host can reach the port, so only a loss of lock of PLL A can cut it. No test covers this case.
     - Flash port and boot logic, Boot decision
   * - A reset of the flash port, or a power loss, during OPEN UPDATE
     - The update is not open. The record may be erased with the old log left, which no decision reads, and OPEN UPDATE must be sent again.
     - Flash port and boot logic, Registers and Updating the upgrade image
   * - ``DOMAIN_RESET`` bit 3 while the alive mark is written
     - The read after the reset starts the write again.
     - Flash port and boot logic, Alive mark
   * - ``DOMAIN_RESET`` bit 3 during a command
     - The command stops and the flash finishes an erase or program it has begun. The update is closed, ``FLASH_ADDRESS`` and ``FLASH_STATUS`` [7] and [9] are cleared, and the buffer is undefined.
     - Flash port and boot logic, Resets and the handshake
   * - A flash request during ``flash_rst``, or within two to three ``dp_clk`` cycles after it
     - REFUSED.
     - Flash port and boot logic, Resets and the handshake
   * - A ``dp_clk`` reset during a flash command
     - The command runs on, and the port takes no request until an answer still in flight has arrived.
     - Flash port and boot logic, Resets and the handshake

PHY management
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Case
     - Outcome
     - Defined in
   * - ``MDIO_COMMAND`` written while a frame runs, or while the PHY reset pulse runs or waits
     - REFUSED, nothing sent.
     - PHY management, Registers
   * - ``PHY_CONTROL`` [0] written during a PHY reset pulse
     - The pulse starts again.
     - PHY management, Registers
   * - ``PHY_CONTROL`` [0] written while a frame runs
     - The pulse waits until the frame has ended.
     - PHY management, Registers
   * - ``PHY_CONTROL`` written with new taps while the DELAYF are being stepped
     - The stepping starts again from tap 0.
     - PHY management, Receive delay
   * - The same receive setting written while it waits for confirmation
     - Confirmed.
     - PHY management, Confirmation
   * - Another receive setting written while one waits for confirmation
     - Applied, and the wait starts again. The setting before the first change stays the one to fall back to.
     - PHY management, Confirmation
   * - A receive setting that falls back or that the search changes
     - The block writes ``PHY_CONTROL`` [1] and [14:8] itself and sets [17] or [18]. A later read shows the setting in use.
     - PHY management, Confirmation and Search
   * - The confirming write in the cycle in which the wait ends
     - Not defined. The RTL of the confirmation is not yet written.
     - none
   * - A write that changes the receive setting during a search window
     - Clears [18], and the search starts again from that setting.
     - PHY management, Search
   * - A write that leaves [1] and [14:8] as they are during a search window
     - Not defined. Whether the window starts again is not stated, and the RTL of the search is not yet written.
     - none
   * - A search step and a write of the host in the same cycle
     - Not defined. The RTL of the search is not yet written.
     - none
   * - A ``dp_clk`` reset during a frame, a wait for confirmation or the stepping
     - The frame runs to its end and its result is dropped. The wait and the stepping go on.
     - PHY management, Reset and configuration and Confirmation
   * - Frames that arrive while the receive setting changes
     - May be lost.
     - PHY management, Receive delay

Resets and links
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - Case
     - Outcome
     - Defined in
   * - A block register access while the block's own domain or ``dp_clk`` is in reset
     - REFUSED.
     - Blocks above
   * - An access just after a domain reset ends
     - REFUSED until the side that takes the request has seen the end of the reset through its synchronizer, two ``dp_clk`` cycles for the capture block and two to three for the flash port, and executed from then on.
     - PUCCH detector specification, Clock domains and resets; Capture controller, Capture registers; Flash port and boot logic, Resets and the handshake; PUCCH detector verification, Test cases of the top level
   * - A link frame while the receiver's FIFO is full
     - The frame is cut off and counted as failed.
     - PUCCH detector specification, Link receiver output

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
  * ``short_format`` is set on the updates of short-format resources and on
    no others, and the engine then ignores ``cover_i`` and ``cover_q``;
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
  resource count, β and Q_min as levels. The entry carries words 1 and 0 of
  the resource in the layout of the specification, with bits 14:11 of word 1
  for the short format.

  The detector fetches the eight short-format β words of its used link count
  at the start of each slot. It raises ``threshold_request`` with the cover
  entry in ``threshold_entry`` and holds both until ``threshold_ready``, a
  pulse of one cycle that comes at least one cycle later with bits 23:0 of
  that entry of the detecting page's bank in ``threshold_word``. It lowers
  the request for at least one cycle after each answer. The sequencer reads
  the word through the host port of the cover memory in a cycle without a
  host access, so a host table access is never delayed or reordered.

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
