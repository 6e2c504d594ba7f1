Kholm-TI design review
======================

The plan was read against the statement of work by readers who had no part in it, each working
concrete cases through it. Every finding below was shown with a failing case. The fix is in the
specification (Kholm-TI specification and Kholm-TI interface) and the last column names the test or
run that covers it. R1 to R12 come from the first reading of the plan, R13 to R17 from a second
reading, and R18 to R22 from a reading of the floorplan change that buffers the nets across the
bank rows in the channels and splits the core clock into branches (doc/floorplan.rst). R23 to R26
come from a reading of the signed-off chip's records ahead of a rebuild from an empty folder, and
R27 to R30 from the sign-off of the rebuilds and the first opening of the hand-off views. R31 to
R34 come from a reading of release 1.1, which adds the FIFO fill marks as an ECO on the release 1.0
layout, and R35 and R36 from the sign-off and the closure of its ECO. R37 to R44 come from a reading
of release 1.2's plan of the clk_core tree and the spare cells, made on the first clock-tree run of
the new layout. R45 to R48 are failing cases at the pins of release 1.2's RTL, and R49 to R54 come from a
reading of the mended hunt, the write queue of R46 and the frame-boundary paragraph. R55 to R60 come from
a reading of the write queue that mends R46, its latch array and its derivation, with its own
simulations of the interleaver at the input bound (sweeps of channel order, geometry and burst
phase outside the tree); R61 was found by reasoning on that derivation, and the bench run that
shows it came later.
R62 comes from sign-off's power check on the first layout of the write queue. R63 and R64 are failing
cases at the pins of the RTL that mends R45 to R48, and R65 comes from sign-off's power check on the
layout of R62's fix. R66 is a failing case at the pins of the RTL that mends R63.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix or reason
     - test or run
   * - R1
     - N_CH = 4, channels 1 to 3 at full rate while channel 0's table is loaded. A single-port table
       has no free cycle, so each write drops a look-up or stalls the aligner, and 256 writes
       overflow both FIFOs.
     - high
     - The table is the two-port 256 x 32 macro. The register file writes port A and the mapper reads
       port B.
     - bench run ``test=table``, a table load during full-rate traffic with no overflow and every
       cell equal to the model's
   * - R2
     - A 64-point load over SPI takes about 102 us, during which a running channel maps about 2,240
       cells with a mix of old and new points.
     - medium
     - Points are loaded while the channel is disabled. A write to an enabled channel's entries
       applies from the next cell that reaches the table read, as the interface states.
     - bench run ``test=table``, a load while disabled and a write while enabled
   * - R3
     - A reset synchronizer on ``clk_spi`` releases only after two SCLK edges, so the first two bits
       of the first frame after ``rst_n`` are lost.
     - high
     - The SPI bit counter and shift register are reset asynchronously by ``rst_n`` or ``spi_cs_n``
       and released while SCLK is low, with no synchronizer. Recovery is timed against the first
       rising edge.
     - bench run ``test=spi`` with the first frame 100 ns after ``rst_n``, and recovery slack in
       sign-off timing
   * - R4
     - The host raises ``spi_cs_n`` 25 ns after the last rising edge. The core sees the request up to
       38 ns after that edge, after CS has cleared the request and data.
     - high
     - A holding register and a request toggle, cleared by ``rst_n`` only, are loaded at the last
       bit. The core acts on the synchronized toggle. A cut-short frame writes nothing.
     - bench run ``test=spi``, with CS rising at 25 ns, back-to-back writes, a cut-short frame and
       reads
   * - R5
     - A datapath reset while channel 0 is 1,000 cells into a 4,050-cell FEC block restarts the
       writer at address 0 while the aligner stays started, so every later TI block straddles two
       FEC blocks.
     - high
     - Either soft reset, an alignment error and a channel disable clear the channel's framing in the
       aligner. A TI block opens only on an FEC-block start, and a ``ti_first`` discards a partly
       written block in the writer.
     - bench runs ``test=reset_soft`` and ``test=reset_chip``, each reset alone in mid-block, after
       which the first TI block equals the model's
   * - R6
     - With N_CH = 4, B = 4,050 and full rate, a block completes 4B - 1 cycles after the one before, with slot
       wait 3. The previous block's last read takes the slot, and the new block's first cell reaches
       the pins 8 cycles and 4 ns after its last write.
     - high
     - The aligner pops the pair that carries a TI block's last cell only when the previous block's
       last read will have been launched by the time the last word is written. The plan's two-entry
       write buffer is not used, because R14 shows that it overflows.
     - bench run ``test=hold``, and the RTL assertion of the 7-cycle register bound on every block
       of every run
   * - R7
     - With P_I = 2 the seed changes at every frame, but a single seed per TI block disagrees with a model
       built from the statement of work after each odd frame.
     - medium
     - Each FEC block takes the seed of the frame in which its first cell is written. Up to four
       seeds are kept per half.
     - bench run ``test=frames`` at P_I = 2, 3 and 4 against the model
   * - R8
     - 10 pF on ``txd_*`` and ``tx_clk`` exceeds the output pad's Liberty max_capacitance (2.63 pF at
       slow) and its 2.5 ns slew limit.
     - medium
     - The load stays. The pads' board-side pins are listed as macro pins, which holds them to the
       range of the pad's tables (to 30 pF).
     - sign-off electrical check at every corner
   * - R9
     - A 3.9 x 3.35 mm die leaves 3.26 x 2.71 mm inside the pad ring, less than the 3.30 x 2.75 mm
       core.
     - high
     - Die = core + 2 x 337.5 um (seal ring 70, bond pad 70, pad cell 180, margin 17.5).
     - floorplan script that derives the die, and the first placed run
   * - R10
     - 4 x 784.48 um of banks and two 60 um channels leave 14 um gaps, under the flow's 40 um default
       halo, and the top row's west channel ends under the keep-out.
     - medium
     - Halos of 10 um at most. The top row is flush west with one channel of about 140 um at its east
       end, and the bottom row is flush east with its channel at the west end.
     - floorplan script that asserts halos and channel widths, and the global-route congestion
   * - R11
     - A hold budget sized from A_ADDR's 0.85 ns leaves 0.2 to 0.3 ns hold misses on 1,024 A_DIN
       pins. A_MEN and A_WEN need positive setup.
     - medium
     - Each SRAM pin class is budgeted from its Liberty at the tree's slew. A_BM is tied high.
     - placed and routed timing per pin class at slow and fast
   * - R12
     - At fast with 10 pF the output pad falls 0.5 ns faster than it rises, so data overtakes
       ``tx_clk`` and 1.0 ns of extra data delay misses the output hold.
     - medium
     - Output data is delayed by at least 1.5 ns over ``tx_clk`` at fast. No stage is added.
     - sign-off output hold and setup at both corners
   * - R13
     - Only channel 0 runs, and the enhanced layer is three cells behind the core layer after an
       input-path reset. Both tags are 0, so the layers pair with the wrong cells for ever and no
       error is raised. A single dropped cell does the same.
     - high
     - The aligner locks only on a pair in which both layers flag an FEC-block start with one tag.
       Once locked, it checks tags, FEC flags and the FEC start every NR cells, and hunts again on
       any error.
     - bench run ``test=align``, with the layers offset by three cells and then a tag mismatch
   * - R14
     - The encoder sends runs of 16 cells per channel. A block completes up to nine cycles before the
       previous block's last read, while nine more cells of the channel arrive. That is five words for a
       two-entry buffer, and nothing upstream can stall.
     - high
     - The write buffer is replaced by the aligner's hold (R6). The cells wait in the 256-cell FIFOs.
       R46 shows that the waits add up at one cell per core cycle, which is open.
     - bench run ``test=hold``, with 16-cell runs for three blocks per channel
   * - R15
     - The mapper's idle read address equals a table address being written, so the write waits for
       ever or makes the same-address access that the rule forbids.
     - medium
     - Port B is read only for a valid cell. On a collision the write is performed, the read is
       suppressed and the written word is used.
     - bench run ``test=table``, with the write swept across four core cycles against reads of the
       same point, so that about five of 24 writes collide
   * - R16
     - A channel is disabled while its finished block is read out, and its geometry is changed. The
       address generator changes geometry in mid-block and sends wrong cells as valid.
     - medium
     - A finished block is read out whole after a disable. Geometry writes are dropped while the
       channel is enabled or busy, with ``CFG_REJECT``. ``STATUS.BUSY`` tells the host when a change
       is safe.
     - bench runs ``test=spi`` and ``test=max_geometry``, with a geometry write while enabled and
       while busy, a read-out after a disable and a re-enable while busy
   * - R17
     - The sticky overflow flag in the ``clk_rx`` domain has no clear path, so a second overflow sets
       no status, or the status cannot be cleared.
     - medium
     - A request and acknowledge toggle handshake with a pending bit carries every overflow to the
       status bit, which sets again after it has been cleared.
     - bench run ``test=overflow``, with two overflows and a clear between them
   * - R18
     - With every net across a bank row buffered in its channel and the channel free of logic, the
       top row's channel is crossed by 319 to 403 nets at each horizontal cut, against about 370
       vertical tracks at the router's derating of Metal2 (0.65) and Metal4 (0.15).
     - high
     - Metal2 and Metal4 derating eased to 0.5 and 0.05, which the empty channels allow. Moving the
       combiner's logic to one side of the row (a placement region) was tried and made global
       placement diverge.
     - global route of run C: no overflow after 5 extra rounds, 49 nets over 1 mm of detour
       (``runs/channel_buffers.rst``)
   * - R19
     - clk_core insertion reaches 3.4 to 3.9 ns after the tree, and 5.2 ns after global routing,
       because every leaf is padded up to the latest register, which the feed through the channel
       and the repeater chain to the south branch make late.
     - high
     - ``core_clk`` is moved beside the top row's channel. Clock nets run on Metal4 and Metal5, with
       those layers' RC in the estimates.
     - own clock-tree check on the routed chip, insertion 2.45 to 3.44 ns
   * - R20
     - clk_core skew at the fast corner is 0.69 ns after the tree, since the balancing reads the slow
       corner only and the chain to the south branch is mostly wire.
     - high
     - Chain on Metal5 with repeaters 800 um apart. Balancing at both corners is not done.
     - own clock-tree check on the routed chip, 0.42 ns at the fast corner and 1.00 ns at the slow
       corner (open then)
   * - R21
     - The output registers of the west pads beside the spine hang on the spine branch while
       ``tx_clk`` and the other output registers hang on the south branch, so output hold fails
       on ``txd_q[13]``.
     - medium
     - Every output register takes the south branch.
     - sign-off slack, output hold -0.15 ns on 11 outputs at the fast corner, open then (the output
       delay cells were set on the tree's estimate)
   * - R22
     - In the test modes the clk_rx registers come 4 ns after the pad, behind the test clock mux
       that the tree builder balanced as a sink, and capture-mode hold fails on the FIFO pointers'
       synchronizers, which the flow's functional-mode repair does not see.
     - medium
     - The muxes' clk_core inputs are taken off the tree and hung on a net early by the tree behind
       them.
     - capture-mode hold at the fast corner, -0.30 to -0.07 ns in run D after the tree, against
       -0.37 ns at the sign-off of run C (without it)
   * - R23
     - On run I's main route before the ECO, clk_core spreads 1.01 ns at the slow corner (own
       check), against 0.53 ns at the tree stage. The output registers on the south branch come
       0.5 to 0.7 ns early and the north band's FIFO registers 0.2 ns early, because the tree was
       balanced on a clock wire 40% too heavy along and up to twice too heavy on the long nets.
     - high
     - The clock wire is fitted to the clock nets' own extraction against their placement
       estimates. The tree stage legalises before each measurement and trims and pads once more
       after repair. The south branch, whose nets run alone and extract lighter than any
       estimate, is balanced 0.5 ns after the rest.
     - own clock-tree check before the ECO: run J (fit alone) 1.055 ns at slow, still open;
       run K (with the south offset) 0.587 ns slow, 0.376 typical, 0.306 fast
       (``runs/rebuild.rst``)
   * - R24
     - A tree-stage tap hung on the output of a leaf's ``dlygate4sd3``. The cell drove 39 fF at
       0.71 ns, the leaf came 0.17 ns past the target and, no longer fed alone, was out of reach
       of the trim.
     - medium
     - Nets inside a delay chain are not tap candidates.
     - tree-stage trials of ``runs/rebuild.rst``, latest register 3.676 to 3.551 ns
   * - R25
     - With stage stamps by file date, a new checkout over a kept build folder makes every source
       newer and redoes the whole flow, while a changed hook script (``flow/cts_post.tcl``) is
       not a dependency of the flow's stage, which then passes an old database on.
     - medium
     - Each stage runs on a checksum of its committed inputs, its input database, the tools'
       versions and the command line's settings. The ECO's four passes are one stage.
     - ``make synth`` twice and after ``touch`` of every source, with the stage kept, and run J
       from an empty folder
   * - R26
     - The logic gathers at the east end of the north band and the spine, beside the top row's
       channel, while the south band and the west hold almost no cells.
     - low
     - None needed. The channel is the only way between the north band and the spine, the
       global route has no overflow and the detailed route no violation, and the regions and
       groups tried earlier diverged or multiplied the nets across the row.
     - unit picture and congestion map of the placed database (doc/floorplan.rst, Unit
       placement)
   * - R27
     - The tree builder leaves the ``clk_rx`` test clock mux (``sg13g2_mux2_2``) driving the
       tree's first buffers where it placed them, one of them 1.1 mm away, with 267 fF at 0.85 ns
       of slew and 0.95 ns of the tree's insertion at slow. Every input capture register's hold at
       the slow corner carries it, and run K missed hold by 0.002 ns (``rxe_label[3]`` to the
       scan data pin of ``u_rx_enh.tag_q[0]``).
     - high
     - A test clock mux whose output net carries more than 100 fF (``CLOCK_MUX_LOAD``) gets a
       ``sg13g2_buf_16`` beside it at the tree stage. The ``clk_spi`` mux (56.7 fF) is kept.
     - run L: ``clk_rx`` at 1.835 to 2.119 ns after the tree against 2.252 to 2.507 ns on the
       same placement (run K), and 1.661 to 1.927 ns on the main route (own check, slow)
   * - R28
     - ``repair_timing -hold`` found that endpoint at -0.002 ns, inserted nothing and reported
       its worst as +0.051 ns, so the ECO left a miss that its own report did not show.
     - medium
     - After the hold repair the ECO reads the extraction again and gives every endpoint under
       half the hold margin a delay cell at its pin, where setup allows, for up to three rounds.
     - run K's last ECO pass run again, which gave both ``u_rx_enh`` endpoints a cell, and run L,
       which left no endpoint and added no cell
   * - R29
     - The hand-off netlists left out the 538 antenna diodes that the SPEF names (46 nets partly
       annotated, fast hold 9 ps optimistic), and the timing model gave ``tx_clk`` a
       falling-edge arc with negative delays, so that a board captured the output bus a cycle
       early (-10.8 ns).
     - high
     - The netlists keep the antenna cells, and ``tx_clk`` gets one positive-unate combinational
       arc from ``core_clk``.
     - ``make handoff`` on run J: every view opened, SPEF slacks equal sign-off's, model within
       -0.22 to +0.28 ns at the ports (Hand-off views)
   * - R30
     - A tree-stage hold cell (``dlygate4sd3``) drives the core FIFO SRAM's ``A_DIN[2]`` from
       225 um away, 0.636 ns at the pin against the SRAM's 0.595 ns at slow (run L's sign-off,
       electrical). The ECO's ``repair_design`` found it and changed nothing.
     - medium
     - A limits stage after the ECO buffers every load pin over its slew limit beside the pin.
     - run M: one buffer, electrical 28 of 28, SIGNOFF PASS
   * - R31
     - An input-path reset in mid-traffic after 1,000,400 cells through the core-layer FIFO. The
       reset clears the read pointer a cycle before the synchronized write pointer follows, so for
       one or two core cycles the fill reads the old write pointer, 464, and ``FILL_MAX_CORE``
       keeps a value that a 256-word FIFO cannot hold.
     - high
     - The load enables of both marks are gated with the input-path reset register, so the marks
       hold while the reset is active. The synchronizer settles well before the reset ends.
     - bench run ``test=reset_soft``, with both marks checked after an input-path reset in
       mid-traffic
   * - R32
     - A single gate per nine-flop bank, as synthesis writes it, drives 9 flops, over the kit's
       fanout limit of 8, and a gate on a late ``clk_core`` leaf would push the bank's clock
       arrival out of the 0.6 ns skew window.
     - medium
     - Two gates per bank in the ECO, each driving at most 8 flops through a buffer, take a north
       branch leaf that has room through two delay cells, which bring the banks into the window.
     - the ECO's run record (Release 1.1 ECO: fill high-water marks, section Plan) and the own
       clock-tree check on the ECO's database
   * - R33
     - The change as first written bounded the difference between the write side's count and the
       core-side fill by 7 words, 4 missed writes (three core periods at one write per 10 ns) and 3
       missed reads, and took a mark of 249 as a possible overflow. The write side decides only at
       its own clock edges, and a write 40 ns before such an edge has passed the synchronizer (the
       10 ns crossing bound and two core periods, 32.9 ns). At most 3 writes are missed, so a mark
       of 249 cannot go with an overflow.
     - low
     - The bound is 6 words (Kholm-TI interface, section Fill marks), and a dropped cell leaves a
       mark of at least 250.
     - the model's self-test (``test_fill_lag``) and the testbench's burst bounds use 6 words. The
       bound itself rests on the derivation, since the testbench's crossings have no delay
   * - R34
     - With ``test_mode`` high and ``scan_en`` low, 1,000,400 cells pass the core-layer FIFO and
       ``CTRL.SRST_IN`` is written. The test modes keep the soft reset out of the ``clk_rx``
       domain, so the read pointer clears while the write pointer keeps its count of 464. When the
       reset ends the fill reads 464 or more, and ``FILL_MAX_CORE`` takes it.
     - low
     - None. The test modes are not operating modes, and the FIFO's pointers are out of step after
       such a reset in release 1.0 too. The specification states that the fill and the marks have
       no meaning then until the next chip reset.
     - none, since the testbench's ``test_mode`` run writes no soft reset
   * - R35
     - The ECO's routes lay new wires on the tracks beside start clock wires, whose wiring the ECO
       keeps. In the third attempt they ran beside ten start clock nets over 8.3 mm. The clk_rx
       leaf ``clknet_4_10__leaf_u_core.clk_rx_regs`` went from 0.039 to 0.112 pF of coupling, five
       of its pins to 162.8 ps of slew at typical (limit 150), and the north branch of clk_core
       came 0.10 ns later at slow, which took 0.144 ns of release 1.0's setup margin.
     - high
     - Routing blockages on the free stretches of the tracks beside every Metal3 to Metal5 clock
       wire for the closure's passes (``eco/clock_clearance.py``), removed after the last pass. A
       spacing rule on the new nets was tried first and given up (runs/eco_fill_marks.rst).
     - the ECO's sign-off, clocks check (slew at typical) and slack, fourth attempt
   * - R36
     - The detailed router of an ECO pass may lay a start net again while it clears a violation
       beside it. Such a net keeps the patch's do-not-touch mark, and an antenna violation on it
       stopped the antenna repair (ODB-0373 on ``u_core.tbl_rd_addr[6]``).
     - medium
     - The antenna repair runs with the start nets' marks lifted (``eco/closure_pass.tcl``); it
       only adds diodes at the nets that the antenna check flags.
     - the fourth attempt's closure log (one diode on that net) and the sign-off's antenna and
       DRC checks

   * - R37
     - The tree script measures each node through a probe buffer at its input. The first build
       deleted the probes' nets but not the probes, so 852 ``sg13g2_buf_8`` with an open input
       (20,096 um2, 3.3% of the cell area) would have reached the GDS, and no check flags an
       unconnected cell.
     - high
     - Each probe is removed once measured. The floorplan check fails on any standard cell input
       that is on no net, seen to fail on the planted ``fault_area_0/A``.
     - the floorplan check on the placed and the final database, ``make flow-check-fail``
   * - R38
     - The SRAM taps and the test-mux taps aimed at the latest clk_core register, which was an
       output register carrying the 0.5 ns offset. Every SRAM target became 3.292 ns, the banks
       were clocked 0.37 to 0.63 ns after their read registers, hold at the table's ``B_ADDR[3]``
       read -1.251 ns, and 312 hold cells went in front of SRAM inputs.
     - high
     - The output registers are read 0.5 ns earlier wherever the tree stage sets a target, and the
       SRAM pins and the test muxes are now nodes of the tree's merge with their lead (R39).
     - the tree stage's log (each SRAM pin against its partner registers) and the own clock check on
       the main route
   * - R39
     - Taps hung after the balancing loaded its nets: ``test_clock_15`` put 128 fF on a net that a
       ``buf_4`` sized for 18 fF drove, and moved the 515 registers below it 0.35 ns later.
     - high
     - The SRAM clock pins (through a ``buf_4`` each) and the test muxes' ``clk_core`` inputs join
       the merge as nodes, counted later by their lead, so the balancing sees their load. Only
       ``tx_clk`` is tapped afterwards, from the output part.
     - the tree stage's log, register arrivals per part
   * - R40
     - The merge took nodes within 0.08 ns of the earliest and the next class as well, so one
       buffer could join nodes 0.20 ns apart, and the spread grew towards the root (0.46 ns below the
       north root, 0.53 ns over the non-output registers).
     - medium
     - Nodes within 0.06 ns only, each driver at the point of its group that brings the arrivals
       closest, and a buffer that closes a gap sized to the gap.
     - the tree stage's skew in the run record
   * - R41
     - The tree builder's ``clk_rx`` tree leaves 22 register clock pins over 150 ps at the typical
       corner at the tree stage (worst 0.459 ns), from a leaf driver 600 um from its synchronizer
       flops.
     - medium
     - None at the tree stage, as in releases 1.0 and 1.1. The closure ECO's slew step moves or
       resizes such leaves on the routed database.
     - sign-off clocks check (slew at typical) and the own clock check
   * - R42
     - The closure ECO's slew step swapped any leaf driver over 0.17 ns at the slow corner straight
       to ``sg13g2_buf_16``. 18 clk_core leaves are over that bound while under 150 ps at typical,
       and each swap costs about 11 uW.
     - low
     - One size up at a time, with the bound at 0.20 ns at the slow corner, which is about 130 ps
       at typical on a ``buf_2`` leaf.
     - the ECO log's count of mended leaves
   * - R43
     - 2,389 cells of the spine and north band lie more than 250 um from a spare group, up to
       474 um beside the keep-out, and the input capture logic above the upper north row has none.
     - low
     - A third north row of three groups beside the north macros' east end. The plan states the
       grid, not a reach.
     - the floorplan check's spare count (585 cells, 78 flops)
   * - R44
     - The specification said that every register but the SRAMs is on a scan chain, and the spare
       flops are on none.
     - low
     - The Test section of the specification says that the spare flops hold no function and are
       on no chain.
     - the floorplan check (4,003 flops in 8 chains, spares outside)
   * - R45
     - N_CH = 4, NR 32 to 39 and NC 4 on every channel, cells in shuffled rounds at 0.95 cells per
       core cycle on each layer, the core layer 100 cells ahead at the pins, then an input-path
       reset. The hunt discards only core-layer cells at unequal tags and cannot catch up a core
       layer that restarted ahead, so ALIGN_ERR is raised again and again and both FIFOs overflow.
       With channels 0 (NR 32, NC 2) and 1 (NR 4096, NC 1) alternating and the enhanced layer 40
       cells ahead, the layers lock one channel-0 FEC block out of step, and each error at a
       channel-1 FEC start pops one pair only, so the aligner locks at the same offset again.
     - high
     - The hunt moves one layer against the other one cell at a time while the other waits at an
       FEC-block start, the core layer first for up to 120 cells and then the enhanced layer for up
       to 120 cells on the other side, and after an alignment error it moves on before it locks
       again. A skew of up to 120 cells at the pins is recovered with at most 247 words in a FIFO.
       The search turns at each limit, so it stays within 120 cells of its start, and it starts
       again only at a lock that is confirmed, once every channel paired under it has passed one
       more FEC-block start. An error under a confirmed lock tries the same offset once more. The
       interface bounds the lead to a range 120 cells wide and states that a stream whose layers
       match when shifted by whole FEC blocks of every channel can be paired that far apart.
     - bench run ``test=align``

   * - R46
     - N_CH = 4, every channel NR 68, NC 1, P_I 1, each layer at one cell per core cycle, the cells
       in rounds of one burst of L = 1 to 8 cells of each channel in a random order. A block that
       completes early holds the aligner and stops every channel, and a block that completes late
       leaves its channel's slots idle, so the holds add up in the FIFOs, which overflow at cycle
       75,730. With the review's 16-cell runs and NR 4050 they overflow at cycle 922,608.
     - high
     - A block that completes early waits after the datapath, in a queue of 10 words per channel
       in the interleaver's writer, and the aligner and the other channels go on. The queue is a
       latch array (``kh_latch_ram``). The interface bounds the input at one cell per core cycle
       in any channel order (section Input bus), and the specification derives the queue's load
       against that bound (section Layer alignment, Holding the last cell). A first queue of flip-flops
       took the placed utilization over the outline's limit (run record *Write queue*).
     - bench run ``test=hold`` (a stream at one cell per core cycle in a random channel order) and
       ``make full-rate`` (longer streams, with the 16-cell runs too)
   * - R47
     - One channel runs with NR 1, NC 1 (S = 1), then is disabled until ``BUSY`` falls, set within
       range and enabled again with no reset. A one-cell block read at once does not turn the read
       half, so the halves stay out of step and the channel sends cells of no finished block.
     - medium
     - A disabled channel that is not busy and has no cell between the aligner and the banks
       returns both halves to their state after reset, and a one-cell block read at once turns the
       read half.
     - bench run ``test=max_geometry``, with the out-of-range run, the disable and the new geometry
   * - R48
     - A datapath reset whose first cycle is the cycle in which a block's last word is written while
       the previous block's last read falls in the channel's slot: the control's assertion that a
       block completes only when the channel is idle or on its last read fails, because the reset
       holds the read back. The pins are right.
     - low
     - The assertion allows the datapath reset. The other assertions (bank access, output slot,
       frame-boundary latency) already exclude the resets.
     - bench run ``test=reset_soft``, with the reset swept across the end of a read-out

   * - R49
     - N_CH = 4, channels in a fixed order, every NR 32, the core layer 8 to 120 cells ahead after an
       input-path reset. The hunt locks 128 cells off, where tags, FEC flags and counts all agree,
       while the interface promised pairing in step for any lead up to 120 cells.
     - high
     - The interface and the specification say that a lock whole FEC blocks off is possible when a
       shift moves every channel by whole FEC blocks with the tags in place, and that no check
       reveals it.
     - document change
   * - R50
     - N_CH = 2, only channel 0 enabled (NR 32), the core layer 1 cell ahead. A wrong lock starts a
       new search once every enabled channel has started, and each later error moves the search
       further out until the enhanced FIFO overflows.
     - high
     - A new search starts only at a confirmed lock: every channel paired since the lock pair has
       passed the checks at one more FEC-block start. A search turns at each limit and never leaves
       the offsets within 120 cells of its start.
     - the hunt's own sweep of the case over 54 stream phases (outside the tree); no bench run
   * - R51
     - Layers in step, one core cell with a corrupted tag. The error bars the offset in step, and
       the search never returns to it, so both FIFOs overflow.
     - high
     - An error under a confirmed lock keeps the offset, which locks again at the next FEC-block
       start. Only an error under an unconfirmed lock bars the offset.
     - the hunt's own runs of the case (outside the tree); no bench run
   * - R52
     - The lead at the pins changes by 240 cells during the hunt (from the core 120 ahead to the
       enhanced layer 120 ahead), so one FIFO gains 361 words.
     - medium
     - The interface bounds the lead to a range 120 cells wide, and the specification states the
       FIFO bound against the change of the lead.
     - document change
   * - R53
     - The words that the hunt leaves in the FIFOs are read at one pair per cycle, faster than
       they came, so a channel's cells leave the aligner faster than the input bound allows.
     - medium
     - With the aligner's hold at the ends of TI blocks, these words drain only as fast as the
       input falls short of one cell per core cycle, which the specification says. The finding
       also showed that the depth of the write queue of R46 missed two terms (a last word of two
       cells, and up to 10 cycles before the first release), which the record *Write queue* keeps.
     - document change
   * - R54
     - The frame-boundary paragraph put the first read's launch at E0 - 1 + w and its cell at the
       output register at E0 + 3 + w, which disagree with the read table (output register at L + 3).
     - low
     - The paragraph names edge L of the table: the first read's address registers load at E0 + w
       at the earliest, and the previous block's last read at E0 at the latest.
     - the RTL assertion of the 7-cycle bound on every block of every bench run
   * - R55
     - N_CH = 4, channels in random order with bursts that keep B = 8. The RTL takes the input,
       but the specification still described the aligner's hold at the ends of TI blocks and the
       interface still asked for strict round-robin order, so the input could not be judged
       against any stated bound, and two meeting rows of the interface were false.
     - medium
     - The specification describes the queue and derives its load, and the interface states the
       bound. The meeting rows of the held pair and of a block that completes early are rewritten.
     - document change
   * - R56
     - N_CH = 4, channel 0 enabled (NR 32, NC 2), its first block being written at a quarter of
       full rate. ``STATUS.BUSY[0]`` reads 1 whenever a cell of channel 0 is in the datapath or
       the queue, where the interface said that it shows a finished block being read.
     - low
     - The register's text covers a block that waits to be written and a cell on its way from the
       aligner to the banks, which the disable and the recovery of R47 wait for.
     - document change
   * - R57
     - The twelve bench runs took 122 s in place of 25 s, because each of the queue's latches was a
       kit cell in the RTL and every change of the queue's data register woke them all.
     - medium
     - The wrapper describes each row as one latch of the row's width, and synthesis maps it to
       ``sg13g2_dlhrq_1``. The twelve runs then took 23.5 s (run fn2) against 25.8 s before the
       queue; the streams added to the hold run since take them to 30.8 s (run fn4).
     - bench run time, reported by the sign-off's bench check
   * - R58
     - With the hold at a load of 19 the derivation gives B up to 13 with N_CH = 4 but only 11 with
       N_CH = 2, one short of the 12 that the first draft of the interface gave for both.
     - low
     - The interface gives B for each N_CH, from the derivation with the hold at 18: 12 with
       N_CH = 4 and 10 with N_CH = 2.
     - document change
   * - R59
     - The own clock check counted no latch gate pin as a sink, so the 2,440 queue latches were in
       no clock tree's count and a latch off every tree would have passed.
     - low
     - The check counts a latch's gate pin as a sink and fails a latch that no clock pad reaches.
     - own clock cell check on the release database
   * - R60
     - The plan's Test section said that every register but the SRAMs is on a scan chain, and
       gave no word on the queue latches, which are on none.
     - low
     - The section says that the latches are on no chain, open in shift and take the queue's data
       register, a scan flop.
     - document change
   * - R61
     - A channel whose input goes beyond the bound, so that the aligner holds it. With the hold at
       a load of 19, one more cell leaves the aligner before the hold acts and a lone last cell adds
       one as it is queued, so the load can reach 21 with 10 words queued, and the next even cell,
       which is written into the word at the write pointer as it arrives, would overwrite the
       queue's head.
     - high
     - The aligner holds the channel at a load of 18, so the load peaks at 20 and no cell meets a
       full queue. An RTL assertion in ``kh_ti_write`` checks that no cell arrives at a full queue.
     - the RTL assertion in every bench run, and the streams beyond the bound of bench run
       ``test=hold``, which hold the aligner; the one with lone last cells (S = 11) fires the
       assertion on copies of the RTL with the hold at 19 and at 20
   * - R62
     - The workload run of the layout with the write queue (run R2): sign-off's power check reads
       68.739 mW outside the clock network, over the goal of 67.821 mW. Every accepted cell changed
       the queue's data register, which fed the inputs of all 2,440 queue latches through a tree of
       about 420 buffers (0.59 mW in the latches, about 0.17 mW in the tree), and each channel's
       counts and pointers were clocked in every cycle (about 0.3 mW).
     - high
     - Each half of a channel's queue takes the data register only in a cycle in which it is
       written, and zeros otherwise. The channels' counts, pointers and flags and the arbiter's
       registers are clock-gated by the channel's cells, words, grants and resets.
     - sign-off's power check and goals on the layout of the mended RTL, and the twelve bench runs
       with ``make full-rate``
   * - R63
     - N_CH = 4 or 2, channel 0 alone (NR 32, NC 2, P_I 1, ``CH_SEED`` 0xFFFF), locked. Cell 0 of a
       block, the first cell of its frame, is followed by an alignment error or an input-path reset.
       That even cell waited in the write queue for its partner and was overwritten by the first
       cell of the next block, so its frame took no seed, and the block of the relock and every
       later block of the channel were read with the seed one step behind.
     - high
     - The writer pushes such a cell as a word of its own, with zeros in the odd half, when the next
       block's first cell arrives, so its frame steps the seed register in order. A cell still
       waiting when the channel is disabled and has no cell on its way is dropped, since the seed
       register is reloaded. An RTL assertion checks that the next cell then never lands in the
       queue's head.
     - bench run ``test=align``: a lone frame start followed by a bad cell, by an input-path reset
       and by a disable and an enable, then four blocks read under the stepping seeds
   * - R64
     - N_CH = 4, every channel at one NR (34 to 38), NC 4, shuffled rounds at 0.95 cells per core
       cycle, the core layer 98 cells ahead and an input-path reset. The hunt locked at a wrong
       offset on FEC-block starts of one channel, and the next pair, FEC-block starts of another
       channel on both layers, confirmed the lock, because the lock pair's own channel did not have
       to pass a later FEC-block start. The search then restarted from the wrong offset after each
       error, and both FIFOs overflowed.
     - high
     - The lock pair's channel counts as paired under the lock, so a lock is confirmed only once
       that channel's next FEC-block start has come exactly ``NR`` of its cells later.
     - bench run ``test=align``: three streams with NR 34, 36 and 38 on every channel, each of which
       offers such a wrong lock
   * - R65
     - Run R3, the layout of R62's fix: sign-off's power check reads 67.874 mW outside the clock
       network, over the goal of 67.821 mW. The read side's geometry constants (244 flip-flops in
       ``kh_ti_addrgen``, derived from settings that change only while a channel is disabled and
       idle) were clocked in every cycle, at about 3.5 uW each, 0.86 mW in all.
     - medium
     - The constants are clocked only while the channel is disabled and until the cycle after its
       block size settles.
     - sign-off's power check and goals on the layout of the mended RTL, and the twelve bench runs
   * - R66
     - N_CH = 4 or 2, one channel enabled (NR 86, NC 7, P_I 3, ``CH_SEED`` 0x0940), locked. A block
       completes while the previous one is read, so its last word waits in the write queue, and a
       few cells of the next block, from a frame start, queue behind it. The channel is disabled and
       enabled again before the read ends. The waiting words were written after the enable, and the
       frame flag of the discarded block's first word stepped the reloaded seed register, so every
       later block of the channel was read with the seeds one step ahead.
     - high
     - The words in a channel's queue while it is disabled are written with no frame flag. An RTL
       assertion checks that no cell of a channel is on its way or waits for its partner at its
       enable, which the length of a ``CH_EN`` write frame ensures.
     - bench run ``test=align``: the case on every channel, with odd and even numbers of cells
       queued behind the last word, and with a frame's first cell alone

The reading of release 1.1 also checked the following and found them to hold: the core-side fill
never exceeds the write side's count and neither exceeds 256, a full FIFO that the core does not
read gives a mark of 256, the conversion of the synchronized write pointer from Gray code to binary
is exact, a write meeting a new largest fill gives the same value as either alone, and the change
adds no crossing.

The reading of release 1.2's plan also checked the power goals' arithmetic, the spare cells'
count and area, the cell delays and slews of the plan against the slow Liberty, the fanout limit
of 8 on every clock net, clk_core's clock-pin slew at typical (0.120 ns at most), the
clock-gating setup of gates that take their clock early (+0.63 ns at worst), the insertion
(3.14 ns at most), the keep-out and the macros against the tree's and the spares' cells, and
tx_clk's tap.
