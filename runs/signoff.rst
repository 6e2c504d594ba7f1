Sign-off runs
=============

Sign-off of releases 1.0 and 1.1 at commit 5521af1
---------------------------------------------------

``make signoff`` at commit 5521af1, the code of release 1.1, in the checkout that holds run N's
build folder, with no other run on the machine. It kept every stage of release 1.0 (synth to gds)
and of the ECO (eco_synth, eco_patch, eco_closure, eco_gds) on its checksum, as the fourth
attempt had left them, and ran both sign-off runs side by side, each with ``-j 8 --record``, then
each release's own checks and floorplan check. It took 91 minutes (the ECO's sign-off run 83 of
them) and exited 0.

Both runs ended in **SIGNOFF PASS**. Release 1.0's run passed 29 checks and wrote the same 14
figures to ``runs/signoff.csv`` as run N. The ECO's run passed 30 checks, with equiv against the
patched synthesis, rtl against the patched RTL, coverage and mutants on the patched RTL, slack
(63 of 63) in func, shift and capture at the three corners, the [frozen] table and the goals:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 166 s
    PASS  crossings    13 of 13 items passed, 444 s
    PASS  electrical   28 of 28 items passed, 456 s
    PASS  slack        63 of 63 items passed, 465 s
    PASS  coverage     3 of 3 items passed, 493 s
    PASS  frozen       11 of 11 items passed, 561 s
    PASS  clocks       21 of 21 items passed, 580 s
    PASS  mutants      2 of 2 items passed, 2570 s
    PASS  rtl          7 of 7 items passed, 2796 s
    PASS  lvs          26 of 26 items passed, 4000 s
    PASS  drc          3 of 3 items passed, 4985 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 2641, with no bound
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kholm_ti_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal those of the release run on the same database (below): setup +0.147 ns slow,
+0.802 typical, +0.882 fast; hold +0.081 slow, +0.081 typical, +0.046 fast (the same within
0.0001 ns in shift and capture); clock-pin slew 131.96 ps at typical; 703 cells added, 290
removed, 0 moved; 2,641 nets rerouted. ``--record`` replaced the third attempt's ECO rows of
``runs/signoff.csv`` with them (cell area 688,706 um2, hold 0.046124 ns, power 80.86 mW, setup
0.146593 ns, wire 3.042 m). The own checks pass on the ECO's database: clk_core insertion 2.773
to 3.209 ns at slow, skew 0.435 (slow), 0.263 (typical), 0.225 (fast), against release 1.0's
0.408, 0.273 and 0.233; clk_rx 0.264 and clk_spi 0.160 at slow; hold buffers 1,673, 3.96%;
TopMetal2 spacing; the four-state reset simulation of the patched RTL and of the final netlist;
scan shift through eight chains of 500 and 501 flops; the keep-out; and the floorplan check
(53.5%, 40,504 cells).

Memory. The two sign-off runs' python processes reached 14 to 15 GB each, with four DRC
processes of 2 to 3 GB beside them, and the machine's 47 GB stood at 45 GB in use 55 minutes in.
A 16 GB swap file was then added for the rest of the run and removed after it. The kernel's
count of swap in use read 0 at every 20-second sample, and the peak in memory was 47.3 GB. The
first ``make signoff`` at this commit, beside the release run and a CI run, had lost the ECO's
run to the out-of-memory killer.

Release run of release 1.1
--------------------------

``signoff run signoff/kholm_ti_eco.toml --release -j 5 --out build/signoff/release_eco`` at
commit 5521af1 on the fourth attempt's database ended in **SIGNOFF PASS** with 31 checks under the
release bars, nothing open. Its record check compared the 14 figures with ``runs/signoff.csv``
as it then stood, with the third attempt's ECO rows, and each was within its bound (slack within
2% of the period, 0.229 ns: setup 0.147 against 0.016 recorded, hold 0.046 against 0.036). The
file now holds this database's figures, written by the run above. Its figures are listed in ``eco_fill_marks.rst``, section Fourth attempt: the run.

Sign-off of releases 1.0 and 1.1 at commit 30546c2
---------------------------------------------------

``make signoff`` at commit 30546c2, in the checkout that holds run N's build folder, kept every
stage of release 1.0 and of the release 1.1 ECO on its checksum and ran both sign-off runs side by
side, each with ``-j 8 --record``, then each release's own checks and floorplan check. It took
67 min and exited 1, because the ECO's run failed.

Release 1.0's run ended in **SIGNOFF PASS** with 29 checks and wrote the same 14 figures to
``runs/signoff.csv`` as run N. Its own checks and the floorplan check pass, with the same figures.

The ECO's run (``signoff/kholm_ti_eco.toml``) ended in **SIGNOFF FAIL**: 27 checks pass, equiv
against the patched synthesis, rtl against the patched RTL, gatesim, coverage, mutants, slack
(63 of 63), electrical, DRC, LVS and the goals among them.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 150 s
    FAIL  crossings    12 of 13 items passed, 155 s
    PASS  slack        63 of 63 items passed, 340 s
    FAIL  clocks       18 of 21 items passed, 385 s
    FAIL  frozen       10 of 11 items passed, 428 s
    PASS  lvs          26 of 26 items passed, 2913 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL kholm_ti_eco (not signed off): 27 passed; failed: crossings, frozen, clocks

The crossing and the frozen clock tree failed on the configuration. The merged top bit of the
read pointer and its Gray code is named after the read pointer in the patched synthesis, and leaf
0's two buffers clocked nothing before the new gates. Both are listed since, and
``signoff run signoff/kholm_ti_eco.toml --only crossings,frozen`` on the same database passed
them. The clock-pin slew, 162.8 ps at typical against 150 ps on five clk_rx pins, stands in
signoff/pending, with its cause in ``runs/eco_fill_marks.rst``. Release 1.1 is not signed off.

Sign-off of run N and the release run: SIGNOFF PASS
---------------------------------------------------

Run N is ``make signoff`` in a clean clone at commit a10af42 (flow as at 54399a9) from an empty
build folder, over two sessions (``runs/rebuild.rst``, run N). Its full sign-off run
(``signoff run signoff/kholm_ti.toml -j 8 --record``, 71 minutes) ended in **SIGNOFF PASS**. 29
checks pass, among them electrical (28 of 28), slack (63 of 63) and goals with the die area.
Frozen, rebuilt, levels and faults have nothing to judge, and record wrote the run's 14 figures to
``runs/signoff.csv``, which came out byte for byte as run M had written it.

.. code-block:: text

    PASS  electrical   28 of 28 items passed, 322 s
    PASS  slack        63 of 63 items passed, 325 s
    SIGNOFF PASS kholm_ti: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first release run, ``signoff run signoff/kholm_ti.toml --release -j 7 --out
build/signoff/release`` in the same checkout at a10af42 on run N's database, ran beside the
recording run and took 70 min 46 s. It
applied the release bars, under which nothing may be open, and ended in **SIGNOFF PASS** with 30
checks. Record compared all 14 figures with ``runs/signoff.csv`` (16 of 16 items). As at every
release over 10,000 cells, the kit's extra DRC rules were not run.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4235 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kholm_ti: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run was made again at commit 73cffb0, release 1.0, in run N's checkout brought up to
that commit. There ``make gds`` first kept every stage on its checksum (2 s), so the database is
the one that a ``make signoff`` at 73cffb0 builds.
``signoff run signoff/kholm_ti.toml --release -j 7 --out build/signoff/release_73cffb0`` took
78 min 6 s, beside the CI run of the same commit, and ended in **SIGNOFF PASS** with 30 checks,
record again comparing all 14 figures.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 4680 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kholm_ti: 30 passed; not applicable: frozen, rebuilt, levels, faults

Of the 97 figures in ``report.json``, run N's and both release runs' equal run M's except the RTL
simulation's run time (30.4 s for run M, 25.5 s for run N, 23.7 and 30.5 s for the release
runs). The own checks of run N's ``make signoff`` printed the same lines as run M's and all
pass. The figures, worst paths and own checks of run M below
therefore stand for run N and the release.

Sign-off of run M: SIGNOFF PASS
-------------------------------

Run M is ``make signoff`` at commit 54399a9 in a fresh checkout over a copy of run L's build
folder (``runs/rebuild.rst``, run M). The stages from synthesis to the ECO were kept, since the
checksums of their inputs equal run L's, and the limits stage, the GDS, the full sign-off run
(``signoff run signoff/kholm_ti.toml -j 8 --record``, 77 minutes), the own checks and the
floorplan check ran, in 1 h 56 min, exit status 0. The verdict is **SIGNOFF PASS**: 29 checks
pass, among them electrical (28 of 28) and goals with the die area. Frozen, rebuilt, levels and
faults have nothing to judge, and record wrote the run's 14 figures to ``runs/signoff.csv``.

.. code-block:: text

    PASS  electrical   28 of 28 items passed, 309 s
    PASS  slack        63 of 63 items passed, 312 s
    PASS  drc          3 of 3 items passed, 4610 s
    SIGNOFF PASS kholm_ti: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The limits stage placed one ``sg13g2_buf_2`` at the core FIFO SRAM's ``A_DIN[2]`` and routed two
nets again. The other figures are run L's, or move by that buffer and its wiring:

.. list-table:: run M against run L
   :header-rows: 1

   * - figure
     - run L
     - run M
   * - verdict
     - FAIL (electrical, one pin)
     - PASS
   * - setup, slow / typical / fast (ns)
     - +0.160 / +0.815 / +0.891
     - +0.160 / +0.815 / +0.891
   * - hold, slow / fast (ns)
     - +0.068 / +0.044
     - +0.068 / +0.044
   * - output setup (slow), output hold (fast) (ns)
     - +0.311, +0.105
     - +0.311, +0.105
   * - cells, cell area (um2)
     - 40,038, 683,328
     - 40,039, 683,338
   * - wire (um)
     - 2,930,509
     - 2,930,535
   * - power at typical (mW)
     - 80.886
     - 80.885
   * - static drop, VDD and VSS
     - at most 0.224% (2.69 mV)
     - 0.222% (2.66 mV), 0.224% (2.69 mV)
   * - clock-pin slew, port-register skew
     - 132.0 ps, 0.335 ns
     - 132.0 ps, 0.335 ns

The worst paths are those of run L (below). Setup is worst from ``u_regfile.g_channel[0].nr[3]``
to ``g_chan[0].u_ti_addrgen.read_word[10]`` (func, slow, +0.160 ns). Hold is worst at slow from
``g_chan[3].u_ti_ctrl.g_seed[0].value[3]`` to the scan data pin of
``g_chan[2].u_ti_addrgen.column_weight[7]`` (+0.068 ns), and at fast from ``u_rx_core.valid_q`` to
the core FIFO SRAM's ``A_MEN`` (+0.044 ns). The thinnest input hold is ``rxe_label[7]`` (+0.287 ns,
slow).

The clocks check's unjudged ``clock_skew_ns`` reads 0.822 ns, between the lockup latch
``scan_lockup_7_3`` (``GATE_N``, active on the falling edge) and ``u_rx_enh.label_q[2]`` in shift
and capture at the slow corner (``timing/shift/slow_1p08V_125C/sta.tsv``), the same kind of pair as
on runs I and J (below). In the functional mode at the slow corner, the ``clk_core`` sinks of the
same report spread 0.408 ns, as the own check reads.

Own checks in the same ``make signoff``, on run M's database with its parasitics, all pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree (``scripts/clock_tree_report.tcl``)
     - ``clk_core`` 2.782 to 3.190 ns, skew 0.408 ns (slow), 0.273 (typical), 0.233 (fast);
       ``clk_rx`` skew 0.264 ns and ``clk_spi`` 0.165 ns (slow)
   * - hold buffers
     - 1,665 cells, 26,989 um2, 3.97% of cell area
   * - TM2.bR, keep-out, xprop (RTL and netlist), scan shift through all eight chains
     - pass
   * - floorplan
     - utilization 53.5% (683,338 um2 in 40,039 cells)

Sign-off of run L: SIGNOFF FAIL on one SRAM pin's slew
------------------------------------------------------

``make signoff`` ran at commit 3a27937 in a fresh checkout with an empty build folder
(``runs/rebuild.rst``, run L): every stage from synthesis to the GDS, the full sign-off run
(``signoff run signoff/kholm_ti.toml -j 8 --record``, 73 minutes), the own checks and the
floorplan check. No stage came from another build. The verdict is **SIGNOFF FAIL**: 28 checks
pass and electrical fails on one pin in all three modes at the slow corner.

.. code-block:: text

    FAIL  electrical   25 of 28 items passed, 382 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_fifo_core.u_ram.u_mem/A_DIN[2] 0.636 ns (at most 0.5952)

The pin is driven by the tree stage's hold cell ``hold8231`` (``sg13g2_dlygate4sd3_1``) from
225 um away. The last ECO pass found the violation and ``repair_design`` changed nothing, since
a delay cell has no larger size and the wire is shorter than the repair's buffering length. The
fix is the limits stage after the ECO (``flow/eco_limits.tcl``), which buffers such a pin beside
it (run M, above). Record wrote the run's 14 figures and compared none.

.. list-table:: run L, sign-off figures
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack
     - pass (63 items)
     - setup +0.160 ns (slow), +0.815 (typical), +0.891 (fast); hold +0.068 ns (slow), +0.044 ns
       (fast); shift and capture hold +0.068 (slow), +0.044 (fast); output setup +0.311 ns (slow),
       output hold +0.105 ns (fast)
   * - clocks
     - pass (21 items)
     - clock-pin slew at most 132.0 ps against 150 at typical; port-register skew 0.335 ns at most;
       unjudged ``clock_skew_ns`` 0.822 ns
   * - electrical
     - fail (25 of 28)
     - ``u_fifo_core`` SRAM ``A_DIN[2]`` 0.636 ns against 0.595 ns, slow, every mode
   * - drc, lvs, routing, antenna, parasitics
     - pass
     - 0 DRC violations, LVS 26 of 26, 0 router violations, 2,930,509 um of wire
   * - ir, power
     - pass
     - static drop at most 0.224% (2.69 mV); 80.9 mW at typical on the workload, 53.9 mW of it in
       the pads
   * - goals and the rest
     - pass
     - die 13,822,359 um2; 40,038 cells, 683,328 um2; 1,000 cells per 1,000 core cycles

The worst setup path is ``u_regfile.g_channel[0].nr[3]`` to
``g_chan[0].u_ti_addrgen.read_word[10]`` (func, slow, +0.160 ns), the worst hold path at slow
``g_chan[3].u_ti_ctrl.g_seed[0].value[3]`` to the scan data pin of
``g_chan[2].u_ti_addrgen.column_weight[7]`` (+0.068 ns), and at fast ``u_rx_core.valid_q`` to the
core FIFO SRAM's ``A_MEN`` (+0.044 ns). The input with the least hold margin is now
``rxe_label[7]``, +0.287 ns at slow, where run J had ``rxe_label[3]`` at +0.016 ns.

Own checks in the same ``make signoff`` all pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree (``scripts/clock_tree_report.tcl``)
     - pass: ``clk_core`` 2.782 to 3.190 ns, skew 0.408 ns (slow), 0.273 (typical), 0.233 (fast);
       ``clk_rx`` 1.652 to 1.916 ns, skew 0.264; ``clk_spi`` skew 0.165 (slow)
   * - hold buffers
     - pass: 1,665 cells, 26,989 um2, 3.97% of cell area
   * - TM2.bR, keep-out, xprop (RTL and netlist), scan shift
     - pass
   * - floorplan
     - pass: utilization 53.5% (683,328 um2 in 40,038 cells)

Sign-off of the rebuild from an empty folder (run J): SIGNOFF PASS
-------------------------------------------------------------------

``make signoff`` ran at commit f795286 in a fresh checkout with an empty build folder
(``runs/rebuild.rst``, run J): every stage from synthesis to the GDS, the full sign-off run
(``signoff run signoff/kholm_ti.toml -j 8``, 75 minutes), the own checks and the floorplan check,
in 3 h 59 min, exit status 0. No stage came from another build. The verdict is **SIGNOFF
PASS**: 30 checks pass, among them goals with the die area (13,822,359 um2 within 13,750,000
to 13,900,000) and record, which found the run's 16 figures within tolerance of
``runs/signoff.csv``; frozen, rebuilt, levels and faults have nothing to judge. That commit's
``make signoff`` did not pass ``--record``, so ``runs/signoff.csv`` still holds run I's figures;
the target records them from commit 18daaee on.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack
     - pass (63 items)
     - setup +0.051 ns (slow), +0.792 (typical), +0.875 (fast); hold +0.016 ns (slow), +0.050
       (fast), +0.050 in shift and capture (fast); output setup +0.398 ns (slow), output hold +0.100 ns
       (fast)
   * - clocks
     - pass (21 items)
     - clock-pin slew at most 130.3 ps against 150 at typical; port-register skew of clk_core
       0.136 ns (slow, func) against 0.5, 0.327 ns in the test modes against 1.2
   * - electrical
     - pass (28 items)
     - no slew, capacitance or fanout over its limit in any mode or corner
   * - parasitics, routing, antenna
     - pass
     - every loaded net extracted; 0 of 40,033 signal nets open, no short, 0 router violations;
       2,931,557 um of wire; no antenna violation
   * - grid, ir
     - pass
     - static drop VDD 0.222% (2.66 mV), VSS 0.227% (2.72 mV), fed at the supply pads
   * - drc
     - pass
     - 591 KLayout rules and density, no violation; 1,124 markers where a bond pad meets its I/O
       cell are inside the kit's cells and not counted
   * - lvs
     - pass (26 items)
     - 335,827 instances, 40,387 nets and 67 ports compared; no open, no short
   * - power
     - pass
     - 81.1 mW at typical on the workload, 53.9 mW of it in the pads, 13.5 mW in the clock tree
   * - goals, size and the rest
     - pass
     - 1,000 cells per 1,000 core cycles; die 13,822,359 um2; 25,842 logic cells after synthesis

The clocks check's unjudged ``clock_skew_ns`` reads 0.969 ns, between the falling edge of the
lockup latch ``scan_lockup_1_10`` and ``u_spi.shift[8]`` in shift and capture at the slow corner
(``timing/shift/slow_1p08V_125C/sta.tsv``), the same kind of pair as on run I (below).

The worst paths:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
     - mode, corner
     - start and end
   * - setup
     - +0.051
     - func, slow
     - ``u_regfile.g_channel[0].nr[0]`` to ``g_chan[0].u_ti_addrgen.read_word[10]``
   * - hold
     - +0.016
     - func, slow
     - port ``rxe_label[3]`` to ``u_rx_enh.tag_q[0]`` (scan data pin)
   * - hold, fast corner
     - +0.050
     - func, fast
     - ``u_regfile.tbl_q[12]`` to ``u_nuc_table.u_mem`` ``A_DIN[28]``
   * - output hold
     - +0.100
     - func, fast
     - ``u_out_fmt.txd_q[6]`` to ``txd_q[6]``

Own checks in the same ``make signoff``, on the same database with this run's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree (every mode)
     - PASS: clk_core 2.828 to 3.310 ns, skew 0.482 (slow); 1.809 to 2.152, 0.342 (typical);
       1.222 to 1.482, 0.260 (fast); clk_rx skew 0.353 and clk_spi 0.167 (slow)
   * - hold buffers
     - PASS: 1,741 cells, 28,230 um2, 4.12% of cell area
   * - TopMetal2 spacing, keep-out, scan shift (8 chains of 498 to 499 flops), four-state reset
       simulation of the RTL and of the final netlist
     - PASS
   * - floorplan check
     - passed: utilization 53.5% (687,921 um2 in 40,190 cells), pads, macros, chains, layers

Sign-off of the sixth routed chip: SIGNOFF PASS
-----------------------------------------------

The full sign-off run (``signoff run signoff/kholm_ti.toml -j 12 --record``, 81 minutes) ran at
commit 0a4f7c9 on the routed database of run I (``eco_passes.rst``): run G's main route and the
ECO of the flow at head in four passes, with the trim pass; GDS with seal ring and fill, and the
fillers at the keep-out taken out. The kit's extra DRC rules are left out, as at a release over
10,000 cells. The verdict is **SIGNOFF PASS**: 29 checks pass, and frozen, rebuilt, levels,
faults and record have nothing to judge. Its figures are in ``runs/signoff.csv``. The pending
list held no row for a sign-off check during the run; its one row, the project's own clock-tree
check, was removed after that check passed on the same database (below).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, size, structure, equiv, crossings, placement, macros, corners, sdc,
       constrained, exceptions, bench, coverage, mutants, gatesim, power, rtl, goals
     - pass
     - 25,842 logic cells after synthesis; lines and branches 100%; mutants 29 of 30 and 18 of 20
       caught; 81.0 mW at typical on the workload (53.8 mW in the pads)
   * - slack
     - pass (63 items)
     - setup +0.091 ns (slow), +0.774 (typical), +0.862 (fast); hold +0.050 ns or more in every
       mode and corner; output setup +0.598 ns (slow), output hold +0.101 ns (fast)
   * - clocks
     - pass (21 items)
     - clock-pin slew at most 134.1 ps against 150 at typical; port-register skew of clk_core
       0.217 ns (slow, func) against 0.5, 0.270 ns in the test modes against 1.2
   * - electrical
     - pass (28 items)
     - no slew, capacitance or fanout over its limit in any mode or corner
   * - parasitics, routing, antenna
     - pass
     - every loaded net extracted; 0 of 39,593 signal nets open, no short, 0 router violations;
       2,920,659 um of wire; no antenna violation
   * - grid, ir
     - pass
     - static drop VDD 0.234% (2.81 mV), VSS 0.223% (2.68 mV), fed at the supply pads
   * - drc
     - pass
     - 0 violations of 591 KLayout rules and density; 1,124 markers where a bond pad meets its
       I/O cell (Pad.fR) are inside the kit's cells and not counted
   * - lvs
     - pass (26 items)
     - 335,868 instances, 39,947 nets and 67 ports compared; no open, no short

The clocks check also reports an unjudged figure, ``clock_skew_ns`` = 0.895 ns, whose definition
is the tool's and which no item bounds. The own clock-tree check (``scripts/checks.mk``, on this
run's parasitics) measures skew per domain across flops and SRAM clock pins, as the statement of
work asks, and reads 0.484 ns for clk_core at slow.

Own checks on the same database (``make -f scripts/checks.mk checks check-keepout`` and the
floorplan check on ``final.odb``): all pass.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - clock tree
     - clk_core insertion 2.767 to 3.252 ns and skew 0.484 ns at slow (0.307 typical, 0.244 fast),
       in every mode; clk_rx 0.161 ns, clk_spi 0.166 ns at slow
   * - hold buffers
     - 1,628 cells, 26,370.5 um2, 3.88% of cell area (limit 10%)
   * - TopMetal2 spacing, scan shift, four-state reset (RTL and netlist)
     - pass
   * - keep-out
     - no shape of any layer inside it (the kit's two whole-die boundary markers aside); the
       planted Metal1 square fails it
   * - floorplan
     - utilization 53.5% (682,086 um2 in 39,816 cells, macros 4,144,377 um2, core 9,230,495 um2,
       keep-out 204,229 um2); 8 scan chains of 498 to 499 flops

Release run
~~~~~~~~~~~

``signoff run signoff/kholm_ti.toml --release -j 12 --out build/signoff/release`` at commit
9441d2a on the same database (66 minutes) applied the release bars, under which nothing may be
open: **SIGNOFF PASS**, 30 checks pass (the 29 above and record, which compared this run's 16
figures with ``runs/signoff.csv``); frozen, rebuilt, levels and faults have nothing to judge.

Against run H: setup +0.124 to +0.091 ns, output hold +0.087 to +0.101 ns, the 36 open nets, the
SRAM output at 68.3 fF and the clock pin at 152.2 ps gone, clk_core skew at slow 0.736 to
0.484 ns, and the keep-out's 235 well and implant shapes gone.

Clock skew figure of the clocks check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks check's ``clock_skew_ns`` is the largest spread, over every mode, corner and clock,
between the earliest and the latest register clock pin of one clock. A pin's latency is taken at
its active edge from the clock's edge at the port, as the mean of its early and late arrival.
SRAM clock pins and clock gates are not counted, and ``clk_tx`` reaches no register, so the
generated clock adds nothing. In the session files of the run above, the shift and capture modes
at the slow corner both give 0.895 ns between the same two pins of ``clk_core``::

    shift/slow_1p08V_125C/sta.tsv:sink    clk_core  scan_lockup_2_4/GATE_N               3.857048
    shift/slow_1p08V_125C/sta.tsv:sink    clk_core  u_core.u_spi.shift[1]$_DFF_PN0_/CLK  2.962432
    capture/slow_1p08V_125C/sta.tsv:sink  clk_core  scan_lockup_2_4/GATE_N               3.857048
    capture/slow_1p08V_125C/sta.tsv:sink  clk_core  u_core.u_spi.shift[1]$_DFF_PN0_/CLK  2.962432
    report.json:  "clock_skew_ns": 0.8946159999999996,

The two pins share a clock only in the test modes, where the test clock muxes put every register
on ``core_clk``. In the functional mode ``u_spi.shift[1]`` is a ``clk_spi`` register, and
``scan_lockup_2_4`` is the lockup latch (``sg13g2_dllrq_1``) on the ``clk_rx`` tree where scan
chain 2 passes from the ``clk_rx`` registers to the ``clk_spi`` ones. The latch is transparent
while ``GATE_N`` is low, so its active edge is the falling one, whereas every flop and SRAM is
clocked on the rising edge. At the slow corner the ``core_clk`` input pad passes a falling edge
far more slowly than a rising one, and the latch's falling edge arrives 0.56 ns after its rising
edge (shift mode, no derate)::

    1    0.0206    0.1985    0.7724   21.0070 v u_pad_core_clk.u_cell/p2c (sg13g2_IOPadIn)
    1    0.0213    0.0991    0.1261    0.4094 ^ u_pad_core_clk.u_cell/p2c (sg13g2_IOPadIn)

The figure is therefore a falling edge on the ``clk_rx`` tree against a rising edge on the
``clk_spi`` tree. No pad pin is a sink, but every latency includes the input pad, and the 5% OCV
derates cancel in the mean of early and late. The same definition gives 0.737 ns for ``clk_rx``
and 0.804 ns for ``clk_spi`` in the functional mode at the slow corner, again at the latches
``scan_lockup_2_4`` and ``scan_lockup_7_3``, and 0.477 ns for ``clk_core``.

The figure was reproduced in OpenSTA (``openroad -no_init``, one mode and corner per session) on
``build/kholm_y/final.odb`` with this run's SPEF, the mode SDCs and the kit's Liberty as the own
clock-tree check reads them. The sign-off sessions read the flow's copy of the standard-cell
Liberty, which accounts for the 2 ps between the two figures.

.. list-table:: ``clk_core`` in shift mode at the slow corner, by definition of skew
   :header-rows: 1

   * - definition
     - sinks
     - skew (ns)
   * - clocks check: registers at their active edge, mean of early and late, SDC derates
     - 3,995
     - 0.895 (reproduced 0.896)
   * - the same without derates
     - 3,995
     - 0.897
   * - the same at the rising edge of every register
     - 3,995
     - 0.511
   * - rising edge, late arrival, no derate, registers and SRAM clock pins of the whole tree
     - 4,009
     - 0.521
   * - own check, per functional domain (``clk_core``, ``clk_rx``, ``clk_spi``)
     - 3,849, 109 and 51
     - 0.484, 0.161 and 0.166

The timer's ``report_clock_skew`` measures another quantity, the launch and capture latencies of
timed pairs with uncertainty and reconvergence pessimism. In shift mode its worst pair ends at a
clock gate and reads 3.771 ns for setup and 1.888 ns for hold, and none of its figures comes near
0.895.

The specification's skew limit of 0.6 ns applies across the flops and SRAM clock pins of one
domain, since skew matters only between sinks that pass data on one edge of one clock. The three
functional clocks are mutually asynchronous, so a spread across them means nothing in the
functional mode. In the test modes the three trees run on ``core_clk`` with a period of 40 ns.
A scan chain passes from one tree to another through a lockup latch, which holds the data for
half a period, and every path between the trees is timed by the slack check in shift and capture
(hold +0.050 ns or more at every corner). A lockup latch is neither a flop nor a macro clock
pin, and it captures on the rising edge, where the own check measures it. The own check's
per-domain figure is therefore the one held to the limit. Taken over the whole test-mode tree on
rising edges, the spread is 0.521 ns, which meets the limit as well. The clocks check leaves
``clock_skew_ns`` unjudged, and no limit is set on it.

OpenSTA sessions were run for shift mode at the slow corner with and without the derates, for
capture and for the functional mode at the slow corner, and for shift mode at the fast corner
(0.357 ns, against 0.355 in sign-off). The remaining modes and corners were read from the
sign-off session files only, and neither the sign-off nor the own check was run again.

Sign-off of the fifth routed chip
---------------------------------

The full sign-off run (``signoff run signoff/kholm_ti.toml -j 12 --record``) ran at commit
3176fdc on the routed database of run H (``eco_passes.rst``): run G's main route and the ECO of
commit fb76cf2 in three passes on the extraction, GDS with seal ring and the fill of commit
dffbd5a, denser beside the keep-out. The kit's extra DRC rules are left out, as at a release
over 10,000 cells. Its figures are in ``runs/signoff.csv``. The verdict is SIGNOFF FAIL (76
minutes): 22 checks pass, slack and drc read FAIL only on the fourth chip's pending rows (now
removed), parasitics fails and routing and LVS are open on 36 unrouted nets, and clocks and
electrical are open on one pin each.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, structure, equiv, crossings, placement, macros, grid, ir, corners,
       sdc, constrained, exceptions, bench, coverage, mutants, gatesim, power, rtl, antenna
     - pass
     - static drop VDD 0.23% (2.81 mV), VSS 0.22% (2.68 mV); 81.0 mW at typical
   * - slack
     - pass in substance (reads FAIL on its pending row from the fourth chip, now removed)
     - setup +0.124 ns (slow), +0.776 (typical), +0.864 (fast); hold +0.049 ns or more in every
       mode and corner; output setup +0.644 ns (slow), output hold +0.087 ns (fast)
   * - drc
     - pass in substance (reads FAIL on its pending row from the fourth chip, now removed)
     - no marker but the kit's bond pad against its I/O cell (Pad.fR, 1,124 markers, noted and
       not counted); the three density windows at the keep-out pass
   * - parasitics
     - fail (pending)
     - 36 of 39,520 loaded nets without parasitics at every corner, the nets of the routing item
   * - routing
     - fail (pending)
     - 36 open nets (``eco_tx_delayed_*``), each from a delay cell of the output bus to its pad,
       which the ECO's test pass added in a session before its incremental route was opened;
       no short, 0 router violations
   * - lvs
     - fail (pending)
     - 25 of 26 items pass; the opens item finds the same 36 nets in 2 pieces each
   * - clocks
     - fail (pending)
     - clock-pin slew 152.2 ps against 150 at typical on ``u_out_fmt.txd_q[12]``; port-register
       skew of clk_core 0.171 ns (slow) against 0.5
   * - electrical
     - fail (pending)
     - one SRAM data output at 68.3 fF against 64 at slow (bank 0's ``A_DOUT[20]``); the
       ``test_mode`` net, the other SRAM outputs and the clock fanouts pass

Against the fourth routed chip: setup -0.003 to +0.124 ns, shift and capture hold -0.056 to
+0.049 ns, output hold -0.091 to +0.087 ns, port-register skew 0.74 to 0.171 ns, SRAM outputs
over their limit 24 to 1, the ``test_mode`` slew and the fanout misses gone, density windows 3 to
0, and routing from 4 shorts to 36 opens. The output bus's figures were timed with those 36
nets unextracted.

The mended database
~~~~~~~~~~~~~~~~~~~

Run H's final database with the test pass of commit 31ba13d run once more on it
(``build/kholm_x``, ``eco_passes.rst``), taken to a GDS by the flow's finishing steps, was
checked in two partial runs (``--only``, so no sign-off): routing, parasitics, slack, clocks,
electrical and antenna in one (4 minutes), LVS in the other (43 minutes).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - routing, parasitics
     - pass in substance (read FAIL only on the pending rows of run H, which the next full run
       must drop)
     - no open net, no short, 0 router violations; every loaded net extracted
   * - slack, antenna
     - pass
     - setup +0.124 ns (slow); hold +0.050 ns or more; output setup +0.598 ns (slow), output
       hold +0.101 ns (fast)
   * - clocks, electrical
     - fail (pending), as on run H
     - clock-pin slew 152.2 ps at typical on ``txd_q[12]``; 68.3 fF on bank 0's ``A_DOUT[20]``
   * - lvs
     - pass in substance (reads FAIL only on run H's pending row)
     - every item but that row passes, the opens item included (43 minutes)

The pending rows stay as run H's sign-off found them, since only a full run signs off.

Sign-off of the fourth routed chip
----------------------------------

The full sign-off run (``signoff run signoff/kholm_ti.toml -j 12 --record``) ran at commit
df9fc4a on the routed database of run F (``rc_model.rst``): the flow's wire model fitted to run
C's extraction, a 1 ns transition limit in placement repair, the channels blocked in the
second global placement, no clock-gate taps on the pad's net, and the ECO of commit aa26d49
(channels' rows restored, changed nets estimated over the extraction, two repair passes, only
the ECO's own nets routed again); GDS with seal ring and the reworked fill of
``flow/chip_gds.py``. The kit's extra DRC rules are left out, as at a release over 10,000
cells. Its figures are in ``runs/signoff.csv``. The verdict is SIGNOFF FAIL
(about 80 minutes, 14:03 to 15:24): 22 checks pass, antenna reads FAIL only on the third chip's
pending row (now removed), routing and LVS fail on the shorts over the table SRAM, and drc,
slack, clocks and electrical are open with their figures in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, structure, equiv, crossings, placement, macros, grid, ir, parasitics,
       corners, sdc, constrained, exceptions, bench, coverage, mutants, gatesim, power, rtl
     - pass
     - static drop VDD 0.23% (2.78 mV), VSS 0.22% (2.64 mV)
   * - antenna
     - pass in substance (reads FAIL on its pending row from the third chip, now removed)
     - no net over the ratio, after the ECO's three rounds (362, 21 and 3 nets, 630 diodes)
   * - slack
     - fail (pending)
     - setup -0.003 ns at the slow corner in the functional mode (one endpoint, from the register
       file's ``nr[1]`` to channel 0's ``read_word[10]``), met at typical and fast; functional
       hold met at every corner; output hold -0.091 ns at the fast corner on 9 of 33 outputs;
       hold in shift and capture -0.047 ns (slow, 3 endpoints, FIFO pointer synchronizers),
       -0.024 ns (typical, 7) and -0.056 ns (fast, 26, the SPI's ``data_q`` into the register
       file)
   * - electrical
     - fail (pending)
     - slew: the ``test_mode`` pad's core pin at 1.99 ns against its 1.2 ns (one pin, slow);
       capacitance: 24 SRAM data outputs over their 64 fF at slow (worst 89 fF, bank 5's
       ``A_DOUT[35]``), 12 at typical, 2 at fast; fanout: 6 clock buffers of 16 against 8 (the
       combiner's gated clocks ``gclk_3`` and ``gclk_4``)
   * - clocks
     - fail (pending)
     - port-register skew of clk_core at slow 0.74 ns against 0.5 (the south output registers
       at 2.43 ns against a mean of 3.17 ns, 26 of 32 over); clock-pin slew 153.8 ps against 150
       at typical on one pin (``txd_q[12]``)
   * - routing
     - fail (pending)
     - 10 Metal5 short markers, 4 shorts: the clk_rx leaf ``clknet_4_11__leaf_u_core.clk_rx_regs``
       and the clk_rx pad net ``rx_clk_core`` against VDD and VSS over the table SRAM
       (``rc_model.rst``)
   * - drc
     - fail (pending), density only
     - front-end, back-end and well decks: no marker but the kit's bond pad against its I/O cell
       (Pad.fR, 1,124 markers, noted and not counted). Density: global Activ 35.2%, Metal1 46.6%,
       Metal2 38.1% (M1.j and M2.j now pass, with the reworked fill); AFil.g2 in one and M2Fil.h
       in two windows of 800 um, all at the keep-out, which stays empty on every layer
   * - lvs
     - fail (pending)
     - 25 of 26 items pass; the shorts item finds one net joining VDD, VSS and ``rx_clk_core``, the
       routing item's shorts over the table SRAM

Against the third routed chip: setup -1.76 to -0.003 ns, shift and capture hold -0.37 to
-0.056 ns, output hold -0.15 to -0.091 ns, the two scan-link items of the functional mode gone
(their links are now bounded as crossings in ``constraints/func.sdc``), slew misses 327 to 1,
capacitance misses 45 to 24, antenna nets 12 to 0, density windows 25 to 3; routing and LVS went
from clean to 4 shorts over the table SRAM, and the port-register skew of clk_core from within
its bar to 0.74 ns.

Sign-off of the third routed chip
---------------------------------

The full sign-off run (``signoff run signoff/kholm_ti.toml -j 14 --record``) ran at commit df316cc
on the routed database of run C (``channel_buffers.rst``): channel buffers, channels free of logic,
clk_core in branches from the channels' mouths with its nets on Metal4 and Metal5, placement,
clock tree, routing and ECO with the flow of commit 452dc9f, and the GDS with seal ring and
tiled fill of that commit's ``flow/chip_gds.py``. The kit's extra DRC rules are left out, as at a
release over 10,000 cells. Its figures are in ``runs/signoff.csv``. The verdict is SIGNOFF FAIL (about 105 minutes, 08:03 to 09:49): 22 checks
pass, routing and lvs read FAIL only on the second chip's pending rows (now removed), and
antenna, drc, slack, clocks and electrical are open with their figures in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, structure, equiv, crossings, placement, macros, grid, ir, parasitics,
       corners, sdc, constrained, exceptions, bench, coverage, mutants, gatesim, rtl, power
     - pass
     - static drop VDD 0.23% (2.78 mV), VSS 0.22% (2.63 mV)
   * - routing
     - pass (reads FAIL on the second chip's pending row, now removed)
     - no router marker, no short or open traced
   * - slack
     - fail (pending)
     - setup -1.76 ns at the slow corner (41 of 8,814 endpoints, 20.4 ns in all), worst from the
       register file's datapath soft reset to the seed logic; setup -0.68 ns (typical) and
       -0.45 ns (fast) on a scan link through lockup latch ``scan_lockup_7_3``; hold -0.19 ns at
       the slow corner from ``rxe_label[7]`` (scan in) into the SPI's ``miso``; output hold
       -0.15 ns at the fast corner on 11 of 33 outputs; hold -0.37 ns in shift and capture on
       the FIFO pointers' synchronizers
   * - electrical
     - fail (pending)
     - 327 slew, 45 capacitance and 4 fanout misses at the slow corner, worst 2.25 ns at bank 2's
       ``A_DIN`` pins and 539 fF on ``wire7613``; two gated clock buffers of the combiner with a
       fanout of 16
   * - clocks
     - fail (pending)
     - port-register skew passes in every mode; clock-pin slew 189 ps at typical on 3 of 3,995
       pins (bar 150)
   * - antenna
     - fail (pending)
     - 12 nets over a ratio of 200 on Metal2, worst 237
   * - drc
     - fail (pending), density only
     - front-end, back-end and well decks: no marker but the kit's bond pad against its I/O cell
       (Pad.fR, 1,124 markers, noted and not counted); the 24 TopVia2 markers of the second chip
       are gone. Density: M1.j and M2.j (global), M1Fil.h in 15 and M2Fil.h in 9 windows,
       AFil.g2 in one window at the keep-out, with the fill of commit 452dc9f
   * - lvs
     - pass (reads FAIL on the second chip's pending row, now removed)
     - all 26 items: opens, shorts, ports and devices; the kit's SRAMs, pads and bond pads are
       black boxes

Against the second routed chip: setup -11.14 to -1.76 ns, functional hold at the fast corner
-1.45 ns to met, port-register skew from 0.84 ns (bar 0.5) to within it, slew misses 1,461 to
327, antenna nets 172 to 12, router markers 4 to 0.

A second ECO pass on a copy of this database, with the antenna rounds off, was run to test the
cause of the slack and electrical items: its repair reached +0.06 ns by its own estimate, and
after the incremental route of its 3,959 nets the extraction gave -3.73 ns (``channel_buffers.rst``).

Sign-off of the second routed chip
----------------------------------

The full sign-off run (``signoff run signoff/kholm_ti.toml -j 14 --record``) ran at commit e30ad9a
on the routed database of the floorplan with the north SRAMs facing south
(``north_srams_south.rst``): placement, clock tree and routing at the settings of commit ac97768,
the ECO stage with ``ECO_REPAIR=0`` (ports to the bond pads' Metal5 plate, supply pins of the
hold delay cells connected, no repair) and the GDS with seal ring and tiled fill of commit
e30ad9a. The kit's extra DRC rules are left out, as at a release over 10,000 cells
(``[decks] extra_rules = false``). Its figures are in ``runs/signoff.csv``. The verdict is
SIGNOFF FAIL (85 min 46 s): the checks below that fail are listed in ``signoff/pending`` with
their figures; grid and ir fail only on their stale pending rows, which are now removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, size, structure, equiv, crossings
     - pass
     - 25,842 logic cells of 60,000 planned; lockup latches listed; equivalence with ``scan_en``
       and ``test_mode`` at 0
   * - bench, coverage, mutants, gatesim, rtl, power
     - pass
     - 17 items of the bench; gate-level runs on the synthesized and the final netlist pass; the
       final netlist matches the RTL
   * - placement, macros, parasitics, corners, sdc, constrained, exceptions
     - pass
     - the capacitance of the nominal rules is scaled by 1.12 and 0.88 for the slow and fast corners
   * - grid, ir
     - pass (the pending rows of the first chip were still listed, so each reads FAIL with
       "nothing fails under the pending row"; the rows are removed)
     - static drop VDD 0.31% (3.75 mV), VSS 0.40% (4.83 mV), fed at the six pin shapes of each
       supply's pads on TopMetal2
   * - slack
     - fail (pending)
     - setup -11.14 ns at the slow corner (749 of 8,810 endpoints, worst from the register file's
       ``nr`` setting to the aligner), hold -2.64 ns (slow) and -1.45 ns (fast)
   * - electrical
     - fail (pending)
     - 1,461 slew and 257 capacitance misses at the slow corner, worst 23.5 ns and 1.25 pF;
       6 clock buffers with a fanout of 16
   * - clocks
     - fail (pending)
     - port-register skew clk_core 0.84 ns (bar 0.5), 2.11 ns in shift and capture (bar 1.2);
       clock-pin slew up to 2.1 ns at typical on 86 pins
   * - routing
     - fail (pending)
     - 4 router markers, all Metal5 shorts; 3 traced shorts: VDD and VSS to ``net3829`` over
       bank 1 and VSS to ``u_core.ch_stride[8]`` over bank 3, each with the SRAMs' supply stripes
   * - antenna
     - fail (pending)
     - 172 nets over a ratio of 200, worst 473
   * - drc
     - fail (pending)
     - front-end and well decks clean; back end: 6 TV2.a and 18 TV2.b markers where pdngen's
       TopVia2 array overlaps a VSS pad strap's own at two south supply pads (fixed in
       ``flow/pdn_pads.tcl`` for the next floorplan run); density: M1.j and M2.j (global
       Metal1 and Metal2 under 35%), M1Fil.h in 17 and M2Fil.h in 4 windows of 800 um, AFil.g2
       in the window at the keep-out, the same count as on the first chip despite the denser
       metal fill; 1,124 Pad.fR markers where a bond pad meets its pad cell are noted and not
       counted by sign-off
   * - lvs
     - fail (pending)
     - 25 of 26 items pass; the shorts item finds VDD, VSS and ``u_core.ch_stride[8]`` joined
       through the router's Metal5 shorts

The own checks on the final database (``make -f scripts/checks.mk checks`` and the floorplan
check): floorplan pass (53.0%), hold buffers 3.80% pass, TopMetal2 spacing pass, scan shift pass
on all 8 chains, four-state netlist simulation pass, clock tree fail: clk_core insertion 2.38 to
5.37 ns and skew 2.99 ns, clk_spi skew 1.20 ns at the slow corner in func mode (``clock_tree`` in
``signoff/pending``).

An earlier run on the same routing, with the ECO's parasitics extracted before its database was
written, had 8,259 Metal2, 1,131 Metal3 and 335 Metal4 min-area markers in routing and 534 open
supply pins in grid; it was stopped in DRC once both causes were fixed (``north_srams_south.rst``).
