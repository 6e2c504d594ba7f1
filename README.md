# Kholm-TI

Kholm-TI is a layered-division-multiplexing (LDM) combiner and time interleaver for DVB-T2-class
and NGB-W broadcast exciters with the LDM extension. It takes the core-layer (4-bit) and
enhanced-layer (8-bit) constellation labels of up to four RF channels from the BICM encoder card,
maps and combines them into 14-bit I/Q cells, and time-interleaves each channel through a ping-pong
pair of SRAM banks on its way to the OFDM modulator, at one cell per core cycle (87.5 Mcells/s).
It is a complete chip in IHP SG13G2: an 88-site pad ring, a 3.33 x 2.77 mm core with 11 SRAMs and
about 38,900 standard cells after routing, seal ring and fill.

![routed chip with seal ring, from the GDS of run H](runs/kholm_ti_routed.png)

The design is **not signed off** (SIGNOFF FAIL, runs/signoff.rst). The fifth routed chip
(run H, runs/eco_passes.rst) repairs its routed database in three ECO passes on the extraction:
every slack item passes in every mode and corner, the shorts over the table SRAM are gone, DRC
passes with the denser fill beside the keep-out, and the port-register skew passes. Its sign-off
still fails on 36 nets that the test pass left unrouted (routing, parasitics, LVS), one SRAM
output at 68 fF and one clock pin at 152 ps; the flow at head routes those nets, and partial
sign-off runs of the mended database pass routing, parasitics and LVS (runs/signoff.rst). The clock tree's skew at the slow
corner is 0.736 ns against 0.6.

## Targets and results

Slow corner (1.08 V, 125 C) unless stated. N_CH = 4. "Sign-off" is the full `signoff run -j 12
--record` at commit 3176fdc on the routed database of run H (runs/eco_passes.rst), built with
the flow of commit fb76cf2; its excerpts are in runs/signoff.rst and its figures in
runs/signoff.csv. "Own check" is scripts/checks.mk on the same database. The flow at the head of
main differs from fb76cf2 only in how the ECO's test pass routes nets that the session before it
changed (commit 31ba13d).

| target | specification | result | from |
|---|---|---|---|
| throughput | 1000 cells per 1000 core cycles | 1000 | sign-off bench |
| core clock `clk_core` | 87.5 MHz, setup slack >= 0 | +0.124 ns routed (slow); +0.776 typical, +0.864 fast | sign-off slack |
| input clock `clk_rx`, SPI clock `clk_spi` | 100 MHz, 20 MHz | met at every corner | sign-off slack |
| hold, fast corner (1.32 V, -40 C) | >= 0 | +0.049 ns functional, shift and capture; +0.051 ns at slow | sign-off slack |
| output bus vs `tx_clk` | 5.0 ns setup, 1.0 ns hold at 10 pF | setup +0.644 ns (slow), hold +0.087 ns (fast), with the 36 open nets of the routing row unextracted | sign-off slack |
| insertion delay per domain | <= 3.5 ns from the pad | clk_core 2.757 to 3.492 ns | own check |
| skew, flops and macro clock pins | <= 0.6 ns | **clk_core 0.736 ns** (slow), 0.414 ns (typical), 0.260 ns (fast); the leaves that the ECO delayed came out up to 0.46 ns later than its estimate | own check |
| port-register skew | <= 0.5 ns from the mean | clk_core 0.171 ns, clk_rx 0.121, clk_spi 0.128 | sign-off clocks |
| hold buffers | < 10% of cell area | 1,702 cells, 27,577 um2 (4.0%) | own check |
| static IR drop | <= 3% per rail | VDD 0.23% (2.81 mV), VSS 0.22% (2.68 mV), static, fed at the supply pads | sign-off ir |
| power | | 81.0 mW at typical on the workload, 53.9 mW of it in the pads | sign-off power |
| utilization | 53%, (cells + macros) / (core - keep-out) | 53.5% (683,468 um2 in 39,899 cells) | floorplan check on final.odb |
| cells | about 30,000 (estimate) | 25,842 logic cells after synthesis; 39,899 standard cells routed | sign-off size; floorplan check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | pass | scripts/tm2_spacing.py on final.gds |
| scan | 8 chains, flush in shift mode | pass on the final netlist | scripts/scan_shift_sim.sh |
| routing, DRC, LVS, antennas | clean | routing: **36 open nets** between the output bus's delay cells and their pads, no short; antennas: clean; DRC: clean (density included) but for the kit's bond-pad markers; LVS: 25 of 26 items pass, the opens item finds the same 36 nets | sign-off |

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
  corners, sdc, constrained, exceptions, bench, coverage, mutants, gatesim, power, rtl, antenna,
  slack and DRC on the fifth routed chip (run H). Slack and DRC read FAIL in that run only on
  their pending rows from the fourth chip, now removed.
- Floorplan on the frozen outline with the north SRAMs facing south (doc/floorplan.rst), pad ring
  with the SPI pads beside the register file and `core_clk` beside the top row's channel, power
  grid, scan (8 chains, lockup latches, no chain ending on a synchronizer's first stage), channel
  buffers for the nets across the bank rows with the channels blocked in the second global
  placement, clk_core in three branches from the channels' mouths on Metal4 and Metal5, SRAM
  clock taps, test clock taps, the forwarded `tx_clk`, the flow's wire model fitted to a routed
  chip's extraction (flow/wire_rc.tcl), global routing with no overflow, the ECO in three passes
  on extracted parasitics with antenna rounds (doc/floorplan.rst, section ECO), seal ring and
  tiled fill, denser beside the keep-out.
- Own checks (scripts/checks.mk, run by `make signoff`, which now runs all of them), each seen to
  fail on a planted fault: clock insertion and skew per domain, mode and corner; hold-buffer
  area; TopMetal2 spacing; scan shift through every chain; four-state reset simulation of the
  RTL and the netlist; the floorplan check with utilization. The SDC sets no clock-path
  transition limit, so no clock-pin slew script is needed. On run H's final database all pass but
  the clock tree's skew at the slow corner.
- The estimate now follows the route: run F's global route read setup -0.84 ns and its
  extraction -0.55 ns, where the third chip's read -0.41 and -1.73 ns (runs/rc_model.rst).

Open (each with its figure in signoff/pending):
- Routing, parasitics and LVS: 36 nets between the output bus's delay cells, which the ECO's
  test pass adds in a session of its own, and their pads were left unrouted, because the
  incremental route lays only the nets that change while it is open. The flow at head moves
  such nets to new nets once that route is open (commit 31ba13d). Run on run H's final
  database, that pass routed all 36 with no violation; on the result, partial sign-off runs
  (no sign-off) pass routing, parasitics, LVS, slack and antenna but for run H's pending rows,
  with output hold +0.101 ns at fast (runs/signoff.rst). A full run on a chip built by the
  flow at head is the next step.
- Clock tree: clk_core skew 0.736 ns at slow (0.414 at typical, 0.260 at fast) against 0.6, with
  insertion up to 3.492 ns against 3.5. The first ECO pass cloned the gated-clock buffers on
  their weak clock gates' outputs and then delayed leaves on its estimate; routed, those leaves
  came up to 0.46 ns later (runs/eco_passes.rst). The next clock tree should put a strong buffer
  after each such gate at the tree stage, and the skew step should run on the route of that
  change. Clock-pin slew 152.2 ps on one output register at typical.
- Electrical: one SRAM data output at 68.3 fF against 64 (bank 0's `A_DOUT[20]`), which came
  over the limit only in the ECO's routes, after the pass that buffers such outputs.
- Keep-out: no fill and no routing enters it, but 235 well and implant shapes of the filler
  cells placed flush with its east edge reach 0.07 to 0.24 um into it.
- The kit's extra DRC rules are left out, as at a release over 10,000 cells.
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

`make ci` (`bash .ci/run`) took 12 min 16 s on 8 threads from a clean clone at commit 31ba13d; it passed. Later commits change only the README, runs records and signoff/pending.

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
