Write queue: a full-rate input in any channel order
===================================================

At one cell per core cycle on each layer with a channel order other than strict round-robin, the
FIFOs overflow (design review R46). A block that completes early holds the aligner and stops every
channel, a block that completes late leaves its channel's slots idle, and the FIFOs can drain only
when the input falls below one cell per core cycle. Every cycle that the aligner stops is one word
that stays in the FIFOs. A design that absorbs such an input therefore may not stop the aligner at
all in steady state, and the cells that a channel's early block brings must wait after the
datapath, whose rate is the input's.

First attempt: a queue of flip-flops
------------------------------------

The writer (``kh_ti_write``) got a queue of 8 words per channel (9 with N_CH = 2), 59 bits a word
(two cells and the first, frame and last flags). Every formed word goes to the banks through its
channel's queue, or straight through when the queue is empty, one word per cycle for the channels in
turn. A block's last word waits at the head of its queue until the previous block's last read is
launched in that cycle or the next, and the channel's later words wait behind it. The aligner holds
a channel's pairs only while 15 or more of its cells lie between the aligner's output register and
the banks. The control's seed logic moved to the words as they are written, so that a waiting
block's next frame does not overwrite the seeds of a block still being read. The RTL is
``write_queue.patch`` beside this record, against the commit that adds it (``patch -p1``).

The first version had the queue's word register in the same stage as the bank's write strobe; the
SRAMs then wrote the next word, and every channel's blocks but one came out wrong at cell 0. With the
word a stage later the bench passed, but the table run read 999 of 1000 of full rate on three
channels: the queue added one cycle between the aligner and the last write, which moved the slot
phase of the first block by one cycle, and a block then came one cycle late and lost one slot. A
word that meets an empty queue now passes straight through, and the bench then passed, with the
new tests of the four defects as they stood at that time, the full-rate runs among them. A trial
of run ``test=hold`` on a case of 47,872 cells in rounds of bursts of 1 to 8 cells of each channel
(made for the trial, not in the tree) showed no hold of the aligner, at most 13 cells of a channel
between the aligner and the banks and at most 6 words in a queue.

Result of the first attempt
---------------------------

The design review then read the derivation of the queue depth and showed that it misses two terms:
a block's last word holds two cells when S is even, and the first release of a run of waiting
blocks can come up to 10 cycles after its last cell left the aligner, not at once. With those, the
interface's bound (12 cells of a channel above its share at the pins) needs 10 words a channel
with N_CH = 4, and the 8 words of this attempt cover a bound of 9.

The flow's synthesis and placement of the 8-word version (4 threads, ``make place`` in a separate
folder) read:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's RTL (run P)
     - with the write queue
   * - synthesized area (um2, macros included)
     - 5,787,756
     - 5,923,162
   * - scan flops
     - 4,003
     - 5,993
   * - placed standard-cell area, utilization (floorplan check)
     - 555,709 um2, 52.1%
     - 738,430 um2, 54.1%, FAIL (limit 54.0%)

The queue adds 1,990 flops, and the placed utilization goes over the outline's limit, which the
check in CI holds. The 10 words that the bound needs would add about another 470 flops. The queue
is therefore not in the design. The interface says that a full-rate input must come in strict
round-robin order, the specification says how the waits add up otherwise, and R46 stays open. The
bench run that shows the overflow is ``make full-rate``, outside CI, and it fails on this design.

Next: a store at a fraction of a scan flop's area per bit for the waiting cells, such as a latch
array behind a wrapper, or a queue shared by the channels whose size can be derived from the
layer's bound, and then the depth from the corrected derivation.

Second attempt: a latch array
-----------------------------

Commit 3f54b6b puts the queue, now 10 words a channel, in two latch arrays per channel
(``kh_latch_ram``: even and odd halves, each row a ``sg13g2_dlhrq_1`` latch per bit behind its own
clock gate), written from one data register in the cycle after the request and read through an
and-or of the rows. The store takes 2,440 latches; the flow placed it at 53.4% (floorplan check,
limit 54.0%), against 54.1% for the 8-word queue of flip-flops. Commit e7ac0b2 holds the aligner at
a load of 18 (design review R61). The bench passes with the streams at one cell per core cycle in
any channel order, and ``make full-rate`` passes.

The layout of that RTL needed three flow changes, each found by a run:

* Run R (``make signoff`` at d875cad, 8 threads): the early sign-off's constrained check failed
  on a scan link out of a lockup latch that placement had buffered (``wire4305``). Commit 02e294d
  follows such links through the buffers. The own clock cell check counted no latch gate pin, so
  commit d875cad counts them as sinks and fails a latch that no clock pad reaches.
* Run R's closure ECO spent 100 minutes on 20,000 iterations of ``repair_timing`` over the 2,440
  latch data pins, which borrow time and read a setup slack of exactly 0, and the session ended
  in it. Commit c74366f adds the setup margin to the clocks' setup uncertainty and runs the
  repairs at -1 ps (``flow/setup_margin.tcl``), so that a borrowing latch is no violator and
  every other path keeps its margin.
* Run R2 (``make signoff`` at c74366f, 8 threads, synthesis and floorplan kept from run R) then
  closed: placement left 6 violators before the tree (``u_spi.read_frame``, -0.968 ns with ideal
  clocks), the tree stage's last repair left 3 endpoints at -0.585 ns against its 0.3 ns margin (the
arbiter's ``turn[1]``), global route had no overflow, detailed route with 0
  violations, and the closure ECO's passes ended at a setup slack of 0.000 (the latches) and a hold
  slack of +0.051 ns. Sign-off passed 26 checks and failed two: ``mutants`` (25 of 30, on the
  testbench of that commit; the tests added since catch 29 of 30) and the goal
  ``power_without_clock_mw``, 68.739 mW against 67.821. The own checks and the floorplan check
  passed: utilization 53.8% (712,829 um2 in 45,358 cells), clk_core skew 0.411 ns at slow
  (insertion 2.533 to 2.944 ns), hold buffers 1.65% of the cell area.

Run R2's power, read per instance from sign-off's power check (``power/instances.tsv``) against
run P's, grew by 1.158 mW outside the clock network. The queue's latches took 0.589 mW, nearly all
of it on their data pins: the data register loads with every accepted cell (27.6% of the
workload's cycles) and fed all 2,440 latch inputs through a tree of 418 buffers (0.167 mW). Each
channel's pointers, counts and flags were clocked in every cycle (about 0.3 mW), though in the
workload the queues stay empty. In OpenSTA's model of the kit's latch, a data toggle on a closed
``sg13g2_dlhrq_1`` costs about three times one on ``sg13g2_dlhq_1``, which is larger (30.84 um2
against 27.22).

Commit 55fc4f9 keeps the latch cell and the outline and removes the idle toggles: each half of a
channel's queue takes the data register only in a cycle in which it is written and zeros
otherwise (one AND gate a bit, and two flags a channel loaded with the register), and the
channels' state and the arbiter's registers are clock-gated by the channel's cells, words, grants
and resets (design review R62). The bench, ``make full-rate`` and the four-state reset simulation
pass on it.

Run R3 (``make signoff`` at 55fc4f9 in a clean clone, empty build folder, 8 threads) laid out that
RTL. Its power check read 67.874 mW outside the clock network, 0.865 mW under run R2's but still
0.053 mW over the goal, and the queue's share had fallen to 0.521 mW (``u_ti_write``). Per
instance, the largest consumers left that change with no cell were the read side's geometry
constants in ``kh_ti_addrgen``: 244 flip-flops that were clocked in every cycle at about 3.5 uW
each, though their settings change only while a channel is disabled and idle. Commit e9307c2
clocks them only while the channel is disabled and until the cycle after its block size settles
(design review R65). Run R3 also failed routing and LVS on 20 Metal5 shorts from its closure ECO,
whose cause lay in the flow (record *Release 1.2*, section Layout of the mended RTL).

.. list-table::
   :header-rows: 1

   * - run (commit)
     - ``power_mw - clock_power_mw`` (goal at most 67.821)
     - ``clock_power_mw`` (goal at most 8.894)
   * - P (7f9e406, release 1.1's RTL)
     - 67.581
     - 6.376
   * - R2 (c74366f, the write queue)
     - 68.739
     - 6.903
   * - R3 (55fc4f9, isolated queue inputs, gated state)
     - 67.874
     - 6.829
   * - R4 (06d02b9, gated geometry constants, and the mends of R63 and R64)
     - 67.646
     - 6.549
   * - R5 (300687e, the same RTL, gaps over the bank SRAMs blocked for the global router)
     - 67.655
     - 6.547
