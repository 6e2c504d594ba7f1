Wire model, transition limit and ECO legalisation
=================================================

Why the third routed chip (run C, ``channel_buffers.rst``) lost slack between the global route
and the extraction, and what the flow does about it. Every figure here is at the slow corner
with the flow's constraints, from run C's databases (flow of commit 452dc9f), read with
analysis scripts in sessions of their own.

Global route against extraction
-------------------------------

Run C's global-route database gave setup -0.41 ns with the global-route estimate; its detailed
route, extracted (``flow/eco_extract.tcl``, the kit's nominal rules scaled by 1.12 for the slow
corner), gave -1.73 ns on the same netlist. Endpoint by endpoint:

- The worst endpoints (``u_ti_addrgen`` of channel 0, ``read_word[8]``: -1.73 extracted against
  +0.10 estimated) end paths that cross the top row's channel three times, from the register
  file's ``nr`` registers to the address generator and back. On them a ``sg13g2_o21ai_1`` drove
  0.19 pF at 2.83 ns slew (2.27 ns of delay; 0.13 pF and 1.96 ns estimated), another 0.11 pF at
  1.08 ns, and a one-drive fanout buffer 0.25 pF at 1.54 ns. The library's transition limit is
  2.5 ns, so no repair had touched them, and on such nets each small change of wiring moves the
  delay by up to a nanosecond.
- Clock pins came 0.21 ns later on average in the extraction than in the estimate, and by up to
  0.50 ns in channel 0's address generator, while the output registers on the south branch came
  about as estimated: the estimate's clk_core skew of 0.56 ns became 1.07 ns.

Wire model
----------

``flow/rc_nets.tcl`` wrote, for each of run C's 37,483 signal and clock nets, its global-route
length per layer and its wire capacitance and resistance from the estimate (platform figures)
and from the extraction (nominal rules). For nets of 50 um or more with 80% of their length on
one layer, the extracted over estimated capacitance was:

.. list-table::
   :header-rows: 1

   * - layer
     - signal nets
     - clock nets
   * - Metal2
     - 0.78 (810 nets)
     - 0.62 (41)
   * - Metal3
     - 0.79 (852)
     - 0.75 (20)
   * - Metal4
     - 1.15 (211)
     - 0.80 (14)
   * - Metal5
     - 1.81 (468)
     - 1.30 (111)

The platform's Metal5 figure (0.086 fF/um) is about half of what the extraction finds, and the
clock nets run on Metal4 and Metal5, so the clock tree was balanced on delays that the route
did not give. ``flow/rc_fit.py`` fits the capacitance per layer by least squares over the
24,249 nets of 20 um or more (total error +0.1%, median error per net 20%): Metal2 0.127,
Metal3 0.130, Metal4 0.191, Metal5 0.147 fF/um, and takes the resistance as the higher of the
platform's and the fit's. Its output, ``flow/wire_rc.tcl``, is committed with the generator and
is the wire model of every estimate in the flow (``LAYER_PARASITICS_FILE``; the clock tree,
timing reports, output-delay balancing and ECO source it too). Each corner scales the
capacitance as the extraction does (1.12 slow, 0.88 fast): the estimates had been at nominal
capacitance against a slow-corner extraction 12% higher.

Transition limit
----------------

The flow's constraints (``flow/flow.sdc``, not the sign-off constraints) set a transition limit
of 1 ns, and placement repair now runs ``repair_design`` under it before setup repair
(``flow/place_repair.tcl``), so that long nets get drive on the placement estimate rather than
in the ECO.

ECO legalisation
----------------

A second ECO pass on a copy of run C (``channel_buffers.rst``) estimated +0.06 ns after its
repair and measured -3.73 ns after its incremental route. Its worst path ran through a new
one-drive fanout buffer that drove 0.64 pF at 4.05 ns. A test of the ECO's repair on run C's
routed database (repair with a 1.5 ns transition limit, legalisation with the unchanged cells
locked) found 156 new or resized cells moved more than 20 um by the legaliser, up to 374 um:
the resizer had put buffers on the crossing nets in the channels, whose rows the placement had
removed, and the legaliser took them out of the channel past the bank rows. The timing after
the repair did not see this, since the moved cells' nets kept their pre-legalisation estimate.

Two more tests of the repair on the same database, each with the changes below in turn:

- with the channels' rows restored, 99 cells moved more than 20 um, up to 180 um (buffers put
  over the banks, legalised to the nearest row beside them);
- with the extraction read back over a fresh estimate after legalisation, the timing of the
  legal placement read -1.96 ns after the first pass, since the changed nets kept their old
  extracted wiring under new connections; with those nets left out of the extraction that is
  read back (``flow/spef_drop.py``), so that they are estimated, it read +0.34 ns after the
  first pass and after the second.

The ECO (``flow/eco.tcl``) now:

- restores the channels' rows (``::kh::channel_rows_restore``; the rows' Metal1 rails cross the
  channels, since the grid was built before the rows went),
- estimates every net with the flow's wire model and then reads the extraction over it, so
  that the nets that the repair makes are estimated with the same model and every other net
  keeps its extraction,
- repairs transitions over 1.5 ns (``ECO_MAX_TRANSITION``) and setup in two passes, each
  followed by legalisation and new parasitics, so that the second pass sees the new cells where
  they stand,
- then repairs hold and legalises once more,
- and routes again only the nets at new, resized or moved standard cells. Until run F's first
  ECO attempt it also counted every SRAM net as changed, since the SRAMs take their routing
  views for the ECO's routers (``route_pre.tcl``): run F's first attempt listed 3,652 nets to
  route again for 8 new or resized cells and 12 hold buffers, about 3,300 of them at the SRAMs;
  that attempt was stopped, and run C's ECO (3,959 nets) had done the same, which is where its
  worst slews came from (2.25 ns on bank 2's ``A_DIN`` pins).

Runs E and F
------------

Run E is the flow with the wire model, the transition limit and the new ECO (commit 0de02e8), from
synthesis at 10 threads (placement and clock tree) and 12 (routing). Run F is run E's synthesis
and floorplan with two more changes:

- placement blockages over both channels during the second global placement
  (``::kh::channel_blockages``): in run E the top row's channel held 40 registers and 132 other
  cells beside its 122 buffers, and their clock leaf in the channel came last (the delay cells
  that the balancing gave it were legalised up to 310 um away, outside the full channel); in
  run F it holds 315 buffers, 109 other cells (resizer buffers on the crossing nets) and one
  register;
- no clock gate takes its clock from a net that a pad drives (``::kh::tree_nets``): in run E
  seven gate buffers up to 600 um away hung on the core_clk pad's own net, which drove 0.28 pF
  at 0.78 ns slew, and the root buffer after it took 0.38 ns.

.. list-table:: slow corner, flow constraints, ``make timing-report``
   :header-rows: 1

   * - stage
     - run C
     - run E
     - run F
   * - placement, ideal clocks (setup WNS / TNS)
     - -0.98 / -3.26
     - -0.94 / -4.79
     - -0.96 / -3.42
   * - after the tree: setup, hold
     - +0.09, +0.02 (fast)
     - +0.13, +0.12
     - -1.29 (one path), +0.15
   * - after the tree: clk_core insertion, skew
     - 2.31 to 2.91, 0.60 (platform wire model; routed: 2.45 to 3.44 from the pad, 1.00)
     - 3.00 to 3.77, 0.77
     - 2.72 to 3.25, 0.53
   * - global route: overflow, rounds, total usage
     - 0 after 5 extra rounds, 7.99%
     - 0 after 24 extra rounds (10 minutes), 8.56%
     - 0 after 4 extra rounds, 7.83%
   * - global route: setup, hold (slow)
     - -0.41, met
     - -0.22, -0.26
     - -0.84 (one path, TNS -1.0), -0.41 (clk_rx)
   * - global route: clk_core insertion, skew (slow / fast)
     - 0.65 skew (platform wire model)
     - 3.00 to 4.19, 1.18 / 0.47
     - 2.72 to 3.29, 0.57 / 0.28

The timing report gives insertion from the clock pad. Run E's late sinks at global route were
the registers in the top row's channel (4.36 to 4.69 ns) and 37 datapath registers (4.0 to
4.1 ns); the other 3,780 lay within 3.5 to 3.95 ns. Its detailed route stalled at 150 to 167
violations from the sixth to the ninth iteration, shorts on Metal4 and Metal5 against the
supply straps over the top row's eastern banks (x 2,500 to 3,400 um, y 2,300 to 2,600 um), and
was stopped there; run F, with less wiring, was routed instead.

Run F, routed
-------------

The main route of run F ended after 54 iterations with 5 violations, all shorts of one clk_rx
leaf net against Metal5 supply straps over the table SRAM in the north band (``u_nuc_table``,
x 1,658 to 2,361 um, y 2,895 to 3,032 um): the leaf's driver and two registers lay above the
SRAM, two registers below it, and the router crossed the straps with wrong-way Metal5 jogs.
Extracted before the ECO: setup -0.55 ns (TNS -0.58), hold -0.24 ns at the slow corner,
against -0.84 and -0.41 ns by the global-route estimate.

The ECO (flow of commit aa26d49; it was started again three times, each time after one of the
changes of ``flow/eco.tcl`` recorded above) repaired 24 nets and added 10 hold buffers, routed
129 nets again, and ended at setup -0.00 ns (TNS -0.00), hold +0.04 ns by its own extraction.
Its antenna rounds found 362, 21 and 3 nets over and inserted 603, 24 and 3 diodes. Routing
the leaf again, on Metal2-Metal5, then on Metal2-Metal4 and then on a new net, repeated the
same shorts, and the antenna rounds' routes of the clk_rx pad net (``rx_clk_core``), also
across that SRAM, added more: the routed database has 35 shorts, of those two nets against
VDD and VSS over the table SRAM. This is run F's routed chip.

On a copy (run F's ECO with the leaf regrouping of commit 583ef0e) the three registers moved
to nearer leaves of clk_rx and the ECO's route reached 0 violations in four iterations; the
first antenna round's route of ``rx_clk_core`` across the SRAM then brought 5 shorts back, and
the copy was stopped.

The cause is the routing view: the SRAMs take a copy of their view without Metal4 obstructions
for routing (``route_pre.tcl``), with their Metal4 straps as obstructions of the block, so that
nets can cross the bank rows on Metal4. Over the north band's SRAMs this let the global router
plan vertical wiring that the detailed router could only lay across the Metal5 straps. From
this commit only the bank rows' SRAMs take that view; run G is run F's clock-tree database
routed so.

Run G
-----

Run G is run F's clock-tree database routed with the flow of commit df9fc4a, where only the bank
rows' SRAMs take the routing view. Its global route ended with no overflow (total wirelength
3.599 m against run F's 3.597 m), and its detailed route reached 0 violations after 27
iterations. Its ECO (commit df9fc4a) read setup -0.74 ns (TNS -0.90) and hold -0.35 ns by
extraction, repaired to +0.19 ns by its estimate, and its route reached 0 violations in four
iterations. The first antenna round then stopped the ECO: the incremental global route of the
diodes' nets ended on GRT-0232 (routing congestion too high), since the antenna repair calls the
router without the congestion allowance that the ECO gives its own routes, and the north
band's SRAMs now block Metal4. With the allowance (commit c8466cc) the ECO ran again: its route reached 0 violations
in four iterations, its first antenna round found 366 nets over, and the route after its
diodes ended with 5 shorts of the clk_rx pad net ``rx_clk_core`` against the Metal5 straps over
the table SRAM, as in run F. That net runs from the ``rx_clk`` pad, north of the SRAM, to the
test clock mux ``u_core.u_clkmux_rx``, which stands just south of the SRAM's middle (2,114 um,
2,882 um); with the SRAM's own view the router had no vertical layer over it, and the
incremental route with its congestion allowance still went straight across. Run G was stopped
there. The mux's place, or a route round the SRAM for that net, is the next step.
