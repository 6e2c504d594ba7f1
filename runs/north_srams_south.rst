North SRAMs facing south: routing converges, the top row's detours remain
=========================================================================

Cause
-----

The first routed chip (``detailed_route.rst``) did not converge in the corridor between the top
bank row and the north SRAMs. A count on its placed database showed why: the FIFOs and the table
faced their pins north, but the placer put the north band's logic in the 80 um corridor under
them, nearer the spine (about 1,000 to 3,000 um2 of cells per 100 x 100 um tile there, and almost
none above the macros). About 200 nets wrapped round the macros to their pins, through the 10 um
gaps between them and past the table's east end. The router's violations sat exactly there:
694 markers, 136 of them in the 100 x 50 um tile at x 2000, y 2650 (over the table's lower edge),
with shorts on Metal5 between signals and the SRAMs' grid.

Change
------

``flow/macros.tcl`` turns the FIFOs and the table to R0, pins south, and ``flow/setup.tcl`` stands
them 82.27 um under the core's north edge (top at 3032.45 um), which leaves 310.74 um between
them and the top row for the band's logic (``doc/floorplan.rst``). The floorplan check holds it
(pins south, at least 250 um above the top row, at least 80 um under the core's edge); the placed
database passes it at 51.6% and the check's fault run reports every planted fault.

Figures, same RTL, scan and flow otherwise (placement parasitics unless said):

.. list-table::
   :header-rows: 1

   * - figure
     - first routed chip (pins north)
     - pins south
   * - north band logic
     - in the 80 um corridor
     - between the macros and the top row, about 50% dense
   * - nets with pins on both sides of the top row
     - 197
     - 292
   * - global-route overflow after 40 rounds
     - 29
     - 0 (12.4 minutes at 8 threads)
   * - detailed-route violations
     - 694 after 10 iterations (4 to 17 minutes each from the 9th), not converging
     - 4 after 64 iterations (first pass, 8 threads); 1-2 minutes an iteration late in the run

Clock tree
----------

On the new placement the first tree put the table's write clock 0.63 ns before the latest clk_core
register (skew 0.627 ns at slow, limit 0.6). ``flow/cts_post.tcl`` now floors each SRAM pin's
target at its clock's latest register less ``CLOCK_SRAM_SPAN`` (0.4 ns) and pads taps in up to
three measured rounds, and the leaf window is 0.3 ns: clk_core insertion 2.99 to 3.41 ns, skew
0.42 ns at slow (0.49 ns at fast), setup +0.35 ns, hold +0.08 ns at fast (``make timing-report
TIMING_STAGE=cts``, placement parasitics).

Antenna repair after detailed routing
-------------------------------------

The flow's antenna repair after the first detailed route found 172 nets over the ratio and
inserted 1,107 diodes (GRT-0012, GRT-0015). The detailed route that followed fell from 7,360 to
455 violations in 16 iterations and then stalled there (538 at iteration 20, 1 to 2 minutes per
iteration), with up to four more repair rounds to come (MAX_REPAIR_ANTENNAS_ITER_DRT 5). It was
stopped; the route stage now leaves the repair out (``SKIP_ANTENNA_REPAIR_POST_DRT=1``) and the
antenna item stays open.

The detours round the top row
-----------------------------

Global-route timing of this database (``make timing-report TIMING_STAGE=grt``, slow corner) is far
from the clock tree's:

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree
     - after global routing
   * - clk_core setup WNS / TNS (ns)
     - +0.35 / 0
     - -6.48 / -562
   * - clk_core hold WNS (ns)
     - +0.08 (fast)
     - -1.50 (slow)
   * - clk_core insertion, skew (ns)
     - 2.99 to 3.41, 0.42
     - 2.52 to 5.08, 2.56

The global route's guides total 5.58 m against 2.37 m of half-perimeter; 355 nets run over 1 mm
longer than their half-perimeter, up to 8.5 mm. They join the north band and the spine, which the
top row parts over 3 mm with one channel at its east end: register file settings
(``u_core.ch_stride``, ``u_core.ch_nr``), fanout buffers of the resets and tree nets of clk_core
(``clknet_3_3_0_core_clk_core``, 5.3 mm routed against 1.4 mm estimated). The placer, the
resizer and the clock tree builder all see such a net as a straight line across the row, so the
buffers on it are sized for a fraction of its wire: an ``sg13g2_buf_1`` drives 0.51 pF and a
``nand2_2`` 0.96 pF on the worst path.

Register groups, first try
--------------------------

``flow/place_regions.tcl`` (``PLACE_REGIONS=1``) gives global placement one group for each side of
the top row: the datapath, register file, SPI slave, FIFOs, table and input capture north, the
interleaver and the core reset south, each with the logic assigned to it. The placer keeps every
cell outside all regions unless it is in a group (GPL-0301 at 282% with registers alone), and
the legaliser keeps new cells out of them, so every cell joins a group and the groups are
removed after global placement. Assigned breadth first from the registers, the groups split
logic cones between the sides: 1,698 nets crossed the row (against 292) and placement ended at
-4.77 ns. The SRAMs' tie cells, which reach no register, had first gone to the spine too.

Register groups, second try
---------------------------

With each register's fan-in cone taken first (then the cells nearest a grouped cell, then the
SRAM tie cells by the side of the pins they drive), 344 nets crossed the top row, 249 of them
register outputs of the north band, and placement ended at -2.22 ns (the SPI path that the tree
stage repairs, as without groups). With the clk_core sinks north of the row on a branch buffer
at the channel's north mouth (``CLOCK_NORTH_BRANCH=1``), the tree no longer crosses the row, but
every north register is reached through the channel: clk_core insertion 3.81 to 4.39 ns (skew
0.58 ns), and clk_spi, whose registers the groups put in the north band, 5.47 to 5.79 ns, at the
slow corner with placement parasitics. The 3.5 ns insertion limit is then out of reach from the
east pad at the spine's mid-height. Global routing of that database left 1,002 tracks of overflow
after 40 rounds, in the north band, and its repair with global-route parasitics had not ended
after 35 minutes; the run was stopped. Neither option is on in the flow.

ECO on the routed database
--------------------------

The ECO stage's repair (``ECO_REPAIR=1``), tried on a copy of the routed database with the
antenna rounds off: repair_design fixed 280 slew, 203 capacitance and 2 fanout misses with 375
buffers and 151 resized cells, and repair_timing took setup from -11.14 to -5.91 ns (TNS from
-2,453 to -142.5 ns) and hold from -1.80 ns to +0.05 ns (flow's extraction, both corners in one
session). Its detailed route then stopped on its first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1615.2, 1958.17) end=(1617.12, 1951.2), layer Metal2 on net net4

at the top row's pin edge. The routed database of this run therefore carries no ECO
(``ECO_REPAIR=0``: ports and supplies only).

Sign-off's routing check on the first GDS of this run found 8,259 Metal2, 1,131 Metal3 and 335
Metal4 min-area markers: the ECO stage had extracted parasitics before writing its database, and
extract_parasitics drops the router's patches. The extraction now runs in a session of its own
(``flow/eco_extract.tcl``), the database was written again and the GDS streamed again before the
sign-off run recorded in ``signoff.rst``.

The router's last violations
----------------------------

The detailed route's 4 remaining violations are Metal5 shorts: wrong-way Metal5 jogs of
``net3829`` over bank 1 and of ``u_core.ch_stride[8]`` over bank 3 across the SRAMs' 2 um
supply stripes, where Metal4 is taken by the SRAMs' straps. A scripted reroute of the nets named
in the violation report (wires destroyed, incremental global and detailed routing) was tried on
a copy of the routed database: its detailed route started from 149 violations and stood at 84
after 22 iterations, and was stopped. That session had the SRAMs' own views, not the routing
views with the Metal4 straps as block obstructions (``flow/route_pre.tcl``) that the route stage
uses, which is the likely cause of the new markers, and may be the cause of the ECO trial's
DRT-1010 too: both ECO sessions need the routing views.
