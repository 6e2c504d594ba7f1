Release 1.2: plan of the clk_core tree and the spare cells
==========================================================

Release 1.2 is release 1.1's RTL on a new layout, with clk_core's tree built as a fixed structure
by ``flow/clock_core_tree.tcl`` and spare cells placed for a later change in metal alone. This
record gives the plan before the flow's first clock-tree run on the new placement. Figures marked
"development" come from runs of the tree script alone on this build's placed database before the
spare cells were added (3,855 clk_core registers), at the slow corner with the flow's placement
estimate.

Release 1.1's power
-------------------

The power check of sign-off (``signoff run signoff/kholm_ti_eco.toml --only power`` with its own
``--out``) on release 1.1's final database, the fourth attempt's, in the checkout of commit
5521af1, typical corner, workload:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
   * - ``power_mw``
     - 80.855
   * - ``clock_power_mw``
     - 13.342
   * - ``power_mw - clock_power_mw``
     - 67.513
   * - pads, macros, sequential, combinational
     - 53.771, 5.892, 4.501, 3.350

Of the clock network's 13.3 mW, 10.7 mW is in 1,873 ``sg13g2_buf_16`` and 0.9 mW in the delay
cells. A ``buf_16`` takes 12.7 uW of internal power at the full clock rate whatever it drives,
as much as the switching of 100 fF, against 1.7 uW for a ``buf_2`` (OpenSTA on the kit's typical
Liberty). The register clock pins themselves, 2.75 fF each, take 1.3 mW at the full rate. The
tree is therefore built from the smallest buffer that meets its slew, with no delay cells.

Release 1.2's goals in ``signoff/kholm_ti.toml``: ``clock_power_mw`` at most 8.894 (two thirds of
13.342), and ``power_mw - clock_power_mw`` at most 67.821, release 1.1's 67.513 with the spare
flops' own 0.308 mW (78 flops at 3.944 uW each, clocked with their inputs tied). The spare cells'
leakage, 0.1 uW in all, is left out.

Sinks
-----

The script takes every pin on the clk_core pad's net after the SRAM clock pins, the test clock
muxes and tx_clk are taken off it (``flow/cts_pre.tcl``), and sorts them into three parts of the
core by the bank rows: the north band, the spine with the top row's channel, and the output
registers with everything south of the bottom row's top edge.

.. list-table:: clk_core sinks (development census, spare flops from the plan below)
   :header-rows: 1

   * - part
     - free registers
     - clock gates
     - gated registers
     - spare flops
   * - north
     - 253
     - 95
     - 1,558
     - 38
   * - spine
     - 361
     - 68
     - 1,651
     - 40
   * - output
     - 32
     - 0
     - 0
     - 0

A gate's registers number 1 to 105 (median 14) and spread over up to 1,383 um, since the placer
draws them to their data. The 12 SRAM clock pins on clk_core join the tree as nodes of their own,
each through a ``buf_4`` at the pin, counted 0.15 ns (``CLOCK_SRAM_LEAD``) later than they are, so
that the merge brings them that much before the registers. The test clock muxes' clk_core inputs
join counted 1.0 ns (clk_rx) and 0.75 ns (clk_spi) later (``CLOCK_TEST_LATENCY``), the delay of
the mux and of the tree that the tree builder hangs below it, so that in the test modes those
registers come with clk_core's. tx_clk is tapped from the output part's finished tree at the
output registers' mean arrival (``flow/cts_post.tcl``). The FIFOs' write ports stay on clk_rx,
tapped from its tree as before.

Structure
---------

Counted from the registers up:

#. Leaves. Registers in groups of at most 8 within 120 um, split at the median of the longer
   side, each driven by the smallest of ``buf_2``, ``buf_4`` and ``buf_8`` whose output slew stays
   under 0.16 ns at the slow corner (0.10 ns at typical, against the 150 ps limit).
#. Gates. A gate is placed at the centre of its registers. One of up to six registers within
   120 um drives them itself (its own load under 25 fF). One with up to three leaves drives them.
   A larger one drives a ``buf_4`` to ``buf_16`` beside it, which drives the leaves, or a level of
   buffers over them where there are more than 8.
#. Merge. The leaves of free registers and the gates form the nodes of each part, in regions of
   at most 24. Each round measures the latency below every node on the flow's own placement
   estimate (a probe clock at the node's input), takes the nodes within 0.06 ns of the earliest,
   and gives each group of up to 8 a buffer at the point of a 9 by 9 grid over the group that
   brings their arrivals closest. A node with a short path below it thereby gains levels until it
   comes with the others, and a gate, whose delay is that of two buffers, joins higher in the
   tree than the free leaves around it. The regions' roots merge the same way until each part has
   one root. Upper buffers take an output slew of at most 0.10 ns at the slow corner.
#. Trunk. A ``buf_16`` at the east pad drives three feeds of ``buf_16`` repeaters at most 700 um
   apart: along the top row's channel to the north root, down the channel to the spine and along
   it to the spine root, and along the spine and down the bottom row's channel to the output
   root. Each feed takes the repeater count that brings its part's latest register closest to
   the latest of all, the output part 0.5 ns later (below).

The gate's delay against a buffer's, slow corner, 0.1 ns input slew, OpenSTA on the kit's
Liberty:

.. list-table::
   :header-rows: 1

   * - cell, load
     - delay (ns)
     - output slew (ns)
   * - ``sg13g2_slgcp_1``, 20 fF
     - 0.242
     - 0.143
   * - ``sg13g2_buf_2``, 20 fF
     - 0.175
     - 0.082
   * - ``sg13g2_buf_4``, 40 fF
     - 0.206
     - 0.088
   * - ``sg13g2_buf_8``, 40 fF
     - 0.153
     - 0.054
   * - ``sg13g2_buf_16``, 80 fF
     - 0.153
     - 0.054

A gate with its leaf (about 0.45 ns) thus matches two buffer stages over a free leaf, and the merge
finds that by measurement rather than by a fixed count.

Output registers
----------------

The output registers' nets run alone along the spine, down the bottom row's channel and through
the empty south band, where the routed wire is lighter than the estimate (0.08 fF/um against 0.10
to 0.19 through the logic), and came 0.50 ns early on average once routed in releases 1.0 and 1.1
(runs/rebuild.rst, section South branch offset). The estimate cannot be given a wire of its own
for those nets: the placement estimate has one clock wire for every clock net. The output part
is therefore balanced 0.5 ns after the others (``CLOCK_SOUTH_OFFSET``), and its skew at the
clock-tree stage and at global route is read with that correction. The offset costs no cells of
its own: the output feed is the longest (6.0 mm) and its part the latest even so, and the other
feeds take repeaters to come 0.5 ns before it.

Spare cells
-----------

``flow/spare_cells.tcl`` makes them at the end of global placement, after the chains are
stitched, in 39 groups: two rows of ten over the spine (333 um apart, 110 um either side of its
centre line), two rows of eight in the north band between the top row and the north macros, east
of the keep-out (360 um apart), and a row of three beside the north macros' east end, where the
input capture logic sits.

.. list-table:: one group
   :header-rows: 1

   * - cell
     - count
     - area (um2)
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 127.0
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - 39.9
   * - ``sg13g2_a21oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - 41.7
   * - ``sg13g2_tielo`` (8 loads each), ``sg13g2_tiehi``
     - 3, 1
     - 29.0

In all 429 spare cells (1.7% of the 25,842 logic cells of release 1.0's synthesis) and 156 tie
cells, 9,270 um2 (1.4% of release 1.1's cell area). The gates and tie cells are do-not-touch. The
flops are left free and clocked from clk_core's pad net, so that the tree takes them as free
registers in their own leaves. Their power is the goal's allowance above.

Expected figures
----------------

.. list-table:: clk_core, slow corner, flow's placement estimate unless stated
   :header-rows: 1

   * - figure
     - release 1.0 (run N)
     - expected (development run)
   * - buffers, gates, delay cells
     - 2,051, 158, 1,119
     - 951 (621 ``buf_2``, 183 ``buf_4``, 76 ``buf_8``, 71 ``buf_16``), 163, 0
   * - cells from the pad to a register
     - 9 to 17
     - 12 to 17
   * - insertion at the clock-tree stage
     - 2.76 to 3.54 (runs/clock_tree.rst)
     - 2.60 to 2.88, output part 3.24 to 3.36
   * - skew at the clock-tree stage
     - 0.49 after leaf padding
     - 0.28, output part read 0.5 ns earlier (0.76 as estimated)
   * - clock power, typical, workload
     - 13.342 (release 1.1)
     - about 5.6 mW

The clock power is estimated with OpenSTA on the development database with placement parasitics:
release 1.1's workload activity on the pins that keep their names, and each new tree cell at its
gate's enable rate from the same activity. The same estimate on release 1.1's final database gave
13.6 mW against sign-off's 13.342. It gave 4.45 mW for clk_core's new tree. clk_rx's tree, built by
the tree builder as before, took about 1.0 mW in release 1.1 and clk_spi's 0.05 mW.

Judged at the clock-tree stage and at global route (skew with the output part's correction), and
on the main route's extraction before the closure ECO and on the final database (own check,
0.6 ns limit, no correction).

Delay cells
-----------

clk_core's tree has none. The tree stage still pads the leaves of clk_rx and clk_spi, which the tree
builder builds as before, and the SRAM and test-mux taps that come early, and the closure ECO may
delay a clk_core leaf that its route made early. Each such cell is an exception, counted in the run
record with its reason.
