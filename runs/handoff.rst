Hand-off views
==============

Release 1.2, run R9
-------------------

``make handoff`` (``NUM_CORES=4``) on run R9's final database, in run R9's checkout at e711e3a,
against run R9's sign-off run (``signoff run -j 8 --record``), 11:59 to 12:06 beside the release
run, wrote every view and opened it, and every view check passed: both Liberty views, both SPEFs,
the netlist, the GDS, the clock and hold reports and the hold-buffer report. The pad list equals
release 1.1's row for row.

.. code-block:: text

    func setup worst 0.0000 ns, sign-off 0.0000 ns, difference +0.0000 ns
    func hold  worst 0.2186 ns, sign-off 0.2186 ns, difference +0.0000 ns
    handoff spef slow: PASS
      input setup   sign-off    0.954 (spi_mosi), model    1.247 (spi_mosi), difference +0.293
      input hold    sign-off    0.288 (rxc_fec_start), model    0.445 (rxc_fec_start), difference +0.157
      output setup  sign-off    0.581 (txd_i[4]), model    0.388 (txd_i[4]), difference -0.193
      output hold   sign-off    2.630 (txd_q[9]), model    2.415 (txd_q[9]), difference -0.215
    handoff liberty slow: PASS
    func setup worst 0.0000 ns, sign-off 0.0000 ns, difference +0.0000 ns
    func hold  worst 0.0620 ns, sign-off 0.0620 ns, difference +0.0000 ns
    handoff spef fast: PASS
      input setup   sign-off    0.968 (spi_mosi), model    1.119 (spi_mosi), difference +0.151
      input hold    sign-off    0.666 (rxc_fec_start), model    0.729 (rxc_fec_start), difference +0.063
      output setup  sign-off    3.825 (txd_q[3]), model    3.723 (txd_q[8]), difference -0.102
      output hold   sign-off    0.164 (txd_i[11]), model    0.086 (txd_i[11]), difference -0.078
    handoff liberty fast: PASS
    handoff netlist: PASS
    handoff gds: PASS
    hold buffers: PASS
    handoff-pads: the pad list equals release 1.1's, row for row

The model reads the outputs lower than sign-off because the arc from ``core_clk`` to each data
output and the arc to ``tx_clk`` both carry ``clk_core``'s path from the pad to the branch that
parts them, which a board derates early in one arc and late in the other, where flat timing
removes that pessimism. The closure ECO's output stage now keeps each data output's fast-corner
hold at 0.05 ns or more with that removal off (``flow/eco_tx.tcl``); it left ``txd_i[11]`` at
+0.052 ns so, and the fast view reads +0.086 ns there (sign-off +0.164). The output setup at slow
costs the same: the worst output, ``txd_i[4]``, reads +0.388 ns in the model and +0.581 at
sign-off (run R8: +0.563 and +0.756 at ``txd_i[11]``). The clock report gives clk_core 2.169 to
2.606 ns at slow in func (skew 0.438 ns, from the pad pin of the clock's input pad), and
``tx_clk`` leaves 4.087 to 4.258 ns after the 32 output registers are clocked; the netlist has 46,618
instances.

Release 1.2, run R8
-------------------

``make handoff`` (``NUM_CORES=4``) on run R8's final database, in run R8's checkout at 72ff305,
against run R8's sign-off run (``signoff run -j 8 --record``), wrote every view and opened it, and
ended with exit status 2: the fast Liberty view's check failed on one port. Every other view
check, the clock and hold reports, the hold-buffer report and the pad list passed. The pad list
equals release 1.1's row for row.

.. code-block:: text

    func setup worst 0.0000 ns, sign-off 0.0000 ns, difference +0.0000 ns
    func hold  worst 0.2242 ns, sign-off 0.2242 ns, difference +0.0000 ns
    handoff spef slow: PASS
      output setup  sign-off    0.756 (txd_i[11]), model    0.563 (txd_i[11]), difference -0.193
    handoff liberty slow: PASS
    func hold  worst 0.0642 ns, sign-off 0.0642 ns, difference -0.0000 ns
    handoff spef fast: PASS
      output hold   sign-off    0.102 (txd_tag[1]), model   -0.002 (txd_tag[1]), difference -0.104
      port txd_tag[1]: the model reads hold slack -0.002 ns where sign-off has 0.102 ns
    handoff liberty fast: FAIL (1 findings)
    handoff netlist: PASS
    handoff gds: PASS
    hold buffers: PASS
    handoff-pads: the pad list equals release 1.1's, row for row

The timing model reads the output bus's hold about 0.10 ns below sign-off at the fast corner, as
it did for release 1.1 (``txd_q[6]``: 0.105 against 0.002). The closure ECO's output stage leaves
``txd_tag[1]`` at +0.102 ns of hold at sign-off, so the model shows a miss of 2 ps that sign-off
does not. The view is not fit to hand off until the output stage keeps at least the model's
difference as margin, or the model's difference is explained; neither was done here. The clock
report gives clk_core 2.176 to 2.607 ns at slow in func (skew 0.431 ns, from the pad pin of the
clock's input pad), the hold-buffer report 663 cells, 1.47% of cell area.

Release 1.1
-----------

``make eco-handoff`` on the fourth attempt's final database, at commit 56ae318 (flow and ECO as
at the release commit 5521af1), against the ECO's sign-off run of ``make signoff`` at 5521af1,
took 4 min 39 s and ended with exit status 0. It wrote every view and opened it as for release
1.0, with the clock and hold reports. Every view check passed, and the worst slacks of the views'
SPEFs equal sign-off's:

.. code-block:: text

    netlist .../kholm_eco/handoff/kholm_ti.v: 63 ports, 40598 instances
    func setup worst 0.1466 ns, sign-off 0.1466 ns, difference -0.0000 ns
    func hold  worst 0.0811 ns, sign-off 0.0811 ns, difference -0.0000 ns
    handoff spef slow: PASS
      input setup   sign-off    0.703 (spi_mosi), model    0.980 (spi_mosi), difference +0.278
      output setup  sign-off    0.311 (txd_i[13]), model    0.143 (txd_i[13]), difference -0.168
    handoff liberty slow: PASS
    func setup worst 0.8820 ns, sign-off 0.8820 ns, difference -0.0000 ns
    func hold  worst 0.0461 ns, sign-off 0.0461 ns, difference +0.0000 ns
    handoff spef fast: PASS
      output hold   sign-off    0.105 (txd_q[6]), model    0.002 (txd_q[6]), difference -0.103
    handoff liberty fast: PASS
    handoff netlist: PASS
    labels: 69 texts in the top cell, 67 of 67 LEF pins among them
    handoff gds: PASS
    hold buffers: PASS
    eco-handoff: the pad list equals release 1.0's, row for row

The clock report, read with the sign-off run's SPEFs and timed from the pad pin of each clock's
input pad, gives clk_core 2.748 to 3.184 ns at slow in func (skew 0.436 ns), and the hold-buffer report 1,673 cells, 3.96% of cell area. The pad list of the ECO's
final database equals release 1.0's, 88 rows, as the frozen ports call for. The views of the
third attempt, written before, were replaced. An earlier run of the target on the third attempt
failed only in its last step, the pad lists' first line, which names the database that a list
was read from. The target compares the rows alone since.

Run N, the release database
---------------------------

``make handoff`` (8 threads, ``HANDOFF_JOBS=3``) on run N's final database, in run N's checkout at
commit a10af42, took 4 min 7 s and ended with exit status 0. Every check passed with the same
lines as on run M. Each view and report equals run M's byte for byte (LEF, both netlists, both
Liberty views, the three SDCs, the clock and hold reports, and both SPEFs but for their date
lines), and ``strmcmp`` finds no difference between the two GDS files. The excerpts of run M below
therefore stand for the release.

.. code-block:: text

    func setup worst 0.1601 ns, sign-off 0.1601 ns, difference -0.0000 ns   (slow)
    func hold  worst 0.0440 ns, sign-off 0.0440 ns, difference -0.0000 ns   (fast)
    handoff spef slow: PASS
    handoff liberty slow: PASS
    handoff spef fast: PASS
    handoff liberty fast: PASS
    handoff netlist: PASS
    handoff gds: PASS
    hold buffers: PASS

Run M
-----

``make handoff NUM_CORES=4 HANDOFF_JOBS=3`` on run M's final database, in run M's checkout at
commit 54399a9, took 4 min 44 s and ended with exit status 0. Every check passed, and the SPEF
slacks equal sign-off's.

.. code-block:: text

    func setup worst 0.1601 ns, sign-off 0.1601 ns, difference -0.0000 ns   (slow)
    func hold  worst 0.0440 ns, sign-off 0.0440 ns, difference -0.0000 ns   (fast)
    handoff spef slow: PASS
    handoff liberty slow: PASS
    handoff spef fast: PASS
    handoff liberty fast: PASS
    handoff netlist: PASS
    handoff gds: PASS
    hold buffers: PASS

.. list-table:: run M, worst port slack, timing model against sign-off (ns)
   :header-rows: 1

   * - port slack
     - slow: sign-off
     - slow: model
     - fast: sign-off
     - fast: model
   * - input setup (``spi_mosi``)
     - +0.722
     - +0.999
     - +0.891
     - +1.036
   * - input hold (``rxe_label[7]``)
     - +0.287
     - +0.471
     - +0.623
     - +0.697
   * - output setup (``txd_i[13]``)
     - +0.311
     - +0.143
     - +3.665
     - +3.587
   * - output hold
     - +2.386 (``txd_frame_start``)
     - +2.179 (``txd_q[6]``)
     - +0.105 (``txd_q[6]``)
     - +0.002 (``txd_q[6]``)

As on run J, the model is optimistic at the inputs (up to +0.28 ns in setup and +0.18 ns in hold
at slow) and pessimistic at the outputs. The clock report gives ``clk_core`` 2.756 to 3.163 ns
from the pad with 0.408 ns of skew at slow (9 to 17 levels, 2,051 buffers, 1,119 delay cells,
159 gates), ``clk_rx`` 0.263 ns and ``clk_spi`` 0.161 ns, and ``tx_clk`` leaving its pad 4.034 to
4.327 ns after the 32 output registers are clocked (slow). The hold report counts 1,665 hold
buffers, 26,989 um2, 3.97% of the cell area. The sections below record the first hand-off runs, on run J's final database.

Run J
-----

``make handoff`` wrote the views of run J's final database (``final.odb`` and ``final.gds`` of its
build folder, signed off with SIGNOFF PASS as described in Sign-off runs, section Sign-off of the
rebuild from an empty folder) into a build folder of its own, opened each view with the tool an
integrator would use, and wrote the clock and hold reports from the same database with the
sign-off run's parasitics. Its first run ended with exit status 2: every view opened, but the SPEF
and the timing model disagreed with sign-off, and the target failed on both. Both faults were in
the views' writers and were mended (sections below). The second run, at the commit that mended
them, took 5 min 5 s at ``NUM_CORES=2`` with two report sessions at a time, beside a rebuild on the
same machine, and ended with exit status 0.

.. code-block:: text

   make BUILD=<folder> HANDOFF_ODB=<run J>/final.odb HANDOFF_GDS=<run J>/final.gds \
        HANDOFF_SIGNOFF=<run J's sign-off folder> NUM_CORES=2 HANDOFF_JOBS=2 handoff

Every figure below is from the second run on run J's final database unless stated. Sign-off figures are
read from that run's own report (``report.json``) and from the endpoint slacks of its functional
timing sessions. ``runs/signoff.csv`` still holds run I's figures and was not used.

Views opened
------------

.. list-table::
   :header-rows: 1

   * - view
     - tool and what was read with it
     - printed
     - result
   * - ``kholm_ti.gds``
     - KLayout (``klayout.db``), against the LEF
     - top cell ``kholm_ti``, 495 cells, 57 layers, box (0, 0) to (4003, 3453) um; 67 of 67 LEF
       pins labelled
     - pass
   * - ``kholm_ti.lef``
     - OpenROAD, after the kit's technology, standard-cell, I/O and SRAM LEFs
     - macro ``kholm_ti``, class BLOCK, 4003 x 3453 um, 63 signal and 4 supply pins
     - pass
   * - ``kholm_ti_slow.lib``, ``kholm_ti_fast.lib``
     - OpenROAD, with the LEF and a board netlist that instantiates the chip
     - cell ``kholm_ti``, 67 pins; the board links to the abstract; pin names and directions equal
       in netlist, LEF and Liberty; port slacks against sign-off's (table below)
     - pass (first run: timing failed)
   * - ``kholm_ti.v``, ``kholm_ti.pg.v``
     - OpenSTA, both linked with the slow corner's Liberty
     - 63 and 67 ports, 40,284 instances each, the same instances and masters
     - pass
   * - ``kholm_ti_slow.spef``, ``kholm_ti_fast.spef``
     - OpenSTA, with ``kholm_ti.v`` and ``kholm_ti_func.sdc``
     - every SPEF name in the netlist, every loaded net annotated, worst setup and hold equal to
       sign-off's to 0.1 ps
     - pass (first run: fail)
   * - ``kholm_ti_func.sdc``, ``kholm_ti_shift.sdc``, ``kholm_ti_capture.sdc``
     - OpenROAD, with ``final.odb`` and the sign-off parasitics, one session a mode and corner
     - worst hold in every mode and corner equal to sign-off's to 1 ps (table below)
     - read

The SPEF views were byte-identical to the sign-off run's extraction but for the date line, so the
reports read the sign-off parasitics, which also have the typical corner.

SPEF and netlist
----------------

The netlist views are written without the physical-only masters, and OpenROAD counts the antenna
diode ``sg13g2_antennanp`` (LEF class ANTENNACELL) among them, although it has a Liberty cell. The
extraction of the routed database keeps the diodes' pins, so the SPEF names 538 instances that
the netlist lacks::

    spef kholm_ti_slow.spef: 2719 names not in the netlist, of 538 objects
      Warning 1648: kholm_ti_slow.spef line 379714, instance ANTENNA_1:A not found.
    annotation: 46 loaded nets without full parasitics
    func hold  worst 0.0412 ns, sign-off 0.0505 ns, difference -0.0092 ns   (fast)
    handoff spef fast: FAIL (2 findings)

The 46 nets lose part of their RC network, which moves the fast corner's worst hold from the
table SRAM's ``A_DIN[28]`` (+0.050 ns) to ``A_DIN[3]`` (+0.041 ns), whose driver ``wire5613`` is one
of them. ``flow/handoff_abstract.tcl`` now keeps the antenna cells in both netlists (40,284
instances), and the second run passed the check at both corners::

    spef kholm_ti_slow.spef: 0 names not in the netlist, of 0 objects
    annotation: 0 loaded nets without full parasitics
    func setup worst 0.0509 ns, sign-off 0.0509 ns, difference +0.0000 ns
    func hold  worst 0.0158 ns, sign-off 0.0158 ns, difference +0.0000 ns
    handoff spef slow: PASS

.. list-table::
   :header-rows: 1

   * - netlist
     - instances
     - SPEF names missing
     - partly annotated nets
     - setup slow / fast (ns)
     - hold slow / fast (ns)
   * - hand-off view
     - 39,746
     - 2,719
     - 46
     - +0.0511 / +0.8731
     - +0.0171 / +0.0412
   * - antenna cells kept
     - 40,284
     - 0
     - 0
     - +0.0509 / +0.8749
     - +0.0158 / +0.0505
   * - sign-off
     -
     -
     -
     - +0.0509 / +0.8749
     - +0.0158 / +0.0505

Timing model against sign-off
-----------------------------

The chip was timed as a black box from each Liberty view, in a board netlist, with the functional
SDC's clocks, board load and driving cell, and port delays. The 23 commands that name cells, pins
or nets inside the chip were left out and 35 kept. The worst slack of each port was compared with
the worst endpoint slack of sign-off's functional session that starts (inputs) or ends (outputs)
at that port.

.. list-table::
   :header-rows: 1

   * - port slack (ns)
     - slow: sign-off
     - slow: model
     - difference
     - fast: sign-off
     - fast: model
     - difference
   * - input setup
     - +0.684 (``spi_mosi``)
     - +0.961
     - +0.277
     - +0.875 (``spi_mosi``)
     - +1.020
     - +0.145
   * - input hold
     - +0.016 (``rxe_label[3]``)
     - +0.237
     - +0.221
     - +0.551 (``rxe_label[3]``)
     - +0.634
     - +0.083
   * - output setup
     - +0.398 (``txd_i[8]``)
     - +0.228
     - -0.170
     - +3.709 (``txd_i[8]``)
     - +3.630
     - -0.079
   * - output hold
     - +2.359 (``txd_frame_start``)
     - +2.140
     - -0.219
     - +0.100 (``txd_q[6]``)
     - +0.007 (``txd_frame_start``)
     - -0.093

In the first run the output setup was a fault of the model. Written with ``clk_tx`` taken out,
the view gave ``tx_clk`` a ``rising_edge`` arc from ``core_clk`` and a ``falling_edge`` arc whose
rise delays were negative (-5.42 to -2.52 ns at slow). OpenSTA took that arc for the early latency
of a ``clk_tx`` defined on the board, so the capturing edge of the forwarded clock reached the
board at 7.46 ns in place of about 18.4 ns, the bus was captured one cycle early, and every one of
the 32 output ports read a violation (-10.804 ns at slow, -4.270 ns at fast) where sign-off has
none. ``make handoff`` now replaces the two arcs by one positive-unate combinational arc from
``core_clk``, with the rise tables of the rising-edge arc and the fall tables of the falling-edge
arc (``flow/handoff_clock_arc.py``, which fails on a pin without exactly those two arcs, as on a
view it has already mended). The table above is from the second run.

The model is optimistic at the inputs, by 0.28 to 0.39 ns in setup and 0.11 to 0.27 ns in hold at
slow (0.15 to 0.19 and 0.01 to 0.10 ns at fast). Most of it is the on-chip variation, which the
model's internal delays do not carry. For ``rxe_label[3]`` at slow the derated flat view reads
+4.893 ns setup and +0.017 ns hold (sign-off +4.893 and +0.016), the flat view without derates
+5.113 and +0.206, and the model +5.239 and +0.237, so the derates account for 0.22 of the 0.35 ns
in setup and 0.19 of the 0.22 ns in hold. The rest was not traced. At the output bus the model is
pessimistic in hold, by 0.14 to 0.22 ns at slow and 0.07 to 0.10 ns at fast. ``irq`` and ``rst_n``
are bounded by ``set_max_delay -ignore_clock_latency`` in the flat view, whereas the model's arcs
include the clock insertion, so ``irq`` reads 2.955 ns less slack than sign-off and ``rst_n`` 1.561
ns more (slow). ``rxe_label[7]``, whose worst flat path is a scan link bounded the same way, reads
1.086 ns more.

Clock trees
-----------

``kholm_ti_clocks.txt`` has one table for each mode and corner. Insertion is measured from the pad
pin of the clock's input pad to every flop, latch and SRAM clock pin, without derates. Levels count
the cells after the pad. Buffers, delay cells, gates and muxes are the cells of each tree.

.. list-table:: functional mode
   :header-rows: 1

   * - clock
     - sinks
     - insertion slow (ns)
     - skew slow / typ / fast (ns)
     - levels
     - buffers, delay cells, gates, muxes
     - clock-pin slew slow / typ (ns)
   * - ``clk_core``
     - 3,837 registers, 12 SRAM pins
     - 2.800 to 3.269
     - 0.470 / 0.331 / 0.250
     - 10 to 17
     - 2,224, 1,121, 159, 0
     - 0.149 / 0.118
   * - ``clk_rx``
     - 107 registers, 2 SRAM pins
     - 2.156 to 2.507
     - 0.351 / 0.233 / 0.162
     - 6 to 8
     - 47, 1, 2, 1
     - 0.165 / 0.130
   * - ``clk_spi``
     - 51 registers
     - 1.359 to 1.523
     - 0.163 / 0.108 / 0.070
     - 6
     - 28, 0, 3, 1
     - 0.080 / 0.052

``tx_clk`` leaves its pad 7.167 ns after the ``core_clk`` pad at slow (4.525 typical, 3.218 fast),
through 16 cells and the output pad, which is 4.021 to 4.171 ns after the 32 output registers are
clocked (1.768 to 1.833 ns at fast). In shift and capture every register runs on ``clk_core``:
the ``clk_rx`` and ``clk_spi`` registers are then clocked 3.059 to 3.410 and 2.685 to 2.848 ns
after the pad at slow, behind the test clock muxes, with their functional skews unchanged.

These reports read the platform's copy of the standard-cell Liberty (revision 0.1.3), as the flow
and sign-off do. The own clock-tree check reads the kit's (0.1.4) and gives 2.828 to 3.310 ns and
0.482 ns for ``clk_core`` at slow. A session of this report with the kit's Liberty gave those
figures exactly, so the 12 to 41 ps between the two comes from the Liberty revision alone.

Hold
----

``kholm_ti_hold.txt`` lists the ten worst hold paths of each mode at each corner, timed as sign-off
times them (SDC derates of 5%), and the hold buffers of the database.

.. list-table::
   :header-rows: 1

   * - mode
     - worst hold, fast (ns)
     - worst hold, slow (ns)
     - endpoints under 0.1 ns, fast / slow
   * - func
     - +0.050 (table SRAM ``A_DIN[28]``)
     - +0.016 (``rxe_label[3]`` to ``u_rx_enh.tag_q[0]``)
     - 295 / 21
   * - shift
     - +0.050 (``u_regfile.u_sync_overflow.stage1[1]``)
     - +0.053
     - 305 / 18
   * - capture
     - +0.050
     - +0.053
     - 305 / 19

Every worst figure equals sign-off's to 1 ps, at typical too (+0.068 ns in each mode). Hold
buffers, counted by ``scripts/hold_buffer_area.tcl``: 1,741 cells (1,475 named ``hold<N>``, 266
other delay cells), 28,230 um2, 4.12% of the standard-cell area against the specification's 10%.

Checks seen to fail
-------------------

Each check was given a bad copy of run J's views in a scratch folder.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure
   * - ``handoff_gds.py``
     - GDS cut at 50 MB
     - ``handoff gds: FAIL (cannot read truncated.gds: Unexpected end-of-file (position=49999986,
       record number=4041389, cell=kholm_ti) ...)``
   * - ``handoff_gds.py``
     - LEF with ``SIZE 4000 BY 3453``
     - ``bounding box 4003 x 3453 um against SIZE 4000 BY 3453``, ``handoff gds: FAIL (1 findings)``
   * - ``handoff_liberty.tcl``
     - ``txd_valid`` renamed ``txd_ready`` in the slow Liberty
     - ``netlist port txd_valid is not a pin of the Liberty cell``, ``Liberty pin txd_ready is
       neither a netlist port nor a LEF supply pin``
   * - ``handoff_liberty.tcl`` in ``make handoff-check``
     - slow Liberty cut at 20 kB
     - ``[ERROR STA-0164] kholm_ti_slow.lib line 752, syntax error``, then ``handoff: no verdict
       in .../liberty_slow.log`` and make's error
   * - ``handoff_netlist.tcl``
     - one instance renamed in ``kholm_ti.pg.v``
     - ``the two netlists have different instances or masters``, ``handoff netlist: FAIL (1
       findings)``
   * - ``handoff_spef.tcl``
     - SPEF cut at 20 MB
     - ``26955 loaded nets have no or partial parasitics``, ``setup slack 0.2828 ns is +0.2319 ns
       off sign-off's``
   * - ``handoff_clock_hold.tcl``
     - shift session without the func session's domains
     - ``handoff reports shift slow: FAIL (cannot read no_domains, which the func session writes)``

The SPEF and timing-model checks also failed on run J's first views, as described above.
``flow/handoff_clock_arc.py`` run a second time on a mended view printed ``handoff_clock_arc: FAIL
(pin tx_clk has arcs ['combinational'], not one rising_edge and one falling_edge)``.

Not checked
-----------

- Supply connections of ``kholm_ti.pg.v``: OpenSTA keeps none (79,337 warnings, one for each
  supply pin of a cell), so only its ports and instances are compared. The layout's supplies are
  covered by sign-off's LVS.
- The LEF's pin shapes against the GDS: the outline, the top cell and a label for every pin are
  compared, not the shapes.
- The timing model at the typical corner and in the test modes: no such view is written.
- Recovery and removal at the ports are not compared between model and sign-off.
