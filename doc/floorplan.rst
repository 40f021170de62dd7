Floorplan
=========

Design
------

The floorplan is the pre-place script ``flow/floorplan.py``, which
nextpnr-ecp5 runs after packing and before the static placer. It fixes the
site of every block RAM and multiplier and gives the four alignment buffers,
the slot sequencer, the register file and the capture's SDRAM controller a
box each. All other logic is
placed freely. The script fails the run when a block RAM or multiplier has no
planned site, when a group has more cells than sites, or when a box holds no
cell.

The LFE5U-85F is a grid of 127 columns and 96 rows of tiles, row 0 at the top.
Its 208 DP16KD lie in rows 22, 46, 70 and 82 and its 156 MULT18X18D in rows
10, 34 and 58, 26 sites in each half of a row. A chain needs 38 DP16KD and 24
MULT18X18D, so the two chains of one side take 76 of the 104 block RAM sites
and 48 of the 78 multiplier sites of that side's half, and the units in the
middle take the sites nearest the centre.

Fixed sites
-----------

Every DP16KD and MULT18X18D cell is placed on a planned site (308 cells on
the release run of seed 27). Sites are counted from the device edge towards
the centre in each half row.

=====  ==========  ==========================  ==========================  ================================
Row    Kind        Left half                   Right half                  Centre
=====  ==========  ==========================  ==========================  ================================
10     MULT18X18D  chain 0 engine, 1 to 24     chain 2 engine, 1 to 24
22     DP16KD      chain 0 bank, 1 to 24       chain 2 bank, 1 to 24       host port, sites 25 and 26 of
                                                                           each half
34     MULT18X18D                                                          detector, sites 11 to 26 of
                                                                           each half
46     DP16KD      chain 0 receiver FIFO 1     chain 2 receiver FIFO 1     sequencer, left 15 to 24 and
                   and 2, buffer 3 to 14       and 2, buffer 3 to 14       right 21 to 24; detector, 25 and
                                                                           26 of each half; capture, right
                                                                           15 to 20
58     MULT18X18D  chain 1 engine, 1 to 24     chain 3 engine, 1 to 24
70     DP16KD      chain 1 bank, 3 to 26       chain 3 bank, 3 to 26
82     DP16KD      chain 1 receiver FIFO 1     chain 3 receiver FIFO 1
                   and 2, buffer 3 to 14,      and 2, buffer 3 to 14
                   flash page buffer 15 and
                   16 (one used)
=====  ==========  ==========================  ==========================  ================================

Of the 182 planned DP16KD sites, 180 are used, and all 128 planned multiplier
sites. A unit's memories take its sites in the order of their names.

Placement of the units
----------------------

The chains sit in the four quarters, next to the pins of their links. Links
0 and 1 enter in bank 6 on the left and links 2 and 3 in bank 3 on the right.
The pins of links 0 and 2 lie in rows 47 to 56 and those of links 1 and 3
mostly in rows 71 to 74, so chains 0 and 2 are the upper chains, with their
receiver FIFO and alignment buffer in row 46, and chains 1 and 3 the lower
ones, with theirs in row 82. With the opposite choice each link crossed the
other chain's area, and router2 never came below about 1,200 overused wires.

The host port and the capture controller sit at the top centre, below the
RGMII and SDRAM pins of banks 0 and 1. The detector and the sequencer sit in
the middle, between the four chains, and the broadcast from the sequencer
and the partial and noise buses to the detector are registered twice on the
way across. The flash page buffer is in row 82 on the left, near the
configuration pins of bank 8. It once took two sites of row 70 beside chain
0's bank, where the route was most congested. The PHY management unit has no
fixed cell and spreads from the register file down to its pins in bank 4 at
the bottom.

The table gives where the logic of each unit settled on the release run of
seed 27, as the rows and columns that hold 90% of its logic cells and
flip-flops (from the 5th to the 95th percentile).

=================  ===========  ===========  ===========  ==============
Unit               Columns      Rows         DP16KD rows  MULT18X18D row
=================  ===========  ===========  ===========  ==============
chain 0            3 to 48      4 to 54      22, 46       10
chain 1            4 to 54      57 to 92     70, 82       58
chain 2            78 to 123    4 to 57      22, 46       10
chain 3            73 to 121    57 to 92     70, 82       58
sequencer          20 to 72     39 to 77     46
detector           31 to 106    18 to 60     46           34
host port          49 to 78     2 to 27      22
capture            71 to 101    26 to 53     46
register file      52 to 81     40 to 50
flash port         47 to 68     78 to 93     82
PHY management     63 to 73     45 to 93
=================  ===========  ===========  ===========  ==============

Boxes
-----

A box is a rectangle of tiles (``ctx.createRectangularRegion``) to which the
script constrains every cell whose name starts with the box's prefixes,
except the fixed block RAMs and multipliers. Columns and rows are inclusive.

======================  ==========  ========  ==================================================
Box                     Columns     Rows      Cells
======================  ==========  ========  ==================================================
``chain[0].buffer``     0 to 55     30 to 58  alignment buffer of chain 0
``chain[2].buffer``     70 to 125   30 to 58  alignment buffer of chain 2
``chain[1].buffer``     0 to 60     74 to 94  alignment buffer of chain 1
``chain[3].buffer``     66 to 125   74 to 94  alignment buffer of chain 3
``sequencer``           18 to 80    38 to 78  slot sequencer and its setting copies in
                                              ``pucch_top`` (``local_sequencer_*``)
``register_file``       44 to 90    20 to 60  register file
``sdram``               100 to 125  24 to 52  the capture's SDRAM controller
                                              (``capture.u_sdram``)
======================  ==========  ========  ==================================================

Without the boxes, the buffers of the upper chains settled in the bottom
third of the device, about 40 rows below their memories in row 46, and the
sequencer spread over rows 35 to 90, and their paths were the worst of
``dp_clk``. Each box lies around the unit's memories. On seed 27 the buffer
boxes hold 12 to 15 times as many logic sites as their unit has LUT cells,
the register file's box 8 times and the sequencer's 4 times. The setting copies of the sequencer live in ``pucch_top`` and
share its box, because placed beside the register file they led ``dp_clk``.
Left free, the register file settled at the bottom edge beside the PHY
management and flash pins and drew the lower part of the sequencer after it,
and router2 did not converge where they met. Its box keeps it in the middle,
between the host port above and the units it sets. The box reaches column
90 and row 60 because with its corner at column 82 and row 50 the placer
drew the register file into that corner, where the logic filled 96 to 97%
of the sites of the 8 by 8 tiles inside it, and router2 climbed there on 46
of 47 seeds of the upgrade image. In the present box the register file
settles in about rows 42 to 60, and all 17 seeds tried routed, in 56 to 127
iterations.

The capture's SDRAM controller exchanges most of its nets with the
capture's stream, beside the capture's memories in row 46, and a few with
the registers of its pins' I/O cells in row 0. Left free, it lay in a strip
at the right edge from row 0 to row 55, and its paths between the two ends
missed ``mem_clk`` on 9 of 17 seeds. Its box lies beside the stream; with
it, ``mem_clk`` met on 11 of 12 seeds and 7 of 12 met every clock, against
3 of 17 without it.

These floorplans were tried and not kept:

* A box per chain. A quarter of the device per chain did not legalise in the
  static placer, and boxes of half the width with overlapping middles placed
  but gained nothing and made the route worse.
* The sequencer's memories right of the centre and the capture's left, to
  even out the logic of the two halves. The route got worse on every seed.
* A smaller sequencer box (columns 24 to 86, rows 38 to 66), to give the lower
  left chain its area back. router2 diverged on five of five seeds.
* The sequencer's fourteenth memory, the commit's hop-end counts, on the
  last sequencer site instead of in name order (none of nine seeds came below
  1,400 overused wires), and all fourteen sequencer memories from the left
  up to the centre with the detector's right of them (none of eight came
  below 2,100), and the sequencer's memories most-connected first from the
  detector's sites outwards, which put the sequence bank and the shadow
  words left of the detector's memories (none of twelve came below 1,070).
  All three ran with the register file's earlier box; in name order with
  that box, 1 of 47 seeds routed.
* Boxes for the banks' and receivers' logic. The static placer stayed in
  strict legalisation for more than 38 minutes on every seed.

The run records of these trials are Full device, logic regions for the
chains; Full device: route congestion after the clocks reached the globals;
Full device with every unit, routed on four seeds; Full device: router2
settings and the register file's place; Full device: router2's
present-congestion growth, and the sequencer, bank and capture paths; and
Full device: paths of ten more seeds, and the fixes that followed;
Upgrade image seed search of the present sources; Upgrade image: the
register file's box and the sequencer's memory order; and Upgrade image: a
box for the capture's SDRAM controller.

Utilization
-----------

The figures below are those of the release run of seed 27 (RTL of
``8beb22b``, flow of ``604d86b``), counted from its routed netlist by
``flow/utilization.py``, which ``make pnr`` runs into ``utilization.md`` of
the run folder:

.. code-block:: sh

   python3 flow/utilization.py build/top/pnr-enforce-27/routed.json

A logic site is one LUT4 and one flip-flop of a slice, eight to a logic tile
of the Trellis tile grid. A carry cell counts as two LUT cells, as nextpnr
packs it. The quarters split the device at column 63 and row 48. Own cells
are the logic cells and flip-flops of the box's unit inside the box, with
their share of all cells there.

======================  ===========  =============  =============  ===============  ===============
Region                  Logic sites  LUT cells      Flip-flops     Own cells        Own cells
                                                                                    outside
======================  ===========  =============  =============  ===============  ===============
device                  83,640       64,482 (77%)   54,979 (66%)
upper left              20,496       15,793 (77%)   13,820 (67%)
upper right             20,832       15,958 (77%)   14,010 (67%)
lower left              20,984       16,228 (77%)   13,712 (65%)
lower right             21,328       16,503 (77%)   13,437 (63%)
``chain[0].buffer``     11,232       8,649 (77%)    7,622 (68%)    1,127 (7%)       1
``chain[2].buffer``     11,440       8,814 (77%)    7,476 (65%)    1,146 (7%)       0
``chain[1].buffer``     8,968        7,189 (80%)    5,471 (61%)    1,142 (9%)       0
``chain[3].buffer``     8,968        7,037 (78%)    5,318 (59%)    1,127 (9%)       0
``sequencer``           19,152       14,584 (76%)   12,601 (66%)   8,899 (33%)      0
``register_file``       8,736        6,560 (75%)    5,964 (68%)    1,883 (15%)      22
======================  ===========  =============  =============  ===============  ===============

Every region is as full as the device, so a box confines its unit but the
placer fills the rest of it with the logic around. The 23 cells outside
their boxes are LUTs of the register file and one of chain 0's buffer, one
row or a few columns beyond the edge. The static placer does not hold every
constrained cell, as the regions trial had found (76,555 of 76,567 inside).

The script names each cell's unit from the first part of its name. nextpnr
names the two halves of a carry cell itself, and such a cell takes the unit
most common among the named cells on its nets, following the carry chain.

Place, then route in a second run
---------------------------------

``flow/pnr.sh`` places and routes a full-device run in two runs of
nextpnr-ecp5:

#. The static placer places the design with the pre-place script and writes
   it out unrouted (``--no-route --write placed.json``). Its timing estimate
   decides nothing, so a missed clock does not stop this run.
#. ``flow/route_settings.py`` writes router2's congestion settings into the
   stored settings of ``placed.json``: history weight 2.0, a bounding box
   margin of 6 tiles in x and y, and a present-congestion growth of 1.3 per
   iteration. nextpnr-ecp5 reads them only from there, and the stored
   settings of a loaded design override the command line, so both runs get
   the same ones.
#. A second run loads ``placed.json`` without packing or placing
   (``--no-pack --no-place``), routes it with router2, and writes the routed
   design, the timing report and the configuration. With ``TIMING_RIPUP=1``,
   the default, this run alone gets ``--tmg-ripup``, so that router2 routes
   the failing arcs again once the route is legal. The script then checks
   that the routed design holds the settings and that the log shows router2.

router2 sets no limit on its iterations, and with rip-up it can go on for
hours on a route that cannot meet timing. The script reads the iteration
count from the log every second and stops nextpnr-ecp5 once it passes 300
(``--route-iterations``). The longest route on record that became legal
took 282 iterations, and the three routes on record that ran past
iteration 200 without becoming legal still had 88 to 3,127 overused wires
(``runs/pnr-upgrade-2026-12-23-dsp.md``). At the 6.8 s per iteration of the
release 1.1 route of seed 19 (95 iterations in 645 s), the bound stops a
route after about 35 minutes. The seed of a cut route fails, and
its result names the iteration (``flow/seed_result.sh``). Only router2's
lines count, which give the wire use beside the iteration: the static placer
logs iterations of its own, and the first form of the watch took them for
router2's and stopped every placement at its 301st
(``runs/pnr-upgrade-2026-12-24-seeds.md``).

Routed in the same run as its placement, the design with every unit diverged
in router2 on every seed tried, falling to 44 to 226 overused wires and then
climbing. The same placements, written out and routed in a second run,
converged on all four seeds. Why the second run converges is not known.
router2 draws its random numbers from a state that differs after a reload,
and whether the placements of the two ways are identical was not checked.
nextpnr-ecp5 also routes one placement differently when only the names of
its files change, or the environment it is started from. Both runs
therefore work in the run's own folder on copies of the netlist, the LPF and
the pre-place script under fixed names (``netlist.json``, ``pins.lpf``,
``floorplan.py``) and are started with an empty environment (``env -i``),
so that the route depends on the committed files, the seed and the tools
alone.

Placement picture
-----------------

The picture is the placement of the release run of seed 11, the committed
seed of release 1.0, which meets every clock. The utilization tables above
are of the earlier release run of seed 27; seed 11 fills every quarter of
the device to 77% of its logic sites.

.. image:: ../runs/release-1.0-2026-12-23-seed-11-placement.png
   :alt: placement of seed 11 by unit, with the boxes outlined

It was drawn by:

.. code-block:: sh

   python3 flow/placement_png.py build/top/pnr-enforce-11/routed.json \
       runs/release-1.0-2026-12-23-seed-11-placement.png --by unit --legend \
       --floorplan flow/floorplan.py

Each tile is a square in the colour of the unit with the most
cells in it. Row 0 is at the top and column 0 at the left. The dark rows
with dots are the block RAM and multiplier rows, whose tiles hold no logic.
White outlines are the boxes. The legend beside the device gives:

==================  =========  ==========================================
Legend              Colour     Cells
==================  =========  ==========================================
``chain[0]``        #a1caf1    chain 0 (upper left)
``chain[1]``        #f38400    chain 1 (lower left)
``chain[2]``        #008856    chain 2 (upper right)
``chain[3]``        #875692    chain 3 (lower right)
``sequencer``       #dcd300    slot sequencer
``detector``        #00b7c7    detector
``host_port``       #0067a5    host port
``capture``         #d81b60    capture controller
``register_file``   #f99379    register file
``flash``           #882d17    flash port
``management``      #c2b280    PHY management
``clock_reset``     #e25822    clocks and domain resets
``sdram_pins``      #654522    output enable flops of the SDRAM data pins
``(top)``           #848482    other cells of ``pucch_top`` (reset and
                               setting copies, bus registers)
``boxes``           white      outline of each box
==================  =========  ==========================================

The colours are Kelly's colours of maximum contrast. Every pair of them, and
each against the background and the white of the outlines, differs by at
least 15 in CIEDE2000, which ``flow/placement_png.py`` checks for the colours
of every picture it draws by unit. The closest pair is the flash port and the
SDRAM pins (15.6).
