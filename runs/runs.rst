Runs
====

Each run of the implementation flow that decided something, newest first. Slack is at the slow
corner with placement parasitics and ideal clocks, from the flow's constraints (``scan_en`` free).
Overflow is from a global route of the placed database.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2), utilization
   * - run R10: ``make limits`` at c5ecebc (e711e3a's flow and RTL) in a new build folder, 8
       threads, empty build folder, ``make gds`` with the mended fill of 1084668, then ``make
       signoff`` and ``signoff run --release`` (``fill_spacing``)
     - GDS with the mended Activ fill; the old fill drawn on the same layout repeats run R9's
       AFil.b fault at (940.655, 1953.918) um. Sign-off with the kit's extra rules, first run: every
       check but DRC passed, two DRC parts had not ended; second run (2 January): every DRC part
       ended with 0 markers, verdict not written (output cut off); third run: SIGNOFF PASS, 29
       checks, run R9's figures. The release run (extra rules
       left out): SIGNOFF PASS, 30 checks, run R9's figures
     - sign-off slack passed, 63 of 63 items (figures not read before the run ended)
     - sign-off slack passed
     - 0
     - main rules and every part of the extra rules 0 (second and third sign-off runs)
     - not read
   * - run R9: ``make gds`` at e711e3a in a clean clone, 8 threads, empty build folder, then
       ``signoff run -j 8 --record``, the own checks, ``make handoff`` and ``signoff run --release``
       (``release_1_2``, Power recovery and the output bus's margin)
     - SIGNOFF PASS (29 checks; the release run 30), the power outside the clock network at 67.708 mW against 67.821.
       Every own check, the floorplan check and every hand-off view check pass. Placement as run
       R8's; the closure ECO sized down 1,559 long-wire buffers and gave the output bus 35 delay
       cells
     - 0.000 at sign-off, every corner (queue latches' data pins, which borrow time)
     - +0.053 (sign-off, fast, shift)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 715,685, 53.8% (46,524 cells)
   * - run R8: ``make gds`` at 72ff305 in a clean clone, 8 threads, empty build folder, then
       ``signoff run -j 8 --record`` and the own checks (``release_1_2``, Layout of the seed mend)
     - SIGNOFF FAIL (28 passed): the goal on the power outside the clock network, 67.867 mW
       against 67.821. Every own check and the floorplan check pass. Placement as run R6's (350,
       63 and 8 nets across the top row); global route 5 extra rounds, 4.33 m
     - 0.000 at sign-off, every corner (queue latches' data pins, which borrow time)
     - +0.053 (sign-off, fast, shift)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 725,606, 54.0% (53.95%, 46,381 cells)
   * - run R7: ``make gds`` at 72ff305, 8 threads, synthesis to the tree stage kept from run R6
       (``release_1_2``)
     - closure ECO, ended with the session: global route 5 extra rounds, 4.33 m (as run R8);
       detailed route 0 violations; the ECO's first pass ended at -0.15 ns and its trim pass at 0.000
     - 0.000 (ECO trim pass)
     - not read
     - 0
     - 0 (router)
     - not read
   * - run R6: ``make gds`` at f8f8494 in a clean clone, 8 threads, empty build folder, and the
       limits stage again at d2ae647 (``release_1_2``, Layout of the seed mend)
     - limits stage; not signed off. 421 nets across the top row; global route 36 extra rounds,
       4.57 m; closure ECO ended at -0.58 ns with pins over the slew limit
     - -1.089 / -53.3 at global route (slow, propagated clocks); -0.58 after the ECO
     - +0.05 (ECO)
     - 0
     - 0 (router)
     - not read
   * - run R5: ``make signoff`` at 300687e in a clean clone, 8 threads, synthesis to the tree
       stage kept from run R4 (``release_1_2``)
     - SIGNOFF PASS (28 checks), every own check and the floorplan check pass
     - 0.000, on the queue latches' data pins, which borrow time (sign-off, every corner)
     - +0.051 (sign-off, fast)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 716,984, 53.9% (45,901 cells)
   * - run R4: ``make signoff`` at 06d02b9 in a clean clone, 8 threads, empty build folder
       (``release_1_2``)
     - SIGNOFF PASS (28 checks), every own check and the floorplan check pass
     - 0.000, the same
     - +0.050 (sign-off, fast)
     - 0
     - 0
     - 717,065, 53.9% (45,913 cells)
   * - run R3: ``make signoff`` at 55fc4f9 in a clean clone, 8 threads, empty build folder
       (``release_1_2``, ``write_queue``)
     - SIGNOFF FAIL: routing and LVS on 20 Metal5 shorts from the closure ECO, and the goal on the
       power outside the clock network (67.874 mW against 67.821)
     - 0.000, the same
     - +0.053 (sign-off, fast)
     - 0
     - 20 router violations (shorts), 0 DRC
     - 720,856, 53.9% (46,124 cells)
   * - run R2: ``make signoff`` at c74366f, 8 threads, synthesis and floorplan kept from run R
       (``write_queue``)
     - SIGNOFF FAIL: mutants (25 of 30 on that commit's testbench) and the goal on the power outside
       the clock network (68.739 mW); the own checks and the floorplan check pass
     - 0.000, the same
     - +0.051 (closure ECO)
     - 0
     - 0 (router)
     - 712,829, 53.8% (45,358 cells)
   * - run R: ``make signoff`` at d875cad, 8 threads (``write_queue``)
     - closure ECO, ended with the session after 100 minutes of setup repair on the queue latches'
       data pins
     - not read
     - not read
     - not read
     - not run
     - not read
   * - run P: ``make signoff`` at 7f9e406 in a clean clone, 8 threads, empty build folder
       (``release_1_2``)
     - SIGNOFF PASS (28 checks), every own check and the floorplan check pass, 110 min 44 s
       from synthesis to the last check
     - +0.066 (sign-off, slow, routed parasitics)
     - +0.029 (sign-off, fast)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 590,547, 52.5% (37,422 cells)
   * - run O's closure ECO, limits stage and GDS stage, the passes after the trim pass by hand
       (``release_1_2``)
     - limits stage; GDS stage stopped (FLW-0970, ECO hold cell within 1 um of the keep-out);
       sign-off power check on the limits database: clock 6.108 mW, the rest 67.626 mW, both goals met
     - +0.52 (ECO estimate, slow)
     - +0.05 (ECO estimate)
     - 0
     - 0 (router)
     - 23 clk_core leaves delayed by the ECO's clock step
   * - run O's main route at df32c61 (``release_1_2``)
     - detailed route, 0 violations; own clock check before the ECO fails at slow by 2 ps
       (clk_core skew 0.602 ns: registers 0.475, SRAM pins 0.127 ahead), typical 0.316, fast 0.212
     - not read
     - not read
     - 0
     - 0 (router)
     - as at the tree stage
   * - run O, release 1.2 at df32c61: third tree stage of the designed clk_core tree with the spare
       cells (``release_1_2``)
     - global route, no overflow
     - +0.209 / 0 at global route (slow); +0.31 after the tree stage's repair
     - -0.063 at global route (``clk_rx`` to the FIFOs' write data), +0.10 after the tree stage
     - 0
     - not run
     - 581,374 at the tree stage, 406 hold buffers; clk_core 1,034 buffers and no delay cells
       but the ``tx_clk`` tap's, skew 0.409 ns at global route with the output registers read 0.5 ns
       earlier
   * - run O's second tree stage at 4aebcb8 (``release_1_2``)
     - tree stage
     - not recorded
     - not recorded
     - not run
     - not run
     - north part spread 0.556 ns from the test muxes' region
   * - run O's first tree stage, script state before 4aebcb8 (``release_1_2``)
     - tree stage, read by the design review (R37 to R44)
     - +0.30 after the stage's repair
     - +0.10 after repair, 787 hold cells (312 at SRAM inputs)
     - not run
     - not run
     - 852 probe buffers left in the database; SRAM taps 0.4 to 0.6 ns late
   * - ``make signoff`` at 5521af1 alone on the machine: release 1.0's sign-off and the release
       1.1 ECO's side by side, every stage kept on its checksum (``signoff``, ``eco_fill_marks``)
     - release 1.0 SIGNOFF PASS, 29 checks, run N's figures; ECO SIGNOFF PASS, 30 checks, figures
       recorded in ``signoff.csv``; every own check passes on both; 91 min
     - ECO +0.147 (slow) at sign-off
     - ECO +0.081 (slow), +0.046 (fast) at sign-off
     - 0
     - sign-off DRC 0
     - ECO 688,706, 53.5%, 703 cells added, 290 removed, 0 moved
   * - release 1.1: ``signoff run --release`` on the ECO configuration at 5521af1 on the fourth
       attempt's database (``signoff``, ``eco_fill_marks``)
     - SIGNOFF PASS, 31 checks under the release bars
     - +0.147 (slow), +0.802 (typical), +0.882 (fast)
     - +0.081 (slow), +0.046 (fast)
     - 0
     - sign-off DRC 0
     - as above
   * - ``make signoff`` at 5521af1 beside the release run and a CI run (``eco_fill_marks``)
     - release 1.0 SIGNOFF PASS, 29 checks; the ECO's sign-off run ended by the out-of-memory
       killer, no verdict; the ECO's own checks pass
     - not judged
     - not judged
     - 0
     - not judged
     - as above
   * - release 1.1 ECO, fourth attempt: new loads of critical start nets on a copy with slack,
       routing blockages beside the start clock wires during the closure (``eco_fill_marks``)
     - ``make eco-gds`` from run N's final database, 78 min
     - +0.15 extracted after the last pass
     - +0.05
     - 0
     - 0 router violations
     - as above
   * - ``make signoff`` at 30546c2: release 1.0's sign-off and the release 1.1 ECO's side by
       side, every stage kept on its checksum (``signoff``, ``eco_fill_marks``)
     - release 1.0 SIGNOFF PASS, 29 checks, run N's figures; ECO SIGNOFF FAIL, 27 checks pass,
       crossings and frozen fail on the configuration (mended, then passed alone), clocks on the
       clock-pin slew (162.8 ps at typical); every own check passes on both; 67 min
     - ECO +0.016 at sign-off
     - ECO +0.093 (slow), +0.036 (fast) at sign-off
     - 0
     - sign-off DRC 0
     - ECO 688,657, 53.5%, 704 cells added, 290 removed, 0 moved
   * - release 1.1 ECO, third attempt: delay cells ahead of the split gates, a buffer behind
       each (``eco_fill_marks``)
     - ``make eco-gds`` from run N's final database, 76 min
     - +0.02 in the last pass's estimate
     - +0.04
     - 0
     - 0 router violations
     - as the sign-off run above
   * - release 1.1 ECO, second attempt: marks beside their FIFOs, gates on leaf 0 with the delay
       behind them (``eco_fill_marks``)
     - stopped in the last functional pass
     - -0.57 after the first pass's route (gate enable)
     - +0.04
     - 0
     - 0 router violations after the first pass
     - not measured
   * - release 1.1 ECO, first attempt: marks at the register file (``eco_fill_marks``)
     - ``make eco-gds``, GDS written, not signed off
     - +0.05 in the last pass's estimate (gate enable +0.052, 1.0's critical path +0.070)
     - +0.03
     - 0
     - 0 router violations
     - not measured
   * - release 1.0: ``signoff run --release`` at 73cffb0 on run N's database, every stage kept
       on its checksum at that commit (``signoff``)
     - sign-off under the release bars, SIGNOFF PASS, 30 checks, record compared 14 figures,
       78 min 6 s
     - +0.160 at sign-off
     - +0.068 (slow), +0.044 (fast) at sign-off
     - 0
     - sign-off DRC 0
     - as run N
   * - release run: ``signoff run --release`` at a10af42 on run N's database (``signoff``)
     - sign-off under the release bars, SIGNOFF PASS, 30 checks, record compared 14 figures,
       70 min 46 s
     - +0.160 at sign-off
     - +0.068 (slow), +0.044 (fast) at sign-off
     - 0
     - sign-off DRC 0
     - as run N
   * - run N: ``make signoff`` in a clean clone at a10af42 (flow as at 54399a9) from an empty
       build folder, over two sessions (``rebuild``)
     - sign-off, SIGNOFF PASS, 29 checks, every own check passes (``signoff.rst``), 37 min and
       3 h 1 min
     - +0.160 at sign-off
     - +0.068 (slow), +0.044 (fast) at sign-off
     - 0
     - 0 router violations; sign-off DRC 0
     - 683,338 um2 in 40,039 cells, 53.5%, equal to run M in every sign-off figure and own check
   * - run M: ``make signoff`` at 54399a9 over a copy of run L's build folder, stages to the ECO
       kept by their checksums, limits stage added (``rebuild``)
     - sign-off, SIGNOFF PASS, 29 checks, every own check passes (``signoff.rst``), 1 h 56 min
     - +0.160 at sign-off
     - +0.068 (slow), +0.044 (fast) at sign-off
     - 0
     - 0 router violations; sign-off DRC 0
     - 683,338 um2 in 40,039 cells, 53.5%; clk_core skew 0.408 (slow), 0.273 (typical), 0.233
       (fast)
   * - run L: rebuild from an empty folder at 3a27937, run K's flow with the test clock mux
       buffered at the tree stage and the ECO's residual hold step (``rebuild``)
     - sign-off, SIGNOFF FAIL: electrical, one SRAM pin's slew (0.636 against 0.595 ns, slow);
       28 checks and every own check pass (``signoff.rst``)
     - -0.28 extracted before the ECO; +0.160 at sign-off
     - -0.22 extracted before the ECO; +0.068 (slow), +0.044 (fast) at sign-off
     - 0
     - main route 0 violations; sign-off DRC 0
     - 683,328 um2 in 40,038 cells, 53.5%; clk_core before the ECO skew 0.538 (slow), 0.328
       (typical), 0.218 (fast), after 0.408 (slow)
   * - run K: rebuild from an empty folder at 18daaee, run J's flow with the south branch
       offset and the tree stage's fanout split (``rebuild``)
     - sign-off, unfinished at this record: slack fails on one hold endpoint (-0.002 ns, input
       ``rxe_label[3]`` to a scan data pin, slow)
     - -1.85 after the tree (estimate); -0.591 extracted before the ECO
     - -0.08 after the tree; -0.090 (slow), -0.095 (fast) extracted before the ECO
     - 0
     - main route 0 violations
     - clk_core before the ECO 2.682 to 3.269 ns, skew 0.587 (slow), 0.376 (typical), 0.306
       (fast): own check passes
   * - tree-stage trial: run J's flow with the south branch balanced 0.5 ns later
       (``CLOCK_SOUTH_OFFSET``), routed at 6 threads (``rebuild``)
     - main route, extracted
     - +0.019 extracted before any ECO; -1.61 after the tree (estimate, paths from the delayed
       output registers)
     - -0.11 extracted before any ECO
     - 0
     - 0 violations
     - clk_core before any ECO 2.690 to 3.233 ns, skew 0.543 (slow), 0.315 (typical), 0.297
       (fast): own check passes
   * - run J: rebuild from an empty folder at f795286 (``make signoff``), clock wire fitted to the
       clock nets, tree stage legalised and trimmed (``rebuild``)
     - sign-off, SIGNOFF PASS (``signoff.rst``), 3 h 59 min
     - -0.13 after the tree (estimate); -0.007 extracted before the ECO; +0.051 at sign-off
     - -0.12 after the tree; -0.10 extracted before the ECO; +0.016 (slow), +0.050 (fast) at
       sign-off
     - 0, wirelength 3.612 m
     - main route and every ECO pass 0 violations; sign-off DRC and LVS clean
     - 687,921 um2 in 40,190 cells, 53.5%; clk_core after the tree 3.217 to 3.551 ns (estimate,
       derated); before the ECO 2.212 to 3.267 ns, skew 1.055 (slow), the south branch 0.5 ns
       early; after the ECO 0.482 (slow)
   * - run I: run G's main route, ECO in four passes with the trim pass (late clock leaves'
       delay cells stepped down, clock-pin slew, SRAM outputs again on the route's extraction),
       fillers at the keep-out removed (``eco_passes``)
     - sign-off, SIGNOFF PASS (``signoff.rst``)
     - -0.74 extracted before the ECO, +0.09 extracted after the last pass; +0.091 at sign-off
     - -0.35 before, +0.05 after (functional and capture clocking); +0.050 at sign-off
     - as run G
     - 0 violations after each pass, no antenna violation; sign-off DRC and LVS clean
     - 682,086, 53.5%
   * - run H: run G's main route, ECO in three passes with the clock, fanout, SRAM-output and
       ``test_mode`` repairs, output and test-mode hold, and rebuffer chains removed
       (``eco_passes``)
     - sign-off (``signoff.rst``)
     - -0.74 extracted before the ECO, +0.12 extracted after the last pass
     - -0.35 before, +0.05 after (functional and capture clocking)
     - as run G
     - 0 violations after the last pass, no antenna violation; 36 nets of the test pass unrouted
     - 683,468, 53.5%
   * - run G: run F's clock-tree database, routing views for the bank rows' SRAMs only, ECO with
       clock-leaf regrouping and antenna repair with the congestion allowance (``rc_model``)
     - ECO, stopped
     - -0.74 / -0.90 extracted before the ECO, +0.19 by the ECO's estimate
     - -0.35 extracted before the ECO
     - 0, wirelength 3.599 m
     - main route and the ECO's route 0 violations; 5 shorts of ``rx_clk_core`` over the table
       SRAM after the first antenna round
     - as run F
   * - run F: run E with the channels blocked in the second global placement, no clock-gate
       taps on the pad's net, ECO routing only its own nets and the main route's violating
       ones (``rc_model``), N_CH = 4
     - sign-off, not passed (``signoff.rst``)
     - -0.003 / -0.003 (extracted, sign-off); -0.96 / -3.42 placement; -1.29 after the tree (one path); -0.84 / -1.01 at global route;
       -0.55 / -0.58 extracted before the ECO, +0.09 by the ECO's estimate after its repair
     - -0.41 (clk_rx, slow) at global route; -0.24 extracted before the ECO
     - 0 after 4 extra rounds, 7.83% usage
     - main route: 5 shorts of one clk_rx leaf net on Metal5 after 54 iterations; after the ECO 35
       router markers, sign-off: 4 shorts over the table SRAM, decks clean but density in 3
       windows at the keep-out
     - 674,529 um2 in 39,501 cells, 53.4%; clk_core after the tree 2.72 to 3.25 ns, skew 0.53 ns;
       routed 2.19 to 3.19 ns, skew 1.00 ns (slow)
   * - run E: wire model fitted to run C's extraction, 1 ns transition limit in placement
       repair, ECO with the channels' rows restored and its changed nets estimated
       (``rc_model``), N_CH = 4
     - detailed route, stopped
     - -0.94 / -4.79 placement; +0.13 after the tree; -0.22 / -0.75 at global route
     - +0.12 after the tree; -0.26 at global route
     - 0 after 24 extra rounds (10 minutes), 8.56% usage
     - stalled at 150 to 167 violations (Metal4 and Metal5 shorts against the supply straps over
       the top row's eastern banks) from the sixth to the ninth iteration; stopped
     - clk_core after the tree 3.00 to 3.77 ns, skew 0.77 ns; at global route 3.00 to 4.19,
       1.18 ns
   * - run C: channel buffers, channels free of logic, router derating 0.5 / 0.05, clock nets on
       Metal4 and Metal5, clk_core branches with a rebuilt root, ECO with repair and antenna
       rounds in the SRAMs' routing views, GDS, full sign-off (``channel_buffers``, ``signoff``),
       N_CH = 4
     - sign-off, not passed
     - -1.76 / -20.4 (extracted, sign-off); -0.41 / -1.19 at global route; +0.09 / 0 after the tree
     - +0.01 (ECO's extraction); sign-off: functional met at fast, -0.37 in shift and capture
     - 0 after 5 extra rounds (3.2 minutes at 12 threads)
     - no router violation after 10 iterations (20 minutes); sign-off decks clean but density (M1.j, M2.j, M1Fil.h 15, M2Fil.h 9, AFil.g2 1)
     - 645,651 um2 in 38,372 cells, 53.1%; clk_core routed 2.45 to 3.44 ns, skew 1.00 ns
   * - run D: run C's placement, test clock muxes hung early (``channel_buffers``), N_CH = 4
     - clock tree
     - +0.06 / 0 after the tree
     - +0.015 (fast); capture mode -0.07 (fast)
     - not run
     - not run
     - clk_rx 1.69 to 1.96 ns
   * - run B: channel buffers, channels' rows removed, router derating 0.65 / 0.15
       (``channel_buffers``), N_CH = 4
     - global route, stopped
     - placement -0.98 / -3.3 (clk_spi, met after the tree)
     - not run
     - 1,354 congested edges after 10 rounds, in the top row's channel
     - not run
     - 346 nets across the top row, 34 across the bottom row
   * - run A: channel buffers, channels open to logic, clk_core branches (``channel_buffers``), N_CH = 4
     - global route
     - -5.66 / -246 at global route; +0.31 / 0 after the tree
     - -1.03 (fast, global route)
     - 0 after 40 rounds (9.3 minutes)
     - not run
     - 185 nets over 1 mm longer than their half-perimeter; about 3,600 cells in the top row's
       channel
   * - register groups on either side of the top row (``PLACE_REGIONS=1``), clk_core north branch
       (``CLOCK_NORTH_BRANCH=1``), repair at global route (``north_srams_south``), N_CH = 4
     - global route with repair, stopped for time
     - clock tree: +0.16 / 0 (propagated); placement -2.22 (clk_spi, as before)
     - +0.04 (slow, after the tree)
     - 1,002 after 40 rounds (north band)
     - not run
     - 344 nets cross the top row; clk_core insertion 3.81 to 4.39 ns, skew 0.58 ns; clk_spi 5.47 to
       5.79 ns
   * - register groups, first assignment (``north_srams_south``), N_CH = 4
     - placement
     - -4.77 / -63.7
     - not run
     - not run
     - not run
     - 1,698 nets cross the top row
   * - north SRAMs facing south, SRAM clock pins within 0.4 ns of the latest register, leaf window
       0.3 ns, antenna repair after routing left out, GDS, full sign-off (``north_srams_south``,
       ``signoff``), N_CH = 4
     - sign-off, not passed
     - -11.14 / -2466 (extracted, sign-off); -6.48 / -562 at global route; +0.35 / 0 after the tree
     - -1.45 (fast, sign-off); +0.08 (fast) after the tree
     - 0 after 40 rounds (12.4 minutes)
     - 4 router violations after 64 iterations (34.5 minutes at 12 threads)
     - 292 nets cross the top row; clk_core after the tree 2.99 to 3.41 ns, skew 0.42 ns; 635,412
       um2 in 37,025 cells, 53.0%
   * - detailed route capped at 10 iterations, GDS, full sign-off (``detailed_route``, ``signoff``), N_CH = 4
     - sign-off, not passed
     - -22.51 / -1962 (extracted, sign-off)
     - -3.58 (fast, sign-off)
     - 29 after 40 rounds
     - 694 router violations (657 shorts)
     - 628,604, 52.9%
   * - clock gates on earlier tree nets, SRAM taps padded (``clock_tree``), frozen outline, N_CH = 4
     - detailed route stopped at 621 violations (iteration 12) for time
     - +0.30 / 0 (propagated clocks, after the tree)
     - +0.02 (fast)
     - 29 after 40 rounds (Metal4 26)
     - see stage
     - clock tree: insertion 2.68 to 3.17 ns, skew 0.49 ns (slow)
   * - frozen outline 3326.88 x 2774.52 um, corridor 80 um, no region derating (``global_route``), N_CH = 4
     - detailed route stopped at 566 violations (iteration 12, 17 minutes for it) for time
     - +0.30 / 0 (propagated clocks, after the tree)
     - +0.05 (fast)
     - 30 after 40 rounds (Metal4 25)
     - see stage
     - clock tree: insertion 2.76 to 3.54 ns, skew 0.78 ns (slow)
   * - frozen outline, corridor 54 um, no region derating (``global_route``), N_CH = 4
     - global route; stopped in the last incremental route (GRT-0116)
     - +0.30 / 0
     - +0.06 (fast)
     - 118 after 40 rounds (Metal4 103)
     - not run
     - 53.0% after the tree
   * - SRAM routing views, 40 rounds with overflow left to the detailed router (``global_route``), N_CH = 4
     - global route (repair with global-route parasitics running at the time of writing)
     - from the clock tree: -0.16 / -0.29
     - from the clock tree: +0.08 (fast)
     - 63 (Metal4 49), 4.16 m of wire
     - not run
     - 636,990, 53.5% before repair
   * - gaps between banks closed; channels derated 0.15 (``global_route``), N_CH = 4
     - global route, stopped (9,712 at round 20; 2,689 at 30 with the gaps open)
     - -0.16
     - +0.08
     - not converged
     - not run
     - 636,990, 53.5%
   * - leaf-balanced clock trees, SRAM taps, tx_clk delay cells (``clock_tree``), N_CH = 4
     - clock tree, placement parasitics, propagated clocks
     - -0.16 / -0.29 (``clk_core``); ``clk_rx`` +3.70, ``clk_spi`` +0.14, ``clk_tx`` +0.60
     - +0.08 (fast)
     - not run
     - not run
     - 636,990, 53.5%
   * - stock tree at 100 um, then 300 um (``clock_tree``), N_CH = 4
     - clock tree; 2.5 and 1.8 ns of skew in ``clk_core``
     - -0.16 (300 um)
     - phantom -5.77 on ``txd_q`` with both corners loaded
     - 11,676 at round 5, 2,095 at round 25 of 30 (``global_route``)
     - not run
     - not measured
   * - setup repair after detailed placement (``place_repair``), N_CH = 4
     - detailed placement
     - -1.86 / -4.81 (``clk_spi``, ideal clocks); ``clk_core`` +0.11, ``clk_rx`` +3.21, ``clk_tx`` +0.13
     - not repaired
     - not run
     - not run
     - 510,075, 52.1%
   * - pad registers fixed for global placement (``place_pad_registers``), N_CH = 4
     - detailed placement
     - -6.27 / -154.9
     - -0.42
     - 2 (Metal3 and Metal5, beside the keep-out)
     - not run
     - 510,855, 52.1%
   * - regions over the south band (``place_pad_registers``), N_CH = 4
     - failed in detailed placement (809 cells)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - no placement guidance, N_CH = 4
     - detailed placement
     - not measured
     - not measured
     - not run
     - not run
     - 514,675, 52.2%

The picture of the placed floorplan, ``kholm_ti_placed.png``, is written by ``make picture``;
``kholm_ti_cts.png`` shows the clock-tree database. Excerpts of that database's reports are in
``reports.rst``. Detailed routing, the GDS and sign-off have not run yet.
