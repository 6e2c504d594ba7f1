Release 1.2: the clk_core tree and the spare cells on a new layout
==================================================================

Release 1.2 builds release 1.1's RTL from an empty folder with clk_core's tree built as a structure
(``flow/clock_core_tree.tcl``) and 585 spare and tie cells placed after global placement
(``flow/spare_cells.tcl``). The plan, with release 1.1's measured power and the expected figures,
is the record *Release 1.2: plan of the clk_core tree and the spare cells*. This record follows run
O, the build of the flow at 8 threads in ``build/kholm_ti``: synthesis to placement with the
script state of commit 4aebcb8, three runs of the tree stage on that placement, and the stages
after it at df32c61.

Development of the tree script
------------------------------

The script was first run alone on this build's placed database before the spare cells, loading
the flow's libraries and wire model (three runs). What they showed:

- The wire delay of the model came out in ps where the cell delays are in ns (kohm times fF), so
  every node looked 1000 times too slow on a long wire and the first merge did not end. The
  factor 0.001 is in the model now.
- A merge by the model alone left 0.45 to 0.49 ns within the north and spine parts at the
  placement estimate. The merge now measures each node's latency on the flow's own estimate
  before every round, with a probe buffer and a clock at the node's input.
- A clock defined on an internal pin and deleted again left the timer blind to cells made after
  it, and the registers below a new buffer came out unreached::

      [ERROR FLW-0943] Clock tree: no arrival at clk_core_north_0_0_1/A from its probe (kh_probe_2_0_net, 2 pins).

  ``sta::network_changed`` before each measure cures it, and each probe has a name of its own.
- With nodes merged within 0.06 ns of the earliest and each driver at the grid point that brings
  its group's arrivals closest, the third run gave the plan's figures: registers 2.60 to 2.88 ns
  at slow, the output part 0.48 ns later by its offset, 951 cells.

Spare cells
-----------

The place stage made 585 cells in 39 groups (the plan's 36 and, after the review, a row of three
beside the north macros' east end), 78 of them flops. The floorplan check passes on the placed
database: every spare input is on a tie cell or, for a flop, on clk_core, every output is open, and
no spare flop is in a chain (8 chains of 500 and 501 flops, 4,003 scan flops). On that database
half of the standard cells of the spine and the north band lie within 140 um of a group
(Manhattan), 90% within 221 um, 99% within 435 um, and all within 565 um.

First tree stage
----------------

The flow's first tree stage on the new placement (with the spare cells), from a script state
before commit 4aebcb8, built the tree, and the design review read the plan against its database
(``doc/design_review.rst``, R37 to R44). The stage's own lines::

    Clock clk_core: registers from 2.518 to 3.592 ns, target 3.592
    Clock pin u_core.u_interleaver.g_bank\[5\].u_ti_bank.u_ram.u_mem/A_CLK (clk_core): arrival 3.391 ns, target 3.292, 56 partner registers

The latest register was an output register carrying the 0.5 ns offset, so every SRAM was aimed
0.4 to 0.6 ns after its read registers, and 312 of 787 hold cells went in front of SRAM inputs.
Taps hung after the balancing loaded small buffers of the upper tree (one moved 515 registers
0.35 ns). The probes of the merge stayed in the database as 852 unconnected buffers. The merge's
class width was 0.08 ns with the next class taken too, and the north part spread over 0.56 ns.

Changes at 4aebcb8: probes removed once measured (and a floorplan check that fails on any cell
input on no net), the output registers read 0.5 ns earlier wherever the stage sets a target, the
SRAM clock pins and the test muxes' clk_core inputs made nodes of the merge with their lead, and
classes of 0.06 ns only.

Second tree stage
-----------------

At 4aebcb8 the north part still spread over 0.556 ns (2.618 to 3.174 ns at slow), the spine over
0.351 ns. The latest north registers hung below a chain of four single ``buf_4`` levels in the
region that held the test muxes: counted 1.0 and 0.75 ns later, they made the rest of their region
climb in steps of about 0.17 ns and overshoot the other regions by 0.2 to 0.3 ns. At df32c61 the
test muxes join the merge above the regions, whose roots come about that late, and a buffer that
closes a gap in a region takes the size whose delay comes closest to the gap.

Third tree stage
----------------

At df32c61, slow corner, the flow's placement estimate, no derate. The stage was run twice from the
same placement with the same figures::

    Clock tree: clk_core built with 1032 cells below the pad buffer.
    Clock clk_core after repair: registers from 2.545 to 2.971 ns, output registers read 0.50 ns earlier
    Clock pin u_core.u_interleaver.g_bank\[5\].u_ti_bank.u_ram.u_mem/A_CLK (clk_core tree): arrival 2.633 ns, 56 partner registers at 2.825 ns on average

.. list-table:: tree stage, slow corner, placement estimate (ns)
   :header-rows: 1

   * - figure
     - release 1.0 (run L)
     - release 1.2
   * - clk_core cells (own report ``scripts/clock_cells.tcl``)
     - 2,051 buffers and 1,119 delay cells on run N's final database
     - 1,034 buffers (693 ``buf_2``, 168 ``buf_4``, 75 ``buf_8``, 98 ``buf_16``), 163 gates, 1 delay
       cell (the ``tx_clk`` tap)
   * - cells from the pad to a clk_core sink
     - 9 to 17 (run N, final)
     - 8 to 16
   * - clk_core registers and SRAM pins
     - 2.795 to 3.599, the output registers as estimated
     - 2.545 to 2.971, the output registers read 0.5 ns earlier
   * - registers of the north part
     - not recorded by part
     - 2.610 to 2.886
   * - registers of the spine part
     - not recorded by part
     - 2.658 to 2.971
   * - registers of the output part, read 0.5 ns earlier
     - not recorded by part
     - 2.724 to 2.877 (3.224 to 3.377 as estimated)
   * - skew over registers and SRAM pins, output part read 0.5 ns earlier
     - 0.804 (0.5 ns offset included)
     - 0.426 (SRAM pins 0.15 to 0.26 ns before their read registers, registers alone 0.361)
   * - setup, hold after the stage's repair (flow constraints, margins 0.3 and 0.1)
     - +0.30, +0.10
     - +0.31, +0.10
   * - hold buffers after the stage
     - 1,216 (runs/clock_tree.rst)
     - 406
   * - standard-cell area after the stage (spare cells included)
     - not recorded
     - 581,374 um2

The SRAM pins came 0.06 to 0.26 ns before the mean of their read registers, and ``tx_clk`` 0.02 ns
after its target. The test muxes' clk_core inputs arrived at 1.655 ns (clk_rx) and 2.188 ns
(clk_spi). The measured skew is above the plan's 0.28 ns: the plan's figure came from the
development run, which had neither the SRAM pins, the test muxes nor the spare flops in the
merge.

The clock power estimated on this database (OpenSTA, typical, placement parasitics, release 1.1's
workload activity on the pins that keep their names and each new tree cell at its gate's enable
rate, the method that gave 13.6 mW for release 1.1's final database against sign-off's 13.342) is
6.25 mW for the whole clock network. The same estimate puts the rest at 68.54 mW, above the goal's
67.821: its combinational part reads 4.18 mW against 3.52 mW for release 1.1, but the new
synthesis names its nets afresh, and the nets that release 1.1's activity does not name take the
default activity. Sign-off's power check, which simulates the workload on the final netlist, is
the measure.

Global route
------------

The global route of the tree-stage database ended with no overflow (3,512,361 um of wire, 206 s).
``make timing-report TIMING_STAGE=grt``, global-route parasitics, no derate on the clock figures,
which now also print clk_core with the output registers read 0.5 ns earlier::

    slack clk_core  setup    0.209 tns     0.000 hold    0.121
    slack clk_rx    setup    4.147 tns     0.000 hold   -0.063
    clock clk_core  sinks  3949 insertion 2.246 to 3.029 ns, skew 0.783 ns
    clock clk_core  output registers read 0.50 ns earlier: 2.246 to 2.655 ns, skew 0.409 ns

At the fast corner the same line reads 0.366 ns, with the slow corner's 0.5 ns taken off, which is
more than the route takes back there. The clk_rx hold miss is at the input FIFOs' write data
(``A_DIN``, -0.063 ns at slow, -0.051 ns at fast), whose write clock is tapped from the tree
builder's clk_rx tree after the build, and is left to the closure ECO's hold repair.

Main route
----------

Detailed routing ended with no violation (2,863,101 um of wire). The own clock check
(``scripts/clock_tree_report.tcl``, no derate) on the main route's extraction before the closure
ECO (``5_3_fillcell.odb`` with ``5_4_eco_in``, the ECO stage's own extraction), func mode::

    func, slow_1p08V_125C (ns, no derate)
    clk_core   IO_BOND_u_pad_core_clk.u_cell/pad       3933     12     2.014     2.616  0.602 skew over 0.6
                 earliest u_core.u_interleaver.g_bank[5].u_ti_bank.u_ram.u_mem/A_CLK, latest u_core.u_interleaver.g_chan[0].u_ti_ctrl.g_seed[0].value[3]$_DFF_PN0_/CLK
    func, typ_1p20V_25C: 1.330 to 1.646 ns, skew 0.316, ok
    func, fast_1p32V_m40C: 0.921 to 1.133 ns, skew 0.212, ok

The check fails at the slow corner by 2 ps, in each of the three modes. The registers alone span
0.475 ns (0.463 without the 78 spare flops, which come first). The SRAM clock pins of banks 5 and 1
come 0.127 ns before the earliest register, as their 0.15 ns lead meant, and take the rest.
Against the tree stage's estimate, sink by sink:

.. list-table:: routed less estimated clock arrival, slow corner, no derate (ns)
   :header-rows: 1

   * - sinks
     - count
     - median
     - range
   * - output registers
     - 30
     - -0.516
     - -0.619 to -0.461
   * - other registers
     - 3,825
     - +0.031
     - -0.519 to +0.219 (-0.289 to +0.208 from the 1st to the 99th percentile over all sinks)
   * - spare flops
     - 78
     - -0.036
     - -0.282 to +0.211
   * - SRAM clock pins
     - 12
     - -0.024
     - -0.261 to +0.049

The output part's offset of 0.5 ns holds for the new tree: its registers came 0.516 ns early at the
median. The insertion from the pad is 2.01 to 2.62 ns at slow. Release 1.0's main route (run L,
which run N repeats) had up to 3.21 ns of insertion and 0.538 ns of skew at slow, with its
output registers balanced by delay cells.

SRAM lead
---------

A copy of run O's placed database was taken through the tree stage and the main route again with
the SRAM clock pins counted 0.10 ns later in the merge (``CLOCK_SRAM_LEAD``, 0.15 before), the rest
of the flow as at df32c61. The tree stage built 1,028 cells and read clk_core's registers at 2.556
to 2.928 ns at slow with the output registers read 0.5 ns earlier (setup +0.35, hold +0.10 after
its repair). The own clock check on its main route's extraction, before any ECO::

    func, slow_1p08V_125C: clk_core 3933 registers, 12 macros, 2.223 to 2.600 ns, skew 0.377, ok
    func, typ_1p20V_25C:   clk_core 1.413 to 1.698 ns, skew 0.286, ok
    func, fast_1p32V_m40C: clk_core 0.950 to 1.195 ns, skew 0.245, ok
    clock tree: PASS

The same in the shift and capture modes, and clk_rx and clk_spi pass too. The lead of 0.10 ns is
the flow's setting from the commit after df32c61 on. Run O goes on with 0.15 ns through the closure
ECO and the GDS, for the power and the closure figures that follow.

The closure ECO on that route stopped in its first pass::

    ECO clock: 0 nets split, 0 leaf nets and 0 SRAM clock pins delayed.
    [ERROR EST-0104] inconsistent parasitics state

With the tree balanced, the clock step changed nothing, so every net still took the extraction
when the step after it buffered 31 SRAM outputs over their load limit, and the estimator refused
the next estimate. Release 1.0's builds never met this, since their clock step always moved some
leaves first. The SRAM output nets to be buffered now go on the estimate before the buffers are
inserted (``flow/eco_clock.tcl``), and the ECO's first pass then ran on.

Closure ECO and GDS of run O
----------------------------

Run O's closure ECO (SRAM lead 0.15 ns) delayed 23 clk_core leaves in its first pass, the
``clk_core_leaf_spine_*`` leaves of one and two registers (the spare flops' own leaves among them),
each by 0.25 to 0.27 ns with delay cells. These are the tree's delay cells, an exception whose
reason is the early routed arrival of light leaves. The trim pass trimmed none and mended one
``clk_rx`` leaf over the slew bound. The passes' own figures, flow constraints, ECO extraction:

.. list-table::
   :header-rows: 1

   * - pass
     - setup WNS (ns)
     - hold WNS (ns)
     - router violations at its end
   * - first functional
     - +0.53
     - +0.02
     - 12
   * - trim
     - +0.52
     - +0.05
     - 0
   * - test
     - +16.35 (test clocking)
     - +0.05
     - 0
   * - last functional
     - +0.52
     - +0.05
     - 0

The trim pass finished its work and wrote its database and extraction, and then stopped on a
line of ``flow/eco.tcl`` that an edit made during the run had shifted under the running session.
The passes after it were run by hand from its outputs with the stage's own commands, then the
limits stage. The GDS stage then stopped::

    Keep-out: 79 filler cells within 1.0 um of it removed.
    [ERROR FLW-0970] Cells other than fillers within reach of the keep-out: hold8074 (sg13g2_dlygate4sd3_1)

A hold cell of the ECO was legalised against the keep-out's edge, inside the 1 um that the GDS
stage keeps free of cells whose wells would reach into it. Release 1.0's ECO never put a cell
there. The ECO's legalisation needs the same margin as the placer. Run O has therefore no GDS
and no sign-off. The trial with the 0.10 ns lead ran its closure ECO through the first
functional pass and into the test pass, and was stopped at the end of the session.

Power
-----

Sign-off's power check on run O's database after the limits stage (``signoff run
signoff/kholm_ti.toml -D database=5_route --only power`` with its own ``--out``; the same netlist
as the GDS stage would take, without its fill), typical corner, workload:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 1.1
     - run O
     - goal
   * - ``power_mw``
     - 80.855
     - 73.734
     - no goal
   * - ``clock_power_mw``
     - 13.342
     - 6.108
     - at most 8.894
   * - ``power_mw - clock_power_mw``
     - 67.513
     - 67.626
     - at most 67.821
   * - sequential, combinational
     - 4.501, 3.350
     - 4.746, 3.236
     - no goal
   * - macros, pads
     - 5.892, 53.771
     - 5.894, 53.751
     - no goal

The clock network takes 46% of release 1.1's, within the plan's estimate of about 5.6 mW for
clk_core's tree and 1 mW for clk_rx's. The sequential power rose by 0.245 mW against the spare
flops' 0.308 mW, and the combinational part fell by 0.114 mW, so the rest stands 0.195 mW under its
goal. These figures are from a partial run on a database with no GDS, not from a signed-off one.

Run P: the whole flow and sign-off from an empty folder
-------------------------------------------------------

Run O's GDS stage stopped on an ECO hold cell placed within 1 um of the keep-out, where its wells
would reach in (FLW-0970). The keep-out's placement blockage now reaches 1 um past its east and
south edges (commit 7f9e406), so that no legaliser of any stage puts a cell there. Run P is
``make signoff`` at that commit in a clean clone with an empty build folder at 8 threads: every
stage from synthesis, the sign-off run, the own checks and the floorplan check, in 110 min 44 s,
alone on the machine but for short simulations. The RTL is release 1.1's, as in run O.

The sign-off run reads SIGNOFF PASS with 28 checks passed (lock, frozen, rebuilt, levels, faults
and record not applicable to this run). Figures from its report and from the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - run P
     - release 1.1 (signed off at 5521af1)
   * - setup slack slow / typical / fast (ns)
     - +0.066 / +0.768 / +0.852
     - +0.147 / +0.802 / +0.882
   * - hold slack slow / typical / fast (ns)
     - +0.198 / +0.087 / +0.029
     - +0.081 / +0.081 / +0.046
   * - clk_core insertion and skew over registers and SRAM pins, slow (own check)
     - 2.492 to 2.904 ns, 0.412 ns (typical 0.192, fast 0.232)
     - 0.435 ns (typical 0.263, fast 0.225)
   * - hold buffers (own check)
     - 679 cells (406 hold cells, 273 other delay cells), 10,882.8 um2
     - 1,673 cells, 3.96% of the cell area
   * - power, clock network, the rest (mW, typical, workload)
     - 73.957, 6.376, 67.581
     - 80.855, 13.342, 67.513
   * - cells, standard-cell area, utilization (floorplan check, final database)
     - 37,422, 590,547 um2, 52.5%
     - 40,190, 687,921 um2, 53.5%
   * - scan
     - 8 chains of 500 to 501 flops, 4,003 scan flops, 585 spare cells (78 flops) on no chain
     - 8 chains of 500 to 501 flops

Both power goals hold on the signed-off database (clock network 6.376 mW against 8.894, the rest
67.581 against 67.821). The setup margin at slow is 0.081 ns smaller than release 1.1's and the
hold margin at fast 0.017 ns smaller; both pass, and their paths were not read in this run. The
fill step found no cell within 1 um of the keep-out (0 filler cells removed).

Run P signs off the new tree and the spare cells on release 1.1's RTL. It is not release 1.2: the
RTL changes found since (the aligner's hunt, the recovery from out-of-range settings and the
datapath reset's assertion) change the netlist, and release 1.2 is their layout.

Layout of the mended RTL
------------------------

Release 1.2's RTL is release 1.1's with the defects of design review R45 to R48 and R61 to R65
mended: the aligner's hunt and lock confirmation, the write queue that takes a full-rate input in
any channel order, the recovery from out-of-range settings, the datapath reset's assertion, the
seeds of discarded frames, and the power fixes of R62 and R65. Each run below is ``make signoff``
in a clean clone at 8 threads.

Run R3 (55fc4f9, empty build folder) failed three checks. Routing and LVS failed on 20 Metal5
shorts of one net (``net4187``, a buffered wire from the south channel buffers up across bank
SRAM 4) against the VDD and VSS straps of the macro grid, and the goal on the power outside the
clock network missed by 0.053 mW (record *Write queue*). Its closure ECO took 2.8 hours, against
about 1 hour in run R2. The cause of the shorts lay in the flow. The global router lowers a GCell's
Metal4 capacity over a bank SRAM by the width of each strap and supply pin alone, so 159 GCell
columns over the bank SRAMs kept one track, 32 of them where the 0.26 um gaps between the SRAM's
supply pins and straps hold no wire at legal spacing. The main route put no Metal4 guide over a
bank SRAM. The ECO's first antenna repair (612 diodes) rerouted ``net4187`` up such a column for
655 um, the detailed router could only follow in wrong-way Metal5 across the straps, and every
later pass gave the net the same guide (60, 60, 40, 20 and 20 shorts). Commit 300687e blocks every
such gap for the global router (``flow/route_pre.tcl``), which leaves it no Metal4 over the bank
SRAMs. On run R3's own database the ECO's first pass then ended with no violation (60 Metal5 shorts
before, 32 min at 6 threads against 51), and the main route stage on R3's tree database with none.

Run R4 (06d02b9, empty build folder, from 06:10 to 08:28 beside other runs) holds the RTL of
release 1.2 on the flow before that commit. Its closure ECO met no such column and took 50
minutes, and sign-off read SIGNOFF PASS with 28 checks and every own check passing. Run R5
(300687e) is the same RTL on the flow with the gaps blocked. It took synthesis, floorplan,
placement and the tree stage from run R4 on their checksums, which its commit leaves unchanged,
and ran the stages from routing on.

Run R5 read SIGNOFF PASS with 28 checks (lock, frozen, rebuilt, levels, faults and record not
applicable), and every own check and the floorplan check passed. Its closure ECO took 49 minutes
(07:48 to 08:37) and sign-off about 55 minutes, beside a CI run. Figures of runs R4 and R5, from
their sign-off reports and own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - run R4 (06d02b9)
     - run R5 (300687e)
   * - setup slack, every corner (ns)
     - 0.000, on the queue latches' data pins, which borrow time
     - 0.000, the same
   * - hold slack slow / typical / fast (ns)
     - +0.167 / +0.117 / +0.050
     - +0.167 / +0.112 / +0.051
   * - clk_core insertion and skew, slow (own check)
     - 2.333 to 2.753 ns, 0.420 ns
     - 2.322 to 2.743 ns, 0.421 ns (typical 0.260, fast 0.216)
   * - hold buffers (own check)
     - 719 cells, 11,534.1 um2
     - 714 cells, 11,450.7 um2
   * - power, clock network, the rest (mW, typical, workload)
     - 74.195, 6.549, 67.646
     - 74.202, 6.547, 67.655
   * - cells, standard-cell area, utilization (floorplan check)
     - 45,913, 717,065 um2, 53.9%
     - 45,901, 716,984 um2, 53.9%
   * - scan
     - 8 chains of 508 to 509 flops, 4,065 scan flops
     - 8 chains of 508 to 509 flops, 4,065 scan flops

The release run (``signoff run --release``) and ``make handoff`` have not run on run R5's database.
The picture of the routed chip in runs/ is still run N's.

Layout of the seed mend
-----------------------

Commit f8f8494 mends the seeds after a disable and an enable (design review R66): a count of stale
words per channel in ``kh_ti_write``, 16 flip-flops and four clock gates in all.

Run R6 (``make gds`` at f8f8494 in a clean clone, empty build folder, 8 threads) placed that RTL
with 350 nets across the top row in the first channel-buffer pass and 63 in the second, against
233 and 8 in runs R4 and R5. The first global placement had parted modules that earlier runs kept
on one side of the row (registers north and south of it):

.. list-table::
   :header-rows: 1

   * - module
     - run R5
     - run R6
   * - ``g_chan[0].u_ti_addrgen``
     - 244 / 69
     - 172 / 141
   * - ``g_chan[0].u_ti_ctrl``
     - 165 / 25
     - 92 / 107
   * - ``g_chan[2].u_ti_ctrl``
     - 181 / 9
     - 53 / 137
   * - ``u_combiner``, last stage (``alpha_3``, ``side_3``, ``sum_i_3``, ``sum_q_3``)
     - 0 / 71
     - 45 / 26

The row's channel is the only way across it, since the bank SRAMs leave no Metal4 track over them
(commit 300687e). With Metal2 derated by 0.5, the main route's global router needed 36 extra rounds
(5 in run R5) to clear the overflow, and did so by taking nets west over the banks in Metal5 and
down the 10 um gap between banks 1 and 2: ``channel_top_first_333_net`` has 5.5 mm of guide, 3.4 mm
over its half-perimeter, and 63 nets ran over 1 mm further (98 mm in all). Total wire grew from
4.08 m to 4.57 m. With propagated clocks at the slow corner the global route read -1.089 ns
(TNS -53.3) where run R5's read 0.000. The detailed route ended with 0 violations, but the closure
ECO's trim pass ended at -0.78 ns and its last pass at -0.58 ns with load pins over the 1.5 ns slew
limit, and the limits stage then stopped (``TypeError in method 'sta_to_db_pin'``). Commit 300687e
had added a variable ``pins`` to ``route_pre.tcl``, which ``eco_limits.tcl`` sources in the same
scope, so the stage took the SRAM pin boxes for pin names; no run since had had a pin over its
limit at that stage. Commit d2ae647 renames the stage's list; on run R6's database the stage then
inserted 50 buffers and ended. Run R6 was not signed off.

Commit a1aaf54 derates Metal2 by 0.3 in the routing stages (``route_pre.tcl``); placement and the
tree stage keep 0.5. On run R6's tree database the global route then needed 5 extra rounds (run
R8, which repeats that route, logs rounds 1 to 5), laid 4.33 m of wire with Metal2 at 15% of its capacity and no overflow, and read 0.000 ns at the slow and
fast corners. Two other changes were tried and dropped. Groups for the second global placement by
each module's majority side (a third try of register groups) put over 624 nets across the row, more
than the channel's buffer sites, and placement stopped. A region adjustment of Metal2 outside the
channels gave the global router negative capacities (Metal2 shown with a reduction of -15054%),
and that run was stopped.

Run R8 (``make gds`` at 72ff305 in a clean clone, empty build folder, 8 threads, 18:47 to 21:45)
is the seed mend's RTL on the flow with both fixes. Its synthesis, floorplan, placement and tree
stage repeat run R6's (350, 63 and 8 nets across the top row). The global route needed 5 extra
rounds and 4.33 m, the detailed route ended with 0 violations, the closure ECO's first pass at
-0.15 ns, its trim pass and every later pass at 0.000, and the limits stage added one buffer. Run
R7, the same stages at the same commit from run R6's tree database, had reached the same trim
pass when the session ended. Sign-off (``signoff run signoff/kholm_ti.toml -j 8 --record``, 72
minutes, the release run beside it for the last 12) read **SIGNOFF FAIL**: 28 checks passed and
the goal ``power_without_clock_mw`` failed at 67.867 mW against 67.821. The own checks (``scripts/checks.mk``) and the floorplan check on the
final database passed. Figures from sign-off's report and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - run R5 (300687e)
     - run R8 (72ff305)
   * - setup slack, every corner (ns)
     - 0.000, on the queue latches' data pins, which borrow time
     - 0.000, the same
   * - hold slack slow / typical / fast (ns)
     - +0.167 / +0.112 / +0.051
     - +0.224 / +0.130 / +0.053 (fast: shift mode, ``read_gray[3]`` into its synchronizer)
   * - clk_core insertion and skew, slow (own check)
     - 2.322 to 2.743 ns, 0.421 ns (typical 0.260, fast 0.216)
     - 2.194 to 2.633 ns, 0.440 ns (typical 0.280, fast 0.228)
   * - clock-pin slew, typical
     - not listed
     - 126.4 ps (at most 150)
   * - hold buffers (own check)
     - 714 cells, 11,450.7 um2
     - 663 cells, 10,626.9 um2 (1.47%)
   * - power, clock network, the rest (mW, typical, workload)
     - 74.202, 6.547, 67.655
     - 74.665, 6.797, 67.867 (goal at most 67.821)
   * - wire length (sign-off)
     - 3.270 m
     - 3.519 m
   * - cells after synthesis (sign-off)
     - 39,435
     - 39,649
   * - cells, standard-cell area, utilization (floorplan check)
     - 45,901, 716,984 um2, 53.9%
     - 46,381, 725,606 um2, 54.0% (53.95% before rounding; the limit is 54.0%)
   * - scan
     - 8 chains of 508 to 509 flops, 4,065 scan flops
     - 8 chains of 510 to 511 flops, 4,081 scan flops

The power outside the clock network rose by 0.212 mW from run R5. The mend itself adds 16
flip-flops and four clock gates, which are clocked only while a channel is disabled, in a datapath
reset and as stale words leave. The placement that run R6 first
showed comes with 7.6% more wire, and 350 buffers in the top row's channel in the first pass,
which draw 0.166 mW in run R8's power report (``power/instances.tsv``), against 233 in run R5.
Run R5's report per instance was not kept on this machine, so the rise was not split instance by
instance. The goal is missed by 0.046 mW. The ways that remain are a placement
that keeps each module on one side of the top row, as runs R4 and R5 had it (the register groups
by majority side failed, see above), or a power recovery on the routed database that downsizes
cells with setup slack to spare, in the closure ECO.

In run R8's power report, outside the pads (53.8 mW), the SRAMs (5.9 mW) and the clock network,
the largest group of cells that serve no function of their own are the repair's long-wire
buffers (named ``wire<N>``): 886 ``sg13g2_buf_8`` at 0.797 mW and 822 ``sg13g2_buf_4`` at 0.258
mW, against 0.166 mW for the channel buffers and 0.556 mW for 4,334 fan-out buffers. A reading of
setup slack at their outputs (OpenROAD on run R8's final database with sign-off's slow parasitics
and effective constraints of the functional mode, for planning, not a check) gives over 2 ns to
824 of the 886 ``buf_8`` and 633 of the 822 ``buf_4``; their slews after a smaller size were not
read. A power recovery in the closure ECO that sizes them down within the slew limit is where the
next attempt would start.

The release run (``signoff run signoff/kholm_ti.toml --release -j 6``, 82 minutes, from 22:46,
beside the recording run's last 12 minutes, CI and ``make handoff``) on the same database read
SIGNOFF FAIL with 29 checks passing, the record check against run R8's figures among them, and the
same goal failing. ``make handoff`` wrote and opened every view; the fast Liberty view's check
failed on the hold of output ``txd_tag[1]`` (record *Hand-off views*). ``make full-rate`` passed
on the RTL of 72ff305.

The sign-off's check of the RTL against the netlist passed with a note that 35 of 17,390 compare
points (bits of the combiner's fourth stage) rest on 20,000 random cycles rather than a proof.

Power recovery and the output bus's margin (run R9)
---------------------------------------------------

Commit e711e3a changes the closure ECO alone; synthesis to the main route are those of run R8.

- ``flow/eco_power.tcl``, in the ECO's first functional pass: each long-wire buffer of the
  placement's repair (``wire<N>``) takes the next smaller buffer (``buf_16`` to ``buf_8``, ``buf_8``
  to ``buf_4``, ``buf_4`` to ``buf_2``) where, after the change, the worst setup slack through its
  output is at least 1.0 ns and the slew at its output and at every load at most 0.5 ns, with the
  slow and fast corners loaded; otherwise it keeps its cell. The pass then estimates, repairs and
  routes the changed nets with the rest. On run R9's placed database (scratch session, placement
  parasitics, for planning) it sized down 1,171 of 1,230 candidates, and the typical corner's
  combinational power at default activity fell from 33.9 to 32.5 mW.
- ``flow/eco_tx.tcl``: a data output also takes a delay cell while its fast-corner hold, timed
  with clock reconvergence pessimism removal off, is under 0.05 ns. That is the hold that the
  hand-off timing model gives: the arc from ``core_clk`` to a data output and the arc to
  ``tx_clk`` each carry ``clk_core``'s path from the pad to the branch that parts them, and a
  board derates that shared part early in one and late in the other. On run R9's tree database
  (scratch session, placement parasitics) the removal was worth 0.127 to 0.158 ns on the 32
  outputs; in the ECO's own session, 0.11 to 0.14 ns.

Run R9 (``make gds`` at e711e3a in a clean clone, 8 threads, empty build folder; started at
c633be1 and stopped during the tree stage, then continued at e711e3a with synthesis, floorplan and
placement kept on their checksums; 07:08 to 10:29) repeats run R8's placement (350, 63 and 8 nets
across the top row). Its global route took 3 min 28 s and the detailed route 38 min. The closure
ECO's first pass sized down 1,559 of 1,601 candidates (831 ``buf_8`` to ``buf_4``, 724 ``buf_4``
to ``buf_2``, 4 ``buf_16`` to ``buf_8``), routed 2,700 nets again and ended at -0.02 ns; the
antenna repair's three rounds took its 398 violations to 2. The trim pass (94 nets) and the later
passes ended at 0.000 ns. The output stage added 35 delay cells, one or two a port, and left every
data output at +0.164 ns of hold or more at the fast corner, and at +0.052 ns or more with the
removal off (``txd_i[11]``). The limits stage found no load pin over its slew limit.

Sign-off (``signoff run signoff/kholm_ti.toml -j 8 --record`` on run R9's database, 10:30 to
11:56, beside CI, the own checks and, for its last 23 minutes, the release run) read **SIGNOFF
PASS** with 29 checks passing, and wrote its 15 figures to ``runs/signoff.csv``. The own checks
(``scripts/checks.mk``) and the floorplan check on the final database passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run R8 (72ff305)
     - run R9 (e711e3a)
   * - setup slack, every corner (ns)
     - 0.000, on the queue latches' data pins, which borrow time
     - 0.000, the same
   * - hold slack slow / typical / fast (ns)
     - +0.224 / +0.130 / +0.053
     - +0.219 / +0.127 / +0.053 (fast: shift mode)
   * - power, clock network, the rest (mW, typical, workload)
     - 74.665, 6.797, 67.867
     - 74.507, 6.799, 67.708 (goal at most 67.821)
   * - combinational power (mW, sign-off)
     - not listed
     - 3.504
   * - clk_core insertion and skew, slow (own check)
     - 2.194 to 2.633 ns, 0.440 ns (typical 0.280, fast 0.228)
     - 2.186 to 2.633 ns, 0.446 ns (typical 0.286, fast 0.228)
   * - clock-pin slew, typical
     - 126.4 ps
     - 123.5 ps
   * - hold buffers (own check)
     - 663 cells, 10,626.9 um2 (1.47%)
     - 745 cells, 11,871.6 um2 (1.67%), of them 422 named ``hold<N>``
   * - wire length (sign-off)
     - 3.519 m
     - 3.521 m
   * - cells, standard-cell area, utilization (floorplan check)
     - 46,381, 725,606 um2, 54.0% (53.95%)
     - 46,524, 715,685 um2, 53.8%
   * - scan
     - 8 chains of 510 to 511 flops, 4,081 scan flops
     - the same

The power outside the clock network fell by 0.159 mW from run R8 and meets the goal with 0.113 mW
to spare; the clock network's power is unchanged. Sign-off's notes are those of run R8: the kit's
extra DRC rules were not run (over 10,000 cells), 34 of 17,390 compare points of
the RTL against the netlist rest on 20,000 random cycles, and mutants 11, 91 and 102 survive (29 of
30 and 18 of 20 caught). The bench's runs took 57 s in all beside the other jobs (45.8 s alone in
run fn5).

``make handoff`` on the same database (record *Hand-off views*, section Release 1.2, run R9) wrote
and opened every view, and every view check passed: the fast Liberty view reads the output bus's
hold at +0.086 ns or more (``txd_i[11]``, +0.164 at sign-off) and the slow view its setup at
+0.388 ns or more (``txd_i[4]``, +0.581 at sign-off). CI (``bash .ci/run``) passed from a clean
clone at e711e3a in 22 min 11 s, beside the sign-off run.

The release run (``signoff run signoff/kholm_ti.toml --release -j 6 --out build/signoff/release``,
11:33 to 13:05, in a second checkout of e711e3a over the same build folder, whose
``runs/signoff.csv`` took run R9's record when the recording run ended) read **SIGNOFF PASS** with
30 checks under the release bars, the record check (17 of 17 items) among them.
