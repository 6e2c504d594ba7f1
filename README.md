# Kholm-TI

Kholm-TI is a layered-division-multiplexing (LDM) combiner and time interleaver for DVB-T2-class
and NGB-W broadcast exciters with the LDM extension. It takes the core-layer (4-bit) and
enhanced-layer (8-bit) constellation labels of up to four RF channels from the BICM encoder card,
maps and combines them into 14-bit I/Q cells, and time-interleaves each channel through a ping-pong
pair of SRAM banks on its way to the OFDM modulator, at one cell per core cycle (87.5 Mcells/s).
It is a complete chip in IHP SG13G2: an 88-site pad ring, a 3.33 x 2.77 mm core with 11 SRAMs and
about 39,800 standard cells after routing, seal ring and fill.

![routed chip with seal ring, from the GDS of run I](runs/kholm_ti_routed.png)

The design is **signed off**: the full `signoff run signoff/kholm_ti.toml -j 12 --record` at
commit 0a4f7c9 on the routed chip of run I ended in SIGNOFF PASS, with 29 checks passing in the
modes func, shift and capture at the slow, typical and fast corners (runs/signoff.rst). Run I
repairs run G's main route in four ECO passes on the extraction, the second of which trims the
clock leaves that the first made late (runs/eco_passes.rst). The project's own checks pass on the
same database, the clock tree's skew included (0.484 ns at slow against 0.6). A run with the
release bars (`--release`, nothing may be open) at commit 9441d2a on the same database also ended
in SIGNOFF PASS; its record check found its 16 figures in agreement with the recorded ones.

## Targets and results

Slow corner (1.08 V, 125 C) unless stated. N_CH = 4. "Sign-off" is the full `signoff run -j 12
--record` at commit 0a4f7c9 on the routed database of run I (build/kholm_y, runs/eco_passes.rst),
built by the flow at that commit from run G's main route; its excerpts are in runs/signoff.rst and
its figures in runs/signoff.csv. "Own check" is scripts/checks.mk on the same database, with that
run's parasitics.

| target | specification | result | from |
|---|---|---|---|
| throughput | 1000 cells per 1000 core cycles | 1000 | sign-off bench |
| core clock `clk_core` | 87.5 MHz, setup slack >= 0 | +0.091 ns routed (slow); +0.774 typical, +0.862 fast | sign-off slack |
| input clock `clk_rx`, SPI clock `clk_spi` | 100 MHz, 20 MHz | met at every corner | sign-off slack |
| hold, fast corner (1.32 V, -40 C) | >= 0 | +0.050 ns functional, shift and capture; +0.051 ns at slow | sign-off slack |
| output bus vs `tx_clk` | 5.0 ns setup, 1.0 ns hold at 10 pF | setup +0.598 ns (slow), hold +0.101 ns (fast) | sign-off slack |
| insertion delay per domain | <= 3.5 ns from the pad | clk_core 2.767 to 3.252 ns, clk_rx up to 2.376, clk_spi up to 1.529 (functional mode) | own check |
| skew, flops and macro clock pins | <= 0.6 ns | clk_core 0.484 ns (slow), 0.307 (typical), 0.244 (fast); clk_rx 0.161, clk_spi 0.166 (slow) | own check |
| port-register skew | <= 0.5 ns from the mean | clk_core 0.217 ns, clk_rx 0.121, clk_spi 0.128 | sign-off clocks |
| clock-pin slew | sign-off's 150 ps at typical | 134.1 ps at most | sign-off clocks |
| hold buffers | < 10% of cell area | 1,628 cells, 26,370.5 um2 (3.88%) | own check |
| static IR drop | <= 3% per rail | VDD 0.234% (2.81 mV), VSS 0.223% (2.68 mV), static, fed at the supply pads | sign-off ir |
| power | | 81.0 mW at typical on the workload, 53.8 mW of it in the pads | sign-off power |
| utilization | 53%, (cells + macros) / (core - keep-out) | 53.5% (682,086 um2 in 39,816 cells) | floorplan check on final.odb |
| cells | about 30,000 (estimate) | 25,842 logic cells after synthesis; 39,816 standard cells routed | sign-off size; floorplan check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | pass | scripts/tm2_spacing.py on final.gds |
| keep-out | empty on every layer | no shape inside it in final.gds | scripts/keepout_gds.py |
| scan | 8 chains, flush in shift mode | pass on the final netlist (chains of 498 to 499 flops) | scripts/scan_shift_sim.sh |
| routing, DRC, LVS, antennas | clean | routing: 0 opens, 0 shorts, 0 router violations; DRC: clean (density included) but for the kit's bond-pad markers inside its cells; LVS: 26 of 26 items; antennas: clean | sign-off |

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
- Sign-off: SIGNOFF PASS on the sixth routed chip (run I), all 29 checks in every mode and
  corner, at commit 0a4f7c9, and again with the release bars at 9441d2a (runs/signoff.rst);
  signoff/pending is empty.
- Floorplan on the frozen outline with the north SRAMs facing south (doc/floorplan.rst), pad ring
  with the SPI pads beside the register file and `core_clk` beside the top row's channel, power
  grid, scan (8 chains, lockup latches, no chain ending on a synchronizer's first stage), channel
  buffers for the nets across the bank rows with the channels blocked in the second global
  placement, clk_core in three branches from the channels' mouths on Metal4 and Metal5, SRAM
  clock taps, test clock taps, the forwarded `tx_clk`, the flow's wire model fitted to a routed
  chip's extraction (flow/wire_rc.tcl), global routing with no overflow, the ECO in four passes
  on extracted parasitics with antenna rounds, among them the trim pass that takes delay off the
  clock leaves that the first pass's route made late (doc/floorplan.rst, section ECO), seal ring
  and tiled fill, denser beside the keep-out, and no filler within 1 um of the keep-out.
- Own checks (scripts/checks.mk, run by `make signoff`), each seen to fail on a planted fault:
  clock insertion and skew per domain, mode and corner; hold-buffer area; TopMetal2 spacing;
  scan shift through every chain; four-state reset simulation of the RTL and the netlist; no
  shape inside the keep-out in the GDS (it also failed on run H's GDS, with 235 well and implant
  shapes); the floorplan check with utilization. The SDC sets no clock-path transition limit,
  so no clock-pin slew script of its own is needed; sign-off's clocks check bounds it at 150 ps.
  All pass on run I's final database.
- Hand-off views: `make handoff BUILD=build/kholm_y` wrote the GDS, LEF, netlists, SPEF and
  Liberty at slow and fast (one session a corner) and the three mode SDCs from run I's final
  database (1 min 50 s); the views were not read back by any tool.
- The estimate now follows the route: run F's global route read setup -0.84 ns and its
  extraction -0.55 ns, where the third chip's read -0.41 and -1.73 ns (runs/rc_model.rst).

Open (none is a sign-off item):
- Rebuild: run I's database starts from run F's clock-tree database and run G's main route,
  built by earlier commits (runs/rc_model.rst); only the ECO passes, the finish and the GDS ran
  with the flow at head (the first ECO pass at 4d44df5, whose scripts do the same in that pass).
  A rebuild from an empty build folder with `make signoff` at head has not been run.
- The clocks check's unjudged `clock_skew_ns` figure reads 0.895 ns; its definition is the
  tool's and no item bounds it. The own check's per-domain skew is 0.484 ns at slow.
- The tree stage pads gated leaves with `dlygate4sd3` cells whose delay grows more than a
  buffer's from the fast to the slow corner; the trim pass takes such delay off after routing,
  and a tree that needs less of it is not built.
- Three mutants survive (29 of 30 and 18 of 20 caught, above the bars); doc/verification.rst
  lists them.
- The kit's extra DRC rules are left out, as sign-off does at over 10,000 cells.
- The combiner region (flow/combiner_region.tcl) made global placement diverge and is off.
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

`make ci` (`bash .ci/run`) took 12 min 18 s on 8 threads from a clean clone at commit 65a52e8; it passed.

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
