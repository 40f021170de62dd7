PHY management
==============

``phy_management`` (``rtl/management/phy_management.sv``) controls the
Ethernet PHY of the host port. It contains an MDIO master for clause 22
frames, the PHY reset output and the setting of the RGMII receive delay. It
runs on ``dp_clk`` and presents its registers at 0x60000 through the common
block port.

Ports
-----

=======================  ===  ==========================================
Port                     Dir  Use
=======================  ===  ==========================================
``dp_clk``, ``dp_rst``   in   clock and reset of the block
``reg_*``                     common block port, offsets from 0x60000
``eth_mdc``              out  MDC pin, ``dp_clk`` / 32
``eth_mdio``             io   MDIO pin, pulled up on the board
``eth_phy_rst_n``        out  PHY reset pin, low active
``rx_fpga_delay``        out  ``PHY_CONTROL`` [1] to the host port
``rx_delay_loadn``       out  LOADN of every receive DELAYF
``rx_delay_move``        out  MOVE of every receive DELAYF
``rx_frame_toggle``      in   changes with every frame that arrives
``rx_good_toggle``       in   changes with every good frame
=======================  ===  ==========================================

The parameters below are given in ``dp_clk`` cycles. The defaults are for
75 MHz. The reset value of the receive setting comes from the routed design
(see Receive delay).

==========================  ==========  =============================================
Parameter                   Default     Meaning
==========================  ==========  =============================================
``PHY_RESET_CYCLES``        750,000     PHY reset pulse (10 ms), at least 1
``RX_DEFAULT_FPGA_DELAY``   0           reset value of ``PHY_CONTROL`` [1]
``RX_DEFAULT_TAPS``         0           reset value of ``PHY_CONTROL`` [14:8]
``RX_CONFIRM_CYCLES``       7,500,000   time in which a changed setting must be
                                        confirmed (100 ms)
``RX_SEARCH_CYCLES``        75,000,000  search window (1 s)
``RX_SEARCH_FRAMES``        4           frames in a window that start the search
==========================  ==========  =============================================

The block also takes two toggles from the host port's receive side,
``rx_frame_toggle`` for every frame that arrives and ``rx_good_toggle`` for
every frame that passes its FCS check, on ``eth_rx_clk``. The MAC changes
the first when RX_DV rises while it is idle, and the second when it ends a
frame as good, that is with the FCS correct, at least 64 bytes and no
RX_ER. Neither changes while the receive side is held in reset. Each passes
a two-flop synchronizer into ``dp_clk``. Frames are at least 84 byte times
(672 ns) apart, so no toggle is missed.

Registers
---------

======  ================  ====  =====  =====================================
Offset  Name              Type  Reset  Contents
======  ================  ====  =====  =====================================
0x00    ``MDIO_COMMAND``  WO           [15:0] write data, [20:16] register,
                                       [25:21] PHY address, [26] 1 write,
                                       0 read
0x04    ``MDIO_STATUS``   RO    0      [15:0] data of the last read,
                                       [16] busy, [17] the last read saw
                                       no PHY
0x08    ``PHY_CONTROL``   RW    see    [0] PHY reset, [1] receive delay in
                                below  the FPGA, [14:8] receive delay taps,
                                       [16] setting waits for confirmation
                                       (RO), [17] a setting fell back (RO),
                                       [18] the search changed the setting
                                       (RO), [23:20] search position (RO)
======  ================  ====  =====  =====================================

A read of ``MDIO_COMMAND`` returns zero. A write to ``MDIO_STATUS`` and any
access to another offset get status ADDRESS. A write to ``MDIO_COMMAND`` gets
REFUSED while a frame runs or while the PHY is held in reset, and nothing is
sent. Writing 1 to ``PHY_CONTROL`` [0] pulls ``eth_phy_rst_n`` low for
``PHY_RESET_CYCLES`` cycles, and the bit reads 1 until the pulse ends. A
write during a pulse starts it again. A write while a frame runs holds the
pulse back until the frame has ended, so a pulse never falls inside a frame.
The bit reads 1 from the write on, and commands are REFUSED while the pulse
waits as well.

MDIO
----

An accepted command sends one frame of 64 bits: 32 ones of preamble, start
01, operation (10 read, 01 write), PHY address, register, turnaround and 16
data bits, most significant bit first. ``MDIO_STATUS`` [16] is set from the
response to the command until 2,048 ``dp_clk`` cycles (27.3 µs) later, when
MDC has fallen after the last bit.

=========================================  ===================================
Item                                       Value
=========================================  ===================================
MDC period, high and low time              32, 16 and 16 ``dp_clk`` cycles
                                           (427 ns, 2.34 MHz)
MDIO change by the master                  8 cycles (107 ns) after MDC rises
MDIO setup to the rising edge of MDC       24 cycles, 16 for the first bit
Read data and turnaround taken             at the ``dp_clk`` edge that raises
                                           MDC
MDIO released                              idle, and from the turnaround of a
                                           read to its end
MDC between frames                         low
=========================================  ===================================

The PHY drives its bits up to 300 ns after a rising edge of MDC, so its data
are settled for more than 120 ns before the master takes them and the input
has no synchronizer. The master does not drive MDIO high during the
turnaround of a read, so the board pull-up holds it high until the PHY pulls
it low in the second bit. A read that finds MDIO still high there sets
``MDIO_STATUS`` [17]. Its data bits are whatever the line carried, 0xFFFF
when no PHY answers. A write leaves [15:0] and [17] unchanged.

Reset and configuration
-----------------------

After configuration ``eth_phy_rst_n`` is low for ``PHY_RESET_CYCLES``
cycles, and ``PHY_CONTROL`` holds the reset value of the receive setting in
[1] and [14:8], 1 in [0] until that pulse ends, as after a write, and 0 in its
other bits. The DELAYF start at tap 0, so the
block steps them to ``RX_DEFAULT_TAPS`` right after configuration as after a
write. These registers, the reset counter, the delay stepping and the state
of the confirmation and the search take their values from the configuration
only and ignore ``dp_rst``. A reset of the register domain therefore neither
pulses the PHY reset nor changes the receive setting, which would drop the
host link.

The MDIO frame engine and the MDC divider are also set by the configuration
only, and ``dp_rst`` never cuts a frame. A clause 22 PHY cannot tell that a
master gave up, so it would take the ones of the next preamble as the missing
bits of a write. A write of 0x1140 to register 0 cut after its first data bit
would then write 0x7FFF, which powers the PHY down and isolates it, and the
host could no longer reach the device.

A frame that is running when ``dp_rst`` is asserted goes on to its end with
the normal MDC and MDIO timing. The reset takes effect on ``MDIO_STATUS``
when MDC has fallen after the last bit, within one frame time of the reset:

* [16] reads 1 until then, and commands get REFUSED.
* [15:0] and [17] keep their previous values until then and are cleared at
  the end of the frame. The result of the frame is dropped, because its
  request lost its response with the reset.

Without a running frame ``dp_rst`` clears ``MDIO_STATUS`` at once. The host
waits for [16] to read 0 before its first command after a reset.

Receive delay
-------------

Every RGMII receive input (``eth_rx_ctl``, ``eth_rxd[3:0]``) passes through a
DELAYF before its IDDRX1F in ``host_rgmii_rx``. The DELAYF add 0 to 127 taps
of about 25 ps each (0 to 3.2 ns) to the data. ``eth_rxc`` has no delay
element. ``PHY_CONTROL`` [14:8] gives the taps for all five inputs and
``PHY_CONTROL`` [1] selects how the two nibbles of a byte are paired.

======  ===========================  ================================
[1]     First nibble taken on        Second nibble taken on
======  ===========================  ================================
0       rising edge of ``eth_rxc``   following falling edge
1       falling edge                 next rising edge
======  ===========================  ================================

Setting 0 (the default) suits a PHY that delays RXC by about 2 ns, so that
each edge falls in the middle of its nibble. Setting 1 suits an edge-aligned
RXC with the data delayed by the taps, because the nibble launched at a
rising edge then spans the next falling edge. RX_CTL follows the same
pairing, with RX_DV in the first nibble and RX_DV xor RX_ER in the second.
``PHY_CONTROL`` [1] reaches ``eth_rxc`` through a two-flop synchronizer
(``fpga_delay_sync``).

A write to ``PHY_CONTROL`` that changes [14:8] restarts the stepping of the
DELAYF from tap 0. LOADN is held low for 4 cycles, then MOVE rises once per
tap, high for 2 cycles and low for 2, with ``DIRECTION`` low. Setting 127 taps
takes 511 cycles (6.8 µs) up to the last MOVE. A write with the same taps
leaves the delay untouched. LOADN and MOVE leave flops on ``dp_clk`` and reach
the DELAYF without a clock.

Frames that arrive while [1] or [14:8] change may be lost. The bits survive
``dp_rst``, so a setting at which the receiver cannot read frames would cut
the host off until the device is configured again. Three rules prevent
that: the reset value is derived from the routed design, a changed setting
falls back unless it is confirmed, and the block searches for a working
setting by itself while frames arrive and none passes its FCS check.

Reset value
~~~~~~~~~~~

The reset value of [1] and [14:8] is the pair of parameters
``RX_DEFAULT_FPGA_DELAY`` and ``RX_DEFAULT_TAPS``, which the top level takes
from the package ``rx_default_pkg`` (``rtl/rx_default_pkg.sv``).
``flow/rx_setting.py --write`` writes that file from Δ of a routed run plus
the insertion of ``eth_rxc`` that the routed design leaves out, choosing
setting 0 and the taps nearest to the middle of its window, and the flow
checks the committed value against the same sum for every routed run. The
committed value is setting 0 at 124 taps, from Δ = 0.1 + 3.0 ns on upgrade
seed 19 of release 1.1; the routed Δ is 0.1 ns again on upgrade seed 25 of
the present sources. The rule, the insertion and the margin the value must
keep are given in the RGMII timing budget of the pin and bank plan.

Confirmation
~~~~~~~~~~~~

A write to ``PHY_CONTROL`` that changes [1] or [14:8] applies the new setting
and keeps the old one. [16] reads 1 until the new setting is confirmed by a
second write to ``PHY_CONTROL`` with the same [1] and [14:8]. That write can
only arrive through the new setting, so it proves that the setting works.
When no such write arrives within ``RX_CONFIRM_CYCLES`` (100 ms) of the
change, the old setting is stepped back in and [17] is set. A write with a
different setting during the wait applies it and restarts the wait, with the
setting before the first change kept as the one to fall back to. [17] is
cleared by the next write that changes the setting. Like the setting, the
wait ignores ``dp_rst``.

Search
~~~~~~

While no setting waits for confirmation, the block counts the frames that
arrive and those that pass their FCS check, in windows of
``RX_SEARCH_CYCLES`` (1 s). A window in which at least ``RX_SEARCH_FRAMES``
frames arrived and none passed moves the setting to the next entry of the
list below and sets [18]. A window with fewer frames, or with one good frame,
leaves the setting alone, so an idle host or a working link is never
disturbed. A write of the host that changes the setting clears [18] and
starts the search again from that setting, whose next step is position 1.

========  ======  ==========  ==============================================
Position  [1]     [14:8]      Suits
========  ======  ==========  ==============================================
0         reset   reset       the derived reset value
1 to 6    0       0, 24, 48,  PHY that delays RXC, Δ from −0.3 to 3.3 ns, and
                  72, 96,     edge-aligned RXC, Δ from 1.5 to 3.3 ns
                  120
7 to 9    1       72, 96,     edge-aligned RXC, Δ from −0.3 to 1.5 ns
                  120
========  ======  ==========  ==============================================

After position 9 the search returns to position 0. [23:20] show the position
last applied by the search, 0 after configuration and after a write of the host that
changes the setting. A write with the same setting and a fallback leave [18]
and [23:20] as they are. The entries of each setting are 24 taps (0.6 ns)
apart, so for every Δ in the ranges above one entry lies within 0.3 ns of the
middle of its window (see the RGMII timing budget in the pin and bank plan), leaving at least 0.3 ns of
margin. Each window starts after the setting is applied and the DELAYF have
been stepped to it, and a window also starts when the wait for confirmation
ends. A host that sends a request at least every 250 ms while it has no
answer, so that each window holds ``RX_SEARCH_FRAMES`` (4) of them, regains
access within 10 windows, the stepping of each setting and one interval of
its requests, at most 10.26 s from any setting, and within
``RX_CONFIRM_CYCLES``, the stepping back and one interval (0.36 s) after a
changed setting that it does not confirm.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The windows of both settings, the assumed figures of the PHY and the board,
the insertion of the receive clock and the arcs from which Δ is taken are in
the RGMII timing budget of the pin and bank plan. The routed Δ covers the
routing of the device but not the PHY or the board, nor the pin buffers and
the global network, which nextpnr-ecp5 does not model. The insertion (3.0 ns,
assumed from the primary clock figures of the device data sheet) stands for
the last two.

With Δ near 3 ns and a PHY that delays RXC, setting 0 works from about 96
taps up. A change of [14:8] restarts the DELAYF from tap 0, so frames that
arrive before the last step (up to 511 cycles, 6.8 µs, after the write) can
be lost even when the old and the new setting both work, so the host waits
that long before it confirms the setting.

On the board the host can find the window
by stepping the taps one way and confirming each step until a step gets no
reply. That step falls back after ``RX_CONFIRM_CYCLES``, and the host then
steps the other way from the start and keeps the middle of the taps that
worked.
