Pins, clocks and resets
=======================

Design
------

``pucch_top`` uses 105 signal pins of the LFE5U-85F-7 in CABGA554, plus the
24 complement pins of its LVDS pairs, 129 pins in all. The left banks (6
and 7) and the right banks (2 and 3) run at 2.5 V. Bank 6 takes links 0 and
1, and bank 3 takes links 2 and 3. The top banks 0 and 1 run at 3.3 V and take the SDR SDRAM and the RGMII
port. Bank 4 at the bottom takes PHY management, the status LEDs and the
reconfiguration request. Bank 8 holds the configuration pins, of which the
SPI flash uses three after configuration. ``constraints/pucch_top.lpf`` is the
pin list, and ``flow/check_pins.py`` checks it against the netlist and the
Trellis database of the package.

Pin functions, banks and pairs are taken from the Trellis database
(``ECP5/LFE5U-85F/iodb.json``, package CABGA554).

Banks
-----

======  =====  =========  ==============================================
Bank    VCCIO  Pins used  Use
======  =====  =========  ==============================================
0       3.3 V  32 of 32   SDRAM data bytes 0 and 1, low address, RGMII
                          receive
1       3.3 V  37 of 40   SDRAM data bytes 2 and 3, high address,
                          command, clock, RGMII transmit
2       2.5 V  0 of 32    spare
3       2.5 V  24 of 48   links 2 and 3
4       3.3 V  8 of 14    MDC, MDIO, PHY reset, LEDs, reconfig_n
6       2.5 V  24 of 48   links 0 and 1
7       2.5 V  1 of 32    ``ref_clk``
8       3.3 V  3 of 13    SPI flash
======  =====  =========  ==============================================

Banks 0 and 1 have 72 pins for 69 signals. The RGMII pins sit in the middle of
the top edge around the PCLK pins, and the SDRAM takes the remaining pins on
both sides of them, so the three spare pins are B23, A24 and A25 at the right
end of bank 1.

Links
-----

Every link pin is an LVDS25 input (``IO_TYPE=LVDS``) with the on-chip 100 Ω
termination (``DIFFRESISTOR=100``). The P pin of each pair is a true pin (pio
A or C) and is the only pin named in the LPF. Its complement (pio B or D) is
taken by the pair and must stay unconnected in the design. The six pairs of a
link lie in the rows of one bank next to the other link of its side, with
the forwarded clock on a PCLKT pin of that bank.

=======  ====  ============  ==========  ==========  ===============
Link     Bank  Clock P/N     Data 0 P/N  Data 1 P/N  Data 2, 3, 4 P
=======  ====  ============  ==========  ==========  ===============
0        6     H2/H1         K2/J1       K3/L3       L2, K1, N1
1        6     H3/J3         N3/M3       P4/P5       P6, R4, R6
2        3     H25/H26       K25/J26     K24/L24     L25, K26, N26
3        3     H24/J24       N24/M24     P23/P22     P21, R23, R21
=======  ====  ============  ==========  ==========  ===============

The clock pins are PCLKT6_0, PCLKT6_1, PCLKT3_0 and PCLKT3_1.

The Trellis database has no ``LVDS25`` setting. The LVDS input standard is
called ``LVDS`` there, and ``ecppack`` stops with ``cannot set INPUT_LVDS25``
on a configuration that names ``LVDS25``.

Edge clocks and dividers
~~~~~~~~~~~~~~~~~~~~~~~~

Each side of the device has two edge clocks per bank and two CLKDIVF. ECLK0
of either bank of a side reaches only CLKDIV0 of that side, and ECLK1 only
CLKDIV1, as a search of the routing graph of nextpnr-ecp5 shows:

================  =====================================
ECLKSYNC          CLKDIVF reached
================  =====================================
ECLKSYNC0_BK6     X0/Y46/CLKDIV0
ECLKSYNC1_BK6     X0/Y46/CLKDIV1
ECLKSYNC0_BK7     X0/Y46/CLKDIV0
ECLKSYNC1_BK7     X0/Y46/CLKDIV1
ECLKSYNC0_BK2     X126/Y46/CLKDIV0
ECLKSYNC1_BK2     X126/Y46/CLKDIV1
ECLKSYNC0_BK3     X126/Y46/CLKDIV0
ECLKSYNC1_BK3     X126/Y46/CLKDIV1
BRGECLKSYNC1      CLKDIV1 of both sides (left bridge)
BRGECLKSYNC0      CLKDIV0 of both sides (right bridge)
================  =====================================

The two links of a side must therefore use ECLK0 and ECLK1. The packer of
nextpnr-ecp5 0.11.1 gives the first edge clock of every bank ECLK0 and places
each CLKDIVF by the index of its edge clock without checking that the bel is
free, so with one link in each bank of a side the pack fails with
``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``. The packer gives a
second edge clock in the same bank ECLK1. Both links of a side therefore sit
in one bank (6 on the left, 3 on the right), each with its own PCLKT pin, and
the full-device run reports ``Promoted 'chain[1].receiver.link_eclk' to bank
6 ECLK1`` and the same for bank 3. Taking a forwarded clock through the left
ECLKBRIDGECS also gives ECLK1, but only once per device, and two bridges on
one side stop the static placer with ``Assertion failure:
ctx->checkBelAvail(bel)``.

Timing budget
~~~~~~~~~~~~~

A lane carries 500 Mb/s, a bit on each edge of the 250 MHz forwarded clock,
so the unit interval (UI) is 2.0 ns. The receiver sweeps the DELAYF of every
lane, sets it to the middle of the eye and deskews the lanes on the start
word (Training and lock in the specification). Static skews are therefore
trained out, and they enter the budget only through the range of the DELAYF
and the depth of the deskew. The front end that drives the links and the
board are not chosen, so their figures are assumed, marked (a).

=============================================  ======================
Figure                                         Value
=============================================  ======================
Unit interval                                  2.0 ns
Front-end skew, clock to data                  ±0.3 ns (a)
Front-end skew, pair to pair                   0.3 ns (a)
Front-end jitter and duty-cycle distortion     0.4 ns peak to peak (a)
Board skew, pair to pair                       0.2 ns (a)
Board crosstalk and intersymbol interference   0.1 ns (a)
IDDRX2F setup plus hold                        0.3 ns (a)
DELAYF step                                    25 ps (a)
Drift after training                           ±0.1 ns (a)
=============================================  ======================

The DELAYF step is not calibrated and moves with voltage and temperature,
and the drift is that of the data path against the edge clock after the
lane was trained.

The eye at the input cell is 2.0 − 0.4 − 0.1 − 0.3 = 1.2 ns, or 48 steps. A
step is good when the sync word is seen in every one of 64 words, and the
delay is set to the end of the longest run of good steps less half its
length. The ends of the run are each known to a step, so the setting lies
within a step of the middle of the eye.

The offset between the clock, which reaches the IDDRX2F through its PCLKT
pin, the ECLKSYNCB and the edge clock, and the data, which pass the DELAYF,
is unknown but static. Bit slip takes whole bits, so the eye one UI later
serves as well as the first, and the sweep holds a whole eye at any offset
when it spans a UI and an eye (3.2 ns). The 127 steps span 3.175 ns, one
step less, so at worst the run found is a step short of the eye, which
moves the setting by another half step. The eye left on each side after
training is then 0.6 − 0.025 − 0.0125 − 0.1 = 0.46 ns.

Bit slip aligns each lane to its own word boundary, and the deskew delays
the early lanes by whole words, up to three lane words (48 UI, 96 ns). The
skew between two lanes is at most 0.3 + 0.2 ns from the front end and the
board plus 3.175 ns between their DELAYF settings, 3.675 ns or under two UI,
which moves a start word by at most one word.

===================================  ================  =========  ========
Item                                 Needed            Available  Margin
===================================  ================  =========  ========
Eye at the input cell                0.2 ns (8 steps)  1.2 ns     1.0 ns
Eye on each side of the setting      above 0           0.46 ns    0.46 ns
Sweep span                           3.2 ns            3.175 ns   −25 ps
Deskew depth                         3.675 ns          96 ns      92 ns
===================================  ================  =========  ========

Training fails a lane whose longest run is shorter than 8 steps
(``MIN_EYE`` of ``link_lane``). The eye figures are not checked on the routed
design, because the training measures the eye of every lane at every lock.

The routed design is held to two rules instead. The offset of a lane is the
route of its forwarded clock to the ECLK of the lane's IDDRX2F less the
route of its data pin to the DELAYF at tap 0. The DELAYF can only delay the
data, so the offset, taken either way, and the clock-to-data skews of the
front end and the board must leave an eye of the sweep beyond them: 0.3 +
0.2 + 1.2 ns plus the offset must stay within 3.175 ns, which allows an
offset of up to 1.475 ns either way. A lane beyond that could still train on
the eye of a neighbouring bit, but its clock and data routes would differ by
most of a UI, which is not expected of pins with a dedicated path to their
I/O logic. The spread of the offsets over the five lanes of a link adds to
the lane skew that the deskew takes, so 0.3 + 0.2 + 3.175 ns plus the spread
must stay within the deskew depth of 96 ns.

Reference clock
---------------

``ref_clk`` (LVCMOS25, 25 MHz) is on C2, the ULC_GPLL0T_IN pin of bank 7, so
bank 7 runs at 2.5 V for it alone. nextpnr-ecp5 places one PLL on the
upper-left site next to the pin and the other on the lower-left site, which
the reference reaches through the clock network. The two PLLs need no phase
relation because every path between their domains goes through a
synchronizer.

RGMII
-----

=====================  ====  ===================  ===================
Signal                 Bank  Pins                 Notes
=====================  ====  ===================  ===================
``eth_rxc``            0     A12                  PCLKT0_0
``eth_rx_ctl``         0     A13
``eth_rxd[3:0]``       0     B11 C11 D11 E11      bit 3 first
``eth_txc``            1     E13                  ODDRX1F
``eth_tx_ctl``         1     E14
``eth_txd[3:0]``       1     C14 C13 D14 D13      bit 3 first
``eth_mdc``            4     AA22
``eth_mdio``           4     AA23                 pull-up enabled
``eth_phy_rst_n``      4     AB24
=====================  ====  ===================  ===================

Transmit data leave through ODDRX1F on ``eth_clk``, and ``eth_txc`` is an
ODDRX1F with D0 high and D1 low on ``eth_clk`` too, so the clock leaves
edge-aligned with the data and the PHY must delay it (RGMII with internal
delay, set by the PHY's straps or by the host over MDIO). A separate 90°
clock would need a ninth global clock, which the design does not have (see
Clocks). Receive data pass a DELAYF each and are taken by IDDRX1F on
``eth_rxc``, and the taps and the pairing of the nibbles are set in
``PHY_CONTROL`` (Receive delay in the PHY management document).

Timing budget
~~~~~~~~~~~~~

Both directions carry a nibble on each edge of a 125 MHz clock. The PHY and
the board are not chosen, so their figures are assumed, marked (a). The
DELAYF step is that of the link budget.

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
Board skew between a clock and its data     ±0.1 ns (a)
RXC shortest half period                    3.6 ns, 45% duty cycle (a)
Receive data, PHY that delays RXC           valid from 1.2 ns before to 1.2 ns
                                            after each RXC edge at the PHY
                                            pins (a)
Receive data, edge-aligned PHY              change within 0.5 ns of the RXC
                                            edge that launches them (a)
IDDRX1F setup and hold                      0.5 ns each (a)
RXC insertion left out of the SDF           3.0 ns (a)
TXC shortest half period                    3.8 ns (a)
PHY transmit delay of TXC                   2.0 ns (a)
PHY setup and hold after that delay         1.0 ns each (a)
==========================================  ===================================

On transmit, every pin leaves from an ODDRX1F on ``eth_clk``. Of the
±0.5 ns assumed between two output pins of the SDRAM, 0.4 ns is taken for
the output cells and pin buffers. The rest is left to the routes from the
global buffer to each I/O logic and from the I/O logic to its pin buffer,
which may spread by 0.1 ns over the six pins. With the board, the data at
the PHY pins change within 0.4 + 0.1 + 0.1 = 0.6 ns of each TXC edge.

=============================================  ===========
Transmit figure                                Value
=============================================  ===========
Output cells, skew between two transmit pins   0.4 ns (a)
Transmit data against TXC at the PHY pins      0.6 ns
=============================================  ===========

The PHY takes the data at the edge plus its delay, which leaves 2.0 − 0.6 =
1.4 ns of setup and 3.8 − 0.6 − 2.0 = 1.2 ns of hold, margins of 0.4 and
0.2 ns. The PHY's transmit delay must therefore lie between 1.6 and 2.2 ns.
nextpnr-ecp5 times the fabric paths into the output registers on
``eth_clk``, and the registers to the pins are the same cell for every pin.

On receive, Δ is the delay of ``eth_rxc`` from its pin (PCLKT0_0) through
the global network to the IDDRX1F, less the delay of a data pin through its
DELAYF at tap 0 to the IDDRX1F. With d the delay of the taps, the data seen
at the input cell move by d − Δ against the sampling edge. Each setting of
``PHY_CONTROL`` [1] has a window for d − Δ in which both setup and hold are
met.

=====================  ===============  ===============  ============
Setting                Data window      d − Δ allowed    Taps for
                       at the pins                       Δ = 0
=====================  ===============  ===============  ============
[1] = 0, RXC delayed   −1.1 to +1.1 ns  −0.6 to +0.6 ns  0 to 24,
                                                         0 nominal
[1] = 1, edge-aligned  −3.0 to −0.6 ns  +1.1 to +2.5 ns  44 to 100,
                                                         72 nominal
=====================  ===============  ===============  ============

The data window is given against the sampling edge at the pins, with the
board skew taken off. For setting 1 it is the window of the nibble launched
half a period before the sampling edge, from 0.6 ns after its launching edge
to 0.6 ns before the next edge. Setup needs d − Δ ≤ 3.6 − 0.6 − 0.5 =
2.5 ns, and hold needs d − Δ ≥ 0.6 + 0.5 = 1.1 ns. For setting 0 both limits
are 1.1 − 0.5 = 0.6 ns. The margin at the nominal tap is 0.6 ns with the
internal PHY delay and 0.7 ns with an edge-aligned PHY.

Δ moves both windows up. Setting 1 runs out of taps once Δ exceeds
3.175 − 1.1 = 2.1 ns. An edge-aligned RXC is then taken with setting 0
instead, which needs d − Δ between −2.5 and −1.1 ns, that is Δ between 1.1
and 2.5 ns at tap 0.

The reset value of the setting is setting 0 with d = Δ + the middle of its
window, rounded to the nearest tap (halves up) and limited to 0 to 127 taps.
Δ is the routed Δ of each of the five inputs plus the RXC insertion of the
table above. The routed Δ is taken with the clock at its fastest against the
data at their slowest and the reverse, and the middle of that span decides
the taps. Every routed run is checked against two allowances.

==========================================  ================
Check                                       Allowance
==========================================  ================
Spread of Δ over the receive inputs         0.5 ns
Margin of the reset setting                 0.3 ns at least
==========================================  ================

The five inputs share one setting, so a spread s of their Δ takes s/2 of the
0.6 ns at the middle of the window, and the rounding half a step more. A
spread of 0.5 ns leaves 0.34 ns. The committed setting must keep 0.3 ns for
the Δ of every run, so it stays valid while later runs move Δ by up to
about 0.3 ns.

nextpnr-ecp5 gives the pin buffers, the DELAYF at tap 0, the global buffer
and the global network no delay. The routed Δ is therefore the route from the
``eth_rxc`` buffer to its DCCA less the routes into the I/O logic of a data
pin, 0.1 ns on the runs so far, and the RXC insertion stands for the rest.
It is tH of the rows General I/O Pin Parameters (Using Primary Clock without
PLL) in the table "ECP5/ECP5-5G External Switching Characteristics" of the
ECP5 and ECP5-5G Family Data Sheet, 3.0 ns for speed grade −7, where tSU is
0 ns. An input register that needs no setup and 3.0 ns of hold at the pins
takes its data about 3.0 ns after the clock edge reaches its pin, which is
the insertion of the primary clock less the path of the data input. These
rows were read from a summary of that table, not from the data sheet itself.
The hold figure is a bound over process, voltage and temperature, so the
insertion of a given device can be smaller. The uncalibrated DELAYF step
matters more at 124 taps than at 4, because a step 10% off moves d by
0.31 ns, and the routed check covers only the routed part of Δ.

On the committed upgrade seed Δ is 0.1 + 3.0 = 3.1 ns, and the reset value is
124 taps (3.1 ns) with 0.6 ns of margin. The top-level testbench delays
``eth_rxc`` by the same figure (Host agent in the verification document).
Where the board differs, the search of the PHY management unit, or the host
by the procedure given there, finds the setting that works.

SDRAM
-----

=======================================  ====  ================================
Signals                                  Bank  Pins, lowest bit first
=======================================  ====  ================================
``sdram_dq[7:0]``                        0     A2 A3 B4 A4 D5 C5 E6 D6
``sdram_dq[15:8]``                       0     B6 A5 A6 A8 A9 B8 C8 E8
``sdram_dqm[1:0]``                       0     C6 D8
``sdram_addr[7:0]``                      0     D9 C9 E10 D10 C10 B10 A10 A11
``sdram_addr[12:8]``                     1     B13 B14 A14 A15 D16
``sdram_ba[1:0]``                        1     E16 B16
``sdram_clk``                            1     C16
``sdram_cke``, ``cs_n``, ``ras_n``,      1     A16 A17 B17 C17 D17
``cas_n``, ``we_n``
``sdram_dqm[3:2]``                       1     E17 C18
``sdram_dq[23:16]``                      1     D18 E19 D19 C19 B19 A18 A19 A21
``sdram_dq[31:24]``                      1     A22 B21 C21 D21 E21 C22 D22 A23
=======================================  ====  ================================

Outputs use ``DRIVE=8`` and ``SLEWRATE=FAST``, and the data bus has no pull.
Command, address, mask and write data leave through an ODDRX1F on
``mem_clk`` with both data inputs tied together, and read data enter through
an IDDRX1F on ``mem_clk``, of which only the rising-edge output is used. They
therefore leave and arrive with the same delay as the clock pin, which is an
ODDRX1F too. The output enable of each data pin is the tristate register of
the pin's I/O logic: a flip-flop with ``syn_useioff`` that drives the T
input of an instantiated ``BB`` directly, which nextpnr-ecp5 packs there. An
inferred tristate put an inverter between them, and the flip-flop then stayed
in the fabric up to 65 columns from its pin.

Timing budget
~~~~~~~~~~~~~

The controller runs the SDRAM at 100 MHz with CAS latency 3 and bursts of 8
with auto precharge. Its counts are set for the part figures below, which are
those of a typical 256 Mbit x32 part rated for a 7 ns clock at CAS latency 3.
They are assumed, marked (a), until the part is chosen, and the SDRAM model
(``tb/unit/capture/sdram_model.sv``) takes them as its defaults and flags
every command that breaks one. Figures are in ns unless a unit is given.

============  ===============  =====================  ======
Figure        Part (a)         Controller             Margin
============  ===============  =====================  ======
tCK at CL 3   7.0 minimum      10                     3.0
tRCD          20               2 cycles               0
tRP           20               2 cycles               0
tRAS          42 to 100,000    at least 100           58
tRC           70               7 cycles               0
tRRD          14               2 cycles               6
tWR           14               2 cycles               6
tRFC          70               7 cycles               0
tMRD          2 cycles         2 cycles               0
tAC at CL 3   5.5 maximum      see the read window
tOH           2.5 minimum      see the read window
tIS, tIH      1.5, 0.8         see command window
============  ===============  =====================  ======

Every activate carries one burst, so a bank is open for at least 100 ns when
it is read (precharge with the edge after the last beat) and 104 ns when it is
written (precharge tWR after the last beat), and never near tRAS max. The
write recovery before an auto precharge is counted as 2 cycles in the bank
timer, and the next activate of the bank follows tWR + tRP (tDAL) after the
last beat. At CAS latency 2 the part would need tCK of at least 10 ns and
gives tAC of 6.0 ns.

The following figures do not depend on the part. They are set by the SDRAM
standard for a 256 Mbit device or by the controller, which the model checks
in the same way.

==================  ==========================================================
Rule                Figure
==================  ==========================================================
Refresh             8,192 refreshes in 64 ms, so no gap over 7.8 µs. The
                    controller's own limit of 7.2 µs is the one checked.
Power-up            200 µs with CKE high and no command, more than the 100 µs
                    that parts ask
Initialization      precharge all, 8 refreshes, then the mode register, and
                    no other command before it
Mode register       burst length 8, sequential, programmed write bursts,
                    CAS latency 3 (0x033)
==================  ==========================================================

``sdram_clk`` is an ODDRX1F with D0 low and D1 high on ``mem_clk``, so it
rises half a cycle after ``mem_clk`` (180°). Because the clock leaves through the same kind of
output cell as the data, the output delay cancels and the SDRAM samples a
command half a cycle (5 ns) after it leaves. The read data of that edge return
in the next ``mem_clk`` cycle. The I/O windows below take the part figures of
the first table and these assumed figures for the board and the I/O cells:
0.5 ns of board delay each way (a), 4 ns clock-to-pin of an ECP5 output
register and ±0.5 ns between two output pins (a), and 0.5 ns setup and 0.8 ns
hold of an input register (a).

====================  ==================================  ======  ======
Path                  Window (ns after the launch edge)   Setup   Hold
====================  ==================================  ======  ======
Command and write     clock at 5 ± 0.5                    3.0     3.7
Read, capture at 20   data valid 15.5 to 22.5             4.0     1.7
Data output enable    pin driven by 8.0                   3.5
====================  ==================================  ======  ======

The output enable of a data pin must have the pin driven tIS before the edge
at 9.5 ns that samples the first write beat. Its setup in the table is what
the enable may take beyond the 4.5 ns of the data path, and it is the
allowance of the enable in the I/O delay checks. In the tristate register
the enable leaves with the data.
nextpnr does not time this path, and the top-level testbench delays the
enable by the whole allowance.

The read window runs from 5 + 4 + 0.5 + 5.5 + 0.5 = 15.5 ns to 15 + 4 + 0.5 +
2.5 + 0.5 = 22.5 ns. With the clock a quarter cycle later (270°), commands get
5.5 ns of setup and 1.2 ns of hold and reads 1.5 ns and 4.2 ns. With it a
quarter cycle earlier (90°), the read data change at the capture edge itself,
0.8 ns inside the hold time of the input register. 180° gives the largest
smallest margin, which is why it is used. The inverted output register gives
exactly 180° without a clock of its own, at the cost of the finer phase steps
that a separate PLL output would allow.

Management, status and flash
----------------------------

===============  ====  ===================  ===========================================
Signal           Bank  Pins                 Notes
===============  ====  ===================  ===========================================
``led[3:0]``     4     AE25 AA25 AB25 AA24  bit 3 first
``reconfig_n``   4     AD25                 ``OPENDRAIN=ON``, to PROGRAMN on the board
``flash_cs_n``   8     AB2                  SN/CSN
``flash_mosi``   8     AE2                  D0/MOSI
``flash_miso``   8     AD2                  D1/MISO
===============  ====  ===================  ===========================================

The flash clock is the configuration MCLK pin, driven through USRMCLK. The
LPF sets ``SYSCONFIG CONFIG_IOVOLTAGE=3.3`` and leaves ``MASTER_SPI_PORT``
off, because nextpnr-ecp5 warns that USRMCLK does not work with it enabled.

SPI flash timing
~~~~~~~~~~~~~~~~

The flash port runs SPI mode 0 at 12.5 MHz (``dp_clk`` / 6), 80 ns a bit,
with READ (0x03), which common parts accept up to 50 MHz (a). SCK, MOSI and
the chip select leave from fabric flops on ``dp_clk``. MOSI and the chip
select change at the edge that lowers SCK, and the bit from the flash is
taken from the sample of MISO 66.7 ns after the flop lowered SCK for the bit
before (Timing in the flash port document). The flash is not chosen, and its
figures and those of the configuration pins are assumed, marked (a).

=========================================  ===========
Part of the read loop                      Budget (ns)
=========================================  ===========
SCK flop to USRMCLK                        20
USRMCLK to the MCLK pin (a)                10
Board to the flash (a)                     1.0
Flash output valid after SCK falls (a)     8.0
Board back (a)                             1.0
MISO input buffer (a)                      1.0
MISO pin to sample flop                    10
Margin                                     15.7
Total                                      66.7
=========================================  ===========

The routed parts of the loop, SCK flop to USRMCLK and MISO pin to sample
flop (with the flop's setup), are held to their budgets by the I/O delay
checks. The budget of the clock path also keeps the flash's hold on MOSI: a
new MOSI bit leaves 40 ns after the flop raised SCK, and SCK reaches the
flash at most 20 + 10 + 1.0 = 31 ns after its flop, which leaves 9 ns
against the 5 ns of hold of common parts (a). The flash's setup on MOSI is
40 ns less the MOSI path, against 2 ns (a). The bit from the flash changes
no earlier than the next falling edge of SCK, 13.3 ns after the sample plus
the clock path, so the sample flop's hold is met by a wide margin. The chip
select falls 80 ns before the first rising edge of SCK, rises 26.7 ns after
the last falling edge and stays high for at least 160 ns, against 5 ns of
setup and hold and 50 ns of high time (a).

MDIO timing
~~~~~~~~~~~

MDC and MDIO leave from fabric flops on ``dp_clk`` (MDIO in PHY management).
The figures of the PHY are those of clause 22 of IEEE 802.3. The delay of
each pin path, from the flop to the PHY pin or back, is assumed to be at
most 15 ns (a), and the skew between MDC and MDIO at the PHY as large.

=================================  ===============  ==================  ======
Figure                             Clause 22 (ns)   Master (ns)         Margin
=================================  ===============  ==================  ======
MDC period                         400 minimum      427                 27
MDC high and low time              160 minimum      213                 53
MDIO setup to MDC rising           10 minimum       213 (first bit)     188
MDIO hold after MDC rising         10 minimum       107                 82
PHY data after MDC rising          300 maximum      taken at 427        96
=================================  ===============  ==================  ======

The setup and hold margins take off the 15 ns of skew. The read margin
takes off 15 ns each way and 0.5 ns of setup of the input flop. In the
turnaround of a read the master releases MDIO 107 ns after the rising edge
of MDC that takes the last register address bit, and the PHY drives only
after the next rising edge, 320 ns later, so the two never drive together.
The PHY's release after its last data bit is not given by clause 22. The
master drives MDIO again only with the next frame, which the host starts
after it has read the busy bit clear.

The routed part of each pin path is held to the 15 ns assumed for the whole
path. For MDC and for MDIO out it is the clock to output of the flop, the
LUT of the MDIO enable and the routes to the pin buffer, and for MDIO in the
route from the pin buffer to the sample flops and their setup. The skew of
MDC and MDIO at their pin buffers is held to the 15 ns assumed at the PHY.

=======================================  =========
Routed check                             Allowance
=======================================  =========
Pin path, flop to pin buffer or back     15 ns
Skew of MDC and MDIO at the pin buffers  15 ns
=======================================  =========

The check also takes the three margins of the first table again with the
routed figures in place of the assumed ones. Setup takes MDIO at its latest
against MDC at its earliest, hold the reverse, and the read margin the
latest MDC path and MDIO input path. Each must stay at or above zero. The
pin buffers and the board are not in these margins.

Untimed pins
~~~~~~~~~~~~

The design has no reset pin. Its resets come from configuration and PLL
lock (see Resets). The pins below leave from fabric flops on ``dp_clk`` and
carry levels or long pulses, so no delay of the device matters to them.
They have no timing budget and no check.

=================  ================================================
Pin                Use
=================  ================================================
``eth_phy_rst_n``  PHY reset, low for 10 ms after configuration or
                   a write of ``PHY_CONTROL`` [0]
``led[3:0]``       status levels
``reconfig_n``     to PROGRAMN, low for 1.28 µs, assumed longer than
                   the pulse that PROGRAMN needs (a)
=================  ================================================

Clocks
------

==============================  =========  ===============================  =================
Clock net                       Frequency  Source                           LPF constraint
==============================  =========  ===============================  =================
``ref_clk``                     25 MHz     oscillator, C2                   PORT
``dp_clk``                      75 MHz     PLL A CLKOP                      NET
``eth_clk``                     125 MHz    PLL A CLKOS                      NET
``mem_clk``                     100 MHz    PLL B CLKOP                      NET
``eth_rxc``                     125 MHz    PHY, PCLKT0_0                    PORT
``eth_rx_clock``                125 MHz    DCCA of ``eth_rxc``              NET
``linkK_clk_p``                 250 MHz    link K, PCLKT pin                PORT
``chain[K].receiver.link_clk``  125 MHz    CLKDIVF ÷2 of the edge clock     NET
==============================  =========  ===============================  =================

The eight clocks other than ``ref_clk`` each enter the global network
through a DCCA placed in the RTL (``dp_clk``, ``eth_clk`` and ``mem_clk`` in
``clock_reset``, ``eth_rx_clock`` in ``pucch_top``, each ``link_clk`` in its
link receiver). nextpnr-ecp5 lets a clock that also drives block RAM or
multiplier clock pins use only 8 of the 16 global networks, and a clock that
needs only register clock pins takes the lowest free network whether or not
the others need it. When more than 8 clocks reached logic, the largest one,
``dp_clk``, was left off the globals and not routed at all. ``ref_clk``
therefore feeds only the two PLLs, and the flash port, which once ran on it,
runs on ``dp_clk``. With ``--no-promote-globals`` router2 does not route a
net driven by a DCCA of the netlist, so automatic promotion stays on. It
marks the eight DCCA outputs global without adding buffers, and promotes
nothing else. ``flow/report.py --global`` fails a run whose log does not
show each of the eight clocks routed on a global network.

nextpnr-ecp5 derives a frequency for every PLL output from the ``ref_clk``
constraint and the dividers, and for every ECLKSYNCB, ECLKBRIDGECS and CLKDIVF
output from the link clock ports. The derived values equal the NET
constraints, so the NET lines only guard the dividers: a mismatch gives the
warning ``Overriding derived constraint``. It derives nothing through a
DCCA whose input is a pin: ``eth_rx_clock``, the receive clock after its
DCCA, was timed at the 12 MHz default until it got a NET line of its own,
which ``flow/report.py`` caught on the first routed run. The derivation carries no phase,
and paths between two PLL outputs are timed as unrelated domains. A FREQUENCY
NET on a net that does not exist only gives a warning, so the net names above
must match the top level (``chain[K].receiver`` is the link receiver of link
K). ``flow/report.py`` fails on both warnings. nextpnr-ecp5 ignores BLOCK
and false-path statements, and none are used.

PLL settings
~~~~~~~~~~~~

===  ========  =========  =======  ==========================================
PLL  CLKI_DIV  CLKFB_DIV  VCO      Outputs (DIV, CPHASE, FPHASE)
===  ========  =========  =======  ==========================================
A    1         3          750 MHz  CLKOP 10, 9, 0; CLKOS 6, 5, 0
B    1         4          800 MHz  CLKOP 8, 7, 0
===  ========  =========  =======  ==========================================

Feedback is from CLKOP, so the VCO runs at 25 MHz × CLKFB_DIV × CLKOP_DIV.
750 MHz is the only VCO frequency in the 400 to 800 MHz range that is a common
multiple of 75 and 125 MHz. PLL B runs at 800 MHz. A phase is counted in VCO
periods from CPHASE = DIV − 1 (zero phase), plus FPHASE eighths. The
simulation model ``sim/ecp5/ehxplll.sv`` uses the same convention. The
shifted outputs that once drove ``eth_txc`` and the SDRAM clock pin were
removed with the ninth and tenth global clocks (see Clocks).

``ecppll`` was run for both PLLs and its settings were not taken.
``ecppll -i 25 -o 75 --clkout1 125 --clkout2 125 --phase2 90`` chooses a
600 MHz VCO for the 75 MHz output and then offers 150 MHz for the 125 MHz
outputs; with 125 MHz as the primary output it chooses 625 MHz and gives
78.125 MHz for ``dp_clk``. For PLL B it chooses a 600 MHz VCO. ``ecppll`` also
counts CPHASE from a base shared by all outputs instead of DIV − 1, which
disagrees with the sysCLOCK convention whenever the dividers differ.

Resets
------

The domain resets, their sources and synchronizers, the reset copies that
the units take and what each output holds during a reset are given in the
Clock and reset plan.

Clock crossings
---------------

The crossing blocks in ``rtl/common`` are used for every crossing.

==============  ==============================================================
Block           Use
==============  ==============================================================
``sync_bits``   level signals and Gray counters, two or more flops per bit
``reset_sync``  asynchronous assertion, release after three flops
``pulse_sync``  one pulse at a time, toggle and acknowledge. The toggles are not
                reset, and a pulse that reaches the destination during its
                reset is dropped.
``async_fifo``  data, Gray pointers, first word fall through, DP16KD memory
==============  ==============================================================

The first flop of every synchronizer is a register named ``sync_q1`` (in
``sync_bits``, so ``<instance>.sync_q1`` in the netlist). It is the only flop
whose D input comes from another domain, so a search for ``*.sync_q1`` finds
every crossing path. The ``async_reg`` attribute is set on the synchronizer
registers and stays on the nets of the yosys netlist, but neither yosys nor
nextpnr-ecp5 acts on it.

Asynchronous FIFO resets
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of either side of ``async_fifo`` empties it by a flush handshake, so
that no pointer changes under a synchronizer that is still in use:

#. The resetting side stops its traffic and raises a flush request.
#. The far side sees the request through a synchronizer, stops its traffic,
   zeroes its own pointer and raises an acknowledge.
#. The requester zeroes its own pointer and, once its reset has ended, drops
   the request.
#. The far side drops the acknowledge, and each side restarts when it sees
   the other side quiet. A reset that comes during the last step starts a
   second flush.

Every word that was written and not read when the handshake starts is lost.
The rules that the unit testbench checks are:

* ``wr_ready`` is low in every ``wr_clk`` cycle in which ``wr_rst`` is high,
  and ``rd_valid`` in every ``rd_clk`` cycle in which ``rd_rst`` is high;
* ``wr_ready`` is low from one ``rd_clk`` cycle plus four ``wr_clk`` cycles
  after ``rd_rst`` rises until the flush is over, and ``rd_valid`` from one
  ``wr_clk`` cycle plus four ``rd_clk`` cycles after ``wr_rst`` rises;
* a word accepted in that window is lost with the others;
* no word accepted before a read reset is read after the reset starts, and no
  word accepted before a write reset is read later than one ``wr_clk`` cycle
  plus four ``rd_clk`` cycles after it starts;
* outside resets, words are read in order, each exactly once.

While either side is busy with a flush, ``wr_level`` and ``rd_level`` read 0.
``wr_ready`` is registered and falls when the memory holds DEPTH − 1 words, or
DEPTH after writes on consecutive cycles, so the level subtraction stays out of
the writer's enable path. Each side's own reset closes it through an
asynchronous reset, and the flush handshake closes it one cycle after the
flag arrives, so that the long reset nets of the units reach no enable logic.
The read side has two registers behind the memory, so the DP16KD output
latch, with 4.85 ns of clock-to-output delay in the timing model, feeds only a
register, and ``rd_level`` counts up to DEPTH + 2 words.

With ``WORDS_IN_HAND`` above one, ``wr_ready`` falls at DEPTH −
``WORDS_IN_HAND`` words, and a high ``wr_ready`` allows a word
``WORDS_IN_HAND`` − 1 cycles later. The link receiver uses three, and its
framer registers its words against a copy of ``wr_ready``. With
``BLOCK_OUTPUT_REGISTER`` the DP16KD output register (0.84 ns clock to output)
takes the place of the first fabric register, as in the host port's record
FIFO.

Simulation
~~~~~~~~~~

With ``SYNC_JITTER`` defined, ``sync_bits`` takes a bit that changed less than
2 ns before the clock edge at random from before or after the change, as a
metastable first flop may resolve either way. The unit testbenches of the
FIFO, the pulse synchronizer and ``clock_reset`` run with it. A FIFO with
binary instead of Gray pointers passes its testbench without it and fails
with it.

Primitive models
----------------

``sim/ecp5`` holds behavioural models of the primitives used here, for
Verilator 5 with ``--timing`` and Icarus with ``-g2012``. Where the
behaviour is not plain from the port names it is as follows.

=============  ================================================================
Model          Behaviour
=============  ================================================================
EHXPLLL        Outputs start two reference periods after CLKI is stable, with
               the period measured on CLKI and the phases above. LOCK rises
               ``SIM_LOCK_CYCLES`` (default 100) reference periods later. RST
               (with ``PLLRST_ENA``) and STDBY (with ``STDBY_ENABLE``) stop the
               outputs and drop LOCK. Dynamic phase shift and user feedback
               are not modelled.
IDDRX2F        Q0 is the earliest of the four bits and Q3 the latest. The word
               taken at an SCLK edge holds the bits of the two ECLK periods
               before it. Each rising edge of ALIGNWD delays the word by one
               bit, and four edges return to the first boundary.
CLKDIVF        DIV "2.0" and "4.0". CDIVX rises on the first CLKI edge after
               RST falls, and a rising edge of ALIGNWD holds it for one CLKI
               period.
ECLKSYNCB      STOP takes effect on the second falling edge of ECLKI, with
               ECLKO low, so the output has no short pulse.
DELAYF         128 taps of 25 ps from DEL_VALUE. LOADN low reloads DEL_VALUE,
               each rising edge of MOVE steps one tap up (DIRECTION low) or
               down (DIRECTION high), and steps past either end are ignored.
               CFLAG is high at tap 127 moving up or tap 0 moving down.
IDDRX1F        Q0 is the bit taken at the rising edge, Q1 the following bit
               at the falling edge, both presented at the next rising edge.
ODDRX1F        D0 and D1 are taken at the rising edge, D0 leaves in the high
               phase and D1 in the low phase of the same cycle.
USRMCLK        The pin has no port. ``mclk_driven`` and ``mclk_pin`` inside
               the model give its state.
=============  ================================================================

Timing checks
-------------

``flow/report.py`` reads the ``--report`` JSON and the log of nextpnr-ecp5.
It fails on a clock below its constraint, a required clock without a result,
a missing report section, a log that does not end normally, an ``ERROR``
line, an ignored or conflicting clock constraint, and a hold violation.

nextpnr-ecp5 0.11.1 computes hold (minimum delay) slack within each domain
and prints ``N Hold/min time violations`` with the worst paths only when N is
not zero, so a clean log has no such line and the summary then reports zero.
There is no option to switch the check on or off. Its path reports carry no
clock network delay, so hold is checked as if every clock arrived everywhere
at once, which is weaker than a signoff hold check. Paths between domains are
listed with their delays but not checked.
Crossing check
~~~~~~~~~~~~~~

nextpnr-ecp5 times no path between unrelated clocks and has no maximum-delay
constraint, so ``flow/cdc_check.py`` checks the crossings of the routed design.
It reads the netlist of ``--write``, the report of ``--report`` with
``--detailed-timing-report`` and the Clock crossings table of the
specification. The clock of every flip-flop, I/O register, LUT RAM and DP16KD
port is followed through DCCA, ECLKSYNCB and edge clock buffers to a pin, a PLL
output or a CLKDIVF output, which names the domain. PLL lock counts as
``ref_clk``. Every sampled input is traced back through LUTs, carry chains and
LUT RAM reads to the registers that launch it, and a register of another
domain makes a crossing.

==============  ===============================================================
Method          Accepted when
==============  ===============================================================
2 flops, Gray   a first stage (``sync_q1`` or ``async_reg``) takes D straight
                from one register of the other domain
reset sync      the asynchronous set of a ``reset_sync`` stage, through any logic
FIFO memory     LUT RAM or DP16KD of an ``async_fifo``, read by its own read
                register
held            gear reset and STOP of a link, capture selection, the receive
                delay taps, a flop that drives only pins
==============  ===============================================================

Any other crossing fails. The delay of a synchronizer is the arrival time at
its first stage in the report (clock to output plus routing), and the skew is
the latest arrival of its bits minus the earliest. Both must stay below the
shorter period of the two domains, except from ``ref_clk``.

Every crossing must also be listed in the specification. A crossing is listed
by the row of the Clock crossings table that names it in its last column, when
the row has the same domains and a method that agrees. The name is that of
the ``async_fifo`` instance for the FIFO's memory and its pointer and flag
synchronizers, that of the ``sync_bits`` or ``reset_sync`` instance for any
other synchronizer, and that of the held signal for a held crossing (the
flop itself where it drives only pins). The method is the last phrase of the
row's Signals and method.

=======================================  =====================================
Last phrase                              Crossings it can list
=======================================  =====================================
async FIFO, async FIFOs, FIFO            FIFO memory, and 2 flops or Gray
                                         inside an ``async_fifo``
2 flops, 2 flops per bit                 2 flops or Gray outside a FIFO
reset synchronizer, async reset          reset sync
held, alone or before lower-case words   held
=======================================  =====================================

In a name, k stands for the link of the row's domains, so a row from
``dp_clk`` to ``link_clk[k]`` that names ``chain[k].receiver.n_rb_sync`` lists
the synchronizer of link 2 only where it crosses into ``link_clk[2]``. The
return path of an ``async_fifo`` is listed by the row of its data. A crossing
fails when no row names it, or when the rows that name it have other domains,
another link or another method, even if another row joins the same two
domains. With ``--every-row``, as ``make pnr`` runs the check, a row or a name
of the table that lists no crossing of the design fails as well.

A row or cell of the table that cannot be read fails the check, as do a
missing input or report section, an unknown cell or clock, a report of
another netlist and a run that finds no crossing.

I/O delay checks
~~~~~~~~~~~~~~~~

nextpnr-ecp5 times no path that starts or ends at a pin, because the flow
sets no I/O constraints. ``flow/io_delays.py`` therefore measures the paths
of the budgets above that the routed design decides. It reads the SDF that
nextpnr-ecp5 writes of the routed netlist and the netlist itself, follows
the interconnects from a pin buffer (``TRELLIS_IO``) back to the flop that
launches its signal or forward to the flop that samples it, through LUTs
only. It takes the slowest corner of every arc, and the fastest of a clock
route that gives the data more time. A skew takes the slow corner of one
path against the fast corner of the other. A path is timed from the output
of the global buffer (DCCA) of its clock.

===========================  ======================================================
Check                        Delay held to the allowance
===========================  ======================================================
SDRAM output enable          route from the tristate register of the pin's I/O
                             logic to the buffer (or, for an enable from the
                             fabric, clock to Q, the LUTs and routes to T), less
                             the route from the output register to the buffer,
                             worst of the 32 data pins
SPI clock                    clock to Q of the SCK flop and its route to USRMCLK
MISO sample                  route from the MISO buffer to the sample flop and its
                             setup, less the clock's route to that flop
RGMII receive                Δ of the five receive inputs, largest less smallest
RGMII transmit               route from the DCCA of ``eth_clk`` to the I/O logic of
                             ``eth_txc``, ``eth_tx_ctl`` and ``eth_txd``, plus the
                             route from its output register to the buffer, largest
                             less smallest, plus the assumed skew of the output
                             cells and the board
MDC and MDIO pin paths       clock to Q, LUTs and routes to I or T of the buffer,
                             and route from the MDIO buffer to its sample flops
                             with their setup, less the clock's route
MDC and MDIO skew            MDIO latest less MDC earliest, and MDC latest less
                             MDIO earliest, at the buffers, with the three margins
                             of the MDIO budget taken again
Link offset                  route from the clock pin buffer to the ECLKSYNCB,
                             from it to the edge clock buffer and from that to
                             ECLK of the lane's I/O logic, less the routes from
                             the data pin buffer to PADDI and from INDD to DI,
                             largest magnitude of the 20 lanes plus the assumed
                             skews, against the sweep span less an eye
Link lane spread             largest less smallest offset of the five lanes of a
                             link, plus the assumed skews and the DELAYF range,
                             against the deskew depth
===========================  ======================================================

Each allowance is read from the row of its budget table. A missing row or
document, an SDF line that cannot be read, a pin, cell or arc that is not
found, a path through a cell other than a LUT, a path launched from two
clocks and a delay over its allowance fail the check. ``flow/rx_setting.py``
takes Δ in the same way and adds the RXC insertion of the RGMII budget, whose
row must be there. With ``--write`` it writes the reset value of the
receive setting into ``rtl/rx_default_pkg.sv``, and with ``--check`` it
fails when the committed value keeps less than its allowed margin for the
smallest or largest Δ of the run, the insertion included.

Δ is built from these arcs. The clock side is the route from the ``eth_rxc``
buffer to CLKI of its DCCA, the DCCA's arc and the route from CLKO to CLK of
each input's I/O logic. The data side is the route from the input's buffer
to PADDI of its I/O logic and the route from INDD to DI, the DELAYF output
to the IDDRX1F. Those are all the arcs that nextpnr-ecp5 has on the two
paths up to the input register. The DELAYF and the IDDRX1F are packed into
one I/O logic cell, whose DELAYF has no arc, and each side passes one pin
buffer without an arc.

The SDF has no delay for the pin buffers, none for the global buffers and
the global network, and no clock to output for the output registers of the
I/O logic, whose input registers and setups take fixed figures (0.5 and
0.1 ns). The checks thus cover the fabric and routing part of each path,
and the assumed figures of the budgets cover the rest. The missing clock to
output of the output register is taken as zero, which makes the enable
check stricter by that delay.

The SDF has no arc through the ECLKSYNCB or the edge clock buffer
(``TRELLIS_ECLKBUF``) and none for the edge clock network, and it gives the
link pins fixed routes (0.25 ns from the clock pin to the ECLKSYNCB, 0.1 ns
on to the edge clock buffer, 0.05 and 0.1 ns on the data side). The link
offset is therefore the sum of these routes, the same on every lane of the
runs so far. The check takes an arc of either cell once the SDF has one, and
the report names the cells taken without. Likewise, the transmit pins see
the same fixed route from the I/O logic to the buffer and no clock network
delay, so their routed spread shows a misplaced output register rather than
the skew of the device.

``make pnr-netlist`` writes the SDF of every routed run into its folder and
runs the I/O delay checks, the receive setting check and the hold report
(Clock and reset plan, Hold margin) after the timing report. ``make paths``
reads the same SDF.
