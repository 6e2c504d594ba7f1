Kholm-TI integration notes
==========================

Kholm-TI is delivered as a complete chip in IHP SG13G2. A die of 4003 x 3453 um carries a ring of 88
pad sites, of which 83 hold bonded pads and five are kept for a process and temperature monitor,
with seal ring and fill around a core of 3326.88 x 2774.52 um. The core holds 11 SRAMs and, in the
routed database of run N, 40,039 standard cells (39,435 logic, register, buffer and clock cells and
604 antenna diodes) besides 295,355 fill cells. The north pads take the core-layer and
enhanced-layer input buses with their clock ``rx_clk``. The south and west pads drive the output bus
of 14-bit I/Q cells with the forwarded clock ``tx_clk``, and the east pads carry the core clock, the
reset, SPI, the interrupt and the test controls. These notes are for the package, board and system
teams. Pins and registers are specified in the interface document (Kholm-TI interface), and the
floorplan, pad ring and power grid in the floorplan document (Kholm-TI floorplan).

Runs and reports
----------------

Every measured figure in these notes comes from run N, the ``make signoff`` in a clean clone at
commit a10af42 from an empty build folder, whose sign-off and release run ended in SIGNOFF PASS
(Sign-off runs, section Sign-off of run N and the release run). It is the database of release
1.0. The figures were first read from the reports of run M, an earlier build of the same flow.
Run N's timing, drop and power reports, its scan chain list and the pad table generated from its
pad list were compared with run M's file by file and are the same but for the build folder's path
and the run named in the pad table's heading. Report paths
below are relative to the run's sign-off folder ``build/signoff/kholm_ti`` or its build folder
``build/kholm_ti``. When another run is signed off, each figure is read again from the same
report of that run.

.. list-table::
   :header-rows: 1

   * - figures
     - report of run N
   * - verdict, cell and area counts, power, static drop, exception counts
     - ``report.json``
   * - slack per endpoint, worst paths
     - ``timing/<mode>/<corner>/sta.tsv``, ``setup.rpt``, ``hold.rpt``
   * - static drop and segment currents per rail
     - ``ir/VDD.log``, ``ir/VSS.log``
   * - standard cells without antenna diodes, scan shift, keep-out
     - the own checks (``scripts/checks.mk``) in the same ``make signoff``
   * - pads and bond order
     - the pad list of ``3_place.odb`` and ``final.odb`` (Kholm-TI pad list)
   * - antenna diodes and fill cells
     - ``final.odb``, read with OpenROAD

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the modes
``func``, ``shift`` and ``capture``.

Hand-off views
--------------

``make handoff`` writes the views of the final database into ``build/kholm_ti/handoff``, opens
each of them with the tool an integrator would use, and writes the clock and hold reports
(``kholm_ti_clocks.txt``, ``kholm_ti_hold.txt``). What was opened, and how the timing model
compares with sign-off, is recorded in Hand-off views. Each corner's Liberty and SPEF come
from an OpenROAD session with that corner's libraries alone. The SPEF is extracted with the
platform's OpenRCX rules, which are nominal, and its capacitance is scaled by 1.12 at the slow
corner and 0.88 at the fast one. The Liberty views are timed from the functional constraints
without the board's driving cell, because the timing model would otherwise count that cell into
every arc from an input. In the Liberty views ``tx_clk`` has one positive-unate combinational arc
from ``core_clk``, so ``clk_tx`` must be defined on the board as a generated clock of ``core_clk``
at that pin, as in the functional SDC. The model is optimistic at the inputs by up to 0.28 ns in
setup and 0.18 ns in hold at the slow corner (run N, liberty check of ``make handoff``), mostly
because its internal delays carry no derate, and should be used with that margin. At the outputs
it is pessimistic: the arc from ``core_clk`` to each data output and the arc to ``tx_clk`` both
carry ``clk_core``'s path from the ``core_clk`` pad to the branch that parts them, and a board
derates that shared path early in one arc and late in the other, where flat timing removes that
pessimism. The output bus's hold reads about 0.10 ns lower in the fast view than at sign-off, and
its setup about 0.19 ns lower in the slow view (run R8). The closure ECO therefore gives each data
output a delay cell until its fast-corner hold, timed without pessimism removal, is at least 0.05
ns (``flow/eco_tx.tcl``).

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/kholm_ti/handoff``
   * - GDS with seal ring and fill
     - ``kholm_ti.gds``
   * - abstract
     - ``kholm_ti.lef``
   * - netlist, without and with supply pins
     - ``kholm_ti.v``, ``kholm_ti.pg.v``
   * - timing model per corner
     - ``kholm_ti_slow.lib``, ``kholm_ti_fast.lib``
   * - parasitics per corner
     - ``kholm_ti_slow.spef``, ``kholm_ti_fast.spef``
   * - constraints per mode, copies of ``constraints/``
     - ``kholm_ti_func.sdc``, ``kholm_ti_shift.sdc``, ``kholm_ti_capture.sdc``

The pad list with bond order is a table of its own (Kholm-TI pad list). ``make pad-list`` writes it
from the final database to ``build/kholm_ti/kholm_ti_pads.csv``, and ``make pad-table`` turns that
file into the table.

Pads and bonding
----------------

The signal pads are the kit's 3.3 V CMOS pads, ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut30mA`` for outputs, and the supply pads are the kit's ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Each pad stands behind a
70 x 70 um bond pad. Bond 1 is the northernmost pad of the west side, and the numbering runs
counter-clockwise. The five reserved sites north of the keep-out are bonds 84 to 88. They hold I/O
filler and no bond pad, so they are left unbonded until the monitor's supplies are added. In run N
the pad list of the final database has the same 88 rows as that of the placed database.

.. list-table:: pad sites by side (run N, pad list of ``final.odb``)
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
     - reserved sites
     - bonds
   * - west
     - 14 (``txd_q``)
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
     - 0
     - 1 to 18
   * - south
     - 19 (``tx_clk``, ``txd_frame_start``, ``txd_valid``, ``txd_tag``, ``txd_i``)
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
     - 0
     - 19 to 43
   * - east
     - 9 (``core_clk``, ``rst_n``, SPI, ``irq``, ``scan_en``, ``test_mode``)
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
     - 0
     - 44 to 56
   * - north
     - 21 (``rx_clk``, ``rxc_*``, ``rxe_*``)
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
     - 5
     - 57 to 88

Supplies and static drop
------------------------

The core runs from 1.2 V on ``VDD`` and ``VSS``, and the pads from 3.3 V on ``IOVDD`` and ``IOVSS``.
The core takes six ``VDD`` and six ``VSS`` pads, two of each on the north and south sides and one on
the east and west sides, and the I/O ring one ``IOVDD`` and one ``IOVSS`` pad on each side. The
split is derived in the floorplan document (Kholm-TI floorplan, section Supply pads). Every supply
pad must be bonded. Sign-off fed the core grid at all six pads of each core rail, and the I/O ring
is fed from one pair of pads on each side.

.. list-table:: static drop of the core grid against the specification's 3% (run N, ``report.json``, ``ir/VDD.log``, ``ir/VSS.log``)
   :header-rows: 1

   * - rail
     - worst drop
     - worst at
     - largest segment current
   * - ``VDD``
     - 0.222% (2.66 mV)
     - ``clkbuf_4_9__f_u_core.clk_rx_regs`` (2377.68, 2959.23)
     - 4.27 mA
   * - ``VSS``
     - 0.224% (2.69 mV)
     - ``wire3290`` (3459.32, 1943.22)
     - 5.09 mA

The drop is static, with ideal supplies at the six pin shapes of each rail on TopMetal2, for the
27.0 mW that the core draws at the typical corner on the workload (run N, ``ir/VDD.log``). It is an
estimate. The pads' own current is left out, and ``IOVDD`` and ``IOVSS`` are not analysed because
they feed no logic cell or macro. The SRAMs enter through their abstracts and their typical-corner
Liberty power, so the drop inside them is not known. The I/O ring carries the outputs' charge into
the 10 pF board loads. With every data output toggling each core cycle this is about 52 mA from
``IOVDD``, a hand estimate of the floorplan document that no run has analysed on the grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - frequency
     - use
   * - ``core_clk``
     - ``clk_core``
     - 87.5 MHz (11.428 ns), 25 MHz in the test modes
     - datapath, interleaver, register file, FIFO read ports
   * - ``rx_clk``
     - ``clk_rx``
     - 100 MHz (10 ns)
     - input capture, FIFO write ports
   * - ``spi_sclk``
     - ``clk_spi``
     - 20 MHz (50 ns) at most, running only inside a frame
     - SPI shift register and bit counter
   * - ``tx_clk`` (output)
     - ``clk_tx``
     - ``clk_core`` forwarded
     - reference of the output bus

The frequencies are the highest. Each clock may run slower, ``core_clk`` no slower than 15 MHz
while ``spi_sclk`` runs at 20 MHz, which the SPI crossings require (Kholm-TI specification, section
Crossings). Each input bus takes at most one cell per ``rx_clk`` cycle, so an input at one cell per
core cycle needs ``rx_clk`` at least as fast as ``core_clk``. The FIFO fill figures of the interface
document (sections Fill marks and Meeting requests) are counted at the frequencies in the table.

The three input clocks are mutually asynchronous. The constraints assume a 50% duty cycle on each,
and no other duty cycle was timed. Inputs are timed as driven by an ``sg13g2_buf_4`` at the pin,
which gives edges of about 0.3 to 0.4 ns at the slow corner (run N,
``timing/func/slow_1p08V_125C/setup.rpt``). Slower board edges add delay that is not in the margins
below. Every output is timed into 10 pF, where its rising edge takes 2.44 ns at the slow corner
(same report). The setup uncertainty is 3% of each period and the hold uncertainty 50 ps, on top of
a 5% derate on every cell and net.

Input buses
-----------

Both layers are sampled on the rising edge of ``rx_clk``. The board must hold each input stable from
4.5 ns after one rising edge of ``rx_clk`` at the pins until 1.0 ns after the next. A setup margin
below is extra delay that a data pin may have over ``rx_clk``, and a hold margin is time by which it
may come earlier.

.. list-table:: input bus margins against ``rx_clk`` (run N, ``timing/func/<corner>/sta.tsv``)
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold, capture registers (ns)
     - hold, scan chain head (ns)
   * - slow
     - +4.104 (``rxe_label[6]``)
     - +0.287 (``rxe_label[7]``)
     - +0.393 (``rxe_label[4]`` to ``u_rx_enh.tag_q[1]``)
   * - typical
     - +4.596 (``rxe_label[6]``)
     - +0.494 (``rxe_label[7]``)
     - +0.554
   * - fast
     - +4.850 (``rxc_label[3]``)
     - +0.623 (``rxe_label[7]``)
     - +0.661

The thinnest input hold margin is at the slow corner, on ``rxe_label[7]`` into
``u_rx_enh.label_q[7]``. A data line may therefore reach the pins at most 0.287 ns earlier than the
constraints assume. The scan data pin of the first register of each chain is timed in the
functional mode as well, and at the slow and typical corners one of them sets the setup margin
(``rxe_label[6]`` to ``u_rx_enh.fec_start_q``). A data line that is longer than ``rx_clk`` on the
board moves margin from setup to hold.

Output bus
----------

Outputs change after the rising edge of ``clk_core``, and the receiver samples them on the next
rising edge of ``tx_clk``, with 5.0 ns setup and 1.0 ns hold at the receiver and 10 pF on every pin.
A setup margin below is extra board delay that a data pin may have over ``tx_clk``, and a hold
margin is extra delay that ``tx_clk`` may have over a data pin. The board skew between ``tx_clk``
and the data must stay within -0.105 ns (``tx_clk`` later) and +0.311 ns (data later) at the
receiver.

.. list-table:: output bus margins against ``tx_clk`` (run N, ``timing/func/<corner>/sta.tsv``)
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - slow
     - +0.311 (``txd_i[13]``)
     - +2.386 (``txd_frame_start``)
   * - typical
     - +2.475 (``txd_i[13]``)
     - +0.906 (``txd_frame_start``)
   * - fast
     - +3.665 (``txd_i[13]``)
     - +0.105 (``txd_q[6]``)

The output pads fall faster than they rise, so the data leave the core behind ``tx_clk`` through
delay cells in front of each data pad, set at the fast corner for the receiver's hold.

SPI
---

The chip is an SPI mode 0 slave. It samples ``spi_mosi`` on the rising edge of ``spi_sclk`` and
changes ``spi_miso`` after it, and the host samples ``spi_miso`` on the next rising edge. The host
changes ``spi_mosi`` after the falling edge and must have it valid within 22.5 ns of that edge at
the pins. ``spi_miso`` is valid within 27.5 ns of the rising edge. ``spi_cs_n`` falls at least 25 ns
before the first rising edge and rises no earlier than the falling edge after the last one. The full
timing at the pins is in the interface document (Kholm-TI interface, section SPI).

.. list-table:: SPI margins (run N, ``timing/func/<corner>/sta.tsv``)
   :header-rows: 1

   * - check
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``spi_mosi`` setup
     - +0.722
     - +0.815
     - +0.891
   * - ``spi_mosi`` hold
     - +23.739
     - +24.183
     - +24.450
   * - ``spi_miso`` setup at the host
     - +19.039
     - +21.695
     - +23.023
   * - ``spi_miso`` hold at the host
     - +5.790
     - +3.365
     - +2.211
   * - ``spi_cs_n`` recovery
     - +21.634
     - +22.389
     - +22.828
   * - ``spi_cs_n`` removal
     - +25.006
     - +24.970
     - +24.943

The ``spi_mosi`` setup margin is small. It is met only because the ``spi_sclk`` tree delays the
capture edge at ``u_spi.read_frame`` by 1.536 ns at the slow corner, against 1.5 ns of uncertainty
and 0.3485 ns of setup (run N, ``timing/func/slow_1p08V_125C/setup.rpt``). Without that delay the
path would miss by 0.814 ns. A host that changes ``spi_mosi`` later than 22.5 ns after the falling
edge, or a low phase of ``spi_sclk`` shorter than 25 ns, takes the difference off the 0.722 ns.

Resets and start-up
-------------------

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
     - ``CTRL.SRST_IN`` written with 1
     - input capture, both FIFOs, the aligner
     - 16 core cycles (182.8 ns), timed by the chip
   * - datapath reset
     - ``CTRL.SRST_DP`` written with 1
     - the aligner's channel state, mappers, combiner, interleaver, output
     - 16 core cycles (182.8 ns), timed by the chip
   * - SPI frame reset
     - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - 50 ns between frames

The chip reset is released in the ``clk_core`` and ``clk_rx`` domains through two-stage reset
synchronizers, which release within 3 cycles of the domain's clock after ``rst_n`` rises. The SPI
slave's bit counter and shift register take ``rst_n`` directly and are released while ``spi_sclk``
is low. The register file is cleared only by the chip reset. The effect of each reset on the pins,
and what a port does while the logic behind it is in reset, are specified in the specification
(Kholm-TI specification, section Resets) and the interface document.

The start-up sequence is:

#. Bring up ``VDD`` and ``IOVDD`` with ``rst_n`` low, ``test_mode`` and ``scan_en`` low,
   ``spi_cs_n`` high and ``spi_sclk`` low.
#. Run ``core_clk`` and ``rx_clk``, and hold ``rst_n`` low for at least 100 ns. Each domain leaves
   reset on the edges of its own clock, so both clocks should run before ``rst_n`` rises.
#. Raise ``rst_n``, and wait at least 100 ns before ``spi_cs_n`` falls for the first frame.
#. Write the levels, each channel's mode, gain, normalization and geometry, and the constellation
   table, then ``IRQ_ENABLE``, and last ``CH_EN``.

The encoder may send cells at any time. The pair of FEC-block starts that locks the aligner starts
its channel if that channel is enabled, and every other enabled channel starts on its next
FEC-block start. The first TI block of a channel appears on
the output bus once it has been written in full. Geometry can be changed only while the channel is
disabled and ``STATUS.BUSY`` is low, and a write at any other time is dropped and raises
``CFG_REJECT``.

In the functional mode ``rst_n`` is bounded to 10 ns to every register, which it meets with
+5.259 ns at the slow corner (run N, ``timing/func/slow_1p08V_125C/sta.tsv``, into the SPI shift
register), and its removal is not checked (see Timing exceptions). In the test modes it is a timed
input of every register, with +20.567 ns recovery and +6.331 ns removal at the slow corner (run N,
``timing/shift/slow_1p08V_125C/sta.tsv``).

Timing exceptions
-----------------

Each mode has one SDC, ``constraints/func.sdc``, ``constraints/shift.sdc`` and
``constraints/capture.sdc``, and the hand-off carries copies of them. The table lists every
exception in them. None of them holds a multicycle path, a clock group or a disabled arc
(``set_multicycle_path``, ``set_clock_groups``, ``set_disable_timing``), and none of their false
paths lies inside one clock. Every crossing is bounded with ``set_max_delay -ignore_clock_latency``
to the shorter period of its two clocks, which keeps the skew between the bits of a Gray pointer
under one cycle, and has its hold check removed. Sign-off counts 27 exceptions on 329 endpoints,
none without a reason and none that matches no path (run N, ``report.json``, check exceptions).
Every bounded path meets its bound, the nearest with +3.800 ns (``rxe_label[7]`` to the scan data
pin of ``u_spi.miso`` against 10 ns, ``timing/func/slow_1p08V_125C/setup.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 2 5 6 7 5

   * - mode
     - exception
     - paths
     - reason
     - proof or check
   * - func
     - ``set_case_analysis 0 test_mode``
     - test clock muxes, reset synchronizer bypass, SPI frame reset
     - In operation the muxes pass the pad clocks and the reset synchronizers are used.
     - Static pin, tied low in operation. The test clocking is timed in shift and capture.
   * - func
     - ``set_case_analysis 0 scan_en``
     - scan muxes of every register, clock-gate test enables
     - In operation the registers take their D inputs and the clock gates follow their enables.
     - Static pin, tied low in operation. The scan paths are timed in shift.
   * - func
     - ``set_max_delay 10.0``, ``set_false_path -hold``
     - ``clk_rx`` to the first stages of the FIFO write-pointer synchronizers and of the overflow
       request synchronizer
     - Gray pointers and a toggle pass two-stage synchronizers, and a first stage needs no hold
       check.
     - crossing, reason only
   * - func
     - ``set_max_delay 10.0``, ``set_false_path -hold``
     - ``clk_core`` to the first stages of the FIFO read-pointer synchronizers and of both overflow
       acknowledge synchronizers
     - As above, in the other direction.
     - crossing, reason only
   * - func
     - ``set_max_delay 10.0``, ``set_false_path -hold``
     - ``clk_core`` to ``u_reset_rx.stage*``
     - The input-path soft reset clears the ``clk_rx`` reset synchronizer, whose second stage takes
       up the release, so removal is not checked.
     - crossing, reason only
   * - func
     - ``set_max_delay 11.428``, ``set_false_path -hold``
     - ``clk_spi`` to the first stage of ``u_regfile.u_sync_spi``
     - The SPI write and read request toggles pass a two-stage synchronizer.
     - crossing, reason only
   * - func
     - ``set_max_delay 11.428``, ``set_false_path -hold``
     - ``u_spi.address_q*``, ``u_spi.data_q*`` to ``clk_core``
     - The holding registers load on the edge that flips the write request and hold until bit 7
       of the next frame, and the core uses them 2 or 3 cycles after the synchronized toggle.
     - crossing, reason only
   * - func
     - ``set_max_delay 11.428``, ``set_false_path -hold``
     - ``u_regfile.snapshot*`` to ``clk_spi``
     - The read snapshot loads within 4 core cycles of bit 7 and holds through the frame, and the
       shift register takes it at bit 15, eight ``spi_sclk`` periods after bit 7.
     - crossing, reason only
   * - func
     - ``set_max_delay 10.0``, ``set_false_path -hold``
     - ``clk_rx`` lockup latches to the scan data pins they drive
     - A scan link into a register of another clock carries data only in shift, where it is timed.
     - crossing, reason only
   * - func
     - ``set_max_delay 11.428``, ``set_false_path -hold``
     - ``clk_spi`` lockup latches to the scan data pins they drive
     - As above.
     - crossing, reason only
   * - func
     - ``set_max_delay 10.0``, ``set_false_path -hold``
     - ``rxe_label*`` to ``clk_core`` and ``clk_spi`` registers
     - The only such paths are chain heads, which carry data only in shift.
     - crossing, reason only
   * - func
     - ``set_max_delay 10.0``, ``set_false_path -hold``
     - from ``rst_n``
     - The asynchronous reset is released through the reset synchronizers, and in the SPI slave
       while ``spi_sclk`` is idle. It is bounded to one ``rx_clk`` period so that every domain sees
       it together.
     - Asynchronous input. The SPI release rests on the host waiting 100 ns after ``rst_n`` rises,
       which the testbench's ``spi`` run exercises (check "first frame after rst_n").
   * - func
     - ``set_max_delay 11.428``
     - to ``irq``
     - ``irq`` reaches the host unclocked, so only its delay from the interrupt register is bounded.
     - a bound on an otherwise untimed output, not a relaxation
   * - shift
     - ``set_case_analysis 1 test_mode``, ``set_case_analysis 1 scan_en``
     - test clock muxes, reset bypass, scan muxes, clock-gate test enables
     - In shift every register runs on ``core_clk``, ``rst_n`` acts directly and every clock gate
       is open.
     - Static pins in test. The functional paths are timed in func and capture.
   * - capture
     - ``set_case_analysis 1 test_mode``, ``set_case_analysis 0 scan_en``
     - as in shift
     - In capture every register runs on ``core_clk`` and the clock gates follow their enables.
     - Static pins in test. The scan paths are timed in shift.

The lockup-latch and chain-head rows are crossings by construction, and run N's final netlist
(``6_final.v``) bears this out. Each of its ten lockup latches, seven on the ``clk_rx`` tree and
three on the ``clk_spi`` tree, drives the scan data pin of a ``clk_core`` or ``clk_spi`` register,
and the one chain head behind ``rxe_label`` on another clock is ``u_spi.miso`` behind
``rxe_label[7]``. Because no exception lies inside one clock, none needs a proof, and the testbench
holds no assertion tied to an exception. The flow's own constraints (``flow/flow.sdc``,
``flow/flow_test.sdc``) free ``scan_en`` and cut the scan links during implementation only. They are
not part of the hand-off and sign-off does not read them.

Test
----

``test_mode`` and ``scan_en`` must be tied low on the board, or driven low by the tester outside
test. In the test modes every register runs on ``core_clk`` through the test clock muxes, the reset
synchronizers are bypassed so that ``rst_n`` acts on every register directly, and ``rx_clk`` and
``spi_sclk`` are not used (the scan shift simulation holds them low). Every register except the
SRAMs is on one of eight scan chains, 3,985 scan flops in all in run N, with a lockup latch wherever
a chain passes between clock trees. The SRAMs' BIST pins are tied inactive.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
     - clock gates
   * - shift
     - 1
     - 1
     - ``core_clk`` at 25 MHz (40 ns)
     - open
   * - capture
     - 1
     - 0
     - ``core_clk`` at 25 MHz (40 ns)
     - follow their enables

.. list-table:: scan chains (run N, ``build/kholm_ti/scan_chains.txt``)
   :header-rows: 1

   * - chain k
     - scan input
     - scan output
     - length (flops)
   * - 0 to 6
     - ``rxe_label[k]``
     - ``txd_i[k]``
     - 498 each
   * - 7
     - ``rxe_label[7]``
     - ``txd_i[7]``
     - 499

Release 1.1 adds the 18 flops of the fill marks to the chains without a new lockup latch, 4,003
scan flops in all: chains 0 to 2 hold 501 flops and chains 3 to 7 hold 500
(``build/kholm_eco/scan_chains.txt``, from the ECO's patch stage, the same at the third attempt's
commit 30546c2 and the fourth attempt's 86af61c). Release 1.1 is signed off at commit 5521af1. The
other figures of these notes are release 1.0's. Those of release 1.1 that differ are in the
README's results for release 1.1 and in the run record of the ECO (fourth attempt), among them
setup +0.147 ns and hold +0.081 ns at slow, hold +0.046 ns at fast, and clk_core skew 0.435 ns at
slow. Its pins and pads are those of release 1.0, and so are the output bus's margins in func.
The ``spi_mosi`` setup margin of release 1.1 is +0.703 ns at slow, +0.802 at typical and +0.882
at fast, against release 1.0's +0.722, +0.815 and +0.891 in the table of section SPI (the
ECO's sign-off run of ``make signoff`` at 5521af1).

The tester drives every input between 8 and 12 ns after the rising edge of ``core_clk`` and strobes
every output 10 ns before the next rising edge. A bit driven before rising edge m enters every chain
at that edge, and chain k shows it on ``txd_i[k]`` from edge m + L - 1, where L is the chain's
length.

.. list-table:: test-mode margins (run N, ``timing/<mode>/<corner>/sta.tsv``)
   :header-rows: 1

   * - check
     - margin (ns)
     - corner
   * - scan input setup (``rxe_label`` to the chain heads)
     - +26.656
     - slow
   * - scan input hold
     - +5.635
     - slow
   * - scan output setup (``txd_i[7:0]``)
     - +14.098
     - slow
   * - scan output hold
     - +4.551
     - fast
   * - worst internal hold, shift and capture
     - +0.044
     - fast

The shift through every chain was simulated on run N's final netlist at 25 MHz without delays, and
every chain passed (64 or 65 bits checked each, own check ``scan_shift_sim.sh``).

Monitor keep-out
----------------

The keep-out takes the core's north-west corner, 450.24 x 453.60 um (450 um grown to whole sites and
rows), from (337.92, 2661.12) to (788.16, 3114.72) in die coordinates. It holds a placement blockage
and an obstruction on every routing and cut layer, its rows are removed, and no grid shape enters
it. In run N's final GDS no shape of any layer lies inside it but the kit's two whole-die boundary
markers (own check ``keepout_gds.py``). The process and temperature monitor can be placed there,
with its supplies on the five reserved pad sites directly north of it. They are the north sites from
die x 320 to 720 um, centred at x = 360, 440, 520, 600 and 680 um (bonds 88 to 84), and in run N's
final database they hold eight ``sg13g2_Filler10000`` cells and no pad or bond pad.

Power
-----

Sign-off computes power at the typical corner on the testbench's ``workload`` run (all four channels
at full rate), over 1,192,316 ns of activity with 100% of the pins annotated.

.. list-table:: power on the workload, typical corner (run N, ``report.json``, estimate)
   :header-rows: 1

   * - part
     - power (mW)
   * - pads, with their 10 pF loads
     - 53.85
   * - clock tree
     - 13.29
   * - SRAMs (11)
     - 5.91
   * - registers
     - 4.50
   * - combinational logic
     - 3.34
   * - total (internal 37.14, switching 43.72, leakage 0.02)
     - 80.89

The figures are estimates. They rest on the typical corner alone and on the SRAMs' typical-corner
Liberty, and the activity comes from a simulation without cell delays, so glitch power is left out.
No power figure was computed at the slow or fast corner.

Not checked
-----------

- The kit's extra DRC rules were left out of release 1.2's sign-off at e711e3a (run R9), and its
  GDS breaks one of them, AFil.b, where two Activ fill shapes stand 0.345 um apart at
  (940.655, 1953.918) um. The fill is mended at 1084668 and sign-off runs the extra rules
  (``[decks] extra_rules = true``). The mended GDS (run R10's database) passes sign-off with them,
  0 markers in every part (runs/fill_spacing.rst). A release run leaves the extra rules out at
  over 10,000 cells, so a release run alone does not cover them.
- DRC and LVS treat the kit's SRAMs, pad cells, corners, fillers and bond pads as black boxes.
  The 1,124 markers where a bond pad meets its I/O cell (``Pad.fR``) lie inside the kit's cells and
  are not counted.
- The antenna check skips the inputs of ``sg13g2_IOPadOut30mA`` and the bond pads, whose LEF has no
  gate area.
- The static drop and the power figures are estimates, as stated above. No dynamic drop, no
  I/O-ring drop and no simultaneous switching of the outputs were analysed.
- At the fast corner the SRAMs are timed with the kit's fast view at 1.32 V and -55 C, which is the
  nearest view to the corner's -40 C. The extraction rules are nominal, scaled by 1.12 and 0.88
  for the slow and fast corners.
- The board is modelled by a buffer driving each input and 10 pF on each output. No package, bond
  wire or transmission-line model was used, and no order of the 1.2 V and 3.3 V supplies at
  power-up was analysed.
- Equivalence was proved with ``scan_en`` and ``test_mode`` at 0 only, ``txd_i[7:0]`` were not
  compared, and two compare points of the combiner rest on random simulation.
- The crossing check is structural. Gray coding, pulse widths and the stability of qualified data
  are left to the testbench, the shift mode was not searched, and crossings inside the two-port
  SRAMs are not seen.
- No test pattern set was generated and no fault coverage measured. The shift was simulated without
  delays, and no load, capture and unload sequence was simulated. The testbench's ``test_mode`` run
  only operates the chip with ``test_mode`` high and ``scan_en`` low.
