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
     - S = 4,096, disable during read-out, re-enable while busy, geometry rejected while busy
   * - ``frames``
     - P_I = 2, 3 and 4, 16-cell bursts, an enhanced layer nine slots late, FEC-block weights above 64
   * - ``align``
     - layers offset by three cells, a tag mismatch, ``ALIGN_ERR`` and ``irq``, relock
   * - ``overflow``
     - both FIFOs overflow, status set again after a clear, a drop pending while its acknowledge is
       held off, no status during the input-path reset, masked ``irq``
   * - ``table``
     - table load during full-rate traffic, a write to an enabled channel, settings changed under
       traffic, a table write swept across four core cycles against reads of the same point
   * - ``reset_soft``
     - both soft resets in mid-block under traffic, swept cycle by cycle across their ends
   * - ``reset_chip``
     - ``rst_n`` at 100 ns in mid-block and swept across an SPI write and FIFO traffic, all resets
       together from a random state, an SPI write and a cell right after release
   * - ``spi``
     - frame during reset, back-to-back writes, cut-short and long frames, reads, minimum timings
   * - ``hold``
     - the 16-cell run pattern on every channel, with the frame-boundary assertion live
   * - ``registers``
     - every address at reset and after writes of all-ones and patterns
   * - ``test_mode``
     - the chip running on ``core_clk`` with ``test_mode`` high and ``scan_en`` low

Results
-------

The figures below are from this run on commit 17e653b::

    signoff run signoff/kholm_ti.toml --only design,bench,coverage,mutants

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
     - 100% (740 of 740)
     - 90%
   * - branch coverage
     - 100% (313 of 313)
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 14 of 20
   * - simulation time of all runs
     - 25.8 s
     - 40 s

Gate-level simulation of the synthesized netlist passes every run from three random starts and from
all ones. Sign-off's gate-level check runs the routed chip's final netlist in the same way. On
run J all 12 runs passed from the same four starts.

Known survivors and gaps
------------------------

Three mutants survive. Each was analysed, and none changes a pin for any input that the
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
