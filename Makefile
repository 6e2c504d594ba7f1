FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     ?= build/kholm_ti
SIGNOFF   ?= signoff/kholm_ti.toml

BUILD_DIR := $(abspath $(BUILD))
CONFIG    := $(abspath flow/config.mk)
PLACED    := $(BUILD_DIR)/3_place.odb

# ORFS with every result in $(BUILD); N_CH sets the top's parameter of that name
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
	NUM_CORES=$(NUM_CORES) WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(BUILD_DIR) \
	LOG_DIR=$(BUILD_DIR)/logs REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects \
	$(if $(N_CH),VERILOG_TOP_PARAMS="N_CH $(N_CH)")

.PHONY: all ci synth floorplan place early flow-check flow-check-fail full-rate pad-list supply-drop \
	picture picture-units picture-routed cts route gds signoff timing-report drc-clip clean

all: place

# Implementation, stage by stage; each leaves its database in $(BUILD). A stage runs when the
# checksum of its inputs differs from the one in its stamp: the committed files it reads, the
# database it starts from, the tools' versions and the settings given on make's command line.
# File dates play no part, so a new checkout over a kept build folder neither redoes a stage
# nor skips one whose inputs changed. The thread count is pinned, since the placer and the
# routers give another database at another count.
SHELL := /bin/bash
STAMP_DIR := $(BUILD_DIR)/stamps
RTL_FILES := $(shell tclsh flow/design_files.tcl design.json files .)
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null)
STAGE_SETTINGS = $(TOOL_VERSIONS) $(PDK_ROOT) NUM_CORES=$(NUM_CORES) $(filter-out BUILD=% NUM_CORES=%,$(MAKEOVERRIDES))
FLOW_COMMON := flow/config.mk flow/setup.tcl flow/wire_rc.tcl flow/scan.tcl flow/flow.sdc

INPUTS_synth     = $(FLOW_COMMON) design.json flow/design_files.tcl $(RTL_FILES)
INPUTS_floorplan = $(FLOW_COMMON) $(BUILD_DIR)/1_synth.odb flow/floorplan.tcl flow/pads.tcl flow/pads \
	flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl \
	flow/pdn_pads.tcl flow/supplies.tcl
INPUTS_place     = $(FLOW_COMMON) $(BUILD_DIR)/2_floorplan.odb flow/pad_registers.tcl flow/combiner_region.tcl \
	flow/place_regions.tcl flow/global_place_post.tcl flow/channel_buffers.tcl flow/scan_stitch.tcl \
	flow/place_repair.tcl flow/spare_cells.tcl flow/setup_margin.tcl
INPUTS_cts       = $(FLOW_COMMON) $(BUILD_DIR)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl \
	flow/clock_procs.tcl flow/clock_core_tree.tcl flow/tx_balance.tcl flow/setup_margin.tcl
INPUTS_route     = $(FLOW_COMMON) $(BUILD_DIR)/4_cts.odb flow/route_pre.tcl flow/fastroute.tcl \
	flow/route_post.tcl flow/fill_pre.tcl
INPUTS_eco       = $(FLOW_COMMON) $(BUILD_DIR)/5_3_fillcell.odb $(BUILD_DIR)/reports/5_route_drc.rpt \
	flow/eco.tcl flow/eco_clock.tcl flow/eco_extract.tcl flow/eco_power.tcl flow/eco_tx.tcl flow/port_pins.tcl \
	flow/supplies.tcl flow/route_pre.tcl flow/fastroute.tcl flow/channel_buffers.tcl flow/route_post.tcl \
	flow/clock_procs.tcl flow/flow_test.sdc flow/setup_margin.tcl
INPUTS_limits    = $(FLOW_COMMON) $(STAMP_DIR)/eco flow/eco_limits.tcl flow/eco_extract.tcl flow/port_pins.tcl \
	flow/supplies.tcl flow/scan.tcl flow/route_pre.tcl flow/fastroute.tcl flow/channel_buffers.tcl flow/route_post.tcl
INPUTS_gds       = $(FLOW_COMMON) $(BUILD_DIR)/5_route.odb flow/keepout_fill.tcl flow/keepout_box.tcl \
	flow/chip_gds.py

# run stage-NAME unless the stamp holds the checksum of INPUTS_NAME and the settings
define stage
	@set -o pipefail; \
	files=$$(sha256sum $(INPUTS_$(1)) | cut -c1-64) || { echo "$(1): an input is missing"; exit 1; }; \
	sum=$$(printf '%s\n%s\n' "$$files" '$(strip $(STAGE_SETTINGS) $(2))' | sha256sum | cut -c1-64); \
	if [ "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged since its last run, stage kept"; \
	else \
	  rm -f $(STAMP_DIR)/$(1) && \
	  $(MAKE) --no-print-directory stage-$(1) && \
	  mkdir -p $(STAMP_DIR) && echo $$sum > $(STAMP_DIR)/$(1); \
	fi
endef

.PHONY: eco limits stage-synth stage-floorplan stage-place stage-cts stage-route stage-eco stage-limits \
	stage-gds

synth:
	$(call stage,synth)

stage-synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp -p $(BUILD_DIR)/1_2_yosys.v $(BUILD_DIR)/synth.v

floorplan: synth
	$(call stage,floorplan)

stage-floorplan:
	$(ORFS) do-floorplan

place: floorplan
	$(call stage,place)

stage-place:
	$(ORFS) do-place

# The output pads' delay cells are set in a session of their own with the fast corner alone.
cts: place
	$(call stage,cts)

stage-cts:
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/tx_balance.tcl) CORNERS=fast RUN_LOG_NAME_STEM=4_2_tx_balance

route: cts
	$(call stage,route)

stage-route:
	$(ORFS) do-route

# Timing is repaired on the routed database with its extracted parasitics, as one scripted
# stage of four passes, always in this order. The first functional pass repairs the clock
# tree, sizes down the long-wire buffers that have slack to spare (flow/eco_power.tcl), and
# repairs the electrical limits, setup and hold with the flow's constraints; the trim pass takes
# delay off the clock leaves that its route made late, mends clock pins over the slew bound
# and repeats the functional repair; the test pass sets the output bus's hold at the fast
# corner and repairs hold in the test modes' clocking; a last functional pass repairs what the
# routes of the passes before left, with the clock tree as it stands.
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN  ?= 0.05
ECO_MAX_TRANSITION ?= 1.5
ECO_ROUTE_ITERATIONS ?= 64
# ECO_REPAIR=0 writes the routed database with the ports moved and no repair
ECO_REPAIR       ?= 1
ECO_ANTENNA_ROUNDS ?= 3
ECO_ROUTE_ROUNDS ?= 30
ECO_CLOCK_WINDOW ?= 0.45
ECO_CLOCK_TRIM ?= 0.5
# 150 ps at the typical corner is about 0.23 ns at slow on a buf_2 leaf
ECO_CLOCK_SLEW ?= 0.20
ECO_SRAM_SPAN ?= 0.5
ECO_MACRO_OUTPUT_CAP ?= 56
ECO_TX_CELLS ?= 2
# the output bus's hold as the hand-off timing model reads it (flow/eco_tx.tcl)
TX_MODEL_HOLD_MARGIN ?= 0.05
# power recovery of the first functional pass (flow/eco_power.tcl)
ECO_POWER_SLACK ?= 1.0
ECO_POWER_SLEW ?= 0.5
ECO_ARGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_MAX_TRANSITION=$(ECO_MAX_TRANSITION) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	ECO_REPAIR=$(ECO_REPAIR) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	ECO_CLOCK_WINDOW=$(ECO_CLOCK_WINDOW) ECO_CLOCK_TRIM=$(ECO_CLOCK_TRIM) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	ECO_SRAM_SPAN=$(ECO_SRAM_SPAN) ECO_MACRO_OUTPUT_CAP=$(ECO_MACRO_OUTPUT_CAP)
eco: route
	$(call stage,eco,$(ECO_ARGS) ECO_TX_CELLS=$(ECO_TX_CELLS) TX_MODEL_HOLD_MARGIN=$(TX_MODEL_HOLD_MARGIN) \
	  ECO_POWER_SLACK=$(ECO_POWER_SLACK) ECO_POWER_SLEW=$(ECO_POWER_SLEW))

stage-eco:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) EXTRACT_IN=$(BUILD_DIR)/5_3_fillcell.odb \
	  EXTRACT_STEM=$(BUILD_DIR)/5_4_eco_in RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) ECO_MODE=func ECO_SDC=$(abspath flow/flow.sdc) \
	  ECO_IN=$(BUILD_DIR)/5_3_fillcell.odb ECO_SPEF_STEM=$(BUILD_DIR)/5_4_eco_in ECO_EXTRA_NETS= \
	  ECO_VIOLATIONS=$(BUILD_DIR)/reports/5_route_drc.rpt ECO_DRC=$(BUILD_DIR)/reports/5_4_eco_drc.rpt \
	  ECO_OUT=$(BUILD_DIR)/5_4_eco.odb $(ECO_ARGS) ECO_CLOCK=1 ECO_POWER=1 ECO_POWER_SLACK=$(ECO_POWER_SLACK) \
	  ECO_POWER_SLEW=$(ECO_POWER_SLEW) RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) ECO_MODE=func ECO_SDC=$(abspath flow/flow.sdc) \
	  ECO_IN=$(BUILD_DIR)/5_4_eco.odb ECO_SPEF_STEM=$(BUILD_DIR)/5_4_eco_out ECO_EXTRA_NETS= \
	  ECO_VIOLATIONS=$(BUILD_DIR)/reports/5_4_eco_drc.rpt ECO_DRC=$(BUILD_DIR)/reports/5_5_eco_drc.rpt \
	  ECO_OUT=$(BUILD_DIR)/5_5_eco.odb $(ECO_ARGS) ECO_CLOCK=2 RUN_LOG_NAME_STEM=5_5_eco_trim
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_tx.tcl) CORNERS=fast ECO_IN=$(BUILD_DIR)/5_5_eco.odb \
	  ECO_SPEF_STEM=$(BUILD_DIR)/5_5_eco_trim_out ECO_TX_CELLS=$(ECO_TX_CELLS) \
	  TX_MODEL_HOLD_MARGIN=$(TX_MODEL_HOLD_MARGIN) \
	  ECO_TX_NETS=$(BUILD_DIR)/5_6_eco_tx_changed.txt ECO_OUT=$(BUILD_DIR)/5_6_eco_tx.odb \
	  RUN_LOG_NAME_STEM=5_6_eco_tx
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) ECO_MODE=test ECO_SDC=$(abspath flow/flow_test.sdc) \
	  ECO_IN=$(BUILD_DIR)/5_6_eco_tx.odb ECO_SPEF_STEM=$(BUILD_DIR)/5_5_eco_trim_out \
	  ECO_EXTRA_NETS=$(BUILD_DIR)/5_6_eco_tx_changed.txt \
	  ECO_VIOLATIONS=$(BUILD_DIR)/reports/5_5_eco_drc.rpt ECO_DRC=$(BUILD_DIR)/reports/5_6_eco_drc.rpt \
	  ECO_OUT=$(BUILD_DIR)/5_6_eco.odb $(ECO_ARGS) ECO_CLOCK=0 RUN_LOG_NAME_STEM=5_6_eco_test
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) ECO_MODE=func ECO_SDC=$(abspath flow/flow.sdc) \
	  ECO_IN=$(BUILD_DIR)/5_6_eco.odb ECO_SPEF_STEM=$(BUILD_DIR)/5_6_eco_test_out ECO_EXTRA_NETS= \
	  ECO_VIOLATIONS=$(BUILD_DIR)/reports/5_6_eco_drc.rpt ECO_DRC=$(BUILD_DIR)/reports/5_7_eco_drc.rpt \
	  ECO_OUT=$(BUILD_DIR)/5_7_eco.odb $(ECO_ARGS) ECO_CLOCK=0 RUN_LOG_NAME_STEM=5_7_eco_final

# Load pins that the ECO left over their slew limit get a buffer beside them, on the last pass's
# extraction. A build folder from before this stage has the last pass's database as 5_route.odb.
LIMITS_ARGS = ECO_MAX_TRANSITION=$(ECO_MAX_TRANSITION) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS)
limits: eco
	$(call stage,limits,$(LIMITS_ARGS))

stage-limits:
	test -f $(BUILD_DIR)/5_7_eco.odb || cp -p $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_7_eco.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_limits.tcl) ECO_SDC=$(abspath flow/flow.sdc) \
	  ECO_IN=$(BUILD_DIR)/5_7_eco.odb ECO_SPEF_STEM=$(BUILD_DIR)/5_7_eco_final_out \
	  ECO_OUT=$(BUILD_DIR)/5_route.odb ECO_DRC=$(BUILD_DIR)/reports/5_8_eco_limits_drc.rpt \
	  $(LIMITS_ARGS) RUN_LOG_NAME_STEM=5_8_eco_limits

# the flow's GDS, then seal ring and fill in the top cell
gds: limits
	$(call stage,gds)

stage-gds:
	$(ORFS) do-finish do-gds
	cp -p $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/final.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/keepout_box.tcl) KEEPOUT_OUT=$(BUILD_DIR)/keepout.txt \
		RUN_LOG_NAME_STEM=keepout_box
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r flow/chip_gds.py -rd input=$(BUILD_DIR)/6_final.gds \
		-rd keepout=$(BUILD_DIR)/keepout.txt -rd threads=$(NUM_CORES) -rd output=$(BUILD_DIR)/final.gds

# Sign-off of release 1.2: the command, with its figures recorded in runs/signoff.csv, the
# project's own checks and the floorplan check on the final database. Every part runs, and the
# target fails if any failed.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) -k -f scripts/checks.mk checks || status=1; \
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_ODB=$(BUILD_DIR)/final.odb \
	  RUN_LOG_NAME_STEM=check_floorplan_final || status=1; \
	exit $$status

# checks of the placed database
early: place
	signoff run $(SIGNOFF) --early $(PLACED)

flow-check: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_ODB=$(PLACED) \
		RUN_LOG_NAME_STEM=check_floorplan

# the check must reject a copy of the database with planted faults, each by its report
flow-check-fail: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/plant_faults.tcl) CHECK_ODB=$(PLACED) \
		FAULTY_ODB=$(BUILD_DIR)/faulty.odb FAULTS_OUT=$(BUILD_DIR)/faults.txt \
		RUN_LOG_NAME_STEM=plant_faults
	if $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
		CHECK_ODB=$(BUILD_DIR)/faulty.odb RUN_LOG_NAME_STEM=check_faulty; then \
		echo "flow-check-fail: the check passed a faulty database"; exit 1; fi
	while read -r fault; do \
		grep -qF "$$fault" $(BUILD_DIR)/logs/check_faulty.log || \
		{ echo "flow-check-fail: the check missed '$$fault'"; exit 1; }; \
	done < $(BUILD_DIR)/faults.txt
	rm -f $(BUILD_DIR)/faulty.odb
	if $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_ODB=$(PLACED) \
		SCAN_CHAINS=4 RUN_LOG_NAME_STEM=check_four_chains; then \
		echo "flow-check-fail: the check passed a flow set to four chains"; exit 1; fi
	grep -qF "the flow stitches '4' scan chains" $(BUILD_DIR)/logs/check_four_chains.log || \
		{ echo "flow-check-fail: the check missed the flow's chain count"; exit 1; }
	@echo "flow-check-fail: the check reported every planted fault"

# Sustained input at one cell per core cycle in a free channel order (design review R46), in
# longer streams than the bench run hold; it runs outside CI, since the bench may have twelve
# runs, on copies of design.json and the sign-off configuration with this run alone.
full-rate:
	mkdir -p build/full_rate
	python3 -c "import json; d = json.load(open('design.json')); d['bench']['plusargs'] = ['+test=full_rate']; json.dump(d, open('build/full_rate/design.json', 'w'), indent=2)"
	sed 's#^design = "design.json"#design = "build/full_rate/design.json"#' $(SIGNOFF) > build/full_rate/kholm_ti.toml
	signoff run build/full_rate/kholm_ti.toml --only design,bench -j $(NUM_CORES) --out build/signoff/full_rate

# hand-off pad list with bond order, from the placed database
# pad list with bond order, from the final database unless PAD_ODB names another database of
# the build (3_place.odb has the same pads). It runs no stage.
PAD_ODB ?= $(BUILD_DIR)/final.odb
pad-list:
	test -s $(PAD_ODB) || { echo "pad-list: $(PAD_ODB) is missing or empty"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/pad_list.tcl) CHECK_ODB=$(abspath $(PAD_ODB)) \
		PAD_LIST_OUT=$(BUILD_DIR)/kholm_ti_pads.csv RUN_LOG_NAME_STEM=pad_list

# pad table for the documents, from the pad list of the run that PAD_SOURCE names. PAD_CHECK is a
# second pad list, the final database's, that must have the same rows.
PAD_CSV    ?= $(BUILD_DIR)/kholm_ti_pads.csv
PAD_SOURCE ?= the build in $(BUILD)
.PHONY: pad-table
pad-table:
	python3 scripts/pad_table.py $(PAD_CSV) doc/pads.rst --source "$(PAD_SOURCE)" \
		$(if $(PAD_CHECK),--check $(PAD_CHECK))

# static drop of the core grid fed from the supply pads (SUPPLY_PADS narrows the feed)
supply-drop: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/supply_drop.tcl) CHECK_ODB=$(PLACED) \
		DROP_STEM=$(BUILD_DIR)/supply_drop RUN_LOG_NAME_STEM=supply_drop \
		$(if $(SUPPLY_PADS),SUPPLY_PADS="$(SUPPLY_PADS)")

# timing of a stage's database at one corner (TIMING_STAGE: place, cts, grt, route, final)
TIMING_STAGE ?= place
STAGE_DB_place := 3_place
STAGE_DB_cts   := 4_cts
STAGE_DB_grt   := 5_1_grt
STAGE_DB_route := 5_route
STAGE_DB_final := 6_final
TIMING_ODB   ?= $(BUILD_DIR)/$(STAGE_DB_$(TIMING_STAGE)).odb
timing-report:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) TIMING_ODB=$(TIMING_ODB) CORNERS=$$corner \
	    RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$$corner > /dev/null || exit 1; \
	  grep -E '^(Corner|slack|sram|output|clock)' $(BUILD_DIR)/logs/timing_$(TIMING_STAGE)_$$corner.log; \
	done

picture: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/picture.tcl) CHECK_ODB=$(PLACED) \
		PICTURE_BOXES=$(BUILD_DIR)/placed.boxes RUN_LOG_NAME_STEM=picture
	klayout -zz -r scripts/picture.py -rd boxes=$(BUILD_DIR)/placed.boxes \
		-rd png=$(BUILD_DIR)/placed.png

# the placed cells coloured by unit; the log has their cells and area by band
picture-units: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/picture.tcl) CHECK_ODB=$(PLACED) PICTURE_UNITS=1 \
		PICTURE_BOXES=$(BUILD_DIR)/units.boxes RUN_LOG_NAME_STEM=picture_units
	klayout -zz -r scripts/picture.py -rd boxes=$(BUILD_DIR)/units.boxes \
		-rd png=$(BUILD_DIR)/units.png

# the routed chip from its GDS
picture-routed:
	klayout -zz -r scripts/picture.py -rd gds=$(BUILD_DIR)/final.gds -rd png=$(BUILD_DIR)/routed.png

# The kit's main deck and extra rules on a cut-out of a GDS, to look at one place without a
# whole sign-off run: make drc-clip BOX="X1 Y1 X2 Y2" (um); scripts/drc_clip.py says more.
PYTHON_EXE ?= python3
DRC_CLIP_GDS ?= $(BUILD_DIR)/final.gds
DRC_CLIP_DIR ?= $(BUILD_DIR)/drc_clip
drc-clip:
	$(PYTHON_EXE) scripts/drc_clip.py $(DRC_CLIP_GDS) $(BOX) $(DRC_CLIP_DIR) $(NUM_CORES)

clean:
	rm -rf $(BUILD_DIR)

# continuous integration: the model's self-test, the function checks, the flow through
# placement with the early sign-off run and the floorplan check, and the four-state reset
# simulation
ci:
	python3 model/test_model.py
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out build/signoff/ci_function
	$(MAKE) place
	$(MAKE) early flow-check
	scripts/xprop_sim.sh

include flow/handoff.mk
include eco/eco.mk
