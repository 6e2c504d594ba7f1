Channel buffers, clock branches and the channels' capacity
==========================================================

Cause
-----

On the second routed chip (``north_srams_south.rst``) the nets between the north band and the
spine were routed round the top bank row through its channel, while the placer, the resizer and
the tree builder took them for straight lines across it. Setup slack fell from +0.35 ns after the
tree to -6.48 ns after global routing and -11.14 ns at sign-off; the clk_core skew from 0.42 to
2.99 ns.

Changes
-------

* ``flow/channel_buffers.tcl``: after a first global placement, every signal net with pins on
  both sides of a bank row gets an ``sg13g2_buf_4`` in that row's channel, which drives the pins
  on the far side from the driver. A second global placement runs with the buffers held, then
  the legaliser takes them. Timing repair runs with buffer removal off, so that it keeps them
  (``SKIP_BUFFER_REMOVAL``, ``-skip_buffer_removal``). A ``dont_touch`` on the buffers stopped
  repair_design on the nets that they load (RSZ-3006) and was dropped.
* The SPI pads and ``irq`` moved to the north end of the east side, beside the register file,
  which the placer puts at the north band's east end; ``core_clk`` moved from the spine's
  mid-height to the top row's channel, midway between the spine and the north band.
* ``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``: clk_core branches at the channels' mouths
  (north band, south band with the output registers, spine), a pad buffer and a chain of
  ``sg13g2_buf_16`` repeaters to the south branch in place of the tree builder's root tree, and
  clock gates split where their registers lie on both sides of a row.

Runs
----

Placement parasitics unless stated, slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - A
     - channel buffers (293 nets, 13 scan links), SPI pads at the south-east
     - placement: clk_core +0.11 ns; clk_spi -4.97 ns (SPI logic in the north band, 7 mm from
       its pads through both channels)
   * - A
     - SPI pads at the north end of the east side
     - placement: clk_spi -0.92 ns (met after the tree, as before)
   * - A
     - three branches, root tree by the builder
     - branches 2.1 to 2.7 ns after the pad; clk_core insertion 4.56 to 5.19 ns
   * - A
     - root tree replaced by the root net and a repeater chain
     - insertion 3.37 to 3.89 ns, skew 0.51 ns (0.69 ns fast); setup +0.31, hold +0.08 ns
   * - A
     - global route
     - 0 overflow, but 185 nets over 1 mm longer than their half-perimeter (guides 5.34 m
       against 2.55 m); setup -5.66 ns (TNS -246), hold -0.76 ns slow and -1.03 ns fast,
       clk_core 3.04 to 5.16 ns
   * - B
     - channels' rows removed but for the buffers' rows
     - no logic in the channels; global route stopped with the channel overflowing (1,354
       congested edges after 10 rounds, all in the top row's channel)
   * - B
     - combiner in a region at the channel's north mouth
     - global placement diverged (GPL-0305); with a larger box it refused the region at 153%
       utilization (GPL-0301); left off
   * - C
     - router derating of Metal2 0.65 to 0.5 and Metal4 0.15 to 0.05; clock nets on Metal4
       and Metal5, with those layers' RC in the estimates; output registers of the west pads
       on the south branch; clock gates split across rows and kept off the root chain
     - after the tree: clk_core 2.31 to 2.91 ns, skew 0.60 ns (1.05 to 1.46 ns, 0.41 ns fast);
       setup +0.09 ns, hold +0.22 ns slow and +0.015 ns fast
   * - C
     - global route
     - 0 overflow after 5 extra rounds (3 min 12 s at 12 threads), 3.64 m of wire; 49 nets
       over 1 mm longer than their half-perimeter, at most 1.9 mm; setup -0.41 ns (TNS -1.19),
       hold +0.21 ns slow and -0.008 ns fast; clk_core 2.35 to 3.00 ns, skew 0.65 ns (0.46 ns
       fast)

Run A's placer had filled the top row's channel with about 3,600 cells at 50 to 66% density,
and the global router took the crossing nets round through the 10 um gaps between the banks
and over them on Metal5::

    net6837: pins at (3113, 1903), (3132, 1903), rebuffer6838/X at (3520, 2255)
    guides 53 ... Metal5:1922,2009-2714,2016 ... Metal5:1915,2254-3521,2261

(7.0 mm of guides for 0.76 mm of half-perimeter). With the channel kept free of logic in run B,
the channel itself overflowed: at the router's derating of Metal2 (0.65) and Metal4 (0.15), the
channel's 148 um hold about 370 vertical tracks, against 346 crossing nets and the clock. The
combiner accounted for about 190 of them: the placer put its registers in the spine and much
of its logic in the north band beside the mappers, so that its products and sums crossed.

Run C eased the router's derating of the two vertical layers, which the empty channels no
longer need for cell pins, and moved the clock nets to the upper layers. The chain to the south
branch had taken 0.25 ns per 400 um at the platform's clock RC, close to Metal2's, and set the
insertion of every register after balancing (4.1 to 5.0 ns); on Metal5 the branch comes about
1.5 ns earlier. Against the second routed chip, global-route setup slack went from -6.48 to
-0.41 ns and the clk_core skew from 2.56 to 0.65 ns (``make timing-report TIMING_STAGE=grt``).

Open after run C's global route: the clk_core skew (0.65 ns slow) is over the 0.6 ns limit,
since the balancing reads the placement estimate, and the chain keeps the south branch latest.

Run C routed
------------

Detailed routing ended with no violation after 10 iterations (20 min 19 s at 12 threads),
against 4 left after 64 iterations on the second routed chip. The ECO stage, now with the SRAMs'
routing views in its routers, found and repaired with the extracted parasitics::

    ECO before repair:
    worst slack max -1.73
    worst slack min -0.15
    tns max -13.86
    [INFO RSZ-0038] Inserted 254 buffers in 113 nets.
    [INFO RSZ-0032] Inserted 111 hold buffers.
    ECO: 3884 nets to route again.

Setup repair stopped at -0.333 ns by its own estimate (3 endpoints). The incremental detailed
route reached no violation, and the antenna repair after it ran its three rounds, each with a
detailed route that ended clean:

.. list-table::
   :header-rows: 1

   * - round
     - nets over the antenna ratio
     - diodes inserted
   * - 1
     - 360
     - 809
   * - 2
     - 51
     - 83
   * - 3
     - 21
     - 22
   * - after
     - 12
     - none

The extraction after the ECO then gave setup -1.76 ns (TNS -13.77) and hold +0.01 ns. On the
worst path a ``sg13g2_nor4_2`` drives 0.26 pF with a 3.39 ns slew into a channel buffer, on the
datapath's soft reset from the register file through both sides of the top row to the seed
logic. To tell the antenna rounds from the incremental route, a second ECO pass ran on a copy of
the final database with the antenna rounds off (``ECO_ANTENNA_ROUNDS=0``, build ``kholm_e2``): its
repair inserted 350 buffers in 289 nets and 25 hold buffers and reached +0.06 ns setup by its
own estimate, and after the incremental route of its 3,959 nets the extraction gave -3.73 ns
(TNS -149.5) and hold +0.05 ns, with no diode added. The loss therefore comes with the
incremental route of the repaired nets around the routing already in place, not with the
diodes; its paths were not traced in this session. Repair with global-route parasitics before
detailed routing, which took over an hour on the first floorplan and should now be short (global
routing takes 3 minutes), is the next step. The sign-off run on this database is in ``signoff.rst``.

Test clock muxes
----------------

In the test modes ``clk_core`` reaches the clk_rx and clk_spi registers through the test clock
muxes, whose clk_core inputs the tree builder had balanced as sinks of the north branch, so that
the clk_rx tree came a whole tree after the clk_core registers. On run C's global route the
capture-mode hold slack at the fast corner was -0.29 ns on the FIFO pointers' synchronizers,
which the flow, repairing the functional mode only, does not see. ``flow/cts_pre.tcl`` now takes
the muxes' clk_core inputs off the tree and ``flow/cts_post.tcl`` hangs each on a clk_core net
early by its tree's delay. Run D is run C's placement with this change, to the tree:

.. list-table::
   :header-rows: 1

   * - figure (after the tree, placement parasitics)
     - run C
     - run D
   * - capture-mode hold, fast corner (ns)
     - -0.30
     - -0.07
   * - clk_core setup, slow (ns)
     - +0.09
     - +0.06
   * - clk_rx insertion, slow (ns)
     - 1.85 to 2.07
     - 1.69 to 1.96

The routed chip of this record is run C's, built before this change; run D was not routed.
