Kholm-TI verification
=====================

The chip is verified at its pins by one self-checking testbench (``tb/kholm_ti_tb.sv``) against a
bit-exact reference model (``model/kholm_model.py``). The model takes the two input cell streams
and the register writes and gives the output cells of every channel in order. ``model/gen_cases.py``
turns a set of scenarios into vector files under ``tests/cases``, which the testbench reads. The
model and the testbench were written from the specification, separately from the RTL.

Model
-----

``python3 model/test_model.py`` checks the model against worked examples:

* the combiner's rounding and saturation,
* the read order of a 4 x 3 block worked by hand,
* the seed register's step and period,
* the frame rule,
* the mappers,
* table auto-increment,
* geometry rejection,
* the aligner's hunt.

The test was seen to fail on four planted faults (rounding by 2^22, ``col + row`` in the read
order, a wrong feedback tap, the frame rule rounding down). The committed vectors are checked
against the model by ``python3 model/kholm_model.py tests/cases/*``.

Testbench runs
--------------

The input is paced at exactly one cell per core cycle on average from the core period. Every run
checks that:

* each output cell matches the model's vectors where they apply,
* the bus shows zeros when ``txd_valid`` is low,
* ``txd_tag`` steps through the slots.

Every run ends with a watchdog.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - all four channels at full rate, mixed geometries and modulations, and prints
       ``FIGURE cells_per_kcycle``
   * - ``max_geometry``
     - S = 4,096, disable during read-out, re-enable while busy, geometry rejected while busy, every
       channel disabled during the read-out of its last block, a channel run alone with one-cell
       blocks (out of range) and then set within range and enabled with the others, whose blocks
       must all come out right. The RTL's assertions are held off from the out-of-range run until
       the channel's first new block leaves
   * - ``frames``
     - P_I = 2, 3 and 4, 16-cell bursts, an enhanced layer nine slots late, FEC-block weights above 64
   * - ``align``
     - layers offset by three cells, a tag mismatch, ``ALIGN_ERR`` and ``irq``, relock, and an
       input-path reset in mid-traffic with the core layer 100 cells or the enhanced layer 40 cells
       ahead at the pins. The labels carry each cell's position in its channel's stream, and once
       the hunt has settled every output cell must pair the cells of one position, in read order
       within whole blocks, with ``IRQ_STATUS`` clear. One bad enhanced-layer cell under a
       confirmed lock, after which each channel's first block must start at its first FEC-block
       start after the next FEC-block start of the stream. Three streams with one NR on every
       channel (34, 36 and 38) in shuffled rounds and the core layer 98 cells ahead, each of which
       offers a wrong lock that the next pair would confirm. A frame's first cell followed by a bad
       cell or by an input-path reset, after which the blocks from the relock on must be read
       under seeds that count the discarded block's frame (``CH_SEED`` 0xFFFF), and followed by a
       disable and an enable, after which they must be read under seeds from ``CH_SEED`` again, also
       on every channel in turn with cells of a discarded block queued behind a held last word, or
       with its frame's first cell alone waiting for its partner
   * - ``overflow``
     - both FIFOs overflow, status set again after a clear, a drop pending while its acknowledge is
       held off, no status during the input-path reset, masked ``irq``
   * - ``table``
     - table load during full-rate traffic, a write to an enabled channel, settings changed under
       traffic, a table write swept across four core cycles against reads of the same point
   * - ``reset_soft``
     - both soft resets in mid-block under traffic, swept cycle by cycle across their ends, and the
       datapath reset swept over 26 core cycles around the end of a read-out while the next
       block's last cell waits, with no assertion and the next blocks whole
   * - ``reset_chip``
     - ``rst_n`` at 100 ns in mid-block and swept across an SPI write and FIFO traffic, all resets
       together from a random state, an SPI write and a cell right after release
   * - ``spi``
     - frame during reset, back-to-back writes, cut-short and long frames, reads, minimum timings
   * - ``hold``
     - the 16-cell run pattern on every channel, with the frame-boundary assertion live; a stream
       at one cell per core cycle on each layer (S = 68, 8,000 cells) in runs of 1 to 8 cells per
       channel in a random channel order, whose fill marks must stay at 16 or below; and two streams
       beyond the interface's bound (runs of 48 cells in channel order, 384 cells, with S = 8 and
       with S = 11, whose lone last cells let a queue fill up), in which the aligner holds the
       channels, both marks must reach 20 and stay at 240 or below, and every cell must come out
       right with no assertion
   * - ``registers``
     - every address at reset and after writes of all-ones and patterns
   * - ``test_mode``
     - the chip running on ``core_clk`` with ``test_mode`` high and ``scan_en`` low

The test ``full_rate`` is not one of the twelve runs, since the bench may have twelve; ``make
full-rate`` runs it alone. Its two streams are longer than the one in ``hold``: 24,000 cells at
exactly one cell per core cycle on each layer with S = 68 in runs of 1 to 8 cells per channel in a
random channel order, and 12,000 cells in runs of 16 cells in channel order. Both fill marks must
stay at 16 or below.

The streams of ``hold`` were seen to fail on faulty copies of the RTL, none of which is committed.
The RTL before the write queue (commit c04f119) fails the stream in random order: ``FILL_MAX_CORE``
reads 225 at core cycle 6,363, and every channel gives fewer cells than it was sent. With the
aligner's hold at a load of 20 in place of 18, the stream beyond the bound with S = 8 stops on the
assertion that no cell meets a full queue (``kh_ti_write``). With the hold at 19 that stream passes,
and the one with S = 11 stops on the same assertion: the case of the design review's row R61 needs
a lone last cell queued at the bound. With every odd-half row of the queues written in every cycle
(a copy with the odd halves' write enable tied to 1), the stream with S = 11 reads wrong cells of
channel 0 and fails, where the other streams pass.

Results
-------

The figures below are from run fn5, on the RTL and the testbench of commit 72ff305, with a layout
run on 8 threads beside it::

    signoff run signoff/kholm_ti.toml --only design,bench,coverage,mutants -j 4

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - runs passing
     - 12 of 12
     - all
   * - ``cells_per_kcycle``
     - 1000
     - at least 1000
   * - line coverage
     - 100% (859 of 859)
     - 90%
   * - branch coverage
     - 100% (358 of 358)
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 14 of 20
   * - simulation time of all runs
     - 45.8 s, over the 40 s that the sign-off command advises (its note: over 40 s makes the
       gate-level and mutant checks slow). The align run takes 7.1 s of it, the longest; every run
       simulated 270 to 370 us a second
     - 40 s (advice, not a bar)

Gate-level simulation of the synthesized netlist passes every run from three random starts and from
all ones. Sign-off's gate-level check runs the routed chip's final netlist in the same way. On
run J all 12 runs passed from the same four starts.

Known survivors and gaps
------------------------

Three mutants survive, and one more of the control logic was proved equivalent by the mutant
check itself. Each survivor was analysed, and none changes a pin for any input that the
specification allows.

.. list-table::
   :header-rows: 1

   * - module
     - mutant
     - analysis
   * - ``kh_regfile``
     - the input-path soft-reset counter without a reset
     - The counter runs only while the soft reset is active and is loaded with 0 at every start,
       so a stale value is never read. The testbench applies ``rst_n`` while both soft resets
       count and sees the first cell and write taken.
   * - ``kh_ti_seed_mod``
     - bit 2 of the count after a datapath reset
     - It stores one zero seed into a slot that the next block overwrites before it is read.
   * - ``kh_ti_seed_mod``
     - the completion flag inverted
     - The seed slot is written in every cycle of the division instead of once, but a frame of at
       least 64 cells gives the 17-cycle division time to finish before its block can be read.

The collision of a table write with the mapper's read is hit by timing from the pins, about five
times in 24 writes, but the cell at the collision cannot be told from one that was mapped one cycle
earlier. The 16-cycle soft resets cannot be read back as active over SPI at the interface's timing.
A loss of whole FEC blocks in one layer that keeps the tags in step cannot be detected by design.

Release 1.1
-----------

Release 1.1 adds the fill marks ``FILL_MAX_CORE`` and ``FILL_MAX_ENH`` as an ECO. Its testbench
and model were those of release 1.0 with the ECO's testbench and model patches applied to a copy
(commit 5521af1). Release 1.2 has the patches folded into tb/ and model/, and its testbench, which
is release 1.1's, is locked beside the limits. The mark checks sit in the existing runs, since the
bench may have twelve:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks of the marks
   * - ``workload``
     - both marks after full-rate traffic, between 1 and 256
   * - ``overflow``
     - 0 after the chip reset, 256 for a FIFO filled while the aligner holds it with no cell lost,
       256 at an overflow of either FIFO and of both, a write reloading the fill of an empty FIFO
       and a read right after it, the marks through the input-path reset with a full FIFO
   * - ``registers``
     - exact marks of a FIFO held with a known number of words, a burst against a held FIFO
       within bounds from the burst's length, a read snapshot of a rising fill, a write meeting a
       new largest fill, and the marks in the register sweeps
   * - ``reset_soft``
     - both marks read after an input-path reset in mid-block and in a burst, within bounds from
       the words written, and unchanged across the datapath reset while a FIFO fills
   * - ``reset_chip``
     - both marks 0 after ``rst_n``, from known non-zero values

Every read of 0x07 or 0x0B also checks that bits 15:9 are 0. Bounds are derived from the
testbench's own traffic: a held FIFO holds the words written less the three in its output
registers, and a burst's fill is bounded by the words written, the reads possible in its span and
the 6-word lag of the interface specification (section Fill marks). ``model/test_model.py`` of
the patched copy adds ``test_fill_marks`` and ``test_fill_lag``. Each new check was seen to fail
on a copy of the RTL with one fault, none of which is committed: marks that do not hold during
the input-path reset (``reset_soft`` reads 468 against 52 to 63), a write that does not reload
the mark, a mark that the chip reset does not clear, and the two addresses swapped. Nine more
faulty copies of the new logic were run: a lost read bit 8, two wrong Gray-to-binary conversions,
a lost bit 0 of the fill, a wrong write decode, the load gated by the datapath reset, bits 15:9
set, and the enhanced mark compared with the core mark were each caught by at least one run. The
comparison ``>`` changed to ``>=`` gives the same marks and was not caught.

The figures below are from this run on the patches of commit a09a06b::

    signoff run signoff/kholm_ti_eco.toml --only design,bench,coverage,mutants

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - runs passing
     - 12 of 12
     - all
   * - line coverage
     - 100% (756 of 756)
     - 90%
   * - branch coverage
     - 100% (319 of 319)
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 14 of 20
   * - simulation time of all runs
     - 20.0 s
     - 40 s

The three survivors are those of release 1.0. The two mutants drawn in the new logic, each load
enable of a mark stuck at 0, are caught by the ``overflow`` run. No mutant was drawn in the fill
computation of ``kh_cdc_fifo``.
