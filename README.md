# Kholm-TI

Kholm-TI is a layered-division-multiplexing (LDM) combiner and time interleaver for DVB-T2-class
and NGB-W broadcast exciters with the LDM extension. It takes the core-layer (4-bit) and
enhanced-layer (8-bit) constellation labels of up to four RF channels from the BICM encoder card,
maps and combines them into 14-bit I/Q cells, and time-interleaves each channel through a ping-pong
pair of SRAM banks on its way to the OFDM modulator, at one cell per core cycle (87.5 Mcells/s).
It is a complete chip in IHP SG13G2: an 88-site pad ring, a 3.33 x 2.77 mm core with 11 SRAMs and
about 40,200 standard cells after routing, seal ring and fill.

![routed chip with seal ring, from the GDS of run J](runs/kholm_ti_routed.png)

The design is **signed off**: `make signoff` from an empty build folder at commit f795286 (run J,
runs/rebuild.rst) rebuilt the chip from synthesis to the GDS, ECO included, and its full sign-off
run ended in SIGNOFF PASS, with 30 checks passing in the modes func, shift and capture at the
slow, typical and fast corners, the die-area goal on the frozen outline among them
(runs/signoff.rst). The project's own checks in the same `make signoff` all pass, the clock
tree's skew included (0.482 ns at slow against 0.6). Run I, signed off earlier on a database
joined from the builds of older commits, is history.

## Targets and results

Slow corner (1.08 V, 125 C) unless stated. N_CH = 4. "Sign-off" is the `signoff run -j 8` of run
J's `make signoff` at commit f795286 (build folder of its own checkout, runs/signoff.rst); "own
check" is scripts/checks.mk in the same `make signoff`, with that run's parasitics. That
commit's target did not record figures, so runs/signoff.csv still holds run I's, which run J's
record check found within tolerance.

| target | specification | result | from |
|---|---|---|---|
| throughput | 1000 cells per 1000 core cycles | 1000 | sign-off bench |
| core clock `clk_core` | 87.5 MHz, setup slack >= 0 | +0.051 ns routed (slow); +0.792 typical, +0.875 fast | sign-off slack |
| input clock `clk_rx`, SPI clock `clk_spi` | 100 MHz, 20 MHz | met at every corner | sign-off slack |
| hold | >= 0 | +0.050 ns at fast, +0.016 ns at slow (functional); +0.050 in shift and capture (fast) | sign-off slack |
| output bus vs `tx_clk` | 5.0 ns setup, 1.0 ns hold at 10 pF | setup +0.398 ns (slow), hold +0.100 ns (fast) | sign-off slack |
| insertion delay per domain | <= 3.5 ns from the pad | clk_core 2.828 to 3.310 ns, clk_rx up to 2.523, clk_spi up to 1.543 | own check |
| skew, flops and macro clock pins | <= 0.6 ns | clk_core 0.482 ns (slow), 0.342 (typical), 0.260 (fast); clk_rx 0.353, clk_spi 0.167 (slow) | own check |
| port-register skew | <= 0.5 ns from the mean | clk_core 0.136 ns, clk_rx 0.114, clk_spi 0.134 | sign-off clocks |
| clock-pin slew | sign-off's 150 ps at typical | 130.3 ps at most | sign-off clocks |
| hold buffers | < 10% of cell area | 1,741 cells, 28,230 um2 (4.12%) | own check |
| static IR drop | <= 3% per rail | VDD 0.222% (2.66 mV), VSS 0.227% (2.72 mV), fed at the supply pads | sign-off ir |
| power | | 81.1 mW at typical on the workload, 53.9 mW of it in the pads | sign-off power |
| die area | 13,750,000 to 13,900,000 um2 (frozen outline) | 13,822,359 um2 (4003 x 3453 um) | sign-off goals |
| utilization | 53%, (cells + macros) / (core - keep-out) | 53.5% (687,921 um2 in 40,190 cells) | floorplan check on final.odb |
| cells | about 30,000 (estimate) | 25,842 logic cells after synthesis; 40,190 standard cells routed | sign-off size; floorplan check |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | pass | scripts/tm2_spacing.py on final.gds |
| keep-out | empty on every layer | no shape inside it in final.gds | scripts/keepout_gds.py |
| scan | 8 chains, flush in shift mode | pass on the final netlist (chains of 498 to 499 flops) | scripts/scan_shift_sim.sh |
| routing, DRC, LVS, antennas | clean | routing: 0 opens, 0 shorts, 0 router violations; DRC: clean (density included) but for the kit's bond-pad markers inside its cells; LVS: 26 of 26 items; antennas: clean | sign-off |

The margins are thin. The worst setup path is `u_regfile.g_channel[0].nr[0]` to
`g_chan[0].u_ti_addrgen.read_word[10]` (func, slow, +0.051 ns), a register-file setting across
the top row's channel. The worst hold path is the input `rxe_label[3]` to the scan data pin of
`u_rx_enh.tag_q[0]` (func, slow, +0.016 ns); at the fast corner it is `u_regfile.tbl_q[12]` to
the table SRAM's `A_DIN[28]` (+0.050 ns). More margin would come first from the ECO's margins
(0.05 ns for setup and hold; a hold margin on the input capture registers' scan pins), then from
keeping the address generators' settings on one side of the top row, which cuts the channel
crossings on the setup path.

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
- Sign-off from a clean rebuild: `make signoff` from an empty build folder at f795286 (run J,
  3 h 59 min at 8 threads) gave SIGNOFF PASS, 30 checks, with every own check passing
  (runs/signoff.rst, runs/rebuild.rst); signoff/pending is empty. The locked limits, with the
  die-area goal, are copied byte for byte into signoff/kholm_ti.limits.toml.
- Stages run on a checksum of their inputs (committed files, input database, tool versions,
  command-line settings), not on file dates; the ECO's four passes are one stage (`make eco`).
  At 8 threads the flow repeats exactly: placed databases of three builds were byte-identical,
  and a trial build of run J's flow had the same tree and main route (doc/floorplan.rst, section
  Flow stages).
- Clock wire of the estimates fitted to the routed clock nets (0.134 and 0.113 fF/um against
  0.147 and 0.191); the tree stage legalises its padding rounds, trims and pads again after
  repair, and hangs no tap inside a delay chain (runs/rebuild.rst).
- The clocks check's unjudged `clock_skew_ns` (0.895 ns on run I, 0.969 on run J) spans a lockup
  latch's falling edge and a clk_spi register in the test modes (on run J `scan_lockup_1_10` and
  `u_spi.shift[8]`, shift and capture at slow), not one domain; the own check misses no sink
  (runs/signoff.rst, section Clock skew figure of the clocks check).
- Unit placement: a picture of the placed cells by unit (runs/kholm_ti_units.png, `make
  picture-units`) and the congestion map read by region; no unit is moved and no region set
  (doc/floorplan.rst, section Unit placement).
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
  All pass on run J's final database.
- Hand-off views: `make handoff` writes the GDS, LEF, netlists, SPEF and Liberty at slow and
  fast (one session a corner) and the three mode SDCs, opens each of them with the tool an
  integrator would use, and writes the clock and hold reports. On run J's final database it
  passed after two faults of the views were mended (antenna diodes missing from the netlists,
  a falling-edge arc on `tx_clk` in the timing model), in 5 min 5 s (runs/handoff.rst). The pad
  table (doc/pads.rst) and the integration notes (doc/integration.rst) are written from run J.
- The estimate now follows the route: run F's global route read setup -0.84 ns and its
  extraction -0.55 ns, where the third chip's read -0.41 and -1.73 ns (runs/rc_model.rst).

Open (none fails run J's sign-off):
- Rebuild at head. Run K's one hold miss came from the `clk_rx` test clock mux driving 267 fF
  over 1.1 mm; the tree stage now buffers such a mux, and the ECO gives a delay cell to a hold
  endpoint that its repair passes over. Run L (`make signoff` from an empty folder at 3a27937)
  met the pre-ECO clock target (clk_core 0.538 ns slow, 0.328 typical, 0.218 fast before any
  ECO; the ECO delayed 11 leaves and trimmed none) and timing (setup +0.160 ns, hold +0.044 ns),
  with every own check passing, but its sign-off failed electrical on one pin: the core FIFO
  SRAM's `A_DIN[2]` at 0.636 ns against 0.595 ns (slow), driven by a tree-stage hold cell 225 um
  away (runs/signoff.rst). The limits stage after the ECO (54399a9) buffers such a pin; its
  `make signoff` over a copy of run L's build folder, which keeps synthesis to the ECO by their
  checksums, was running at this record.
- Run J's `make signoff` (f795286) did not pass `--record`; runs/signoff.csv holds run I's
  figures, with which run J's record check agreed. The target records from 18daaee on.
- Thin margins: setup +0.051 ns and hold +0.016 ns at slow (above).
- The tree stage keeps `dlygate4sd3` delay cells: chains of `buf_1`, which track the tree's
  buffers across corners, took 5,347 cells and were spread by legalisation (runs/rebuild.rst).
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
| `make synth floorplan place cts route eco gds` | the flow, stage by stage, into build/kholm_ti; a stage runs only when the checksum of its inputs changed; `eco` is the four ECO passes on the routed database |
| `make signoff` | the flow to GDS, the full sign-off run with its figures recorded in runs/signoff.csv, the own checks and the floorplan check on the final database |
| `make picture-units` | the placed cells coloured by unit |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty per corner, and the mode SDCs, into build/kholm_ti/handoff |
| `make pad-list` | the pad list with bond order |
| `python3 model/gen_cases.py` | regenerates tests/cases from the model |

`make ci` (`bash .ci/run`) took 12 min 22 s on 8 threads from a clean clone at commit 18daaee; it passed.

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
