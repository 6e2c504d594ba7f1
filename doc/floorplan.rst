Kholm-TI floorplan
==================

The chip is a ring of 83 pads and 5 reserved pad sites around a core that holds the eleven SRAMs
in three rows. The eight interleaver banks form two rows with their pin edges facing a common
spine, in which the bank logic, the address generators and the bank mux are placed. The input
FIFOs and the point table sit in a north band under the input pads. The output registers stand at
the pad edge on the south and west sides. A keep-out for a process and temperature monitor takes
the north-west corner of the core.

Every size in this document is derived by ``flow/setup.tcl`` from the one core size
``CORE_SIZE`` in ``flow/config.mk``. The floorplan check (``make flow-check``) holds the placed
database to the rules given here.

Outline
-------

The outline was fixed at RTL freeze from the cell area of the clock-tree database of the frozen
RTL. The core is sized at 53% utilization, counted as (cell area + macro area) / (core area -
keep-out area), with an aspect ratio of 1.2, wider than tall.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells (36,983, clock tree and hold buffers included, no filler)
     - 636,990 um2
   * - macros (8 x 784.48 x 626.70, 2 x 419.95 x 136.97, 1 x 702.83 x 136.97 um)
     - 4,144,377 um2
   * - keep-out (450.24 x 453.60 um, as built)
     - 204,229 um2
   * - core area, (636,990 + 4,144,377) / 0.53 + 204,229
     - 9,225,676 um2
   * - core width, sqrt(1.2 x 9,225,676)
     - 3327.28 um
   * - core height, width / 1.2
     - 2772.74 um

``CORE_SIZE`` in ``flow/config.mk`` requests 3327 x 2773 um, which is rounded to whole sites
(0.48 um) and rows (3.78 um). The pad ring takes 337.5 um on each side, made up of the seal ring
(70 um), the bond pad (70 um), the pad cell (180 um) and a margin of 17.5 um for the core ring.
The core origin is rounded up to the site and row grid, and the die to whole microns, because the
pad rows stand on a 1 um site grid.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - core size
     - 3326.88 (6931 sites)
     - 2774.52 (734 rows)
   * - core origin
     - 337.92
     - 340.20
   * - die
     - 4003.00
     - 3453.00

The core area is 9,230,495 um2 and the aspect ratio 1.199. At the measured cell area this gives a
utilization of 53.0%. Repair after the clock tree and routing adds cells, and ``make flow-check``
accepts 48% to 54%. The outline before freeze, 3310.08 x 2759.40 um, was sized from the
synthesized cell area.

Keep-out
--------

The keep-out covers the north-west corner of the core, 450.24 x 453.60 um (450 um grown to whole
sites and rows), from (337.92, 2661.12) to (788.16, 3114.72). It holds a placement blockage and an
obstruction on every routing and cut layer, its rows are removed, and no grid shape enters it. The
five pad sites directly north of it (die x 320 to 720) hold I/O filler only, with no bond pad, and
are kept for the monitor's supplies.

Macro placement
---------------

``flow/macros.tcl`` finds each macro by master and instance name and places it on the site grid.
The rows and bands are listed from north to south.

.. list-table::
   :header-rows: 1

   * - band or row
     - y (um)
     - height (um)
     - contents
   * - north band
     - 2584.74 to 3114.72
     - 529.98
     - input capture, FIFOs, table, aligner, mappers, part of the combiner and the address
       generators (placed database, section Unit placement)
   * - top row
     - 1958.04 to 2584.74
     - 626.70
     - banks 0 to 3, ``R0``, pins down
   * - spine
     - 1507.44 to 1958.04
     - 450.60
     - bank logic, TI write, the rest of the combiner, address generators and TI control, bank
       mux
   * - bottom row
     - 880.74 to 1507.44
     - 626.70
     - banks 4 to 7, ``MX``, pins up
   * - south band
     - 340.20 to 880.74
     - 540.54
     - output registers along the south edge

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower left (um)
   * - ``u_core.g_bank[0..3]...u_mem``
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - R0
     - x = 337.92 + 794.88 n, y = 1958.04
   * - ``u_core.g_bank[4..7]...u_mem``
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - MX
     - x = 495.36 + 794.88 (n - 4), y = 880.74
   * - ``u_core.u_fifo_core.u_ram.u_mem``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - R0
     - 798.24, 2895.48
   * - ``u_core.u_fifo_enh.u_ram.u_mem``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - R0
     - 1228.32, 2895.48
   * - ``u_core.u_nuc_table.u_mem``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - 1658.40, 2895.48

The top row is flush with the west core edge and the bottom row with the east edge (within one
site), so that each row leaves one channel. The top row's channel, 157.76 um at its east end,
carries the write data and the clock between the north band and the spine. The bottom row's
channel, 157.44 um at its west end, carries the read data to the output registers. Bank n of the
top row stands 157.44 um west of bank n + 4. Banks of a row are 10.40 um apart (10 um rounded up
to the site grid). The standard-cell rows stop 10 um short of every macro, which is the macros'
whole halo.

The FIFOs and the table face their pins south, to the band's logic between them and the top row.
They stand 82.27 um under the core's north edge (their top at 3032.45 um), east of the
keep-out's halo, which leaves 310.74 um between them and the top row for the band's logic. The
80 um above them carry the input pads' nets to the band.

The first routed chip had the north macros the other way round, with their pins north and 80 um
above the top row. The placer still put the band's logic in the corridor under them, nearer the
spine, and about 200 nets wrapped round the macros to their pins through the 10 um gaps and past
the table's east end. Global routing overflowed there, and detailed routing did not converge over
the table (``runs/detailed_route.rst``).

The script fails unless all of these hold:

* orientation per row, and one y per row,
* gaps of 10 to 10.49 um, and flush edges within a site,
* channels of 130 to 170 um,
* a spine within a row of 450 um, and a north band within a row of 530 um,
* at least 250 um between the north macros and the top row, and at least 80 um between them and
  the core's north edge,
* north macros with pins south (R0), and the table east of both FIFOs,
* every macro inside the core, on the site grid, fixed, and clear of the keep-out's halo and of
  the other macros.

Pads
----

``flow/pads`` lists the pads side by side in the order of the pad rows (north and south from west
to east, east and west from south to north). ``flow/pads.tcl`` finds a signal pad through the net
on its ``pad`` pin, and a supply pad by its instance name (or its wrapper's). A pad with a position
in the list is pinned there. The others share the span between pinned pads and the row ends at
equal pitch, a row end counting as half a pitch. Every two pads are parted by at least 1 um of I/O
filler, because some supply pads break the kit's rules where they abut another pad. Obstructions
on Metal1 to Metal5 keep signal wiring off the pad frame, up to 20 um short of the pads' inner
edge.

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
     - pinned
     - pitch (um)
   * - north
     - 21 (``rx_clk``, ``rxc_*``, ``rxe_*``)
     - 6 (2 VDD, 2 VSS, IOVDD, IOVSS)
     - five reserved sites at the west end
     - 109
   * - south
     - 19 (``tx_clk``, ``txd_frame_start``, ``txd_valid``, ``txd_tag``, ``txd_i``)
     - 6 (2 VDD, 2 VSS, IOVDD, IOVSS)
     - none
     - 134
   * - east
     - 9 (``core_clk``, ``rst_n``, SPI, ``irq``, ``scan_en``, ``test_mode``)
     - 4
     - ``core_clk`` at the top row's mid-height (y 2271.39), ``spi_sclk`` at the top row's
       upper edge (y 2584.74)
     - 355 below ``core_clk``, 105 up to ``spi_sclk``, 122 above
   * - west
     - 14 (``txd_q``)
     - 4
     - ``txd_q[13]`` at the foot of the top row (y 1958.04)
     - 106 below, 470 above

The SPI pads and ``irq`` stand at the north end of the east side, beside the register file,
which the placer puts at the north band's east end, next to the mappers, the combiner and the
table that it sets. ``core_clk`` enters beside the top row's channel, midway between the north
band and the spine, so that the north and spine branches of its tree both start about 300 um
from the pad.

The hand-off pad list with bond order is written from the final database by
``scripts/pad_list.tcl`` (``make pad-list``, to ``build/kholm_ti/kholm_ti_pads.csv``). The placed
database has the same pads (``make pad-list PAD_ODB=build/kholm_ti/3_place.odb``). Bond 1 is
the northernmost pad of the west side, and the order runs counter-clockwise. The five reserved
sites are bonds 84 to 88.

Supply pads
-----------

The core takes 6 VDD and 6 VSS pads, two of each on the north and south sides and one on the east
and west sides. The I/O ring takes one IOVDD and one IOVSS pad on each side.

The core drop was computed with the flow's static analysis (``make supply-drop``) on the first
placed run, at the power that the timer gives with its default activity at the slow corner, fed at
the supply pads' straps only. It is an estimate, because the activity is not the workload's. It is
also pessimistic, because the pads' own 38 mW are charged to VDD. The limit is the specification's
3% per rail.

.. list-table::
   :header-rows: 1

   * - core pads fed
     - power (mW)
     - VDD drop
     - VSS drop
     - largest segment current (mA)
   * - 6 VDD, 6 VSS (all)
     - 71
     - 1.31%
     - 1.57%
     - 16 / 17
   * - 4 and 4 (one per side)
     - 71
     - 1.31%
     - 1.57%
     - 18 / 19
   * - 2 and 2 (north and south)
     - 71
     - 1.62%
     - 1.92%
     - 22 / 22

The drop is set by the rails and straps near the densest logic, not by the feed. Four pads of each
net give the same worst drop as six.

.. list-table:: DC limits of the kit
   :header-rows: 1

   * - layer
     - limit (mA/um)
   * - Metal1
     - 1
   * - Metal2 to Metal5
     - 2
   * - TopMetal1
     - 15
   * - TopMetal2
     - 16

At these limits the 5 um ring carries 75 to 80 mA and each 30 um pad strap 480 mA, against at most
22 mA in any segment and about 10 mA per pad. The I/O supply carries the outputs' charge into the
10 pF board loads. With every data output toggling each core cycle and ``tx_clk`` running, the 35
outputs draw about 52 mA from IOVDD, 13 mA per pair.

Neither rail is near its limits with 4 + 4 core pads and one I/O pair per side. The count of 20 is
therefore split to keep margin where the drop grows with activity. The two extra core pairs go to
the long north and south sides, whose ring segments are 3.3 mm, and each side keeps one I/O pair,
so that the I/O ring is fed from every side.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width (um)
     - pitch or spacing (um)
   * - core ring (VDD outer, VSS inner)
     - TopMetal2 north and south, TopMetal1 east and west
     - 5.0
     - 2.0 apart, 3.0 from the core
   * - straps
     - TopMetal1 (vertical), TopMetal2 (horizontal)
     - 6.0
     - pitch 120, VDD and VSS 60 apart
   * - cell rails
     - Metal1
     - 0.44
     - every row
   * - SRAM stripes
     - Metal5, across the Metal4 pins ``VDD!``, ``VDDARRAY!``, ``VSS!``
     - 2.0
     - pitch 60, VDD and VSS 30 apart
   * - pad straps
     - TopMetal2, or TopMetal1 for VSS on the north and south sides
     - 30.0
     - one per core supply pad

The rails connect to the TopMetal1 straps through via stacks, and the SRAM stripes to the Metal4
pins below and the TopMetal1 straps above. The first stripe of each SRAM crosses the short ``VDD!``
pins in the periphery band along its pin edge, which is at the top of a mirrored macro.

The ring is fed only from the core supply pads (``flow/pdn_pads.tcl``). A strap runs from the VDD
ring onto each VDD pad's TopMetal2 pin. Another runs from the VSS ring onto each VSS pad's
TopMetal1 bus nearest the core, and on the north and south sides this strap passes over the VDD
ring on TopMetal1. Each strap is placed clear of the other net's shapes. No grid enters the
keep-out.

TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs beside them for more than 50 um
(the kit's rule TM2.bR). The ring is 5 um wide. The 6 um straps stand 60 um apart and at least
29 um inside the ring. The pad straps run less than 50 um beside anything.

Placement
---------

Flops that take their data straight from an input pad, or drive an output pad directly or through
the scan-out mux, are fixed on the nearest free sites in front of their pads for global placement
(``flow/pad_registers.tcl``). They are released for resizing and legalization. The rest is placed
by wirelength at a target density of 0.55, with the timing-driven and routability-driven modes
off.

Scan flops replace every flop after the floorplan. The eight chains are stitched by location after
global placement (``flow/scan_stitch.tcl``), west to east in balanced strips and each tree of a
strip in turn from north to south. A lockup latch is placed where a chain changes clock tree, and
no chain ends on a synchronizer's first stage. Chain k enters on ``rxe_label[k]`` and leaves
through the tie in front of ``txd_i[k]``, whose place the stitcher records in the database.

Nets across a bank row run through that row's channel, however short their half-perimeter, so
``flow/channel_buffers.tcl`` buffers them there. After a first global placement, every signal net
with pins on both sides of a row gets an ``sg13g2_buf_4`` in the row's channel, which drives the
pins on the far side from the driver. Global placement then runs again with the buffers held, so
that the placer, the resizer and the clock tree builder see each part of such a net where it will
be routed. Timing repair runs with buffer removal off everywhere in the flow, so that it keeps the
buffers. A clock gate whose registers lie on both sides of a row gets a copy on each further side,
on the same clock and enables. On the current placement 266 nets cross the top row and 27 the
bottom row, and 42 more and 14 scan links are buffered after the second placement and the
stitching.

The channels hold no logic. Their rows are removed, except the rows that take the buffers side by
side, because the crossing nets need the tracks. The second global placement runs with placement
blockages over both channels, so that it leaves the spare sites of those rows alone. Without the
blockages it put 40 registers and their clock leaf into the top row's channel
(``runs/rc_model.rst``).

After detailed placement the flow repairs transitions to 1 ns, and then setup at the slow corner
with placement parasitics and a margin of 0.1 ns (``flow/place_repair.tcl``). It reads the flow's
constraints again first, because their scan-link exception matches only once the chains are
stitched. The flow's constraints are the functional ones with ``scan_en`` free. A scan link from a
register of one functional clock into the scan data pin of a register of another carries data only
in the test modes, where every register runs on ``clk_core``. The flow therefore cuts it, and the
test modes time it at sign-off.

Unit placement
--------------

.. figure:: ../runs/kholm_ti_units.png

   Standard cells by unit on the placed database

The units follow the data flow from the input pads in the north to the output pads in the south
and west. Flat synthesis keeps only the names of registers, clock gates, SRAMs and their tie
cells. ``scripts/picture_units.tcl`` therefore gives every other logic cell the unit of the
nearest named cell in its fan-out, passing through buffers. The few cells left over take the unit
of their driver. Resizer and channel buffers, scan ties and lockup latches form a class of their
own, which after the clock tree also holds the clock buffers. The table counts the placed
database of the current flow, which is bit for bit the placement of run I.

.. list-table:: standard cells and cell area (um2) by unit and band, placed database
   :header-rows: 1

   * - unit
     - cells
     - area
     - north band
     - channels
     - spine
     - south band
   * - input capture (``u_rx_core``, ``u_rx_enh``, ``u_reset_rx``)
     - 53
     - 2,088
     - 2,088
     - 0
     - 0
     - 0
   * - input FIFOs (``u_fifo_core``, ``u_fifo_enh``)
     - 773
     - 16,656
     - 16,656
     - 0
     - 0
     - 0
   * - point table (``u_nuc_table``)
     - 256
     - 1,858
     - 1,858
     - 0
     - 0
     - 0
   * - layer aligner (``u_align``)
     - 1,371
     - 26,200
     - 26,180
     - 0
     - 20
     - 0
   * - mappers (``u_core_mapper``, ``u_enh_mapper``)
     - 491
     - 9,898
     - 9,898
     - 0
     - 0
     - 0
   * - combiner (``u_combiner`` and the channel registers of ``u_datapath``)
     - 8,981
     - 102,613
     - 38,291
     - 0
     - 64,322
     - 0
   * - TI write (``u_ti_write``)
     - 912
     - 22,665
     - 127
     - 5
     - 22,533
     - 0
   * - address generators (``g_chan[0..3].u_ti_addrgen``)
     - 8,777
     - 131,949
     - 82,718
     - 138
     - 49,092
     - 0
   * - TI control (``g_chan[0..3].u_ti_ctrl``)
     - 2,261
     - 59,910
     - 29,186
     - 11
     - 30,712
     - 0
   * - bank logic (``g_bank[0..7]``)
     - 3,085
     - 55,040
     - 0
     - 0
     - 55,040
     - 0
   * - output formatter (``u_out_fmt``)
     - 825
     - 10,451
     - 0
     - 64
     - 8,635
     - 1,753
   * - register file (``u_regfile``)
     - 1,209
     - 39,456
     - 39,456
     - 0
     - 0
     - 0
   * - SPI slave (``u_spi``)
     - 98
     - 3,727
     - 3,727
     - 0
     - 0
     - 0
   * - core reset (``u_reset_core``)
     - 3
     - 134
     - 134
     - 0
     - 0
     - 0
   * - buffers, scan ties and lockup latches
     - 5,026
     - 60,842
     - 20,909
     - 6,926
     - 31,610
     - 1,397
   * - total
     - 34,121
     - 543,487
     - 271,229
     - 7,143
     - 261,965
     - 3,150

The north band holds the input side. The capture flops stand in front of the input pads and the
FIFOs' logic under the FIFOs. The aligner, the mappers, the register file and the SPI slave are
placed at the east end of the band, beside the SPI pads and the north mouth of the top row's
channel, which is the only way from the north band to the spine. The combiner begins there and
ends in the spine, where the write side of the interleaver follows it. The logic of each bank
stands along its SRAM's pin edge, its centre within 80 um of the SRAM's centre in x. The
output formatter's bank mux is in the spine, and its output registers are fixed in front of the
south and west pads for global placement, so the south band holds only them and their buffers.

Both sides gather at the top row's channel. The east 800 um of the core hold 75% of the north
band's cell area and 66% of the spine's, each at about 48% density, while the west parts hold
little more than the FIFOs' logic and the bank logic. Three units are split across the top row.
The registers of address generators 0, 2 and 3 are mostly in the north band, beside the register
file that sets their geometry and seeds, and those of generator 1 are in the spine. The TI
control and the combiner are divided in the same way. Of the 315 nets that the top row's
channel buffers carry, 96 join cells of the address generators on both sides of the row, 72
cells of the combiner and 43 cells of the TI control, and 69 carry register-file settings. The
bottom row's 34 carry mostly the output formatter's nets toward the south and west pads.

Global routing of this placement after the clock tree (run I) ends without overflow on any
layer, at 16.3% of the router's resource on Metal2, 19.2% on Metal3, 4.7% on Metal4 and 3.6% on
Metal5. The router's usage map follows the cells. It is counted per gcell against the tracks that
the layer derating leaves free.

.. list-table:: global-route usage by region, run I
   :header-rows: 1

   * - region
     - free tracks used
     - gcells with every free Metal2 track taken
   * - north band east of the table
     - 46% of Metal2 and Metal3
     - 14%
   * - north band west of the table
     - 16% of Metal2, 11% of Metal3
     -
   * - spine east of x = 2700 um
     - 55% of Metal2, 57% of Metal3
     - 17%
   * - spine west of x = 2000 um
     - 26% of Metal2, 25% of Metal3
     -
   * - top row's channel
     - 67% of Metal2 and 81% of Metal4, which carry the nets across the row
     -
   * - bottom row's channel
     - 31% of Metal2, 17% of Metal4
     -
   * - south band
     - 11% of Metal2, 4% of Metal3, 10% of Metal4, 2% of Metal5
     -

A full gcell has used the tracks left after the derating, which holds back half of Metal2 and
Metal3 for pin access. The detailed route of run I ended with no violation. Over the banks
the map leaves no free track on Metal2 and Metal3 and at most one a gcell on Metal4, where the
straps in the routing views take the rest. No global route crosses a bank row over its SRAMs,
so every net across a row goes through its channel, as the channel buffers assume. Metal5 over
the banks is 7% used, by 14 nets that run along the rows.

No unit needs to be moved and no region is needed. The busy gcells lie where the data flow has
to pass the top row, and both routers close there. The west of the north band and the spine and
the whole south band are spare room. The regions that would have filled them were tried and left
off. Regions over the south band for the output formatter, the SPI slave and the register file
failed legalization or made global placement diverge (run record *Placement guidance: pad
registers instead of regions*). Register groups on either side of the top row multiplied the
nets across it or overflowed the north band (run record *North SRAMs facing south: routing
converges, the top row's detours remain*, sections Register groups, first try and second try).
A region for the combiner at the channel's north mouth made global placement diverge (run
record *Channel buffers, clock branches and the channels' capacity*, run B). Should the top
row's channel fill as the logic grows, the three split units, which give two thirds of its nets,
are the first to keep on one side of the row.

Clock trees
-----------

``clk_core`` enters at the east pad beside the top row's channel, and ``clk_rx`` and
``clk_spi`` leave the test clock muxes. ``clk_core``'s tree is built as a fixed structure by
``flow/clock_core_tree.tcl`` before the tree builder runs, and the builder then builds the
other two clocks alone (``-clk_nets``). The script finds its sinks on the pad's net: the free
registers, the spare flops and the clock gates. It sorts them into three parts by the bank rows,
the north band, the spine with the top row's channel, and the output registers with everything
south of the bottom row's top edge.

Registers are grouped in leaves of at most 8 within 120 um, which the kit's fanout limit of 8
requires of clock nets too, each on the smallest of ``buf_2``, ``buf_4`` and ``buf_8`` whose
output slew stays under 0.16 ns at the slow corner. A clock gate is placed at the centre of its
registers. It drives up to six of them, or up to three leaves, or a buffer beside it over its
leaves. The leaves of free registers and the gates are then merged in regions of at most 24, a
round at a time. Each round measures the latency below every node on the flow's own placement
estimate and gives the nodes within 0.06 ns of the earliest a buffer for each group of up to 8,
at the point that brings their arrivals closest. A gate, whose delay is about that of two
buffers, thus joins higher in the tree than the free leaves around it, and the tree is balanced
by its structure, cell sizes and wire lengths, with no delay cells. The regions' roots are merged
the same way into one root for each part. A ``buf_16`` at the pad drives three feeds of
``buf_16`` repeaters at most 700 um apart: through the top row's channel to the north root, down
the channel to the spine root, and along the spine and down the bottom row's channel to the output
root. Each feed takes the repeater count that brings its part's latest register to the latest of
all.

The output part is balanced 0.5 ns (``CLOCK_SOUTH_OFFSET``) after the others. Its nets run alone
along the spine, the bottom row's channel and the empty south band. There they extract at about
0.08 fF/um, against 0.10 to 0.19 for the clock nets through the logic, and without the offset the
output registers came 0.5 ns early once routed. The placement estimate has one clock wire for
every net, so the offset cannot be put into the estimate. The clock-tree stage reads the output
registers that much earlier when it sets the SRAM and test-mux targets.

The SRAM clock pins on ``clk_core`` are kept off the pad's net until the merge, which takes each
as a node of its own through a ``sg13g2_buf_4`` at the pin, counted 0.10 ns
(``CLOCK_SRAM_LEAD``) later than it is. An SRAM is therefore clocked about 0.1 ns before its read
registers, which lengthens the read path's budget and the input pins' hold margin within the skew
limit of 0.6 ns. The test muxes' ``clk_core`` inputs join the merge counted 1.0 ns (``clk_rx``)
and 0.75 ns (``clk_spi``) later (``CLOCK_TEST_LATENCY``), the delay of the mux and of the builder's
tree below it, so that in the test modes those registers come with ``clk_core``'s. The FIFOs'
write ports stay on ``clk_rx``. After the build, ``flow/cts_post.tcl`` hangs them on its tree
with a ``buf_4`` at the pin, and balances the builder's ``clk_rx`` and ``clk_spi`` trees with
delay cells on early leaves, as release 1.0 did.

The plan of the tree, the spare cells and their expected figures is the run record *Release 1.2:
plan of the clk_core tree and the spare cells*.

The flow reads its constraints again once the tree is built, with ``::clock_tree_built`` set,
so that the port budgets follow the tree, and then repairs setup with a margin of 0.3 ns
(``SETUP_SLACK_MARGIN``) and hold with 0.1 ns (``HOLD_SLACK_MARGIN``) at both corners.

Forwarded clock
---------------

``tx_clk`` is taken from the tree by the same rule as an SRAM clock pin, aimed at the mean
arrival of the output registers, through a ``sg13g2_buf_4`` at its pad. The output pad falls
faster than it rises, so the data must reach the pads at least 1.5 ns after ``tx_clk`` at the fast
corner for the receiver's 1.0 ns hold. ``flow/tx_balance.tcl`` adds delay cells in front of each
data pad until the output hold has 0.1 ns (``TX_HOLD_MARGIN``) to spare. It times the hold in a
session with the fast corner alone, because with both corners loaded the forwarded clock's latency
mixes them. The flow's own repair leaves the output bus out for the same reason.

.. list-table:: output bus after the clock tree, run L (``make timing-report TIMING_STAGE=cts``)
   :header-rows: 1

   * - corner
     - data behind tx_clk at the pads (ns)
     - output setup slack (ns)
     - output hold slack (ns)
   * - slow
     - 3.944 to 4.386
     - +0.462
     - +2.344
   * - fast
     - 1.708 to 1.802
     - +3.774
     - +0.118

Routing
-------

Signals use Metal2 to Metal5, and clock nets Metal4 and Metal5. The global router derates Metal2
and Metal3 by 0.5, because the cells' pins crowd them, Metal4 by 0.05 and Metal5 by 0.15. The
channels carry every net across the bank rows on Metal2 and Metal4 and hold no logic. The top
row leaves one way between the north band and the spine, its east channel, which the channel
buffers make the placer, the resizer and the tree builder see (``runs/channel_buffers.rst``).
At the earlier derating of 0.65 and 0.15, the top row's channel, then 148 um wide, had about
370 vertical tracks against 346 crossing nets and the clock, and overflowed. A region derating of
the channels was tried and removed, because it underflowed the router's capacity (GRT-0113).

The SRAMs block Metal1 to Metal3 entirely. On Metal4 they have supply straps 2.3 um wide at a
5.6 um pitch, between which signals may cross. The global router, however, blocks a macro's
layer across the bounding box of its obstructions. For routing, each bank-row SRAM therefore
takes a copy of its view without the Metal4 obstructions, and every strap is placed as an
obstruction of the block (``flow/route_pre.tcl``). After detailed routing the SRAMs take their
own views back, and the copies are removed (``flow/route_post.tcl``). The north band's SRAMs keep
their own views, so that nets go round them. With the copy, the routers laid vertical wiring over
the table SRAM that crossed its Metal5 supply straps (run F, ``runs/rc_model.rst``). On the first
run with the north SRAMs facing south, global routing ended with no overflow and detailed routing
with 4 violations (``runs/north_srams_south.rst``).

The pad placer gives the port of each signal pad a pin on the pad cell as well as on its bond
pad, and the detailed router stops on a port with two pins. Each port therefore keeps only the
pin on its bond pad. After routing, the ECO stage moves that pin from the bond pad's TopMetal2
plate to its Metal5 plate, the same node of the bond pad's stack (``flow/port_pins.tcl``), so that
no signal stands above Metal5. The rows are filled with ``sg13g2_fill_*`` cells only, because the
kit's decap cells break Metal1 spacing.

ECO
---

The routed database is repaired in four scripted passes on its extracted parasitics
(``flow/eco.tcl``), each on the extraction of the one before. Nets that a pass changes are
estimated with the flow's wire model, and every other net keeps the extraction. Only new and
resized cells move in legalisation, and only their nets are routed again, followed by up to
three rounds of antenna repair. The four passes form one stage of the Makefile (``make eco``) and
run in this order on every build:

.. list-table::
   :header-rows: 1

   * - pass
     - setting or script
     - work
   * - first functional
     - ``ECO_CLOCK=1``
     - clock steps, then design-rule and setup repair twice and hold repair once
   * - trim
     - ``ECO_CLOCK=2``
     - trim steps, then the functional repair again
   * - test
     - ``flow/eco_tx.tcl``, ``flow/flow_test.sdc``
     - output hold at the fast corner, then hold with the capture mode's clocking
   * - last functional
     -
     - the functional repair without the clock steps

With the clock tree built to its target at the tree stage, the clock steps of the first two passes
are a residual repair. A leaf is delayed only if it comes 0.45 ns early, and trimmed only if the
clock's sinks spread over 0.5 ns. On run L the first pass delayed 11 of the leaves and the trim
pass stepped none back, against 88 and 46 on run J (``runs/rebuild.rst``).

First functional pass
~~~~~~~~~~~~~~~~~~~~~

The first functional pass works with the flow's constraints and starts with the clock tree
(``flow/eco_clock.tcl``, ``ECO_CLOCK=1``):

- A clock buffer with more than 8 loads gets clones on its own input net, each taking up to 8
  of its loads, so that no stage is added, as at the tree stage.
- Each leaf net whose first register comes more than 0.45 ns (``ECO_CLOCK_WINDOW``) before its
  clock's latest register takes delay cells, never past that register. Routed, the south
  branch's output registers came 0.5 ns earlier than the global-route estimate had them.
- ``tx_clk`` takes the output registers' mean shift, so that the output bus keeps its timing
  at the receiver.
- An SRAM clock pin more than 0.5 ns (``ECO_SRAM_SPAN``) before its clock's latest register
  takes delay cells.
- An SRAM output that drives more than 56 fF (``ECO_MACRO_OUTPUT_CAP``, against the kit's
  64 fF) gets a buffer at its pin.

Design rules and setup are then repaired twice, and hold once. ``test_mode`` is released from
its case analysis during the design-rule repair, because the net from its pad crosses the core
and would otherwise never be buffered.

Trim pass
~~~~~~~~~

The trim pass (``ECO_CLOCK=2``) reads the clock tree from the first pass's extraction. The first
pass chose its delay cells on estimated wiring. Once routed, leaves came up to 0.46 ns later than
that estimate, and the gated leaves that the tree stage had padded with ``dlygate4sd3`` cells came
last (clk_core spread 0.736 ns at the slow corner on run H). The pass takes three steps:

- Each leaf whose last sink (register or SRAM clock pin) comes more than 0.5 ns
  (``ECO_CLOCK_TRIM``, late and derated) after its clock's first sink steps down the delay
  cells that feed it alone, ``dlygate4sd3`` to ``sd2`` to ``sd1`` to ``buf_2``, never below
  the clock's first sink.
- A clock pin over 0.17 ns of slew at the slow corner (``ECO_CLOCK_SLEW``) has the delay cells at
  the head of its net moved to its sinks' centre. A leaf without such cells takes a larger driver
  or a clone of it. Sign-off's bound is 0.15 ns at typical, about 0.19 ns at slow.
- The first pass's steps follow with a window 0.05 ns wider than the trim's, so that they act
  only where the trim fell short. The SRAM-output step runs again on the new extraction.

It then repeats the functional repair.

Test pass
~~~~~~~~~

The test pass first sets the output bus's hold at the fast corner alone, in a session of its own
(``flow/eco_tx.tcl``), with at most two delay cells a pad. It then repairs hold with the capture
mode's clocking and ``scan_en`` free (``flow/flow_test.sdc``), where the functional mode's clock
domain crossings become timed paths. Every net that the pass before left with a violation is
routed again from new guides. Nets that a session before changed move to new nets once the
incremental route is open, because that route lays only the nets that change while it is open.

Last functional pass
~~~~~~~~~~~~~~~~~~~~

The last pass repeats the functional repair without the clock steps. The delayed output
registers also launch the slot counter's paths into the interleaver, which the first pass met
on its estimate and missed by 0.13 ns once routed.

Limits stage
~~~~~~~~~~~~

After the four passes, ``flow/eco_limits.tcl`` reads the last pass's extraction and gives every
load pin over its slew limit a ``sg13g2_buf_2`` beside it, with the ECO's design-wide bound of
1.5 ns and the cells' and SRAMs' own limits. Pad cells and bond pads are left out, as sign-off
leaves their board side. The pin that called for it was the core FIFO SRAM's ``A_DIN[2]``, which
a tree-stage hold cell (``dlygate4sd3``) drove from 225 um away at 0.636 ns against 0.595 ns at
the slow corner. ``repair_design`` cannot mend such a net, since the delay cell has no larger size
and the wire is shorter than its buffering length. On run M the stage placed one buffer and routed
two nets again in 7 min.

Flow stages
-----------

``make signoff`` runs the stages synth, floorplan, place, cts, route, eco, limits and gds into the
build folder, then sign-off and the project's own checks. A stage runs when the checksum of its
inputs differs from the one in its stamp (``build/kholm_ti/stamps``). The inputs are the committed
files that it reads, the database that it starts from, the tools' versions and the settings given
on make's command line. File dates play no part. A new checkout over a kept build folder therefore
neither redoes a stage nor skips one whose inputs changed, and a stage whose output comes out
unchanged leaves the stages after it alone.

The thread count is pinned at 8 (``NUM_CORES``). At a fixed count the placer and both routers give
the same database on every run. Three builds of the same inputs gave byte-identical databases
through placement, and the rebuilds since have repeated the placement's figures exactly
(``runs/rebuild.rst``).

Chip finishing
--------------

``flow/chip_gds.py`` adds the kit's seal ring along the die edge to the top cell of the flow's
GDS, and fill on every layer inside it. Activ and GatPoly fill is kept off every cell, and metal
fill is drawn on Metal1 to TopMetal2. Each layer takes the kit's fill sizes and clearances, drawn
in tiles of 200 um. Activ fill is 3.4 um squares 1.6 um apart on one grid, and within 800 um of the
keep-out 5 um squares, bars and 1.2 um squares 0.5 um apart on grids fitted to each free area, for
the density windows over the keep-out; there each box is placed with 0.25 um around it that no
other box's may overlap, so that boxes of different grids also stand 0.5 um apart (AFil.b is 0.42
um).

.. list-table:: metal fill shapes
   :header-rows: 1

   * - layer
     - shapes
   * - Metal1
     - 3.5 um squares 1.2 um apart, then 5 x 2.4 um and 1 x 2.4 um bars centred between the rails
       of the rows, then 1 um squares
   * - Metal2
     - squares and upright bars 0.8 um apart
   * - Metal3 to Metal5
     - the squares alone, since their windows at the pad ring's corners come near 60%

The keep-out stays empty on every layer, and the five reserved pad sites hold I/O filler only.
Filler cells flush with the keep-out's east edge reach 0.07 to 0.24 um into it with their NWell
and pSD shapes, so the finish stage removes every filler within 1 um of it
(``flow/keepout_fill.tcl``). ``scripts/keepout_gds.py`` counts the shapes inside the keep-out in
the final GDS.
