Release 1.1 ECO: fill high-water marks
======================================

Release 1.1 adds ``FILL_MAX_CORE`` (0x07) and ``FILL_MAX_ENH`` (0x0B) as a functional ECO on
release 1.0's final database (run N, ``build/kholm_ti/final.odb``). The RTL change is
``eco/rtl.patch``. Release 1.0 has no spare cells, so this is an all-layer ECO: new cells take
free sites, and every net that the patch makes or changes is routed again on all signal layers.
The stages are ``eco-synth``, ``eco-patch``, ``eco-closure`` and ``eco-gds`` in ``eco/eco.mk``.
The closure runs release 1.0's ECO passes (``flow/eco.tcl`` functional, test and functional again,
then ``flow/eco_limits.tcl``) on the patched database, in which the patch has marked every start
cell and every net that it left alone as do-not-touch.

Plan
----

The plan was derived from the netlists (``make eco-plan``) and from the patch stage's log on run
N's database, before the closure of the fourth attempt ran. It is that of the third attempt
with two changes, at the critical start nets and in the routes, which the third attempt's
sign-off called for (section Third attempt: the run). The three earlier attempts are described
further down.

Registers. The patched synthesis has 18 new flops (``u_core.u_regfile.fill_max_core[8:0]`` and
``fill_max_enh[8:0]``) and their two clock gates. The read snapshot's bits 8:0
(``u_core.u_regfile.snapshot[8:0]``) take new D cones, because their read multiplexer gains the
two addresses. Bits 15:9 read 0 at both addresses, as in release 1.0, and keep their cones. Every
other register keeps its cone. Synthesis restructures the flat netlist as a whole, so a
structural comparison of the two netlists marks 1,988 registers as changed. The list of changed
registers is therefore the RTL difference, and the ``equiv`` check of the ECO's sign-off proves
every register of the final netlist against the patched synthesis.

Cones. The fan-in cones of the 9 changed and 20 new registers hold 508 gates of the patched
synthesis, from 365 leaf nets (registers, pads and SRAM outputs). ABC's buffers are left out, as
the floorplan stage removes them in the main flow. Of the 508, 52 gates depend on
``u_core.u_fifo_core`` alone and 55 on ``u_core.u_fifo_enh`` alone (the Gray-to-binary
conversion and the subtraction). The other 401 are the comparators, the write decode and the
read multiplexer. Once ``snapshot[8:0]`` take their new cones, 290 gates of the old cones drive
nothing and are removed.

Places. Each new gate goes to the mean of its nets' other pins, over 200 sweeps, and
legalization runs with every start cell locked. The FIFOs' own gates are drawn to their FIFO's
read pointer and write-pointer synchronizer, and so are each FIFO's nine mark flops and their
gates, so that the fill, the comparison and the gate's enable stay on the FIFO's side. What
crosses the 1.0 to 1.8 mm from the FIFOs to the register file is then the 18 mark outputs, which
feed the read multiplexer, and the write decode and the input-path reset, which feed the gates'
enables.

Clock. Each bank of nine flops is split between two gates of 5 and 4 flops, because the kit's
Liberty sets a fanout limit of 8. The four gates take their clock from
``clknet_leaf_0_clk_core_north_branch_net``, a north branch leaf near the enhanced-layer FIFO that
the tree left without loads, 279 um from the gates' centre. A gate on a leaf alone clocks its flops
about 1.2 ns before the rest of clk_core, so each gate takes the leaf through a
``sg13g2_dlygate4sd3_1`` and a ``sg13g2_dlygate4sd2_1`` and drives its flops through a
``sg13g2_buf_8``, as the tree stage's gated banks end in a buffer. With the delay ahead of the
gate, the gate's enable, which runs from the synchronized write pointer through the conversion,
the subtraction and the comparison, is checked against a clock near that of the flops that launch
it. The patch stage's estimate at slow puts the new flops at 3.206 to 3.208 ns against 3.289 to
3.555 ns for the other clk_core flops (spread 0.348 ns, limit 0.6 ns). It aims 0.15 ns below the
middle of that spread, because the second attempt's flops came 0.25 to 0.29 ns later once routed
than its estimate.

Scan. The 18 flops join the chains so that every chain ends within one flop of the others
(498 seven times and 499 before, 501 three times and 500 five times after). Each chain takes its
share at the link between two clk_core flops nearest to them, so no lockup latch is added. The
splices of chains 0 and 1 lie within 380 um, those of chains 2 to 7 1.3 to 1.8 mm away, since the
chains are strips from west to east.

Buffers at the boundary. The repairs can neither insert a cell in front of a start cell's pin
nor split a start net whose loads are start cells (``repair_design`` stopped on RSZ-3006 at
``net4607``, a reset net with 8 start loads that the patch had given a ninth). The patch therefore
joins new pins to a start net behind one ``sg13g2_buf_2`` beside the start net's pin nearest to
them, unless they lie within 150 um and within the fanout limit, and gives each start pin on a
new net a buffer of its own. A start net on a path with under 1.0 ns of setup slack (31 of the
616 nets in the leaves' buffer trees, from 0.160 ns) is critical. New loads of a critical net
join another copy of the same signal in its buffer tree that has 1.0 ns of setup slack or more
and room within the fanout limit; this moves the new loads of 9 critical nets
(``u_core.ch_nr[0]`` to ``[5]``, ``[7]`` and ``[8]``, and ``u_core.srst_dp``), among them
``ch_nr[3]``, the root net of release 1.0's critical path. The four
``u_ti_addrgen.enable`` nets have no such copy and take their new loads behind a buffer beside
their driver, so that they add one buffer's input to it. A scan pin's buffer is a
``sg13g2_dlygate4sd3_1``, because a new flop can clock up to 0.3 ns before the next flop of its
chain. The patch adds 90 such cells, 4 of them beside the driver of a critical net (third
attempt: 91, 9 of them).

Routes. In the third attempt the new wires ran beside ten start clock nets over 8.3 mm, 7.8 mm
of it on Metal3 to Metal5 (6.3 mm on Metal5). Before the closure's passes, a routing blockage
now goes on each free stretch of the track next to every Metal3 to Metal5 wire of a clock net,
on both sides (``eco/clock_clearance.py``), so that the passes' routes keep at least one track
away from the start clock wires, and the blockages come out again after the last pass. A
stretch counts as free where no shape lies within the layer's spacing of it or within 0.30 um of
its ends; stretches under 1 um and the surroundings of macros and pads stay open. On the patched
database this gives 18,511 blockages, 300 mm of track beside 224 mm of clock wire. Release 1.0's
passes (``flow/eco.tcl``, ``flow/eco_limits.tcl``) run unchanged.

A spacing rule on the nets that the passes route again (one free track on Metal3 to Metal5) was
tried first and given up. A trial on the third attempt's routed database, which routed the 14 new
nets with the longest runs beside clock wires again under the rule, ended with no violation and
took their runs on Metal3 to Metal5 from 3.3 mm to none. In the closure, with the rule on all
1,055 nets of the first pass, the global router's congestion rounds, which release 1.0's database
never ends without a few tracks of overflow, dropped the rule from one group of nets after
another (GRT-0273, 135 nets in 25 minutes), and with the rule set after the global route the
detailed router's first iteration stood at 11,459 violations after 35 minutes (the third
attempt's whole detailed route took 3 minutes). Both runs were stopped in their first pass.

Counts. The patch adds 632 cells (508 cone gates, 18 flops, 4 gates, 8 delay cells, 4 clock
buffers and 90 boundary buffers) and removes 290. For the closure, 143 touched nets reach over
200 um, with 47,463 um beyond that, which at one buffer per 200 um gives about 238 repair
buffers, and each new flop may take a hold cell at its data and scan pins (36). The goals in
``signoff/kholm_ti_eco.toml`` are therefore at most 906 cells added, at most 290 removed and
none moved (third attempt: 895 from 633, 226 and 36).

Fourth attempt: the run
-----------------------

``make eco-gds`` ran the fourth attempt at commit 86af61c (its flow and configuration are those
of the release commit 5521af1, which only empties signoff/pending) on run N's final database in
78 min on 8 threads: the patched synthesis was kept on its checksum, the patch (run before, 2
min) on its own, the closure took 56 min and the GDS 22. The patch's log gives the plan's
figures above: 632 cells added, 290 removed, 993 nets touched, 9 critical start nets whose new
loads moved to a copy with slack and 4 that took a tap beside their driver.

Two closure runs came before it and were stopped. With the spacing rule (section Plan, Routes) set
before the global route, the router dropped it net by net; with it set before the detailed route,
the first iteration had not ended after 35 minutes. A run with the blockages, on the tree of commit
86af61c without the antenna step below, went through the first pass (setup +0.15 ns, hold +0.05 ns
once routed and extracted) and stopped in the last functional pass on ODB-0373: ``repair_antennas``
may not put a diode on a do-not-touch net, and the antenna check had flagged
``u_core.tbl_rd_addr[6]``. That start net joins three start cells and no pass had touched it, so the
detailed router laid it again while clearing a violation beside it (read from the net and the logs;
the router does not name the nets that it rips up). The closure passes now run through
``eco/closure_pass.tcl``, which sources release 1.0's scripts unchanged and lifts the do-not-touch
mark from the start nets while ``repair_antennas`` runs, which only adds diodes at the nets that
``check_antennas`` flags. In the run that went through, one start net took a diode, that same net.

The closure's passes, from their logs (slow corner, the passes' own estimate, then their
extraction):

.. list-table::
   :header-rows: 1

   * - pass
     - setup before / after (ns)
     - hold before / after (ns)
     - what it did
   * - blockages
     -
     -
     - 18,511 blockages, 80,950 um on Metal3, 72,245 on Metal4 and 147,136 on Metal5, beside
       77,503, 45,759 and 101,129 um of clock wire
   * - functional
     - +0.16 / +0.15
     - +0.03 / +0.05
     - 59 buffers and 14 resized cells for the electrical limits, 3 buffers and 2 pin swaps for
       setup, 43 antenna diodes, 1,055 nets routed again; the detailed route ended with no
       violation after 5,030, 2,376, 2,392 and 294
   * - test
     - not timed
     - +0.05
     - no change
   * - last functional
     - +0.15 / +0.15
     - +0.05 / +0.05
     - 5 buffers and 6 resized cells, 9 antenna diodes (one on ``u_core.tbl_rd_addr[6]``), 29
       nets routed again
   * - limits
     - +0.15
     - +0.05
     - 4 buffers at load pins at 1.55 ns (``eco_fill_216/A1``, ``eco_fill_504/B``,
       ``eco_fill_500/A_N``, ``fill_max_core[3]/SCD``)
   * - blockages out
     -
     -
     - 18,511 removed

New wiring beside clock wiring, measured on the final database as parallel runs of ECO nets on
the track next to a clock net's wire (a scratch measurement, not part of the flow): 1,755 um
against 8,254 in the third attempt (Metal2 518, Metal3 356, Metal4 212, Metal5 669). Most of
what is left lies beside clock nets that the closure itself routes again, such as the new leaf's
``clknet_leaf_0_clk_core_north_branch_net_eco``, and on Metal2, which the blockages leave open.
In the closure's own extraction the clk_rx leaf ``clknet_4_10__leaf_u_core.clk_rx_regs`` has
0.0395 pF of coupling against release 1.0's 0.0393 (third attempt 0.112 in sign-off's) and
0.103 pF to ground against 0.090.

Sign-off at the release commit 5521af1, on this database:

- ``signoff run signoff/kholm_ti_eco.toml --release -j 5 --out build/signoff/release_eco``:
  **SIGNOFF PASS**, 31 checks under the release bars, nothing open. Setup +0.147 ns slow,
  +0.802 typical, +0.882 fast (release 1.0 +0.160, +0.815, +0.891, so 0.013 ns worse at slow,
  third attempt 0.144 worse); hold +0.081 slow, +0.081 typical, +0.046 fast (1.0 +0.068, +0.073,
  +0.044, so no worse); clock-pin slew 131.96 ps at typical (limit 150, third attempt 162.8);
  cells added 703, removed 290, moved 0, resized 0; nets rerouted 2,641; 688,706 um2; IR drop
  0.226%; 80.9 mW.
- A first ``make signoff`` at the same commit, beside the release run and a CI run: release 1.0's
  sign-off ended in SIGNOFF PASS (29 checks). The ECO's recording run was ended by the kernel's
  out-of-memory killer (a 18.5 GB python3 process of the sign-off) with three sign-off runs and
  the CI run on the machine, so it wrote no verdict and no record. The ECO's own checks in the same
  target passed.
- ``make signoff`` at the same commit again, alone on the machine, in the checkout that holds the
  build folder (section Sign-off of releases 1.0 and 1.1 at commit 5521af1 in ``signoff.rst``):
  **SIGNOFF PASS** for both configurations, release 1.0 with 29 checks and run N's figures, the
  ECO with 30 checks (the 31 of the release run but record, which ``--record`` writes instead of
  comparing). Every own check and the floorplan check pass on both databases. The ECO's figures
  are those of the release run above, and ``--record`` wrote them to ``runs/signoff.csv`` in place
  of the third attempt's.

The worst setup path at slow is ``u_core.u_regfile.g_channel[0].nr[5]`` to
``g_chan[0].u_ti_addrgen.read_word[10]`` at +0.147 ns, which has +0.164 ns in release 1.0. Release
1.0's worst path, from ``nr[3]`` to the same flop (+0.160 ns there), has +0.198 ns in the ECO,
since the patch takes the new loads off its buffer tree (section Plan, Buffers at the boundary).
Both paths were timed again from the two sign-off runs' databases, slow SPEFs and effective
constraints in OpenSTA (a scratch run, not part of the flow). On the ``nr[5]`` path the data part
is within 0.003 ns of release 1.0's; the launch clock reaches ``nr[5]`` 0.022 ns later and the
capture clock 0.003 ns later, so the slack is 0.017 ns less. The launch clock runs through the
north branch of clk_core and the register file's gate ``g_channel[0].g_gate[3]``, whose wiring
is that of release 1.0 (the same total resistance in both SPEFs). Their capacitance is not: the
branch net ``clknet_1_1_0_clk_core_north_branch_net`` has 0.042 pF to ground against 0.035, and
the gate's output 0.0027 pF of coupling to ``u_core.ch_nr[4]``, a critical start net whose new
loads the patch moved and which the closure routed again, against none. Three of the branch's
buffers are 0.002 to 0.003 ns slower, the gate 0.009 ns, and the slews that they pass on add the
rest. The clearance blockages cover Metal3 to Metal5
beside clock wires, so this is what remains of the ECO's wiring near start clock nets (section
above, 1,755 um of parallel run).

Third attempt: the run
----------------------

``make eco-gds`` ran the third attempt at commit 30546c2 on run N's final database in 76 min on
8 threads: the patched synthesis was kept on its checksum, the patch took 2 min, the closure 40
and the GDS 21. ``make signoff`` at the same commit then ran release 1.0's and the ECO's sign-off
side by side in 67 min.

The closure's passes, from their logs (slow corner, the passes' own estimate):

.. list-table::
   :header-rows: 1

   * - pass
     - setup before / after (ns)
     - hold before / after (ns)
     - what it did
   * - functional
     - +0.16 / -0.52
     - +0.03 / +0.04
     - 59 buffers and 14 resized cells for the electrical limits, 3 buffers for setup, 41
       antenna diodes, 1,056 nets routed again. Once routed, the gate enable of
       ``u_core.u_regfile.u_gate_fill_max_enh.u_cell`` missed by 0.52 ns, two of its cells
       driving 0.10 pF with 1.4 ns slews
   * - test
     - not timed
     - +0.04
     - no change
   * - last functional
     - -0.52 / +0.02
     - +0.04 / +0.04
     - 5 buffers and 6 resized cells, 1 buffer and 1 upsized cell for setup, 34 nets routed
       again
   * - limits
     - +0.02
     - +0.04
     - 3 buffers at load pins over 1.5 ns (``eco_fill_275/A1``, ``eco_fill_481/A``,
       ``fill_max_core[8]/SCD`` at 1.74 ns)

Sign-off of the ECO (``signoff run signoff/kholm_ti_eco.toml -j 8 --record``) ended in
**SIGNOFF FAIL**, with 27 checks passing and three failing:

.. code-block:: text

    FAIL  crossings    12 of 13 items passed, 155 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core.u_fifo_core.read_pointer[8] (clk_core) to u_core.u_fifo_core.u_sync_read_gray.stage1[8] (clk_rx), ...
    FAIL  clocks       18 of 21 items passed, 385 s
            fail slew/func/typ_1p20V_25C: 162.82 ps (at most 150), scan_lockup_0_82/GATE_N; 5 of 4013 pins over
    FAIL  frozen       10 of 11 items passed, 428 s
            fail clock_tree: 2 changes: clkbuf_leaf_0_clk_core_north_branch_net (added), wire7930 (added)
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL kholm_ti_eco (not signed off): 27 passed; failed: crossings, frozen, clocks

The crossing is the register that release 1.0's entry names ``read_gray[8]``: the Gray code's
top bit equals the binary pointer's, synthesis keeps one register for both, and the patched
synthesis names it after the read pointer, which the fill reads. The ECO's configuration lists it
since. The two clock-tree changes are start cells: leaf 0's buffer and ``wire7930`` above it
clocked nothing in release 1.0 and take the new gates as their first sinks. The patch stage now
lists such a branch, and the [frozen] table excepts it. A run of ``--only crossings,frozen`` on the
same database then passed both (13 of 13 and 11 of 11).

The clock-pin slew is open (signoff/pending). Ten start clock nets came out of the closure with
over 15% more capacitance than in release 1.0, read from the two sign-off runs' typical SPEFs.
Their wiring is that of release 1.0 (the same total resistance, but for one), and the increase is
coupling to the ECO's new wires laid beside them:

.. code-block:: text

    net                                       total R (ohm)   ground C (pF)   coupling C (pF)
                                              1.0 / 1.1       1.0 / 1.1       1.0 / 1.1
    clknet_4_10__leaf_u_core.clk_rx_regs      816 / 816       0.090 / 0.082   0.039 / 0.112  (the 5 pins)
    clknet_4_8__leaf_u_core.clk_rx_regs       838 / 878       0.071 / 0.066   0.070 / 0.134
    clknet_leaf_9_clk_core_north_branch_net   648 / 648       0.045 / 0.032   0.000 / 0.084
    clknet_0_clk_core_north_branch_net_regs  1339 / 1339      0.128 / 0.135   0.071 / 0.114

A trial that routed the ten nets again alone, on the ECO's routed database with every other net
in place, gave the same capacitance (0.195 pF for the clk_rx leaf against 0.194), so routing
them again does not help while the new wires stand beside them.

Figures of the ECO's sign-off against release 1.0's (run N), both from the sign-off runs of this
``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 ECO
   * - setup slack, func (ns)
     - +0.160 slow, +0.815 typical, +0.891 fast
     - +0.016 slow, +0.803 typical, +0.879 fast
   * - hold slack, func (ns)
     - +0.068 slow, +0.073 typical, +0.044 fast
     - +0.093 slow, +0.087 typical, +0.036 fast
   * - clk_core skew, own check (ns)
     - 0.408 slow, 0.273 typical, 0.233 fast
     - 0.499 slow, 0.307 typical, 0.223 fast
   * - clock-pin slew at typical (ps)
     - 132.0
     - 162.8 (limit 150)
   * - cells added, removed, moved
     -
     - 704 (goal at most 895), 290 (at most 290), 0
   * - nets rerouted
     -
     - 2,150
   * - placed cells, cell area
     - 40,039, 683,338 um2
     - 40,495, 688,657 um2
   * - hold buffers, own check
     - 1,665, 3.97%
     - 1,673, 3.94%
   * - wire length
     - 2.931 m
     - 3.037 m
   * - power at typical, static IR drop
     - 80.9 mW, 0.224%
     - 80.9 mW, 0.243%

Setup at slow is 0.144 ns worse than release 1.0's, on release 1.0's own critical path
(``u_core.u_regfile.g_channel[0].nr[3]`` to ``g_chan[0].u_ti_addrgen.read_word[10]``). The patch
joins the read multiplexer's new loads to ``nr[3]``'s buffered copy behind a buffer beside its
driver (``fanout5805``), and the closure routes that net again, which then carries 0.148 pF.
Hold at fast is 0.008 ns worse, at +0.036 ns. The own checks pass on the ECO's database: clock
insertion and skew per domain, mode and corner, hold-buffer area, TopMetal2 spacing, the
four-state reset simulation of the patched RTL and of the final netlist, scan shift through the
eight chains of 500 and 501 flops, the keep-out, and the floorplan check (53.5%).

An earlier trial to route the ten start clock nets again, through release 1.0's test pass with
the nets listed as changed, stopped twice: on ODB-0372 (the nets were do-not-touch,
which the trial then cleared) and on RSZ-3017, where the pass's hold repair tried to insert a cell
in front of a do-not-touch start pin (``u_core.u_datapath.u_align.out_enh_label[4]/D``). It wrote
no database and was not taken further.

The kit's extra DRC rules were not run, as for release 1.0. What would come next: keep the new
loads off start nets on paths under 1 ns of slack by taking another copy of the signal, and keep
the ECO's new wires off the tracks beside start clock wires, for instance with a spacing rule on
the start clock nets during the ECO's routes.

Earlier attempts
----------------

The first attempt drew the mark flops and their gates to the read snapshot's flops, on
``clknet_leaf_9_clk_core_north_branch_net`` beside the register file, and joined new pins to
start nets directly within 150 um whatever their slack. Its patch added 606 cells (68 boundary
buffers) and the closure about 120 more. The functional pass stopped twice before it ran
through: on RSZ-3006 (a ninth load on a start reset net, fixed by the boundary buffers) and on
RSZ-3009, where ``repair_timing -hold`` tried to buffer release 1.0's own endpoint
``u_core.u_regfile.g_channel[1].seed[2]/SCD`` at 0.031 ns behind do-not-touch cells, with the
1.0 margin of 0.05 ns. The closure's hold margin is 0.02 ns since.

Once routed and extracted, the last functional pass read setup at slow of +0.05 ns, against
+0.16 ns in release 1.0's last pass:

.. code-block:: text

   eco_fill_gate_3/GATE            +0.052 ns  from u_core.u_fifo_enh.u_sync_write_gray.stage2[8]
   u_core.u_regfile.u_gate_fill_max_enh.u_cell/GATE   +0.054 ns
   ...addrgen.read_word[10]/D      +0.070 ns  from u_core.u_regfile.g_channel[0].nr[3] (1.0: +0.160)

Two causes were read from the paths. The gates' enables ran from the FIFOs' synchronizers
through the conversion, the subtraction and the comparison, then 1.6 mm to the gates at the
register file, which are clocked at their leaf 1.6 ns before the launching flops. And the new
read multiplexer's loads on ``nr[3]`` slowed release 1.0's critical path by 0.09 ns. The second
attempt kept the marks at their FIFOs and tapped critical start nets at their drivers. The first
attempt's database was carried to its GDS but not signed off.

The second attempt placed the gates on leaf 0 directly, with two delay cells behind each gate
driving its flops. Its first functional pass, once routed, read setup at slow of -0.57 ns on the
same enable path (``u_core.u_regfile.u_gate_fill_max_enh.u_cell/GATE``), whose gate was clocked
at 1.91 ns against 3.42 ns at the launching synchronizer, and the new flops' clock pins showed
0.14 to 0.22 ns of slew at slow behind the delay cells, against 0.03 ns at the snapshot's flops
behind the tree stage's ``buf_16``. The new flops arrived at 3.64 to 3.69 ns, 0.25 to 0.29 ns
later than the patch had estimated. It was stopped in its last functional pass. The third attempt
puts the delay ahead of the gates, drives the flops through a buffer, and aims the arrival lower.
