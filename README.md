# Kholm-TI

Kholm-TI is a layered-division-multiplexing (LDM) combiner and time interleaver for DVB-T2-class
and NGB-W broadcast exciters with the LDM extension. It takes the core-layer (4-bit) and
enhanced-layer (8-bit) constellation labels of up to four RF channels from the BICM encoder card,
maps and combines them into 14-bit I/Q cells, and time-interleaves each channel through a
ping-pong pair of SRAM banks on its way to the OFDM modulator, at one cell per core cycle
(87.5 Mcells/s). It is a complete chip in IHP SG13G2 with an 88-site pad ring, a 3.33 x 2.77 mm
core with 11 SRAMs and 40,039 standard cells after routing, seal ring and fill. Release 1.1 adds
two registers, the fill high-water marks of the input FIFOs, as an ECO on release 1.0's layout.
Release 1.2, on main, puts release 1.1's function, with the aligner, the write path and the
interleaver control mended, on a new layout with a designed `clk_core` tree and spare cells, for a
third less clock power and a next change in metal alone. Release 1.2's layout of main's RTL, run
R9 at e711e3a, passes sign-off with every goal met, and its hand-off views pass every view check.
`signoff run --release` on the same database ended in SIGNOFF PASS with 30 checks under the
release bars. That sign-off left out the kit's extra DRC rules, and run R9's GDS breaks one of them:
two Activ fill shapes stand 0.345 um apart at (940.655, 1953.918) um, against AFil.b's 0.42 um.
**Release 1.2's GDS of e711e3a is therefore not clean under the kit's full rules.** The fill is
mended at 1084668, and sign-off now runs the extra rules (`[decks] extra_rules = true`). Run R10
rebuilt the chip from an empty folder with the mended fill: the cut-out around that place passes
the kit's main deck and extra rules, and no pair of fill shapes on any layer stands closer than its
rule in a space check of the whole chip. `signoff run signoff/kholm_ti.toml -j 8 --record` with the extra rules on run R10's
database (2 January, 05:12 to 07:45) ended in **SIGNOFF PASS** (29 checks), every DRC part, the
extra rules' front-end and fill part with AFil.b among them, at 0 markers, with run R9's figures
(runs/fill_spacing.rst). The release run on run R10's
database, which leaves the extra rules out at over 10,000 cells, ended in SIGNOFF PASS with 30
checks and run R9's figures.

<img src="runs/kholm_ti_routed.png" width="480" alt="routed chip with seal ring and fill, from the final GDS of run R9 (release 1.2 at e711e3a)">

**Release 1.0 is signed off and is commit 73cffb0**. Run N, a `make signoff` in a
clean clone at commit a10af42 from an empty build folder, ended in SIGNOFF PASS with 29 checks
passing in the modes func, shift and capture at the slow, typical and fast corners, the die-area
goal on the frozen outline among them, and with every own check passing. The design, constraints,
flow and sign-off configuration of 73cffb0 are those of a10af42. The commits between them change
README.md, doc/ and runs/, and the Makefile's `pad-list` target, which now reads the final
database. In run N's checkout at 73cffb0, `make gds` kept every stage on its checksum, and
`signoff run --release` on that database ended in SIGNOFF PASS with 30 checks under the release
bars, with nothing open (runs/signoff.rst). Run N repeats run M, an earlier build of the same
flow, in every sign-off figure, own check and hand-off view, and in the GDS (runs/rebuild.rst).

**Release 1.1 is signed off and is commit 5521af1.** It adds `FILL_MAX_CORE` (0x07) and
`FILL_MAX_ENH` (0x0B), the largest fill of each input FIFO since the chip reset or the last write
(doc/interface.rst, section Fill marks), as a functional ECO on run N's final database, with
patches in eco/; rtl/, tb/ and model/ stay as release 1.0 has them. The ECO's fourth attempt
(runs/eco_fill_marks.rst) keeps the closure's routes off the tracks beside the start clock wires.
`make signoff` at 5521af1, alone on the machine and with every stage kept on its checksum, ended
in SIGNOFF PASS for both configurations (release 1.0 29 checks, the ECO 30) with every own check
passing, and `signoff run signoff/kholm_ti_eco.toml --release` at the same commit ended in SIGNOFF
PASS with 31 checks under the release bars, nothing open (runs/signoff.rst). The commits after
5521af1 change README.md, doc/ and runs/ only.

**Release 1.2: run R9 at e711e3a, SIGNOFF PASS.** Run R9, `make gds` of commit e711e3a in a
clean clone from an empty build folder and `signoff run signoff/kholm_ti.toml -j 8 --record` on
its database, ended in SIGNOFF PASS with 29 checks passing, the goal `power_without_clock_mw` at
67.708 mW against 67.821 among them (runs/release_1_2.rst, section Power recovery and the output
bus's margin). Every own check and the floorplan check passed on the same database. The
release run on it (`signoff run --release -j 6`, 92 minutes) ended in SIGNOFF PASS with 30 checks,
the record check against runs/signoff.csv among them.
`make handoff` on the same database wrote and opened every view, and every view check passed, the fast Liberty view's among them, whose model reads the output bus's hold at +0.086 ns or more (runs/handoff.rst). The RTL of release 1.2 mends the aligner's hunt and lock confirmation, the recovery
from out-of-range settings, the datapath reset's assertion and the seeds of discarded frames and
of a channel disabled while its words wait, and a write queue per channel takes a sustained input
at one cell per core cycle in any channel order within the interface's burst bound (design review
R45 to R66). Its closure ECO sizes down the long-wire buffers that keep setup slack to spare, and
gives each data output the hold margin that the hand-off timing model needs (flow/eco_power.tcl,
flow/eco_tx.tcl). Run R9 is a new layout, not an ECO on an earlier database, so no ECO or
metal-change scripts belong to it.

## Results

### Release 1.2

Figures from run R9, `make gds` of e711e3a and `signoff run -j 8 --record` on its database, slow
corner unless stated (runs/release_1_2.rst, section Power recovery and the output bus's margin).

| target | specification | result | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **PASS**, 29 checks (func, shift, capture at slow, typical, fast) | sign-off, run R9 |
| release bars | SIGNOFF PASS with `--release` | **PASS**, 30 checks, the record check among them | sign-off `--release`, run R9 |
| hand-off views | every view check passes | pass: every view opened and checked, pad list equal to release 1.1's | `make handoff`, run R9 |
| throughput | 1000 cells per 1000 core cycles | 1000 | sign-off bench |
| setup slack | >= 0 | 0.000 ns at every corner, on the write queue's latch data pins, which borrow time; every other path keeps the flow's setup margin | sign-off slack |
| hold slack | >= 0 | +0.219 ns slow, +0.127 typical, +0.053 fast | sign-off slack |
| output hold at the receiver, fast | >= 0 at sign-off and in the fast timing model | +0.164 ns at sign-off, +0.086 in the fast timing model (`txd_i[11]`); output setup +0.581 at sign-off, +0.388 in the slow model (`txd_i[4]`) | `make handoff`, run R9 |
| `clock_power_mw`, typical, workload | at most 8.894 mW | 6.799 mW | sign-off goals |
| `power_mw - clock_power_mw` | at most 67.821 mW | 67.708 mW (power 74.507) | sign-off goals |
| clk_core insertion and skew over registers and SRAM pins | at most 3.5 ns and 0.6 ns | 2.186 to 2.633 ns, skew 0.446 ns (typical 0.286, fast 0.228) | own clock check |
| clock-pin slew | 150 ps at typical | 123.5 ps | sign-off clocks |
| hold buffers | under 10% of cell area | 745 cells, 11,871.6 um2 (1.67%) | own hold-buffer check |
| utilization | about 53%, at most 54.0%, outline fixed | 53.8% (46,524 cells, 715,685 um2) | floorplan check, final database |
| scan | 8 chains | 8 chains of 510 to 511 flops, 4,081 scan flops, 585 spare cells on none | floorplan check |
| full-rate input in a free channel order | no FIFO overflow | pass | `make full-rate` on the RTL of 72ff305, which is main's |
| routing, DRC, LVS, antennas | clean | pass (the kit's extra rules left out) | sign-off |
| the kit's extra DRC rules | clean | **fail**: AFil.b, two Activ fill shapes 0.345 um apart at (940.655, 1953.918) um | `make drc-clip` on run R10's copy of run R9's fill (runs/fill_spacing.rst) |
| the kit's extra DRC rules, mended fill (1084668) | clean | **pass**: cut-out at the AFil.b place pass; whole chip, every part of sign-off's DRC, main and extra rules, 0 markers, SIGNOFF PASS | `make drc-clip`; `signoff run -j 8 --record` on run R10's database, 2 January |

### Release 1.0 (signed off)

The figures are from run N (commit a10af42) at the slow corner (1.08 V, 125 C) unless stated, with
N_CH = 4. "Sign-off" is the `signoff run -j 8 --record` of its `make signoff`, and "own check" is
scripts/checks.mk in the same target, on the same database and parasitics (runs/signoff.rst).

| target | specification | result | from |
|---|---|---|---|
| throughput | 1000 cells per 1000 core cycles | 1000 | sign-off bench |
| core clock `clk_core` | 87.5 MHz, setup slack >= 0 | +0.160 ns (slow), +0.815 (typical), +0.891 (fast) | sign-off slack |
| input clock `clk_rx`, SPI clock `clk_spi` | 100 MHz, 20 MHz | met at every corner | sign-off slack |
| hold | >= 0 | +0.068 ns (slow), +0.044 (fast), the same in shift and capture | sign-off slack |
| output bus against `tx_clk` | 5.0 ns setup, 1.0 ns hold at 10 pF | setup +0.311 ns (slow), hold +0.105 ns (fast) | sign-off slack |
| insertion delay per domain | <= 3.5 ns from the pad | clk_core 2.782 to 3.190 ns, clk_rx 1.652 to 1.916, clk_spi 1.405 to 1.570 | own check |
| skew over flops and SRAM clock pins | <= 0.6 ns | clk_core 0.408 ns (slow), 0.273 (typical), 0.233 (fast), clk_rx 0.264, clk_spi 0.165 (slow) | own check |
| skew before any ECO (main route) | <= 0.6 ns | clk_core 0.538 ns (slow), 0.328 (typical), 0.218 (fast), run L, whose main route run N repeats | own check |
| port-register skew | <= 0.5 ns from the mean (1.2 in the test modes) | 0.335 ns at most | sign-off clocks |
| clock-pin slew | 150 ps at typical | 132.0 ps at most | sign-off clocks |
| hold buffers | < 10% of cell area | 1,665 cells, 26,989 um2 (3.97%) | own check |
| static IR drop | <= 3% per rail | VDD 0.222% (2.66 mV), VSS 0.224% (2.69 mV), fed at the supply pads | sign-off ir |
| power | | 80.9 mW at typical on the workload, 53.9 mW of it in the pads | sign-off power |
| die area | 13,750,000 to 13,900,000 um2 (frozen outline) | 13,822,359 um2 (4003 x 3453 um) | sign-off goals |
| utilization | 53%, (cells + macros) / (core - keep-out) | 53.5% (683,338 um2 in 40,039 cells) | floorplan check |
| cells | about 30,000 (estimate) | 25,842 logic cells after synthesis, 40,039 standard cells routed | sign-off size, floorplan check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | pass | scripts/tm2_spacing.py |
| keep-out | empty on every layer | no shape inside it in final.gds | scripts/keepout_gds.py |
| scan | 8 chains, flush in shift mode | pass on the final netlist (498 and 499 flops a chain) | scripts/scan_shift_sim.sh |
| routing, DRC, LVS, antennas | clean | 0 router violations, 0 DRC violations (density included), LVS 26 of 26 items, no antenna violation | sign-off |

The margins are thin but positive. The worst setup path is `u_regfile.g_channel[0].nr[3]` to
`g_chan[0].u_ti_addrgen.read_word[10]` (func, slow, +0.160 ns), a register-file setting across the
top row's channel. The worst hold paths are `g_chan[3].u_ti_ctrl.g_seed[0].value[3]` to the scan
data pin of `g_chan[2].u_ti_addrgen.column_weight[7]` (func, slow, +0.068 ns) and
`u_rx_core.valid_q` to the core FIFO SRAM's `A_MEN` (func, fast, +0.044 ns). The input with the
least hold margin is `rxe_label[7]` (+0.287 ns, slow). More margin would come first from the
ECO's hold margin (0.05 ns), then from keeping the address generators' settings on one side of
the top row, which removes the channel crossing from the setup path.

### Release 1.1 (ECO)

The figures are from `signoff run signoff/kholm_ti_eco.toml --release` at commit 5521af1 on the
database of the ECO's fourth attempt (runs/eco_fill_marks.rst), slow corner unless stated. The
ECO's recording run in `make signoff` at the same commit gave the same figures, and the own checks
are from that target. Targets not listed here are met as for release 1.0.

| target | specification | result | from |
|---|---|---|---|
| core clock `clk_core` | setup slack >= 0, no worse than release 1.0 | +0.147 ns (slow), +0.802 (typical), +0.882 (fast), 0.013 ns below 1.0's +0.160 at slow. The worst path, `nr[5]` to `read_word[10]`, has +0.164 in 1.0 and its launch clock comes 0.022 ns later | release run, slack |
| hold | >= 0, no worse than release 1.0 | +0.081 ns (slow), +0.081 (typical), +0.046 (fast) | release run, slack |
| `spi_mosi` input setup | >= 0 | +0.703 ns (slow), +0.802 (typical), +0.882 (fast), release 1.0 +0.722, +0.815, +0.891 | release run, slack |
| clock-pin slew | 150 ps at typical | 131.96 ps | release run, clocks |
| frozen start | unchanged but for the listed exceptions | pass | release run, frozen |
| cells moved, removed, added | 0, at most 290, at most 906 (the plan) | 0, 290, 703, with 2,641 nets rerouted | release run, goals |
| IR drop, power | <= 3% | 0.226%, 80.9 mW | release run |
| skew over flops and SRAM clock pins | <= 0.6 ns | clk_core 0.435 ns (slow), 0.263 (typical), 0.225 (fast), clk_rx 0.264, clk_spi 0.160 (slow) | own check, make signoff at 5521af1 |
| hold buffers | < 10% of cell area | 1,673 cells, 3.96% | own check, make signoff at 5521af1 |
| own checks | scan, xprop, keep-out, floorplan | pass (8 chains of 500 and 501 flops, 53.5%) | make signoff at 5521af1 |

## Status

The RTL in rtl/ is frozen as of commit 320b368. The outline was computed from the clock-tree cell
area of the frozen RTL (doc/plan.rst, section Pads and floorplan) and is held at 4003 x 3453 um.
An RTL change after freeze needs a reason from a report, a review or a failing test. Release 1.1's
patches, the fill marks of its signed-off ECO, are folded into rtl/, model/ and tb/ for release 1.2
(commit df93de3). The testbench is no longer locked, so that tests of RTL defects can be added,
and the RTL changed after freeze for the defects of R45 to R66, each shown by a failing test. The
pending list is tb/pending, which is empty.

Releases 1.0 and 1.1 stay buildable from their commits. `git checkout 73cffb0 && make gds` rebuilds
release 1.0's database, and `git checkout 5521af1 && make signoff` rebuilds release 1.0 and release
1.1's ECO on it with both sign-off runs. At both commits `signoff lock` now fails, because the
locked testbench is release 1.1's, which neither commit has as tb/kholm_ti_tb.sv.

| closed | record |
|---|---|
| Specification, interface, design review (R1 to R66), with release 1.1's registers, release 1.2's tree and spare cells, and the hunt, recovery and assertion mended after freeze | doc/plan.rst, doc/interface.rst, doc/design_review.rst |
| `make signoff` of release 1.2's flow from an empty build folder with SIGNOFF PASS and every own check (run P at 7f9e406, release 1.1's RTL), with the keep-out margin that run O's GDS stage lacked | runs/release_1_2.rst |
| Floorplan check holds the chains to the statement of work's eight, and fails on a flow set to four (`make flow-check-fail`) | scripts/check_floorplan.tcl |
| Bit-exact model and vectors. 12 testbench runs pass on main's RTL with line and branch coverage 100% (859 lines, 358 branches) and mutants caught 29 of 30 and 18 of 20 (run fn5 at 72ff305, and run R9's sign-off). Sign-off's gate-level check passes all 12 runs from four starts on run R9's synthesized and final netlists | doc/verification.rst |
| N_CH = 4, with 25,842 logic cells (run N) against 19,692 at N_CH = 2, nearest the 30,000-cell estimate | runs/channel_count.rst |
| Locked limits copied byte for byte, die-area goal met | signoff/kholm_ti.limits.toml |
| Stages run on a checksum of their inputs, not file dates, at 8 pinned threads. Run N, stopped and continued in a second session, gave run M's database | doc/floorplan.rst, section Flow stages, and runs/rebuild.rst |
| Clock tree built to its target at the tree stage. The main route met 0.6 ns before any ECO, and the ECO delayed 11 leaves and trimmed none (run J 88 and 46) | runs/rebuild.rst |
| Test clock mux buffered at the tree stage, residual hold step in the ECO, limits stage after the ECO | runs/rebuild.rst, runs/signoff.rst |
| `make signoff` from an empty build folder at one commit with SIGNOFF PASS and every own check passing (run N at a10af42) | runs/rebuild.rst, runs/signoff.rst |
| Release 1.0 at 73cffb0, `signoff run --release` on run N's database with SIGNOFF PASS (30 checks, 78 min 6 s, and 70 min 46 s at a10af42) | runs/signoff.rst |
| Hand-off views opened by `make handoff` on run N, with the clock and hold reports. Pad table and integration notes with the SDC exceptions, on run N | runs/handoff.rst, doc/pads.rst, doc/integration.rst |
| Release 1.1 as patches applied to a copy (at 5521af1), its testbench checks of both marks seen to fail on faulty copies of the RTL, 12 runs passing with 100% coverage and 29 of 30 and 18 of 20 mutants | doc/verification.rst, section Release 1.1 |
| Hand-off views of release 1.1 opened by `make eco-handoff` (at 5521af1) on the fourth attempt's database, every view check passing, the views' SPEF slacks equal to sign-off's, pad list equal to release 1.0's row for row | runs/handoff.rst |
| The ECO as scripted stages on run N's final database (at 5521af1: patch, closure with release 1.0's passes, GDS), its plan written before its run, its own sign-off configuration with the [frozen] table and goals, with 0 cells moved, 290 removed and 703 added | runs/eco_fill_marks.rst |
| Release 1.1's power measured by sign-off's power check on its final database: 80.855 mW, 13.342 mW of it in the clock network | runs/clock_tree_plan.rst |
| Release 1.2's plan of the clk_core tree and the spare cells, read by the design review (R37 to R44) | runs/clock_tree_plan.rst, doc/design_review.rst |
| Release 1.1 at 5521af1: `make signoff` with SIGNOFF PASS for both configurations (91 min) and every own check passing, and `signoff run --release` on the ECO configuration with SIGNOFF PASS (31 checks) | runs/signoff.rst, runs/eco_fill_marks.rst |
| Release 1.2 at e711e3a: run R9 (`make gds` from an empty build folder) with SIGNOFF PASS (29 checks) and `signoff run --release` with SIGNOFF PASS (30 checks), the power outside the clock network at 67.708 mW against 67.821 after the closure ECO's power recovery, and every own check and the floorplan check passing | runs/release_1_2.rst |
| Own checks, each seen to fail on a planted fault, for clock insertion and skew per domain, mode and corner, hold-buffer area, TopMetal2 spacing, scan shift through every chain, four-state reset simulation of the RTL and the netlist, keep-out in the GDS, floorplan and utilization | scripts/checks.mk |

| open | reason | record |
|---|---|---|
| Placement of the top row | the number of nets across the top row follows small RTL changes (233 to 350 in the first channel-buffer pass between runs R5 and R8, and 350 in run R9) and sets the wire, the power and the global route's effort; the register groups by majority side put over 624 nets across it and stopped | runs/release_1_2.rst |
| Utilization margin | 53.8% against the limit of 54.0% (run R9) with the write queue's latch array | runs/release_1_2.rst |
| Bench time | the 12 runs take 45.8 s together (run fn5), and 57 s in run R9's sign-off beside other jobs, over the 40 s that the sign-off command advises for its gate-level and mutant checks | doc/verification.rst |
| Hunt limits (R49) | a lock whole FEC blocks off, where a shift moves every channel by whole FEC blocks with the tags in place, passes every check. The cases of R50 and R51 ran only in a bench outside the tree | doc/plan.rst, section Layer alignment |
| Release 1.2's margins | setup 0.000 ns on the latch data pins (time borrowing) and hold +0.053 ns at fast (run R9); the worst flip-flop setup path was not read | runs/release_1_2.rst |
| Memory of `make signoff` | at 5521af1 its two sign-off runs side by side reached 47.3 GB on this 47 GB machine. Release 1.2's `make signoff` runs one | runs/signoff.rst |
| Release 1.1 setup | +0.147 ns at slow, 0.013 ns below release 1.0, from the ECO's wiring near the north clk_core branch | runs/eco_fill_marks.rst |
| Thin margins | setup +0.160 ns, hold +0.044 ns (above) | runs/signoff.rst |
| Delay cells | clk_core's new tree has none. The builder's clk_rx and clk_spi trees keep delay cells on early leaves (10 leaves), and the closure ECO may add them on clk_core leaves that the route made early | runs/release_1_2.rst |
| Three mutants survive | 29 of 30 and 18 of 20 caught (run fn5, run R9's sign-off), above the bars; the three are release 1.1's, in `kh_ti_seed_mod` and `kh_regfile`, each analysed | doc/verification.rst |
| RTL against netlist | sign-off's check passes, with 34 of 17,390 compare points (the combiner's fourth stage) resting on 20,000 random cycles, not a proof (run R9; 35 in run R8; 2 in the 2 January recording run on run R10's database) | runs/release_1_2.rst |
| Release 1.2's GDS of e711e3a | run R9's GDS breaks the kit's AFil.b at one place and is not clean under the kit's full rules. The GDS with the mended fill (run R10's database, built by main) passes sign-off with the extra rules | runs/fill_spacing.rst |
| Combiner region | made global placement diverge and is off | runs/channel_buffers.rst |
| `spi_mosi` input budget | met only through the SCLK tree's insertion | doc/integration.rst |

## Building

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command, which runs `make ci` with an empty HOME |
| `make ci` | model self-test, signoff lock, design, bench, coverage and mutants, flow to placement, `--early`, floorplan check, four-state reset simulation |
| `make synth floorplan place cts route eco limits gds` | the flow, stage by stage, into build/kholm_ti; a stage runs only when the checksum of its inputs changed |
| `make signoff` | the flow to GDS, then the sign-off run with its figures recorded in runs/signoff.csv, the own checks and the floorplan check |
| `make spare-list` | the spare cells of the final database with place and tie nets, for a change in metal alone |
| `make handoff` | the hand-off views, each opened by its integration tool, and the clock and hold reports, into build/kholm_ti/handoff |
| `make drc-clip BOX="X1 Y1 X2 Y2"` | the kit's main deck and extra rules on a flat cut-out of the final GDS (um), to look at one place |
| `make pad-list`, `make pad-table` | the pad list with bond order from the final database, and its table in doc/pads.rst |
| `make picture-units` | the placed cells coloured by unit |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |

`make ci` (`bash .ci/run`) took 22 min 11 s on 8 threads from a clean clone at commit e711e3a, with an empty HOME and run R9's sign-off beside it, and passed. At 4451786, which changes the GDS stage's fill (flow/chip_gds.py) and the sign-off configuration's `[decks]` and adds `make drc-clip`, it passed from a clean clone with an empty HOME in about 26 minutes, beside run R10's two sign-off runs. Later commits change README.md, runs/ and doc/integration.rst only.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file |
| eco/ | the spare cell list for the next change in metal alone |
| tb/ | the testbench |
| model/ | reference model and vector generator |
| tests/cases/ | generated vectors |
| constraints/ | one SDC per mode |
| flow/ | flow settings and Tcl hooks |
| scripts/ | floorplan check, pad list and table, hand-off checks, own sign-off scripts |
| signoff/ | sign-off configuration and locked limits (tb/ holds the locked testbench and the pending list) |
| doc/ | specification, interface, floorplan, integration notes, pad table, verification, design review |
| runs/ | run table, run records, pictures and report excerpts |
