ECO passes on the routed database
=================================

Run I: four ECO passes, with the trim pass
------------------------------------------

Run I takes run G's main route (the same ``5_3_fillcell.odb`` as run H) through the ECO of the
flow at commit 0a4f7c9 in four passes (``doc/floorplan.rst``, section ECO): the first
functional pass, the trim pass, the test pass and the last functional pass. The build is
``build/kholm_y``, 8 threads; ``make gds BUILD=build/kholm_y`` ran the trim, test and last
passes and the finish, after the first pass had run with the same script and arguments at
commit 4d44df5, whose scripts do the same in that pass: the later commits add the trim pass and
change only what a pass with nothing to repair writes. Figures are from each pass's log, at the slow corner with both corners loaded unless
stated.

.. list-table::
   :header-rows: 1

   * - pass
     - setup WNS before / after (ns)
     - hold WNS before / after (ns)
     - what it did
     - route
   * - first functional, with the clock steps
     - -0.74 / +0.13
     - -0.35 / -0.34
     - 40 chained rebuffer cells removed; 6 gated-clock buffers of 16 loads split; 84 leaf nets
       delayed; ``tx_clk`` 2.760 to 3.486 ns; 48 SRAM outputs buffered; 573 and 30 antenna
       diodes
     - 0 violations, no antenna violation
   * - trim
     - +0.13 / +0.09
     - -0.34 / +0.04
     - clk_core's sinks 3.175 to 3.920 ns (late, derated), then 3.175 to 3.675 ns after 52 leaves
       stepped down; one leaf over the slew bound (the output registers' ``eco_clock_delay_73``,
       its two cells moved to its 7 registers' centre); 3 SRAM outputs buffered (bank 0's
       ``A_DOUT[20]`` at 68.3 fF among them); 28 hold buffers
     - 0 violations, no antenna violation
   * - test (output hold at fast, then capture clocking)
     - not timed
     - -0.06 / +0.05
     - 35 output delay cells (output hold 0.072 ns or more, fast corner alone); 41 hold buffers
     - 0 violations, 1 antenna diode
   * - last functional
     - +0.09 / +0.09
     - +0.05 / +0.05
     - nothing to change
     - no net routed again

The finish stage took 79 fillers at the keep-out's east edge out (``flow/keepout_fill.tcl``),
and the keep-out check reads no shape inside it in the final GDS.

Trial on run H's mended database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before run I, the trim pass and the two after it ran on run H's mended database
(``build/kholm_z``, from ``build/kholm_x``, 6 threads), as a trial. The trim read clk_core's
sinks from 3.163 to 3.925 ns and stepped down 49 leaves to 3.163 to 3.661 ns; the test pass
found nothing to repair (hold +0.051 ns), which showed that such a pass wrote no extraction and
no violation report for the next (fixed in commits 012d655 and b9ce641). A partial sign-off run
(``--only parasitics,timing``, no sign-off) on its GDS passed slack (setup +0.098 ns, hold
+0.051 ns), clocks and electrical but for their stale pending rows, and the clock-tree check
passed: clk_core skew 0.482 ns at slow, 0.310 at typical and 0.247 at fast, insertion up to
3.239 ns.

Run H: three ECO passes on the extraction
-----------------------------------------

Run H starts from run G's main route (run F's clock-tree database, routing views for the bank
rows' SRAMs only, 0 violations) and replaces the single ECO with three passes on the extracted
parasitics (``doc/floorplan.rst``, section ECO). The build is ``build/kholm_w`` with the flow of
commit fb76cf2, 12 threads for the ECO passes. Each figure below is from that pass's log, read
at the slow corner with both corners loaded unless stated.

First functional pass
~~~~~~~~~~~~~~~~~~~~~

Before the pass the extraction read setup -0.74 ns and hold -0.35 ns. The clock steps then did:

- six gated-clock buffers with 16 loads (the combiner's ``gclk_3`` and ``gclk_4``, the four
  address generators' sequence clocks) were cloned on their clock gates' outputs;
- 84 leaf nets of ``clk_core`` took delay cells, after which the estimate put every
  ``clk_core`` register between 3.199 and 3.648 ns;
- ``tx_clk`` went from 2.760 to 3.486 ns, after the output registers' mean shift of 0.628 ns;
- 48 SRAM data outputs between 57 and 89 fF were buffered at their pins.

After the two repair passes the estimate read setup +0.06 ns. The route and three antenna
rounds (365 nets and 573 diodes, then 22 nets and 30 diodes, then none) ended with one short,
``net3656`` against VSS on Metal5 over bank 3. ``rx_clk_core`` no longer crossed the table SRAM:
with 30 congestion rounds in place of 3, the antenna repair's incremental routes went round it.
The extraction after the route read setup -0.13 ns and hold -0.37 ns.

Test pass
~~~~~~~~~

At the fast corner alone, 36 delay cells brought every output's hold against ``tx_clk`` to at
least 0.084 ns (margin 0.1 ns, at most two cells a pad). With the capture mode's clocking, 45 hold
buffers repaired 152 endpoints, from -0.37 ns to +0.05 ns. The route, with ``net3656`` laid
again, ended with 0 violations and no antenna violation.

Last functional pass
~~~~~~~~~~~~~~~~~~~~

The pass opened at setup -0.13 ns. The path from the slot counter (``u_out_fmt.slot[0]``,
one of the delayed output registers) into ``g_chan[0].u_ti_ctrl.left[13]`` ran through 32
``buf_1`` rebuffer cells in series, which the first pass had strung on it. With them removed
the estimate read +0.42 ns. After the repair, one hold buffer, the route (0 violations) and one
antenna round (2 nets, 3 diodes), the extraction read setup +0.12 ns and hold +0.05 ns.

.. list-table::
   :header-rows: 1

   * - pass
     - setup WNS before / after (ns)
     - hold WNS before / after (ns)
     - route
   * - functional, with the clock steps
     - -0.74 / -0.13
     - -0.35 / -0.37
     - 1 short
   * - test (capture clocking)
     - not timed
     - -0.37 / +0.05
     - 0 violations
   * - last functional
     - -0.13 / +0.12
     - +0.05 / +0.05
     - 0 violations

Opens of the test pass
~~~~~~~~~~~~~~~~~~~~~~

Sign-off found the 36 nets from the test pass's delay cells to their pads unrouted. The delay
cells are added in a session of their own (``flow/eco_tx.tcl``), before the test pass opens its
incremental global route, and that route lays only the nets that change while it is open. From
commit 31ba13d on, each net that a session before changed moves to a new net once the route is
open. The same test pass with that change, run on run H's final database
(``build/kholm_x``), routed all 36 nets (24 violations in the first iteration, 0 after the
fourth; one antenna round of 2 nets) and left setup and hold as they were.

Clock tree after the passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew step did not hold once routed. At the slow corner alone, on the final database with its
extraction, the ``clk_core`` registers span 3.20 to 3.92 ns. Every register over 3.75 ns hangs
on a leaf that the first pass delayed, and the latest are the combiner's ``gclk_3`` registers.
Their clock gate (``sg13g2_slgcp_1``) drives the original buffer and its clone, 90 fF at a
0.59 ns slew, and takes 0.51 ns; the estimate had put those leaves 0.46 ns earlier, so the pass
delayed them further. Cloning a gated buffer on the gate's own output is a mistake with this
gate cell. A stronger buffer right after the gate, driving the two halves, is what the next
clock tree should use, and the skew step should run on the route of that change.
Run I took another way: the trim pass steps down the delay cells of the late leaves on the
route's extraction, which needs no new tree (above).
