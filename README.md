# Kholm-TI

Kholm-TI is a layered-division-multiplexing (LDM) combiner and time interleaver for DVB-T2-class
and NGB-W broadcast exciters with the LDM extension. It takes the core-layer (4-bit) and
enhanced-layer (8-bit) constellation labels of up to four RF channels from the BICM encoder card,
maps and combines them into 14-bit I/Q cells, and time-interleaves each channel through a ping-pong
pair of SRAM banks on its way to the OFDM modulator, at one cell per core cycle (87.5 Mcells/s).
It is a complete chip in IHP SG13G2: an 88-site pad ring, a 3.33 x 2.77 mm core with 11 SRAMs and
about 38,400 standard cells after routing, seal ring and fill.

![routed chip with seal ring, from the GDS](runs/kholm_ti_routed.png)

The design is **not signed off** (SIGNOFF FAIL, runs/signoff.rst). The third routed
chip buffers every net across a bank row in that row's channel, keeps the channels free of logic and splits the core
clock into branches at the channels' mouths (runs/channel_buffers.rst). It routes with no
violation, and sign-off setup slack went from -11.14 to -1.76 ns, but slack, electrical, clock
slew, antenna and DRC items still fail (see Status and signoff/pending).

## Targets and results

Slow corner (1.08 V, 125 C) unless stated. N_CH = 4. "Sign-off" is the full `signoff run -j 14
--record` at commit df316cc on the routed database of run C (runs/channel_buffers.rst), built
with the flow of commit 452dc9f; its excerpts are in runs/signoff.rst and its figures in
runs/signoff.csv. "After the tree" and "global route" are `make timing-report` on the same run.
The flow at the head of main adds the test clock taps of run D, which this chip does not have.

| target | specification | result | from |
|---|---|---|---|
| throughput | 1000 cells per 1000 core cycles | 1000 | sign-off bench |
| core clock `clk_core` | 87.5 MHz, setup slack >= 0 | **-1.76 ns** routed (41 endpoints, after the ECO's incremental route); -0.41 ns at global route; +0.09 ns after the tree | sign-off slack; timing reports |
| input clock `clk_rx`, SPI clock `clk_spi` | 100 MHz, 20 MHz | +3.03, +0.66 ns at global route; routed: within the failing slack item, the worst paths are clk_core's | same |
| hold, fast corner (1.32 V, -40 C) | >= 0 | functional: met at fast, -0.19 ns at slow (one scan-in path); **-0.37 ns** in shift and capture (FIFO synchronizers) | sign-off slack |
| output bus vs `tx_clk` | 5.0 ns setup, 1.0 ns hold at 10 pF | setup met; **output hold -0.15 ns** (fast) on 11 of 33 outputs | sign-off slack |
| insertion delay per domain | <= 3.5 ns from the pad | clk_core 2.45 to 3.44 ns routed; clk_rx 1.76 to 1.88, clk_spi 1.56 to 1.71 | scripts/clock_tree_report.tcl |
| skew, flops and macro clock pins | <= 0.6 ns | **clk_core 1.00 ns** routed (slow; 0.42 ns at fast); clk_rx 0.12, clk_spi 0.15; clk_core 0.60 ns after the tree | same; timing report |
| hold buffers | < 10% of cell area | 1,138 cells, 18,413 um2 (2.9%) on the final database | scripts/hold_buffer_area.tcl |
| static IR drop | <= 3% per rail | VDD 0.23% (2.78 mV), VSS 0.22% (2.63 mV), static, fed at the supply pads | sign-off ir |
| utilization | 53%, (cells + macros) / (core - keep-out) | 53.1% on the final database (645,651 um2 in 38,372 cells) | floorplan check on final.odb |
| cells | about 30,000 (estimate) | 25,921 logic cells after synthesis; 38,372 standard cells routed | `make synth`; floorplan check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | pass | scripts/tm2_spacing.py on final.gds |
| scan | 8 chains, flush in shift mode | 8 chains of 498 to 499 flops flush on the final netlist | scripts/scan_shift_sim.sh |
| routing, DRC, LVS, antennas | clean | routing: no router violation; DRC: front-end, back-end and well decks clean but for the kit's bond-pad Pad.fR markers (noted, not counted; the TopVia2 markers of the second chip are gone), density: M1.j, M2.j, M1Fil.h in 15 and M2Fil.h in 9 windows, AFil.g2 in one; LVS: all 26 items pass; antennas: 12 nets over (worst ratio 237 against 200) | sign-off |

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
- Sign-off passes lock, design, size, structure, equiv, crossings, placement, macros, grid,
  parasitics, corners, sdc, constrained, exceptions, bench, coverage, mutants, gatesim, power
  routing and LVS on the third routed chip (routing reads FAIL in that run only because its pending
  row from the second chip was still listed; the row is removed). LVS passes all 26 of its
  items; it reads FAIL on the second chip's stale pending row, also removed.
- Floorplan on the frozen outline with the north SRAMs facing south (doc/floorplan.rst), pad ring
  with the SPI pads beside the register file and `core_clk` beside the top row's channel, power
  grid, scan (8 chains, no chain or tree run ending on a synchronizer's first stage), channel
  buffers for the 346 nets across the top row and 34 across the bottom row with the channels
  kept free of logic, clk_core in three branches from the channels' mouths with the clock nets
  on Metal4 and Metal5, SRAM clock taps, the forwarded `tx_clk`, global routing with no
  overflow (3 minutes), detailed routing with no violation (20 minutes), the ECO with repair and
  antenna rounds in the SRAMs' routing views, seal ring and tiled fill; signal ports on their
  bond pads' Metal5 plate; supply pins of every cell connected.
- Own checks (scripts/checks.mk, run by `make signoff`), each seen to fail on a planted fault:
  clock insertion and skew per domain, mode and corner; hold-buffer area; TopMetal2 spacing; scan
  shift through every chain; four-state reset simulation of the RTL and the netlist; the floorplan
  check with utilization. The SDC sets no clock-path transition limit, so no clock-pin slew script
  is needed. On the final database all pass but the clock tree's skew (1.00 ns, slow).

Open (each with its figure in signoff/pending):
- Slack and electrical: the ECO's repair reaches its margins by its own estimate (-0.33 ns) and
  loses them in the incremental route of the nets it changed (setup -1.76 ns, 327 slew misses);
  a second pass without antenna rounds went from +0.06 ns estimated to -3.73 ns routed, so the
  loss is the incremental route's, not the diodes'. Repair at global route, before detailed
  routing, is next. Output hold at the fast corner
  (-0.15 ns on 11 outputs) needs the output delay cells set again on routed parasitics. Shift and
  capture hold on the FIFO synchronizers (-0.37 ns) is fixed in the flow after this run (test
  clock taps, run D, -0.07 ns after the tree) and not yet routed. Two scan-path items (a lockup
  latch link at typical and fast, a scan-in port at slow) are listed with their figures.
- Clock tree: clk_core skew 1.00 ns routed against 0.6 (0.60 ns after the tree): the balancing
  reads the placement estimate, and the south branch's chain routes faster on Metal5 than
  estimated. Clock-pin slew 189 ps at typical on 3 pins (sign-off clocks).
- Antennas: 12 nets over after the ECO's three rounds (worst ratio 237 against 200).
- DRC: density only (M1.j, M2.j, M1Fil.h in 15 and M2Fil.h in 9 windows, AFil.g2 in one). The
  fill of flow/chip_gds.py was reworked after this run (bars on the row grid, fill that the
  first pattern rejects passed on to the next, Metal2 at 0.8 um spacing): by a measurement of
  its own on this database, Metal1 46.6% and Metal2 38.3% globally, with two Metal2 windows and
  the Activ window at the keep-out still under 25%. It has not been through sign-off. The kit's extra DRC rules are left out, as at a release over 10,000
  cells.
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

`make ci` (`bash .ci/run`) took 19 min 6 s on 8 threads from a clean clone at commit df316cc, run at low priority beside a detailed route.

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
