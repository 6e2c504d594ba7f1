Rebuild from an empty folder: clock tree at the tree stage, stage checksums
============================================================================

Run I was signed off on a database that joined run F's clock tree and run G's main route,
built by earlier commits, to ECO passes run at a later one. This record covers the fixes that
went into the flow before it was run again from an empty build folder at one commit (run J),
and that run. Arrivals are at the slow corner from the ``clk_core`` pad unless stated.

Clock tree after the main route
-------------------------------

The own clock-tree check (``scripts/clock_tree_report.tcl``, no derate) on run I's main route
before the ECO, with its extraction, read::

    clk_core   IO_BOND_u_pad_core_clk.u_cell/pad       3837     12     2.209     3.221  1.012 skew over 0.6
                 earliest u_core.u_interleaver.u_out_fmt.txd_i_reg[1]$_DFF_PN0_/CLK, latest u_core.u_interleaver.g_bank[3].u_ti_bank.read_data[59]$_DFF_P_/CLK

Sink by sink against the tree stage's estimate (derated, flow constraints), the routed
arrivals came 0.12 ns early at the median, the output formatter's 41 registers on the south
branch 0.51 to 0.71 ns early, and the north band's FIFO registers about 0.2 ns early; no sink
came more than 0.13 ns late. The path to ``txd_i_reg[1]`` shows where:

.. list-table:: clock path to ``u_out_fmt.txd_i_reg[1]``, slow corner, derated (ns)
   :header-rows: 1

   * - stage
     - load estimated (pF)
     - load extracted (pF)
     - arrival estimated
     - arrival extracted
   * - ``clk_core_root_repeater_1``
     - 0.147
     - 0.086
     - 1.053
     - 1.008
   * - ``clk_core_root_repeater_3``
     - 0.338
     - 0.165
     - 1.508
     - 1.336
   * - ``clk_core_south_branch``
     - 0.143
     - 0.089
     - 1.965
     - 1.593
   * - register clock pin
     - 0.204
     - 0.194
     - 3.166
     - 2.599

The tree was balanced on the clock wire of the flow's wire model, which took the Metal5 figure
across and the Metal4 figure along from a fit to all nets (0.147 and 0.191 fF/um). Two things
were wrong with that. The global router applies the clock layer range to the tree's upper nets
only (91% of their length on Metal4 and Metal5) and routes leaf nets, which reach registers, on
the signal layers (31% on Metal4 and Metal5), so 46% of the clock wire lay on Metal2 and
Metal3. And the long upper nets run alone on Metal5, with less coupling than the signal nets of
the fit. Over the 3,084 clock nets the estimate was 14% heavier than the extraction, by about
40% along and 12% across, and the long nets of the south branch up to twice as heavy.

``flow/rc_nets.tcl`` now also writes each net's placement estimate and pin extent, and
``flow/rc_fit.py`` fits the clock wire on the clock nets alone: extracted capacitance on the
placement estimate's length, parted across and along by the pins' extent. On run G's route
(1,596 clock nets of 20 um or more) the fit gives 0.134 fF/um across and 0.113 along, total
error -3.3%, median error per net 15.6%, and resistance 0.95 and 1.58 ohm/um. Long nets alone
(207 over 300 um) gave 0.132 and 0.112, short ones 0.151 and 0.123. The signal layers were
fitted again on the same table and moved by under 10%; the placement estimate uses the
platform's signal wire, so the placed database did not change.

Delay cells
-----------

The tree stage balances by moving the registers of early leaves behind delay cells
(``dlygate4sd3``, ``sd2``, ``sd1``, ``buf_2``) and a copy of the leaf's driver. A chain of
``sg13g2_buf_1`` in their place was tried on run I's placement, since a buffer's delay follows
the tree's buffers across corners:

.. list-table:: delay at 0.05 ns input slew and 5 fF, kit Liberty (ns)
   :header-rows: 1

   * - cell
     - slow
     - typical
     - fast
     - slow over fast
   * - ``buf_1``
     - 0.109
     - 0.075
     - 0.053
     - 2.06
   * - ``buf_4``
     - 0.132
     - 0.091
     - 0.067
     - 1.97
   * - ``dlygate4sd1_1``
     - 0.216
     - 0.141
     - 0.096
     - 2.25
   * - ``dlygate4sd2_1``
     - 0.294
     - 0.194
     - 0.135
     - 2.18
   * - ``dlygate4sd3_1``
     - 0.579
     - 0.375
     - 0.263
     - 2.20

The balancing needs about 540 ns of padding over 750 leaves, which took 5,347 ``buf_1`` cells
(38,800 um2 against 18,500 for the delay gates). Stacked on their drivers' sites, the chains were
spread by legalisation, each stage then drove 16 to 18 fF of wire at 0.2 ns instead of 0.11,
and registers came up to 4.27 ns against a target of 3.50 (clk_core 3.04 to 4.27 ns at the tree).
The delay gates were kept: they spread about 7% more between the slow and the fast corner than
a buffer, which on 1.2 ns of padding is 0.04 ns at the fast corner. The tree builder's
``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed nothing.

Tree stage
----------

``flow/cts_post.tcl`` now legalises after each padding round before it measures again, as the
legalised delay cells were what had moved; after timing repair and the last legalisation it
trims leaves that come more than 0.05 ns after the target (delay cells stepped down) and pads
those that come early. A trial found one leaf 0.17 ns past the target after the trim: the
``fifo_enh`` SRAM's B-port tap had been hung on the output of the leaf's ``dlygate4sd3``,
which then drove 39 fF at 0.71 ns and no longer fed the leaf alone, so the trim left it. Nets
inside a delay chain are no longer tap candidates. SRAM clock pins may lead the latest
register by 0.3 ns (``CLOCK_SRAM_SPAN``, was 0.4). Trials on the placed database of run J's
commit (the same as run I's), slow corner, placement parasitics, derated:

.. list-table:: clk_core after the tree stage
   :header-rows: 1

   * - trial
     - registers and SRAM pins (ns)
     - setup WNS (ns)
     - hold WNS (ns)
   * - run F's tree (run I), old wire model
     - 3.154 to 3.709
     - -1.29
     - +0.08
   * - new wire model, legalised rounds, final trim, window 0.3 ns, span 0.3 ns, taps anywhere
     - registers 3.217 to 3.676
     - -0.13
     - -0.12
   * - the same with no taps in delay chains (flow of run J)
     - registers 3.217 to 3.551
     - -0.13
     - -0.12
   * - the same with a window of 0.25 ns
     - registers 3.247 to 3.569
     - -0.23
     - -0.08

Stage checksums
---------------

The flow's own stages follow file dates, and the hook scripts are not among their
dependencies: a new checkout over a kept build folder makes every source newer than the
databases and redoes the whole flow, while a change to ``flow/cts_post.tcl`` alone leaves the
old tree in place. Each stage of the Makefile (synth, floorplan, place, cts, route, eco, gds)
now runs the flow's unconditional steps when the checksum of its inputs (the committed files
that it reads, the database that it starts from, the tools' versions and the settings on make's
command line) differs from the one in its stamp. ``make synth`` run twice, and once more after
``touch`` of every source and flow script, kept the stage both times. The ECO's four passes
became one stage.

At 8 threads the flow repeats exactly. The synthesized, floorplanned, placed and globally
placed databases of three builds (run I's, a build at head before the wire model changed and
one after it) were byte-identical; the placement estimate uses the platform's signal wire, so
the new wire model does not reach the placed database. Run J, built in another checkout, has
the same cells, masters, locations and nets after the tree stage as a trial build of the same
flow (instance and net dumps compared), and the same main route (its DEF, written from the
database, is identical line for line). Its databases are not byte-identical to that build's,
since synthesis records the checkout's path in the netlist's source attributes. The main route
below is therefore run J's.

Main route of the new tree
--------------------------

Run J's tree, routed at 8 threads (global route without overflow, detailed route ending at 0
violations, 29 minutes for both), was extracted and read by the own check before any ECO::

    clk_core   IO_BOND_u_pad_core_clk.u_cell/pad       3837     12     2.212     3.267  1.055 skew over 0.6
                 earliest u_core.u_interleaver.u_out_fmt.txd_i_reg[1]$_DFF_PN0_/CLK, latest u_core.u_interleaver.g_bank[3].u_ti_bank.read_data[59]$_DFF_P_/CLK

Against the tree stage's estimate, the sinks moved -0.15 to +0.18 ns (1st to 99th percentile,
median -0.09), against -0.26 to +0.10 with the old model, but the output formatter's registers
on the south branch again came 0.50 ns early on average and up to 0.78 ns. Without them the
spread meets the limit at every corner:

.. list-table:: clk_core on the main route before the ECO, own check, no derate (ns)
   :header-rows: 1

   * - corner
     - all sinks
     - skew
     - without the 41 output formatter registers
     - skew
   * - slow
     - 2.212 to 3.267
     - 1.055
     - 2.715 to 3.267
     - 0.552
   * - typical
     - 1.474 to 2.096
     - 0.622
     - 1.773 to 2.096
     - 0.322
   * - fast
     - 1.054 to 1.469
     - 0.415
     - 1.159 to 1.469
     - 0.310

Stage by stage, the path to ``txd_i_reg[1]`` lost 0.16 ns on the root repeaters, 0.26 ns on the
1,700 um net from the last repeater down the bottom row's channel to the south branch, and 0.2
ns on the six levels of the south band's tree. These nets run alone on Metal4 and Metal5 through
an empty band and extract at 0.078 to 0.085 fF/um, while the long clock nets through the logic
extract at 0.10 to 0.19 fF/um (``clk_core_north_branch_net`` 0.175, ``clk_core_root`` 0.191).
No single clock wire fits both, since the estimate does not see coupling.

South branch offset
-------------------

The south branch holds the 32 sinks below the bottom row and the output registers, and every
net on its way runs alone: the root repeaters along the spine, the 1,700 um feed down the bottom
row's channel and the six levels of the south band's tree. Its error is a property of the
floorplan, not of one run: 0.51 to 0.71 ns on run I's route and 0.50 ns on average on run J's.
The tree stage therefore balances the leaves below ``clk_core_south_branch`` to the target plus
0.5 ns (``CLOCK_SOUTH_OFFSET``), so that once routed they come with the rest. A trial of the
same flow with the offset, routed at 6 threads, read before any ECO:

.. list-table:: clk_core on the main route before the ECO, own check, no derate, every mode (ns)
   :header-rows: 1

   * - corner
     - run J (no offset)
     - skew
     - trial with the offset
     - skew
   * - slow
     - 2.212 to 3.267
     - 1.055
     - 2.690 to 3.233
     - 0.543
   * - typical
     - 1.474 to 2.096
     - 0.622
     - 1.777 to 2.092
     - 0.315
   * - fast
     - 1.054 to 1.469
     - 0.415
     - 1.172 to 1.469
     - 0.297

The own check passes on that route in every mode and corner, and insertion stays under 3.5 ns.
With the flow's constraints on the same extractions (``make timing-report``), clk_core setup
is -0.007 ns without the offset and +0.019 ns with it at the slow corner, and hold -0.10 and
-0.11 ns; output setup falls from +0.68 to +0.41 ns, since the output registers now launch
later. At the tree stage the offset reads as a setup loss (-0.13 to -1.61 ns on the estimate,
on paths that the output registers launch), which the routed extraction does not have; the
tree stage's repair works on those paths and ends with RSZ-0062 (unable to repair all setup
violations).

The tree builder also left six gated clocks at 16 registers on one buffer, over the fanout
limit of 8, which the ECO's first pass split after routing. The tree stage now splits them
before balancing (``::kh::split_clock_fanout``), in a trial on the same placement; that trial
was not routed.

Run J
-----

Run J is ``make signoff`` from an empty folder at commit f795286, in a checkout of its own, with
8 threads. Every stage ran; none was taken from another build.

.. list-table:: run J, stage times (wall clock, other runs on the machine at the same time)
   :header-rows: 1

   * - stage
     - time
   * - synth, floorplan, place
     - 1 min 26 s, 23 s, 7 min 5 s
   * - cts (tree and output delay cells)
     - 5 min 1 s
   * - route (global and detailed, fill cells)
     - 29 min 8 s
   * - eco (four passes)
     - 1 h 29 min 22 s
   * - gds (finish, seal ring, fill)
     - 26 min 57 s
   * - sign-off run, own checks, floorplan check
     - 1 h 15 min, 5 min
   * - total
     - 3 h 59 min 30 s

The ECO's first pass found the main route at setup -0.007 ns and delayed 88 leaves whose
registers came more than 0.45 ns (derated) before clk_core's latest; the trim pass then
stepped the delay cells of 46 leaves back, as on run I (84 and 52). The ECO therefore still touches the clock tree, and the main route's skew of 1.055 ns at the
slow corner misses the 0.6 ns that the tree stage was to meet before any ECO. After the ECO the
own check reads 0.482 ns. Run J ended in **SIGNOFF PASS** with every own check passing
(``signoff.rst``).

Run K
-----

Run K is ``make signoff`` from an empty folder at commit 18daaee, the flow with the south branch
offset and the fanout split at the tree stage (trial above), with the sign-off run's figures
recorded. Its main route, extracted before the ECO, passes the own check in every mode and
corner:

.. list-table:: run K, main route before the ECO, own check, no derate (ns)
   :header-rows: 1

   * - corner
     - clk_core insertion
     - skew
   * - slow
     - 2.682 to 3.269
     - 0.587
   * - typical
     - 1.773 to 2.149
     - 0.376
   * - fast
     - 1.196 to 1.502
     - 0.306

Its setup at the slow corner on that extraction is -0.591 ns (TNS -0.620), hold -0.090 ns
(slow) and -0.095 ns (fast), against +0.019 and -0.11 ns for the trial without the fanout
split, whose tree stage ended at -1.61 ns on the estimate against -1.85 here.

Run K's ECO and GDS stages ended, and its sign-off run had read 24 checks when this record was
written: 23 pass, and slack fails on one endpoint::

    FAIL  slack        62 of 63 items passed, 510 s
            fail hold/func/slow_1p08V_125C: -0.00242 ns (at least 0), rxe_label[3] to u_core.u_rx_enh.tag_q[0]$_DFF_PN0_/SCD; 1 of 8736 endpoints miss, by 0.00242 ns in all

The same input-to-scan-data path was run J's thinnest hold, +0.016 ns at the slow corner. Hold
from an input is hardest at the slow corner here, since the input's minimum delay counts from
the forwarded clock at the pad while the capture register's clock comes through the clk_rx
tree, 2.2 to 2.5 ns at slow. Its drc, lvs, goals and record checks, and the own checks, had not
run.

Test clock mux and residual hold
--------------------------------

Run K's one miss came from the ``clk_rx`` tree. The tree builder had left the test clock mux
``u_clkmux_rx`` (``sg13g2_mux2_2``) driving the tree's two first buffers where it placed them,
the register branch 160 um away and the FIFO write gates' branch 1.1 mm away::

    2  267.4660    0.8514    0.9545    1.5059 ^ u_core.u_clkmux_rx.u_cell/X (sg13g2_mux2_2)

That is 0.95 ns of the tree's 2.6 ns at the slow corner, and every input capture register's hold
at that corner carries it, since the input's minimum delay counts from the clock at the pad. The
tree stage now puts a ``sg13g2_buf_16`` beside a test clock mux whose output net carries more than
100 fF (``CLOCK_MUX_LOAD``). On run K's placement the ``clk_rx`` registers then came at 1.835 to
2.119 ns after the tree, against 2.252 to 2.507 ns. The ``clk_spi`` mux drives 56.7 fF and is
kept.

The ECO's hold repair had found the endpoint and left it::

    0 |  0 |  0 |  0 | +0.0% | -0.002 | -0.002 | u_core.u_rx_enh.tag_q[0]$_DFF_PN0_/SCD
    final |  0 |  0 |  0 | +0.0% |  0.051 |  0.000 | u_core.u_nuc_table.u_mem/A_DIN[18]

After the repair the ECO now reads the extraction again and gives each endpoint under half the
hold margin a delay cell at its pin, where setup allows. Run again on run K's last ECO pass, it gave
``tag_q[0]/SCD`` and then ``label_q[3]/D``, which the first cell had sped up, a cell each. A
``buf_1`` in place of the delay cell gained only 5 ps once routed, because its sharper slew raised
the pin's hold time by about as much as it added.

Run L
-----

Run L is ``make signoff`` from an empty folder at commit 3a27937, run K's flow with the two fixes
above, in a checkout of its own with 8 threads. Its placement repeated run K's exactly (HPWL
2,501,259.1 um, displacement 4,875.5 um).

.. list-table:: run L, stage times (wall clock)
   :header-rows: 1

   * - stage
     - time
   * - synth, floorplan, place
     - 1 min 20 s, 24 s, 6 min 32 s
   * - cts
     - 5 min 44 s
   * - route
     - 23 min 52 s
   * - eco (four passes)
     - 1 h 31 min 39 s
   * - gds
     - 26 min 20 s
   * - sign-off run, own checks, floorplan check
     - 1 h 13 min, 6 min

The main route, extracted before the ECO, passes the own check in every mode and corner, and the
ECO's clock steps are small. Its first pass delayed 11 leaves, the trim pass stepped none back and
mended three leaf nets over the slew bound, and the test and last passes changed no leaf. The
residual hold step found no endpoint in any pass.

.. list-table:: main route before the ECO, own check, no derate (ns)
   :header-rows: 1

   * - run
     - ``clk_core`` slow
     - skew slow / typical / fast
     - ``clk_rx`` slow
     - ECO clock steps (delayed, trimmed)
     - setup / hold before the ECO (slow)
   * - J
     - 2.212 to 3.267
     - 1.055 / 0.622 / 0.415
     - not measured
     - 88, 46
     - -0.007 / not recorded
   * - K
     - 2.682 to 3.269
     - 0.587 / 0.376 / 0.306
     - 2.226 to 2.494
     - 23, 0
     - -0.591 / -0.090
   * - L
     - 2.676 to 3.214
     - 0.538 / 0.328 / 0.218
     - 1.661 to 1.927
     - 11, 0
     - -0.28 / -0.22

Run L's sign-off passed timing with more margin than run J's (setup +0.160 ns, hold +0.068 ns at
slow and +0.044 ns at fast, the input ``rxe_label[7]`` at +0.287 ns where run J's thinnest input
had +0.016 ns), and every own check passed on its final database (``clk_core`` skew 0.408 ns at
slow, 0.273 typical, 0.233 fast). It failed electrical on one pin: a tree-stage hold cell
(``dlygate4sd3``) drives the core FIFO SRAM's ``A_DIN[2]`` from 225 um away at 0.636 ns against
the SRAM's 0.595 ns at the slow corner. The last ECO pass had found that violation and changed
nothing. The limits stage after the ECO (``flow/eco_limits.tcl``, commit 54399a9) buffers each load
pin over its limit beside the pin. Tried on run L's database, it placed one ``buf_2``, routed two
nets again with no violation and left setup +0.16 ns and hold +0.04 ns as they were, in 8 min.

Run M
-----

Run M is ``make signoff`` at commit 54399a9, which adds the limits stage, in a fresh checkout over
a copy of run L's build folder. The stage checksums kept synthesis to the ECO, whose inputs are
unchanged, and the limits stage ran first::

    eco: inputs unchanged since its last run, stage kept
    ECO limits: u_core.u_fifo_core.u_ram.u_mem/A_DIN[2] at 0.640 ns, limit 0.600 ns
    ECO limits: 1 buffers, 2 nets to route again.

.. list-table:: run M, stage times (wall clock)
   :header-rows: 1

   * - stage
     - time
   * - synth to eco
     - kept from run L
   * - limits
     - 7 min 20 s
   * - gds
     - 24 min 1 s
   * - sign-off run, own checks, floorplan check
     - 1 h 17 min, 7 min
   * - total
     - 1 h 56 min

Run M ended in **SIGNOFF PASS** (29 checks) with every own check passing (``signoff.rst``). It is
not a build from an empty folder at one commit: its stages up to the ECO were built at 3a27937,
whose stage inputs are byte for byte those of 54399a9. Run N below is the build from an empty
folder.

Run N
-----

Run N is ``make signoff`` in a clean clone at commit a10af42, whose flow, constraints and sign-off
configuration are those of 54399a9, into an empty build folder (``/var/cache/kholm/rebuildN``), at
8 threads. The first session ran synthesis to the main route and was stopped 14 minutes into the
ECO. The same command in the same checkout and build folder went on in the next session, where
the stage checksums kept the five finished stages and the ECO started again from its input::

    synth: inputs unchanged since its last run, stage kept
    floorplan: inputs unchanged since its last run, stage kept
    place: inputs unchanged since its last run, stage kept
    cts: inputs unchanged since its last run, stage kept
    route: inputs unchanged since its last run, stage kept

.. list-table:: run N, stage times (wall clock, from the stamps)
   :header-rows: 1

   * - stage
     - time
   * - synth, floorplan, place
     - 1 min 16 s, 20 s, 6 min 6 s
   * - cts
     - 4 min 29 s
   * - route
     - 22 min 37 s
   * - eco (four passes, second session)
     - 1 h 18 min 12 s
   * - limits
     - 5 min 51 s
   * - gds
     - 20 min 33 s
   * - sign-off run, own checks, floorplan check
     - 1 h 11 min, 6 min
   * - total
     - 37 min 13 s in the first session (14 min of it in the cut ECO), 3 h 1 min 27 s in the
       second

Run N repeats runs L and M exactly. Its placement and tree figures are run L's, the main route's
extraction before the ECO (``5_4_eco_in.spef``) equals run L's but for its date line, and the
ECO's final extractions at slow and fast (``5_7_eco_final_out_{slow,fast}.spef``) equal those of
run L, on which run M was signed off, but for their date lines. The ECO again delayed 11 leaves,
trimmed none and found no endpoint for the residual hold step, and the limits stage buffered the
same SRAM pin (``A_DIN[2]`` of the core FIFO at 0.640 ns, limit 0.600 ns).

Run N ended in **SIGNOFF PASS** (29 checks, ``signoff.rst``), and every own check and the
floorplan check passed. Its 97 sign-off figures equal run M's except the RTL simulation's run
time, its ``--record`` wrote ``runs/signoff.csv`` byte for byte as committed from run M, and the
own checks printed the same lines as run M's. Run N is the from-empty build of the signed-off
flow, and the release is built from it.

After the run, ``make pad-list PLACED=build/kholm_ti/final.odb`` in run N's checkout (to write the
pad list from the final database, which the target then did not do by itself) put ``PLACED`` into
the stage settings, so synthesis, floorplan and placement ran again, and ``make gds`` without it ran
them a third time (10 min). After the third, the tree stage and every later stage were kept on
their checksums, which include ``3_place.odb``, so that placement gave run N's database byte for
byte. The second placement was overwritten before it was compared. The ``pad-list`` target now reads the final database itself and runs no stage
(``PAD_ODB``).
