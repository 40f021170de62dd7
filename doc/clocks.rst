Clock and reset plan
====================

Design
------

``pucch_top`` has eight logic clocks, each on a global network of its own,
and one reset per clock domain. ``ref_clk`` feeds only the two PLLs. Every
reset is asserted asynchronously and released on an edge of its own clock,
and the units take registered copies of their reset rather than one net that
spans the device.

The frequency, source pin or PLL output and LPF constraint of every clock,
and the PLL settings, are given in Pins, clocks and resets, sections Clocks
and PLL settings. The clock crossings and their bounds are in the PUCCH
detector specification, section Clock crossings.

Clocks
------

The global numbers are those of the release run of seed 27, as
``flow/report.py --global`` lists them for every routed run.

==============================  ======  ===========================================================
Clock                           Global  Logic it clocks
==============================  ======  ===========================================================
``dp_clk``                      3       register file, slot sequencer, detector, and in each chain
                                        the alignment buffer, correlation engine, accumulator bank,
                                        the read side of the receiver FIFO and the link restart
                                        control; the ``dp_clk`` side of the host port (command FIFO
                                        read, response and record FIFO write); the capture lanes,
                                        merge and request FIFOs; the flash port, both sides; PHY
                                        management and its MDC; the status LEDs; the ``dp_rst`` and
                                        ``flash_rst`` counters
``eth_clk``                     2       host port (parser, request engine, reply source, result
                                        framer, transmit arbiter and MAC), its transmit I/O
                                        registers and ``eth_txc``, the ``eth_clk`` side of its
                                        four FIFOs
``eth_rx_clock``                0       receive I/O registers (IDDRX1F), receive MAC, the write
                                        side of the receive FIFO
``mem_clk``                     1       capture registers, stream and SDRAM scheduler, the
                                        ``mem_clk`` side of the capture FIFOs, the SDRAM I/O
                                        registers and ``sdram_clk``
``chain[k].receiver.link_clk``  7 − k   link core of link k (lanes, training, framer), the word
                                        clock of its IDDRX2F, the write side of its FIFO
==============================  ======  ===========================================================

The edge clock of each link (``link_eclk[k]``, 250 MHz) is not a global. It
runs on ECLK0 or ECLK1 of bank 6 (links 0 and 1) or bank 3 (links 2 and 3)
to the IDDRX2F of the link and to its CLKDIVF, which gives ``link_clk``.

PLL A gives ``dp_clk`` and ``eth_clk``, and PLL B gives ``mem_clk``. The two
PLLs have no phase relation, and every path between their domains passes a
synchronizer or an asynchronous FIFO.

Hold margin
~~~~~~~~~~~

nextpnr-ecp5 checks hold within each clock but reports only violations, not
the margin. ``flow/hold.py`` therefore takes the hold slack of every clock
from the SDF and the netlist of each routed run. A path starts at every arc
from a clock pin (clock to Q of a flip-flop, the output registers of the
DP16KD, MULT18X18D and I/O logic) at the earliest arrival of the clock at
that pin. It follows routes and LUT, carry and LUT RAM arcs at their fastest
corner. At every data pin that has a hold check against a pin of the same
clock, the slack is that arrival less the latest arrival of the capturing
clock and the largest hold time of the check. Fast routes are thus held
against the slow hold time, which is stricter than any one corner.

``make pnr-netlist`` writes the smallest slack and the path of each clock
into ``hold.md`` of the run folder and a line into its ``summary.txt``. The
stage fails on any negative slack and on a global clock without a timed
path. The full design takes about 17 s. On release 1.1's upgrade seeds 19
and 14, for which nextpnr-ecp5 reported no hold violation, the smallest
slack is 0.394 ns and 0.289 ns. The first is a flip-flop driving the M input
of another through the shortest route (0.379 + 0.283 − 0.268 ns), and the
second a LUT RAM write address on ``dp_clk``. On the upgrade seeds of the
present sources, 25, 19 and 17, it is 0.228, 0.363 and 0.363 ns, all on
``dp_clk``; on seed 25 a flip-flop of the sequencer drives a data input of
a block RAM.

The figure leaves out:

* the delay of the global network and of the edge clocks, which the SDF
  does not give (every route from a DCCA is zero), so the clock skew in it
  is zero on the runs so far;
* paths between clocks, which pass the crossing blocks, and paths from or to
  pins;
* the transfer inside each IDDRX2F from the edge clock to ``link_clk``,
  which has no arc;
* clock jitter and uncertainty.

Domain resets
-------------

``clock_reset`` holds every domain reset asserted from configuration until
the PLL of the domain has locked. A reset of each domain can be requested
through ``DOMAIN_RESET`` (PUCCH detector interfaces, section Control
registers).

=====================  =================  =========================================  ===================================
Reset                  Clock              Asserted by                                Synchronizer
=====================  =================  =========================================  ===================================
``dp_rst``             ``dp_clk``         configuration, PLL A out of lock,          ``clock_reset.domain[0]``,
                                          ``DOMAIN_RESET`` [0]                       ``u_hold_sync`` and a counter
``eth_rst``            ``eth_clk``        configuration, PLL A out of lock,          ``clock_reset.domain[1]``,
                                          ``DOMAIN_RESET`` [1]                       ``u_hold_sync`` and a counter
``mem_rst``            ``mem_clk``        configuration, PLL B out of lock,          ``clock_reset.domain[2]``,
                                          ``DOMAIN_RESET`` [2]                       ``u_hold_sync`` and a counter
``flash_rst``          ``dp_clk``         configuration, PLL A out of lock,          ``clock_reset.u_flash_hold_sync``
                                          ``DOMAIN_RESET`` [3]                       and a counter
``eth_rx_rst``         ``eth_rx_clock``   ``eth_rst``                                ``host_port.receive_reset``
link reset, chain k    ``link_clk[k]``    ``dp_rst``, ``DOMAIN_RESET`` [4 + k], a    ``chain[k].receiver.link_reset``,
                                          link restart by the sequencer, loss of     then one flop for the FIFO write
                                          lock, no forwarded clock for 64            side
                                          ``dp_clk`` cycles
=====================  =================  =========================================  ===================================

Each ``reset_sync`` (``rtl/common/reset_sync.sv``) is a chain of three flops
that its input sets asynchronously and that releases on the third rising
edge after the input falls. In ``clock_reset`` a counter behind it releases
the domain reset 16 edges later.

=========================  =================================================================
Event                      Domain reset
=========================  =================================================================
PLL lock rises             released on the 18th or 19th edge after it, because LOCK changes
                           on a reference edge where the outputs have an edge too
PLL lock falls             asserted at once, then released as above
request high               asserted at once, however short the pulse, and released on the
                           19th rising edge of its own clock after the request falls
request during a reset     the count starts again, so the reset ends 19 edges after the
                           last request
=========================  =================================================================

A request resets its own domain only. Because it sets the synchronizer
asynchronously, its pulse may come from any domain. The register file pulses
the requests of ``eth_clk``, ``mem_clk``, the flash port and the links for one
``dp_clk`` cycle, in the cycle in which it sends the answer to the
``DOMAIN_RESET`` write. It raises the ``dp_clk`` request 64 ``dp_clk`` cycles
later, so that the answer has left the response FIFO before the reset empties
it, and the reset it starts clears the request at once.

The flash port's reset ``flash_rst`` runs on ``dp_clk`` but is not asserted
by ``dp_rst``, so a flash command runs on through a reset of the data path.
``eth_rx_rst`` follows the host port's copy of ``eth_rst`` and is released on
the third rising edge of ``eth_rxc`` after that copy falls, so it stays
asserted while the PHY sends no receive clock.

A link reset is a restart of the link. The link control on ``dp_clk`` stops
the edge clock, resets the CLKDIVF and IDDRX2F, starts the edge clock again
and releases ``link_hold``, in four steps of 8 ``dp_clk`` cycles. The link
reset is released on the third ``link_clk`` edge after that and the FIFO write
side one cycle later. A restart request while a restart runs is absorbed in
it.

Reset distribution
~~~~~~~~~~~~~~~~~~

Only the register file and a few ``dp_clk`` registers of ``pucch_top`` itself
(the broadcast pipeline and the frame events) take ``dp_rst`` straight from
``clock_reset``. Every other unit takes a copy named ``local_*``, which the
synthesis script keeps apart, so that no reset net crosses the device.

===============  ========================================================  ===============
Reset            Copies                                                    Delay
===============  ========================================================  ===============
``dp_rst``       ``chain[k].local_rst``, then ``local_receiver_rst``,      two cycles
                 ``local_buffer_rst``, ``local_engine_rst`` and
                 ``local_bank_rst`` of each chain
``dp_rst``       ``local_central_rst``, then ``local_sequencer_rst``,      two cycles
                 ``local_detector_rst``, ``local_host_dp_rst``,
                 ``local_capture_rst`` and ``local_blocks_rst`` (flash
                 port register side, PHY management)
``eth_rst``      ``local_host_eth_rst``, then one copy per host port       two cycles
                 block
``mem_rst``      the capture controller directly, and ``local_sdram_rst``  none, and one
                 for the SDRAM pins                                        for the pins
``flash_rst``    the flash side directly, and ``u_flash_reset_sync`` for   none, and two
                 the register side                                         or three
===============  ========================================================  ===============

Every ``dp_clk`` unit therefore enters and leaves reset in the same cycle, two
``dp_clk`` cycles after ``dp_rst``. Yosys merges the identical copies inside
the host port, so the port has one ``eth_clk`` reset copy after synthesis.

Each side of a crossing learns of the other side's reset through a
synchronizer of its own:

======================================  ==============================================
Synchronizer                            Use
======================================  ==============================================
``host_port.dp_reset_seen``             the request engine answers REFUSED while
                                        ``dp_clk`` is in reset
``host_port.eth_reset_seen``            the detector drops and counts records while
                                        ``eth_clk`` is in reset
``capture.u_bridge.u_mem_reset_sync``   capture requests are REFUSED during a
                                        ``mem_clk`` reset and two ``dp_clk`` cycles after
``capture.u_abort_sync``                a ``dp_clk`` reset stops a live capture
``flash.u_flash_reset_sync``            flash requests are REFUSED during ``flash_rst``
                                        and two or three ``dp_clk`` cycles after
``async_fifo`` flush handshake          either side's reset empties the FIFO (Pins,
                                        clocks and resets, section Asynchronous FIFO
                                        resets)
======================================  ==============================================

What each domain reset does to the data path, the tables and the host
protocol is given in the PUCCH detector specification, section Clock domains
and resets.

Configuration-only state
~~~~~~~~~~~~~~~~~~~~~~~~

Some state takes its value at configuration and ignores every domain reset:

* PHY management: the PHY reset counter, ``PHY_CONTROL`` and the wait for its
  confirmation, the DELAYF stepping, the MDIO frame engine and the MDC divider
  (PHY management, section Reset and configuration);
* flash port: the pending boot decision, FLASH_STATUS [3], [8], [10] and [11],
  and whether the host has been seen and the alive mark written (Flash port
  and boot logic, section Simulation), and the handshake toggles;
* capture controller: whether the SDRAM has been powered up, and CKE, which
  stays high through every ``mem_clk`` reset.

Every ``local_*`` reset copy starts asserted at configuration, as the domain
resets do, so no unit sees an unknown reset in its first cycle.

Outputs during resets
---------------------

The table gives what each output pin holds while the reset of its logic is
asserted and after it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Pins
     - Reset
     - During the reset, and after it
   * - ``eth_tx_ctl``, ``eth_txd``
     - ``eth_rst``
     - Low within three ``eth_clk`` edges after ``eth_rst`` rises, so a frame on the wire is cut short and the PHY sends it with a bad FCS. Low after the reset until the next frame, whose destination is broadcast until a request has been executed.
   * - ``eth_txc``
     - none
     - Toggles with ``eth_clk``.
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - ``mem_rst``
     - All high (command inhibit) within three ``mem_clk`` edges after ``mem_rst`` rises. A command or write beat already in the output stages still leaves. After the reset the controller precharges all banks, issues 8 refreshes and loads the mode register.
   * - ``sdram_dqm``
     - ``mem_rst``
     - High.
   * - ``sdram_dq``
     - ``mem_rst``
     - Not driven.
   * - ``sdram_ba``, ``sdram_addr``
     - ``mem_rst``
     - Zero.
   * - ``sdram_cke``
     - none
     - Low from configuration for the first half of the 200 µs power-up wait, high from then on.
   * - ``sdram_clk``
     - none
     - Toggles with ``mem_clk``.
   * - ``flash_cs_n``
     - ``flash_rst``
     - High. A command in progress stops at once.
   * - ``flash_mosi``
     - ``flash_rst``
     - Low.
   * - SPI clock (MCLK, through USRMCLK)
     - ``flash_rst``
     - Low. A high phase cut by the reset is 13.3 or 26.7 ns long.
   * - ``reconfig_n``
     - ``flash_rst``
     - Released (open drain, pulled up on the board).
   * - ``eth_mdc``, ``eth_mdio``
     - none
     - A frame that ``dp_rst`` meets runs to its end. MDC is low and MDIO released between frames.
   * - ``eth_phy_rst_n``
     - none
     - Low for ``PHY_RESET_CYCLES`` after configuration and after a write of ``PHY_CONTROL`` [0], never for a domain reset.
   * - ``led[1:0]``
     - none
     - PLL B and PLL A lock, sampled on ``dp_clk``.
   * - ``led[3:2]``
     - ``dp_rst``
     - Low, because ``dp_rst`` restarts every link. Afterwards [3] shows that at least one link is locked and [2] that all four are.

The link inputs have no output of their own. While a link is in reset its
``LINK_STATUS`` state reads down or training, and it leaves the active set at
the next slot as after a loss of lock.
