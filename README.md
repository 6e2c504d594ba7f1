# Kholm-TI

Kholm-TI is a layered-division-multiplexing (LDM) combiner and time interleaver for DVB-T2-class
and NGB-W broadcast exciters with the LDM extension. It takes the core-layer (4-bit) and
enhanced-layer (8-bit) constellation labels of up to four RF channels from the BICM encoder card,
maps and combines them into 14-bit I/Q cells, and time-interleaves each channel through a ping-pong
pair of SRAM banks on its way to the OFDM modulator, at one cell per core cycle (87.5 Mcells/s).
It is a complete chip in IHP SG13G2: an 88-site pad ring, a 3.33 x 2.77 mm core with 11 SRAMs and
about 38,900 standard cells after routing, seal ring and fill.

![routed chip with seal ring, from the GDS](runs/kholm_ti_routed.png)

The design is **not signed off** (SIGNOFF FAIL, runs/signoff.rst). The fourth routed chip
(run F, runs/rc_model.rst) estimates its wiring with a model fitted to the extraction of the
third, repairs transitions to 1 ns in placement, keeps the channels free of logic in global
placement and repairs only its own nets in the ECO: sign-off setup slack went from -1.76 to
-0.003 ns and the antenna item is clean, but its route left 4 shorts over the table SRAM, and
slack, electrical, clocks, routing, LVS and DRC items fail (see Status and signoff/pending).

## Targets and results

Slow corner (1.08 V, 125 C) unless stated. N_CH = 4. "Sign-off" is the full `signoff run -j 12
--record` at commit df9fc4a on the routed database of run F (runs/rc_model.rst), built with
the flow of commit aa26d49; its excerpts are in runs/signoff.rst and its figures in
runs/signoff.csv. "Own check" is scripts/checks.mk on the same database. The flow at the head
of main differs from aa26d49 in the ECO's leaf regrouping, the antenna repair's congestion
allowance and the routing views of the north band's SRAMs, which this chip does not have.

| target | specification | result | from |
|---|---|---|---|
| throughput | 1000 cells per 1000 core cycles | 1000 | sign-off bench |
| core clock `clk_core` | 87.5 MHz, setup slack >= 0 | **-0.003 ns** routed (1 of 8,814 endpoints, slow); met at typical and fast | sign-off slack |
| input clock `clk_rx`, SPI clock `clk_spi` | 100 MHz, 20 MHz | met at every corner | sign-off slack |
| hold, fast corner (1.32 V, -40 C) | >= 0 | functional: met at every corner; **-0.056 ns** in shift and capture (26 endpoints at fast; -0.047 ns at slow on the FIFO pointer synchronizers) | sign-off slack |
| output bus vs `tx_clk` | 5.0 ns setup, 1.0 ns hold at 10 pF | setup met; **output hold -0.091 ns** (fast) on 9 of 33 outputs | sign-off slack |
| insertion delay per domain | <= 3.5 ns from the pad | clk_core 2.19 to 3.19 ns; clk_rx 2.12 to 2.28, clk_spi 1.38 to 1.55 | own check |
| skew, flops and macro clock pins | <= 0.6 ns | **clk_core 1.00 ns** (slow), **0.655 ns** (typical), 0.448 ns (fast): of 3,849 sinks, 37 come more than 0.6 ns before the latest (3.19 ns), the 32 output registers on the south branch (from 2.19 ns) and 5 SRAM clock pins of banks 0 and 4; clk_rx 0.16, clk_spi 0.17 | own check |
| hold buffers | < 10% of cell area | 1,489 cells, 24,164 um2 (3.6%) | own check |
| static IR drop | <= 3% per rail | VDD 0.23% (2.78 mV), VSS 0.22% (2.64 mV), static, fed at the supply pads | sign-off ir |
| utilization | 53%, (cells + macros) / (core - keep-out) | 53.4% (674,529 um2 in 39,501 cells) | floorplan check on final.odb |
| cells | about 30,000 (estimate) | 25,842 logic cells after synthesis; 38,871 standard cells routed (no fill, tap or antenna cells) | sign-off size; own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | pass | scripts/tm2_spacing.py on final.gds |
| scan | 8 chains, flush in shift mode | pass on the final netlist | scripts/scan_shift_sim.sh |
| routing, DRC, LVS, antennas | clean | routing: **4 shorts** (10 Metal5 markers) of a clk_rx leaf and the clk_rx pad net against the supply straps over the table SRAM; antennas: clean; DRC: decks clean but for the kit's bond-pad markers, density fails in 3 windows of 800 um at the keep-out (AFil.g2 1, M2Fil.h 2), global densities pass; LVS: 25 of 26 items pass, the shorts item finds VDD, VSS and `rx_clk_core` joined | sign-off |

## Status

RTL freeze: the RTL in rtl/ is frozen as of commit 320b368 (unchanged since), declared at commit
7554c90. The outline was computed from the clock-tree cell area of the frozen RTL (doc/plan.rst,
section Pads and floorplan): core 3326.88 x 2774.52 um, die 4003 x 3453 um. An RTL change after
freeze needs a reason from a report, a review or a failing test. No run has called for one.

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), design review table (doc/design_review.rst).
- Bit-exact model and its vectors; the testbench's 12 runs pass on the RTL, and on the synthesized
  and final netlists from random starts (sign-off gatesim); line and branch coverage 100%;
  mutants 29 of 30 and 18 of 20 caught (doc/verification.rst lists the three survivors).
- N_CH: 25,921 logic cells at N_CH = 4 and 19,579 at N_CH = 2, so N_CH = 4 is nearest the
  30,000-cell estimate and is built.
- Sign-off passes lock, design, size, structure, equiv, crossings, placement, macros, grid, ir,
  parasitics, corners, sdc, constrained, exceptions, bench, coverage, mutants, gatesim, power
  and rtl on the fourth routed chip, and antenna in substance (it reads FAIL only on its
  pending row from the third chip, now removed).
- Floorplan on the frozen outline with the north SRAMs facing south (doc/floorplan.rst), pad ring
  with the SPI pads beside the register file and `core_clk` beside the top row's channel, power
  grid, scan (8 chains, lockup latches, no chain ending on a synchronizer's first stage), channel
  buffers for the nets across the bank rows with the channels blocked in the second global
  placement, clk_core in three branches from the channels' mouths on Metal4 and Metal5, SRAM
  clock taps, test clock taps, the forwarded `tx_clk`, the flow's wire model fitted to a routed
  chip's extraction (flow/wire_rc.tcl), global routing with no overflow, the ECO on extracted
  parasitics with antenna rounds, seal ring and tiled fill.
- Own checks (scripts/checks.mk, run by `make signoff`, which now runs all of them), each seen to
  fail on a planted fault: clock insertion and skew per domain, mode and corner; hold-buffer
  area; TopMetal2 spacing; scan shift through every chain; four-state reset simulation of the
  RTL and the netlist; the floorplan check with utilization. The SDC sets no clock-path
  transition limit, so no clock-pin slew script is needed. On the final database all pass but
  the clock tree's skew.
- The estimate now follows the route: run F's global route read setup -0.84 ns and its
  extraction -0.55 ns, where the third chip's read -0.41 and -1.73 ns (runs/rc_model.rst).

Open (each with its figure in signoff/pending):
- Routing and LVS: 4 shorts of a clk_rx leaf and the clk_rx pad net against the Metal5 supply
  straps over the table SRAM, which LVS sees as one net joining VDD, VSS and `rx_clk_core`. The
  flow at head gives the routing view to the bank rows' SRAMs only and regroups a violating
  clock leaf in the ECO; run G, run F's clock-tree database routed so, had 0 violations after its
  main route and its ECO's route, but the route after its first antenna round put the clk_rx pad
  net across the SRAM again (5 shorts): that net runs from the `rx_clk` pad north of the SRAM to
  the test clock mux just south of it. The mux's place is the next step (runs/rc_model.rst).
- Clock tree: the 32 output registers on the south branch come from 2.19 ns routed, where the
  global-route estimate's earliest sink came at 2.72 ns, and 5 SRAM clock pins are early too
  (skew 1.00 ns at slow, 0.655 ns at typical; port-register skew 0.74 ns against 0.5),
  and output hold misses by 0.091 ns at fast; a clock ECO on extracted parasitics for those
  leaves is the next step. Clock-pin slew 153.8 ps on one pin at typical.
- Slack: setup -0.003 ns on one endpoint; hold in shift and capture -0.056 ns (26 endpoints).
- Electrical: the `test_mode` pad's net (1.99 ns slew; the flow's constraints hold `test_mode`
  constant, which may be why no repair buffered it; not yet examined), 24 SRAM data outputs over
  their 64 fF, and two gated clock buffers of the combiner with a fanout of 16.
- DRC: density in three 800 um windows at the keep-out (Activ in one, Metal2 in two), which the
  specification keeps empty on every layer; the reworked fill brought the global densities and
  the other windows to their bars (25 windows failed on the third chip). The kit's extra DRC
  rules are left out, as at a release over 10,000 cells.
- The combiner region (flow/combiner_region.tcl) made global placement diverge and is off.
- Hand-off views (`make handoff`) were tried on the clock-tree database only.
- spi_mosi meets its input budget only through the SCLK tree's insertion.

## Building

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` with an empty HOME |
| `make ci` | model self-test, signoff lock, design, bench, coverage and mutants, flow to placement, `--early`, floorplan check, four-state reset simulation |
| `make synth floorplan place cts route gds` | the flow, stage by stage, into build/kholm_ti; `route` ends with the ECO on the routed database |
| `make signoff` | the flow to GDS, the full sign-off run, the own checks and the floorplan check on the final database |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty per corner, and the mode SDCs, into build/kholm_ti/handoff |
| `make pad-list` | the pad list with bond order |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |

`make ci` (`bash .ci/run`) took 11 min 21 s on 8 threads from a clean clone at commit 0d8b4af; it passed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | the testbench |
| model/ | reference model and vector generator |
| tests/cases/ | generated vectors |
| constraints/ | one SDC per mode |
| flow/ | flow settings and Tcl hooks |
| scripts/ | floorplan check, pad list, own sign-off scripts |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, floorplan, integration notes, verification, design review |
| runs/ | run table, run records, pictures and report excerpts |
