# Kholm-TI

Kholm-TI is a layered-division-multiplexing (LDM) combiner and time interleaver for DVB-T2-class
and NGB-W broadcast exciters with the LDM extension. It takes the core-layer (4-bit) and
enhanced-layer (8-bit) constellation labels of up to four RF channels from the BICM encoder card,
maps and combines them into 14-bit I/Q cells, and time-interleaves each channel through a ping-pong
pair of SRAM banks on its way to the OFDM modulator, at one cell per core cycle (87.5 Mcells/s).
It is a complete chip in IHP SG13G2: an 88-site pad ring, a 3.33 x 2.77 mm core with 11 SRAMs and
about 36,700 standard cells after routing, seal ring and fill.

![routed chip with seal ring, from the GDS](runs/kholm_ti_routed.png)

The design is **not signed off** (verdict SIGNOFF FAIL, runs/signoff.rst). The second full pass, on
the floorplan with the north SRAMs facing south, routes to 4 router violations with no global-route
overflow, but sign-off timing, electrical, clock, antenna, routing, DRC and LVS items fail (see
Status and signoff/pending). The cause of most of them is one: nets between the north band and the
spine run round the top bank row, which the placer, the resizer and the clock tree builder take for
straight lines.

## Targets and results

Slow corner (1.08 V, 125 C) unless stated. N_CH = 4. "Sign-off" is the full `signoff run -j 14
--record` at commit e30ad9a on the routed database of that commit's flow (ECO_REPAIR=0);
its excerpts are in runs/signoff.rst and its figures in runs/signoff.csv. "After the tree" is
`make timing-report TIMING_STAGE=cts` with placement parasitics on the same run.

| target | specification | result | from |
|---|---|---|---|
| throughput | 1000 cells per 1000 core cycles | 1000 | sign-off bench |
| core clock `clk_core` | 87.5 MHz, setup slack >= 0 | **-11.14 ns** routed (nets round the top row); -6.48 ns at global route; +0.35 ns after the tree | sign-off slack; timing reports |
| input clock `clk_rx`, SPI clock `clk_spi` | 100 MHz, 20 MHz | +2.61, +0.53 ns after the tree; routed: within the failing slack item, the worst paths are clk_core's | same |
| hold, fast corner (1.32 V, -40 C) | >= 0 | **-1.45 ns** routed; +0.08 ns after the tree | same |
| output bus vs `tx_clk` | 5.0 ns setup, 1.0 ns hold at 10 pF | +0.39 ns setup, +0.13 ns hold (fast) after the tree | `make timing-report` |
| insertion delay per domain | <= 3.5 ns from the pad | **clk_core 2.38 to 5.37 ns** routed; 2.99 to 3.41 after the tree; clk_rx 1.88 to 2.04, clk_spi 2.19 to 3.39 routed | scripts/clock_tree_report.tcl; timing report |
| skew, flops and macro clock pins | <= 0.6 ns | **clk_core 2.99 ns, clk_spi 1.20 ns** routed; clk_core 0.42 (0.49 at fast) after the tree | same |
| hold buffers | < 10% of cell area | 3.80% (1,490 cells) on the final database | scripts/hold_buffer_area.tcl |
| static IR drop | <= 3% per rail | VDD 0.31% (3.75 mV), VSS 0.40% (4.83 mV), static, fed at the supply pads | sign-off ir |
| utilization | 53%, (cells + macros) / (core - keep-out) | 53.0% on the final database (635,412 um2 in 37,025 cells) | floorplan check on final.odb |
| cells | about 30,000 (estimate) | 25,921 logic cells after synthesis; 37,025 standard cells routed | `make synth`; floorplan check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | pass | scripts/tm2_spacing.py on final.gds |
| scan | 8 chains, flush in shift mode | 8 chains of 498 to 499 flops flush on the final netlist | scripts/scan_shift_sim.sh |
| DRC, LVS, antennas | clean | DRC: density short (M1.j, M2.j, M1Fil.h in 17 and M2Fil.h in 4 windows, AFil.g2 at the keep-out) and 24 TopVia2 markers at two pad straps (fixed in the flow for the next run); LVS 25 of 26 items, the shorts item from the router's 4 Metal5 shorts; antennas: 172 nets over (repair after routing left out) | sign-off |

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
- Sign-off passes lock, design, size, structure, equiv, crossings, placement, macros, parasitics,
  corners, sdc, constrained, exceptions, bench, coverage, mutants, gatesim, rtl, power, grid and ir
  on the routed chip (grid and ir read FAIL in that run only because their pending rows from the
  first chip were still listed; the rows are removed).
- Floorplan on the frozen outline with the north SRAMs facing south (doc/floorplan.rst), pad ring,
  power grid, scan (8 chains, 9 lockup latches, no chain or tree run ending on a synchronizer's
  first stage), clock trees with SRAM clock taps within 0.4 ns of their clock's latest register
  and clock gates on earlier tree nets, the forwarded `tx_clk`, routing (no global-route
  overflow, 4 router violations), seal ring and tiled fill; signal ports on their bond pads'
  Metal5 plate; supply pins of every cell connected (sign-off grid passes).
- Own checks (scripts/checks.mk, run by `make signoff`), each seen to fail on a planted fault:
  clock insertion and skew per domain, mode and corner; hold-buffer area; TopMetal2 spacing; scan
  shift through every chain; four-state reset simulation of the RTL and the netlist; the floorplan
  check with utilization. The SDC sets no clock-path transition limit, so no clock-pin slew script
  is needed.

Open (each with its figure in signoff/pending):
- Timing, electrical and clock items: nets between the north band and the spine run round the top
  bank row through its east channel (355 nets over 1 mm longer than the estimate, up to 8.5 mm;
  5.58 m of global route against 2.37 m of half-perimeter), and the placer, the resizer and the
  clock tree builder see them as straight lines (runs/north_srams_south.rst). Tried and not in
  the flow: register groups on either side of the row, and a clk_core branch through the channel
  for the north band; the branch makes the tree honest but puts clk_core insertion at 3.8 to
  4.4 ns, over the 3.5 ns limit, from the east pad at the spine's mid-height.
- The ECO's repair (flow/eco.tcl, ECO_REPAIR=1) took setup from -11.14 to -5.91 ns and hold to
  +0.05 ns on a copy of the routed database, but its detailed route stopped with DRT-1010 (a
  non-orthogonal Metal2 wire at the top row's pin edge); the routed database carries no ECO.
- Antennas: the repair after detailed routing inserted 1,107 diodes and stalled the router; left
  out (172 nets over).
- Routing, DRC and LVS: see signoff/pending (the router's last violations are Metal5 shorts with
  the SRAMs' supply stripes, which join VDD, VSS and two signals in LVS; a reroute of those nets
  outside the SRAM routing views did not converge). DRC: Metal1 and Metal2 density fall short
  where fill is blocked (SRAMs, keep-out), and 24 TopVia2 markers at two pad straps, fixed in the
  flow for the next floorplan run. The kit's extra DRC rules are left out, as at a release over
  10,000 cells.
- Hand-off views (`make handoff`) were tried on the clock-tree database only.
- spi_mosi meets its 22.5 ns input budget only through the SCLK tree's insertion (+0.53 ns after
  the tree).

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

`make ci` (`bash .ci/run`) took 9 min 11 s on 8 threads from a clean clone at commit 27e8e53.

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
