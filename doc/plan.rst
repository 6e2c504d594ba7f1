Kholm-TI specification
======================

Kholm-TI combines the core and enhanced layers of a layered-division-multiplexing (LDM) signal and
time-interleaves the combined cells for up to four RF channels. It sits between the BICM encoder card
and the OFDM modulator of a broadcast exciter. Cells enter on two input buses at up to one cell per
core cycle, are mapped to constellation points, combined, written into a ping-pong pair of
interleaver memories per channel, and leave on one output bus in a fixed slot schedule. The chip is
built in IHP SG13G2 and runs at 87.5 MHz. Registers are set over SPI. The ports and registers are
specified in the interface document (Kholm-TI interface). This edition describes release 1.1, which
adds two FIFO fill registers to release 1.0 (section Releases).

Parameters
----------

``N_CH`` is the number of channel contexts, 2 or 4. It is a parameter of the core (``kh_core``) and is
set in the chip top. The chosen value and the cell counts that decided it are in the run record
*Channel count*.

.. list-table::
   :header-rows: 1

   * - quantity
     - N_CH = 4
     - N_CH = 2
   * - interleaver banks per half
     - 1
     - 2
   * - cells per half (``CAP``)
     - 4,096
     - 8,192
   * - slot period (core cycles)
     - 4
     - 2
   * - rate per channel (Mcells/s)
     - 21.875
     - 43.75

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - use
   * - ``clk_core``
     - pad ``core_clk``
     - 87.5 MHz (25 MHz in test modes)
     - datapath, interleaver, register file, FIFO read ports
   * - ``clk_rx``
     - pad ``rx_clk``
     - 100 MHz
     - input capture and FIFO write ports
   * - ``clk_spi``
     - pad ``spi_sclk``
     - 20 MHz, runs only inside a frame
     - SPI shift register and bit counter
   * - ``clk_tx``
     - output ``tx_clk``
     - ``clk_core`` forwarded
     - output bus reference for the receiver

The frequencies in the table are the highest. Each clock may run slower, ``clk_core`` down to the
limit derived in section Crossings.
``clk_core``, ``clk_rx`` and ``clk_spi`` are mutually asynchronous. ``clk_tx`` is ``clk_core`` taken
from the clock tree leaf that clocks the output registers and driven out through an output pad.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocking
   * - ``func``
     - 0
     - 0
     - three functional clocks
   * - ``shift``
     - 1
     - 1
     - every register on ``core_clk`` at 25 MHz through the test clock muxes
   * - ``capture``
     - 1
     - 0
     - as ``shift``

In the test modes the clock muxes (``kh_clkmux``) put the ``clk_rx`` and ``clk_spi`` registers on
``core_clk``, the reset synchronizers are bypassed so that ``rst_n`` acts directly, and every clock
gate is forced open while ``scan_en`` is high. The SPI frame reset then follows ``rst_n`` alone and
ignores ``spi_cs_n``. While ``test_mode`` is high, the eight scan chains take their inputs from
``rxe_label[7:0]`` and drive ``txd_i[7:0]`` through the scan-out muxes.

Data path
---------

Cell flow
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``kh_rx_capture`` (two)
     - ``clk_rx``
     - registers the layer's pins, writes one FIFO word per valid cell, flags overflow
   * - ``kh_cdc_fifo`` (two)
     - ``clk_rx`` / ``clk_core``
     - 256 x 16 two-port SRAM FIFO with Gray pointers and a first-word fall-through head register
   * - ``kh_layer_align``
     - ``clk_core``
     - pops both FIFOs together, checks alignment, frames TI blocks and frames per channel
   * - ``kh_core_mapper``
     - ``clk_core``
     - QPSK or 16QAM point from registers
   * - ``kh_enh_mapper``
     - ``clk_core``
     - non-uniform point from the constellation table, quadrant from the label
   * - ``kh_combiner``
     - ``clk_core``
     - scales, adds, normalizes and rounds to 14-bit I and Q
   * - ``kh_ti_write``
     - ``clk_core``
     - pairs cells into 64-bit words and writes the channel's write half
   * - ``kh_ti_ctrl`` (per channel)
     - ``clk_core``
     - bank state, block swap, seeds, read progress
   * - ``kh_ti_addrgen`` (per channel)
     - ``clk_core``
     - read address of every output cell
   * - ``kh_ti_bank`` (eight)
     - ``clk_core``
     - one 2048 x 64 SRAM with its address and data mux and read register
   * - ``kh_out_fmt``
     - ``clk_core``
     - slot schedule, bank and half-word select, output registers, ``tx_clk``
   * - ``kh_spi_slave``
     - ``clk_spi``
     - SPI mode 0 frames
   * - ``kh_regfile``
     - ``clk_core``
     - registers, table write port, interrupt

No unit after the FIFOs stalls. The only flow control is the aligner's choice of when to pop the FIFOs.

Input capture and FIFOs
~~~~~~~~~~~~~~~~~~~~~~~

Each layer's pins are registered on the rising edge of ``rx_clk``. A cell is taken when its
``valid`` pin is high, and its label, tag and FEC-block start flag are written as one FIFO word.
The other bits of the word are zero. A FIFO holds at least 256 cells.

.. list-table::
   :header-rows: 1

   * - field
     - core-layer word (bits)
     - enhanced-layer word (bits)
   * - label
     - 3:0
     - 7:0
   * - tag
     - 5:4
     - 9:8
   * - FEC-block start
     - 6
     - 10

The write side counts its FIFO full when the write pointer is 256 words ahead of the read pointer as
it arrives through the write side's synchronizer. The two pointers are compared in Gray code. A
cell that arrives while its FIFO is full is dropped and raises an overflow event. Overflow events
reach the core domain through a request and acknowledge handshake (section Crossings), so that
every overflow sets its interrupt status bit again after the host has cleared it.

The read side keeps its own count of the words in the SRAM, the fill. It converts the synchronized
write pointer from Gray code back to binary and subtracts the read pointer. The fill marks
``FILL_MAX_CORE`` and ``FILL_MAX_ENH`` record the largest fill of each FIFO, so that the host can
read how close the input has come to an overflow. The fill's range, the marks' update rule and the
largest difference between the fill and the write side's count are specified with the registers
(Kholm-TI interface, section Fill marks).

Layer alignment
~~~~~~~~~~~~~~~

The aligner pairs one core-layer cell with one enhanced-layer cell. It has two states.

*Hunt*. The hunt looks for the offset between the two FIFO heads at which both show the same
FEC-block start. One layer is moved against the other, which waits. While the waiting head is not an
FEC-block start, both FIFOs are popped together and the offset stays. When it is, the moving FIFO is
popped alone, one cell per cycle, and each pop shifts the offset by one cell. When the moving head
is an FEC-block start too, the tags are compared. Equal tags lock the aligner, and the pair is used,
where the search allows a lock. Otherwise the moving head is popped alone, and the hunt goes on. Cells
popped in hunt are discarded. Both FIFOs can be popped in the same cycle, in hunt as well as when
locked.

The core layer moves first. Once it has been popped alone 121 times more than the enhanced layer
since the search began, the enhanced layer moves, and the aligner locks only once the enhanced layer
has been popped alone more often than the core layer. Once the enhanced layer has been popped alone
121 times more than the core layer, the core layer moves again, and the search turns in this way at
each limit until the aligner locks. A search therefore never leaves the offsets within 120 cells of
its start, and it tries each of them again on every pass.

A search begins at the chip reset, at the input-path reset and when a lock is confirmed, and it
starts from the offset of the FIFO heads at that moment. A lock is confirmed once every channel whose
cells have been paired from the lock pair on, the lock pair's own channel included, has passed the
checks of the locked state at a later FEC-block start. The lock pair's channel therefore has to show
its next FEC-block start exactly ``NR`` of its cells after the lock pair. A wrong lock is rarely
confirmed, because some channel's FEC-block starts or tags disagree before then, so it cannot move
the start of the search. The datapath reset does not change the search.

An alignment error under a confirmed lock leaves the offset as it is. A single bad cell then costs
only the cells up to the waiting layer's next FEC-block start, where the same offset locks again. An
alignment error under a lock that was not confirmed bars that offset, and the moving FIFO is popped
alone at least once before the aligner locks again.

Since the moving FIFO is popped alone only while the waiting head is an FEC-block start, it stops on
the cell that pairs with that head and cannot pass the offset in step without trying it. A search
therefore tries every offset up to 120 cells on one side of its start and then on the other. After a
chip reset or an input-path reset the offset in step lies within the search, because the layers'
lead is bounded at the pins (Kholm-TI interface, section Input bus). The hunt then ends in step
unless it locks at a wrong offset that no check ever fails. That happens only when shifting one layer
by 1 to 240 cells moves every channel's cells by whole FEC blocks of that channel and keeps the tags
in place. Channels sent in a fixed order with equal ``NR`` are an example, with a shift of N_CH x NR
cells (128 with N_CH = 4 and NR = 32). The layers are then paired whole FEC blocks apart, which no
alignment error reveals, and the bounds below do not hold for a later search.

A FIFO gains one word for each cell that the other FIFO is popped alone while it waits, and one for
each cell by which the lead at the pins changes. A search that first moves the wrong way leaves at
most 127 words plus the change of the lead in one FIFO (247 when the lead moves by 120), including
the five cells in the crossing, against the 259 that a FIFO holds with its output registers. A
search from a lock in step starts with the lead itself in one FIFO, at most 120 words, and keeps to
the same bound. The first pass of a search pops at most 363 cells alone and each later pass 242,
under 400 core cycles each at 0.95 cells per cycle. Each offset tried adds the wait for the next
FEC-block start of the waiting layer and, after a wrong lock, the time to its first alignment error.
The words that the hunt leaves in the FIFOs drain only as fast as the input falls short of one cell
per core cycle.

The aligner leaves reset in hunt. A channel starts on any FEC-block start, since the chip cannot
see where the encoder's TI blocks begin. The streams carry no block number, so a loss of whole FEC
blocks in one layer that keeps the tags in step cannot be detected.

*Locked*. Both FIFOs are popped together, one pair per cycle at most, when both are non-empty.
Each pair is checked for three conditions:

* the tags are equal,
* both cells or neither flag an FEC-block start,
* for a channel that has started, an FEC start comes exactly where the channel's cell count within
  the FEC block returns to 0 (every ``NR`` cells), and nowhere else.

Any failure is an alignment error. It sets ``IRQ_STATUS.ALIGN_ERR``, returns the aligner to hunt,
and discards the partly written TI block of every channel. The failing pair is discarded too.

*Channels*. A channel starts on the first locked pair with its tag that flags an FEC-block start
while the channel is enabled. From there the aligner counts the channel's cells and marks each cell
it emits with four flags: ``ti_first`` (first cell of a TI block), ``ti_last`` (last cell of a TI
block), ``frame_first`` (first cell of an input frame) and the tag. A TI block is ``S = NR x NC``
cells. The next TI block starts with the next cell, which must itself be an FEC start. Cells of a
disabled or not yet started channel are popped and discarded. A channel that is disabled, or whose
block is discarded by an alignment error or either soft reset, starts again on its next FEC-block
start.

*Holding the last cell*. A block that completes before the previous block of its channel has been read must
wait, and it waits after the datapath, so that the aligner and the other channels go on. The
interleaver's writer pairs each channel's cells into words and passes them to the banks through a
queue of 10 words per channel, or straight on when the queue is empty. A round-robin arbiter passes
one word per cycle, twice the rate at which a channel at full input forms words, so a queue that has
waited empties again. A block's last word waits at the head of its queue until the previous block's
last read is launched in that cycle or the next (``kh_ti_ctrl``), and the channel's later words wait
behind it. This keeps the first output cell of the new block within the frame-boundary latency
below. An even cell whose block is discarded before its partner comes is queued as a word of its own,
with zeros in the odd half, when the channel's next cell (the first of a new block) arrives, so that
its frame takes a seed like every other cell that leaves the aligner. An even cell still waiting when
the channel is disabled and has no cell on its way is dropped, since its block can never complete and
the seed register is reloaded. Words still in the queue when the channel is disabled are written
with no frame flag. A ``CH_EN`` write frame lasts longer than the datapath, so no cell of the channel
is on its way or waits for its partner when the channel is enabled again, and an RTL assertion
checks this. The queue is a latch array behind a wrapper (``kh_latch_ram``),
written in the cycle after the request from a register that loads with each accepted cell. Each half of each channel's queue
takes that register's value only in a cycle in which it is written, and zeros otherwise, so that its
latches' inputs stay still while other halves are written. The channel's counts, pointers and
flags, and the arbiter's registers, are clock-gated and change only with the channel's cells and
words, grants and resets.

A channel's load is its cells between the aligner's output register and the banks, a queued word
counting two cells. The aligner holds the channel's pairs when the load reaches 18, which keeps
every cell out of a full queue. A block whose read does not follow on from the previous one takes
its first read step at most 2 N_CH + 5 cycles after its last cell leaves the aligner (6 cycles in
the datapath, N_CH - 1 in the arbiter and N_CH for the slot). A later block's last word may be
written from the cycle before the previous block's last step, and its read still follows on if the
word is written within N_CH - 1 cycles after that step. With each layer at most T + B_L cells and
each channel at most T/N_CH + B cells in any T core cycles at the pins, the crossing spreads a
cell's delay by up to 2 core cycles and the aligner by B_L, and the load stays at or below
2 + B + floor((2 N_CH + 5 + B_L) / N_CH). With B_L = 2 the aligner never holds for B up to 12
with N_CH = 4 and up to 10 with N_CH = 2 (Kholm-TI interface, section Input bus). Words that a hunt
leaves in the FIFOs widen the spread by their number, and the aligner may then hold. Once the
load reaches 18, one more cell can leave the aligner, and a lone last cell or a lone even cell's word
adds one as it is queued. Only one of them can come while the load is 18 or more, since ``S`` is at
least 64 and a second lone even cell needs a new lock, under which the hold still acts, so the load
peaks at 20. An even cell, which is written into the word at the write pointer as it
arrives, therefore never meets a full queue.

Mappers
~~~~~~~

All amplitudes before the combiner are signed 16-bit values with 13 fraction bits (1.0 = 8192).

The core-layer point follows the channel's ``CH_MODE.MOD``:

.. list-table::
   :header-rows: 1

   * - modulation
     - I
     - Q
   * - QPSK (``MOD`` = 0)
     - label[1] ? -L1 : +L1
     - label[0] ? -L1 : +L1
   * - 16QAM (``MOD`` = 1)
     - label[3] ? -m_I : +m_I, with m_I = label[1] ? L3 : L1q
     - label[2] ? -m_Q : +m_Q, with m_Q = label[0] ? L3 : L1q

L1 is ``QPSK_LEVEL``, L1q is ``QAM_INNER`` and L3 is ``QAM_OUTER`` (15-bit magnitudes). QPSK ignores
label bits 3:2.

In the enhanced layer, label bits 5:0 select the point and bits 7:6 the quadrant. The
constellation table is read at address ``{tag, label[5:0]}`` (with N_CH = 2, tag bit 1 is 0). A
table word holds the first-quadrant point as two 15-bit magnitudes, I in bits 14:0 and Q in bits
30:16. Bits 15 and 31 are stored and ignored. The point is I = label[7] ? -I_t : +I_t and
Q = label[6] ? -Q_t : +Q_t.

The table is a two-port SRAM. Its content is unknown until it is written. The register file
writes port A, and the mapper reads port B only for a valid cell. A table write applies from the
next cell that reaches the table read. When a
write and the mapper's read meet on one address in one cycle, the write is performed, the read is
suppressed, and the written word is passed to the mapper, so that the cell uses the new point.
A channel's 64 points are meant to be loaded while the channel is disabled. A write to an enabled
channel's entries is allowed and applies as stated.

Combiner
~~~~~~~~

For each of I and Q, with core value ``c``, enhanced value ``e``, the channel's injection level
``g`` (``CH_GAIN``, unsigned, 16 fraction bits) and normalization ``a`` (``CH_ALPHA``, unsigned, 15
fraction bits):

1. ``p = g * e`` (32-bit signed, exact)
2. ``s = c * 256 + (p >>> 8)`` (25-bit signed)
3. ``y = a * s`` (41-bit signed, exact)
4. ``out = clamp((y + 2^23) >>> 24, -8192, 8191)`` (14-bit signed, 12 fraction bits, 1.0 = 4096)

Here ``>>>`` is an arithmetic shift, which rounds toward minus infinity.

A cell's mode, levels, gain and normalization are sampled once, in the cycle after it leaves the
aligner, and travel with it. A register write therefore applies from the next cell sampled after it
and never mixes two settings in one cell. The table is read in the cycle in which the cell leaves
the aligner. Tags 2 and 3 name no channel when N_CH = 2. Their cells are checked for alignment and
discarded.

The datapath from the aligner's output register to the combiner's output register is exactly 6 core
cycles.

Time interleaver
----------------

Geometry
~~~~~~~~

Each channel has its own geometry, set while the channel is disabled and idle.

.. list-table::
   :header-rows: 1

   * - symbol
     - register
     - meaning
     - range
   * - ``NR``
     - ``CH_NR``
     - cells per FEC block (rows)
     - 32 to 4,096
   * - ``NC``
     - ``CH_NC``
     - FEC blocks per TI block (columns)
     - 1 to 255
   * - ``S``
     -
     - cells per TI block, ``NR x NC``
     - at most ``CAP``
   * - ``P_I``
     - ``CH_PI`` + 1
     - frames per TI block
     - 1 to 4, with ``S`` at least 64 x ``P_I``
   * - ``A``
     - ``CH_STRIDE``
     - permutation stride
     - 1 to ``NR`` - 1, coprime with ``NR``
   * - ``L0``
     - ``CH_SEED``
     - first value of the seed register
     - any 16-bit value

Settings outside these ranges give an unspecified output order and cell content. The chip keeps
running and recovers once the registers are set within range and the channel is enabled again.

Frames
~~~~~~

A TI block is written as ``P_I`` input frames and read as ``P_I`` output frames. Input cell ``i`` of a
block (0 to ``S`` - 1) lies in input frame ``floor(i x P_I / S)``, and output cell ``n`` in output frame
``floor(n x P_I / S)``, so the frame boundaries are exact when
``P_I`` divides ``S`` and otherwise differ in length by one cell at most. The first output cell of
each frame is flagged on ``txd_frame_start``.

Seeds
~~~~~

Every channel has a 16-bit seed register ``L``. It holds ``CH_SEED`` while the channel is disabled and
while the datapath is in reset. Each time the first cell of an input frame is written, that frame
takes the seed ``s = L mod NR`` and ``L`` steps once::

    L_next = {L[14:0], L[15] ^ L[14] ^ L[12] ^ L[3]}

Every cell that leaves the aligner while its channel stays enabled is written, so frames of a block
that is later discarded take their seeds too. A frame whose first cell is still on its way to the
banks when its channel is disabled takes no seed and does not step ``L``, also when that cell is
written after the channel is enabled again. A ``CH_SEED`` of 0 keeps ``L`` at 0, and every frame then takes seed 0.
FEC block ``k`` of a TI block takes the seed of the frame in which its first
cell is written, frame ``floor(k x P_I / NC)``. Up to four seeds are kept for each half.

Write order
~~~~~~~~~~~

Cell ``i`` of a TI block is stored in word ``i >> 1`` of the channel's write half, in bits 31:0 for
even ``i`` and bits 63:32 for odd ``i``. A cell occupies 32 bits, with I in bits 13:0, Q in bits
27:14 and zero in bits 31:28. With N_CH = 2 a half is two banks, and word bit 11 selects the bank.
Words are written whole. The last word of a block with odd ``S`` has zero in bits 63:32.

Read order
~~~~~~~~~~

Output cell ``n`` of a TI block (0 to ``S`` - 1) is read from cell index ``i(n)``::

    col = n div NR
    row = n mod NR
    k   = (col - row) mod NC
    s_k = seed of FEC block k
    i(n) = k x NR + ((A x row + s_k) mod NR)

This composes the cell permutation ``row -> (A x row + s_k) mod NR`` within each FEC block with the
twisted block interleaver. In that interleaver FEC block ``k`` is written diagonal-wise (its row
``r`` lands in column ``(k + r) mod NC``), and the matrix is read column by column.

Bank state and block swap
~~~~~~~~~~~~~~~~~~~~~~~~~

A channel's two halves alternate. Writes go to the write half. When the last word of a block is
written, the halves swap at once. The finished block becomes the read half and is read out in the
channel's slots, one cell per slot, in the order above. The other half then takes the next block.
A block is finished once its last cell has left the aligner. A finished block is always read out
whole, also after its channel is disabled, an alignment error or an input-path reset.
``STATUS.BUSY`` is
high for a channel while a finished block of it is still being read or waits to be written, and while
a cell of it is on its way from the aligner to the banks. While a channel is disabled and not busy,
both its halves return to their state after reset, so that a channel recovers from any setting once it is set within range and enabled
again.

Slot schedule and output
~~~~~~~~~~~~~~~~~~~~~~~~

Core cycles are numbered by a free-running slot counter, and slot ``t`` belongs to channel
``t mod N_CH``. The counter runs on through the datapath reset. In a channel's slot, if it has a
block in read-out, one cell is read and appears on
the output bus with ``txd_valid`` high and ``txd_tag`` equal to the channel. Otherwise the bus shows
``txd_valid`` low for that cycle, and ``txd_i``, ``txd_q`` and ``txd_frame_start`` are 0. The output
registers change on the rising edge of ``clk_core``, and the receiver samples them on the next
rising edge of ``tx_clk``.

Frame-boundary latency
~~~~~~~~~~~~~~~~~~~~~~

The first cell of a finished TI block is launched from the output registers at most 7 core cycles
after the clock edge at which the SRAM writes the block's last word (E0). With the pad delays,
this brings it to the pins within the 8 core cycles that the statement of work allows. An
assertion in ``kh_ti_ctrl`` checks the bound on every block.

The read of a cell takes four clock edges:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - L
     - the bank's address registers load, which launches the read
   * - L+1
     - the SRAM reads
   * - L+2
     - the read register loads
   * - L+3
     - the output register loads

The first read of a block loads the bank's address registers (edge L) at E0 + w at the earliest,
where w (0 to N_CH - 1) is the wait for the channel's slot, so the first cell reaches the output
register at E0 + 3 + w. The write queue (section Layer alignment, Holding the last cell) lets the previous
block's last read load its address registers at E0 at the latest. When that read takes
the channel's slot at E0, the first read takes the next one, at E0 + N_CH. This
gives the worst case of 7 cycles with N_CH = 4 and 5 with N_CH = 2. The first read reaches the SRAM
at E0 + 1 at the earliest, after the write has completed.

Throughput
~~~~~~~~~~

With every channel enabled and the input paced at one cell per core cycle, the output carries one
cell per core cycle in steady state. The testbench prints ``FIGURE cells_per_kcycle N``, the output
cells per 1000 core cycles over whole TI blocks in steady state, rounded down. The goal is 1000.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
     - minimum length
   * - chip reset
     - ``rst_n`` low, asserted asynchronously
     - every register
     - 100 ns
   * - input-path reset
     - ``CTRL.SRST_IN`` write
     - input capture, both FIFOs, the aligner
     - 16 core cycles, timed by the chip
   * - datapath reset
     - ``CTRL.SRST_DP`` write
     - the aligner's channel state, mappers, combiner, interleaver, output
     - 16 core cycles, timed by the chip
   * - SPI frame reset
     - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - 50 ns

The chip reset is released synchronously in each domain through a two-stage reset synchronizer
(``kh_reset_sync``). Release takes up to 3 cycles of the domain's clock after ``rst_n`` rises. The
register file is cleared only by the chip reset.

While the input-path reset is active, cells on the input pins are not written and raise no
overflow, and the aligner returns to hunt. The datapath reset does not change the aligner's lock.
While it is active, the aligner pops and discards cells, and the output bus shows ``txd_valid``
low. Either soft reset discards the partly
written block of every channel, so the first TI block after it starts on an FEC-block start. The
datapath reset also ends the read-out of finished blocks and reloads every seed register.

The fill marks are cleared to 0 by the chip reset alone. They hold their values while the
input-path reset is active. That reset clears the read pointer one core cycle before the
synchronized write pointer follows, and for one or two cycles the difference of the two is no fill
but the write pointer from before the reset, up to 511. The datapath reset does not touch the
FIFOs, and the marks go on recording through it. In the test modes the input-path reset is kept
out of the ``clk_rx`` domain and clears only the read side. After such a reset the two pointers
are out of step, as in release 1.0, and the fill and the marks have no meaning until the next chip
reset.

The SPI slave's bit counter and shift register are reset asynchronously while ``rst_n`` is low or
``spi_cs_n`` is high, and released while ``spi_sclk`` is low. The write holding register and the
request toggles are cleared only by ``rst_n``. The host must wait 100 ns after ``rst_n`` rises before
it lowers ``spi_cs_n``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - FIFO write pointer (Gray)
     - ``clk_rx``
     - ``clk_core``
     - two-stage synchronizer
   * - FIFO read pointer (Gray)
     - ``clk_core``
     - ``clk_rx``
     - two-stage synchronizer
   * - overflow request and acknowledge toggles
     - ``clk_rx`` / ``clk_core``
     - the other
     - two-stage synchronizer
   * - input-path reset
     - ``clk_core``
     - ``clk_rx``
     - reset synchronizer
   * - SPI write and read request toggles
     - ``clk_spi``
     - ``clk_core``
     - two-stage synchronizer
   * - SPI write holding register
     - ``clk_spi``
     - ``clk_core``
     - qualified by the write request
   * - read snapshot
     - ``clk_core``
     - ``clk_spi``
     - held stable from the read request until the frame ends
   * - ``rst_n``
     - pad
     - every domain
     - reset synchronizer

In the overflow handshake, the ``clk_rx`` side sets a pending bit on every dropped cell. When the
pending bit is set and the request toggle equals the synchronized acknowledge, it flips the request
toggle and clears the pending bit. A drop in that cycle keeps the bit set. The core side sets the
overflow status bit whenever the synchronized request differs from its acknowledge toggle, and then
copies the request into the acknowledge. Drops that fall within one handshake set the status bit
once.

The SPI crossings set the lowest ``core_clk``. A request toggle reaches the first stage of its
synchronizer within 11.428 ns of the ``spi_sclk`` edge that flips it (the crossing's bound), and
that stage takes it within one core cycle. The second stage follows one cycle later, and at the
next edge the register file loads the read snapshot or takes the write from the holding registers,
3 core cycles from the synchronizer's input. A soft reset written over SPI starts one cycle after
the take and lasts 16 cycles. The snapshot reaches the SPI shift register within a second bound of
11.428 ns. At 20 MHz on ``spi_sclk``, with frames spaced as closely as the interface allows (25 ns
from the last rising edge to ``spi_cs_n`` high, 50 ns high, 25 ns to the next first rising edge),
the table gives the slowest ``core_clk`` for each request.

.. list-table::
   :header-rows: 1

   * - request
     - from
     - must be done before
     - time (ns)
     - core cycles
     - lowest ``core_clk``
   * - read snapshot loaded
     - bit 7
     - bit 15, when the shift register takes it
     - 8 x 50 - 2 x 11.428 = 377.1
     - 3
     - 7.96 MHz
   * - write taken
     - bit 23
     - bit 7 of the next frame, when the holding address reloads
     - 25 + 50 + 25 + 7 x 50 - 11.428 = 438.6
     - 3
     - 6.84 MHz
   * - soft reset ended
     - bit 23 of the write to ``CTRL``
     - the next write's take
     - 25 + 50 + 25 + 23 x 50 - 11.428 = 1238.6
     - 18 (1 of synchronizer phase, 1 to the reset, 16 of reset)
     - 14.53 MHz

``core_clk`` must therefore run at 15 MHz or more while ``spi_sclk`` runs at 20 MHz. The last row
keeps an SPI write out of a soft reset that the write before it started, which the interface
document takes as given (Kholm-TI interface, section Meeting requests).

Test
----

Every register of the design except the SRAMs is on a scan chain. The spare flops, which hold no
function until a later change in metal uses them, are on none, and neither are the latches of the
write queues. Their clock gates open in shift, so each row then takes the queue's data register,
a scan flop, and in capture they are read like any other logic. The eight chains are balanced and
stitched by placement. A lockup latch joins a chain where it crosses between clock trees, and no chain ends on
the first stage of a synchronizer. Every register bank with an enable is clock-gated through
``kh_clkgate`` (``sg13g2_slgcp_1``, test enable ``scan_en``).

Pads and floorplan
------------------

The outline was fixed at RTL freeze from the cell area of the frozen RTL's clock-tree database.
The core holds the cells and macros at 53% of its area less the keep-out, with an aspect ratio of
1.2, wider than tall. The die adds the pad ring, 337.5 um on each side.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard-cell area (clock tree and hold buffers included)
     - 636,990 um2
   * - macro area (11 SRAMs)
     - 4,144,377 um2
   * - keep-out, as built
     - 204,229 um2
   * - core area, (cells + macros) / 0.53 + keep-out
     - 9,225,676 um2
   * - core width and height, sqrt(1.2 x area) and width / 1.2
     - 3327.28 x 2772.74 um
   * - core as built (6931 sites, 734 rows)
     - 3326.88 x 2774.52 um
   * - die
     - 4003 x 3453 um

The pad list by side, the floorplan and the power grid are in the floorplan document (Kholm-TI
floorplan).

Releases
--------

Releases 1.0 and 1.1 are both signed off (runs/signoff.rst). Release 1.1 adds ``FILL_MAX_CORE`` and ``FILL_MAX_ENH`` as a
functional ECO on the release 1.0 layout. Nothing else differs. The pins, the other registers and
the interface timing are those of release 1.0. A release 1.0 part lacks both registers and reads 0
at their addresses.

In the RTL each mark is a bank of nine registers behind its own clock gate (``kh_clkgate``), like
every other register bank. A mark loads the fill when it is written or when the fill exceeds it,
and never while the input-path reset register is set. In the layout the gate of each bank is split
into two gates of at most eight registers, because the kit's Liberty sets a fanout limit of 8.
The four gates take their clock from a leaf of the north branch of ``clk_core`` that has room,
through two delay cells each, and drive their registers through a buffer, so that the banks are
clocked within the skew limit of the frozen tree and each gate's enable is timed against a clock
near that of the registers that launch it. The ECO adds no crossing, because the fill is
computed in the core domain from the write pointer after its synchronizer.
