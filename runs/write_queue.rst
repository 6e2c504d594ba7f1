Write queue: first attempt at a full-rate input in any channel order
====================================================================

At one cell per core cycle on each layer with a channel order other than strict round-robin, the
FIFOs overflow (design review R46). A block that completes early holds the aligner and stops every
channel, a block that completes late leaves its channel's slots idle, and the FIFOs can drain only
when the input falls below one cell per core cycle. Every cycle that the aligner stops is one word
that stays in the FIFOs. A design that absorbs such an input therefore may not stop the aligner at
all in steady state, and the cells that a channel's early block brings must wait after the
datapath, whose rate is the input's.

Attempt
-------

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

Result
------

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
