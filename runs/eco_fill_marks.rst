Release 1.1 ECO: fill high-water marks
======================================

Release 1.1 adds ``FILL_MAX_CORE`` (0x07) and ``FILL_MAX_ENH`` (0x0B) as a functional ECO on
release 1.0's final database (run N, ``build/kholm_ti/final.odb``). The RTL change is
``eco/rtl.patch``. Release 1.0 has no spare cells, so this is an all-layer ECO: new cells take
free sites, and every net that the patch makes or changes is routed again on all signal layers.
The stages are ``eco-synth``, ``eco-patch``, ``eco-closure`` and ``eco-gds`` in ``eco/eco.mk``.

Plan
----

The plan was derived from the netlists (``make eco-plan``) and from a trial of the patch stage's
placement on run N's database, before the first closure run. The figures below are those of the
patch stage's log.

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

Places. Each new gate goes to the mean of its nets' other pins, over 200 sweeps. The FIFOs' own
gates are drawn to their FIFO's read pointer and write-pointer synchronizer, and the new
registers and gates to the read snapshot's flops, since the north branch's leaves lie there.
Legalization runs with every start cell locked. The 11 nets that leave the FIFOs' own logic for
the register file are:

.. list-table::
   :header-rows: 1

   * - from
     - nets of the patched synthesis
   * - ``u_core.u_fifo_core``
     - ``u_core.core_fill[0]``, ``u_core.core_fill[1]``, ``_09357_``, ``_09369_``, ``_09371_``
   * - ``u_core.u_fifo_enh``
     - ``u_core.enh_fill[0]``, ``u_core.enh_fill[1]``, ``u_core.enh_fill[3]``, ``_03024_``,
       ``_03026_``, ``_22437_``

The FIFOs lie about 1.6 mm west of the register file, so these nets and the mark flops' outputs
span the north band.

Clock. Each bank of nine flops is split between two gates of 5 and 4 flops, because the kit's
Liberty sets a fanout limit of 8. The four gates tap ``clknet_leaf_9_clk_core_north_branch_net``,
which had 4 loads and is 86 um from the gates' centre, so it ends with 8. A gate on a leaf alone
clocks its flops about 1.2 ns before the rest of clk_core, so each gate drives its flops through
two ``sg13g2_dlygate4sd3_1`` cells, as the tree stage's gated banks do. The patch stage's
estimate at slow puts the new flops at 3.231 to 3.248 ns against 3.289 to 3.555 ns for the
other clk_core flops (spread 0.323 ns, limit 0.6 ns).

Scan. The 18 flops join the chains so that every chain ends within one flop of the others
(498 seven times and 499 before, 501 three times and 500 five times after). Each chain takes its
share at the link between two clk_core flops nearest to them, so no lockup latch is added. The
splices lie 77 to 830 um from the new flops.

Buffers at the boundary. The repairs can neither insert a cell in front of a start cell's pin
nor split a start net whose loads are start cells (``repair_design`` stopped on RSZ-3006 at
``net4607``, a reset net with 8 start loads that the patch had given a ninth). The patch therefore
joins new pins to a start net behind one ``sg13g2_buf_2`` beside the start net's pin nearest to
them, unless they lie within 150 um and within the fanout limit, and gives each start pin on a
new net a buffer of its own. A scan pin's buffer is a ``sg13g2_dlygate4sd3_1``, because a new
flop clocks up to 0.3 ns before the next flop of its chain. The patch adds 68 such cells.

Counts. The patch adds 606 cells (508 cone gates, 18 flops, 4 gates, 8 delay cells and 68
boundary buffers) and removes 290. For the closure, 102 touched nets reach over 200 um, with
31,024 um beyond that, which at one buffer per 200 um gives about 156 repair buffers, and each
new flop may take a hold cell at its data and scan pins (36). The goals in
``signoff/kholm_ti_eco.toml`` are therefore at most 798 cells added, at most 290 removed and
none moved.
