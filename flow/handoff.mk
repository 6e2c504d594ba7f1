HANDOFF_ODB ?= $(BUILD_DIR)/final.odb
HANDOFF_GDS ?= $(BUILD_DIR)/final.gds
HANDOFF_DIR  = $(BUILD_DIR)/handoff
HANDOFF_MODES = func shift capture

# pad views as sign-off reads them
IO_LIB_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
HANDOFF_IO_LIB_slow = $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
HANDOFF_IO_LIB_fast = $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# The platform's extraction rules are nominal. The corners scale their capacitance by the
# spread of the kit's other rule sets, 1.12 at slow and 0.88 at fast, as sign-off does.
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CAP_slow   = 1.12
HANDOFF_CAP_fast   = 0.88

HANDOFF_VIEWS = kholm_ti.gds kholm_ti.lef kholm_ti.v kholm_ti.pg.v \
	$(foreach corner,slow fast,kholm_ti_$(corner).spef kholm_ti_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),kholm_ti_$(mode).sdc)

# one openroad session each, so that a corner's views see only its own Liberty; the platform
# would add its own copy of the pad Liberty, so LOAD_ADDITIONAL_FILES is 0
HANDOFF_RUN = $(ORFS) run HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_DIR=$(HANDOFF_DIR) LOAD_ADDITIONAL_FILES=0
handoff_corner = $(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff_corner.tcl) CORNERS=$(1) \
	HANDOFF_IO_LIB=$(HANDOFF_IO_LIB_$(1)) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_CAP_SCALE=$(HANDOFF_CAP_$(1)) \
	HANDOFF_SDC=$(BUILD_DIR)/handoff_model.sdc RUN_LOG_NAME_STEM=handoff_$(1)

.PHONY: handoff

# write_timing_model would count the board's driving cell into every arc from an input, so the
# Liberty views are timed from func.sdc without its set_driving_cell; the SDC views keep it
handoff: $(HANDOFF_ODB) $(HANDOFF_GDS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/kholm_ti.gds
	for mode in $(HANDOFF_MODES); do \
	  cp constraints/$$mode.sdc $(HANDOFF_DIR)/kholm_ti_$$mode.sdc || exit 1; \
	done
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/handoff_abstract.tcl) CORNERS=slow \
		HANDOFF_IO_LIB=$(HANDOFF_IO_LIB_slow) RUN_LOG_NAME_STEM=handoff_abstract
	grep -v '^set_driving_cell' constraints/func.sdc > $(BUILD_DIR)/handoff_model.sdc
	$(call handoff_corner,slow)
	$(call handoff_corner,fast)
	for corner in slow fast; do \
	  python3 flow/handoff_clock_arc.py $(HANDOFF_DIR)/kholm_ti_$$corner.lib tx_clk core_clk || exit 1; \
	done
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)
	status=0; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	rm -f $(HANDOFF_CHECKS)/*.clock; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-reports || status=1; \
	$(MAKE) --no-print-directory handoff-pads || status=1; \
	exit $$status

# The pad list with bond order must equal release 1.1's, which equals release 1.0's row for row,
# as doc/pads.rst gives it: the table written from this database must have the same body.
.PHONY: handoff-pads
handoff-pads:
	$(MAKE) --no-print-directory pad-list PAD_ODB=$(HANDOFF_ODB)
	python3 scripts/pad_table.py $(BUILD_DIR)/kholm_ti_pads.csv $(HANDOFF_DIR)/kholm_ti_pads.rst \
		--source "the hand-off database"
	diff <(sed -n '/^\.\. list-table::/,$$p' $(HANDOFF_DIR)/kholm_ti_pads.rst) \
		<(sed -n '/^\.\. list-table::/,$$p' doc/pads.rst) || \
		{ echo "handoff-pads: the pad list differs from release 1.1's (doc/pads.rst)"; exit 1; }
	cp $(BUILD_DIR)/kholm_ti_pads.csv $(HANDOFF_DIR)/kholm_ti_pads.csv
	@echo "handoff-pads: the pad list equals release 1.1's, row for row"

# Integration checks: each view is opened by the tool an integrator would use, and the target
# fails on a view that a tool cannot read or that disagrees with another view or with the
# sign-off run of the same database. Sign-off's figures are read from its own reports.
HANDOFF_SIGNOFF ?= $(dir $(BUILD_DIR))signoff/kholm_ti
HANDOFF_CHECKS   = $(BUILD_DIR)/handoff_checks
HANDOFF_JOBS    ?= 3
HANDOFF_TIMEOUT ?= 1800
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ  = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR)

# the script's own lines of a session log, without the tools' banners and warnings
handoff_show = grep -E '^(handoff|lef |liberty |gds |netlist |spef |annotation|func |board |pins:|sdc |labels:|worst port|  [^ ])' $(1)

handoff_spef = $(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_SIGNOFF_CORNER=$(HANDOFF_CORNER_$(1)) \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/kholm_ti.v HANDOFF_SPEF=$(HANDOFF_DIR)/kholm_ti_$(1).spef \
	HANDOFF_SDC=$(HANDOFF_DIR)/kholm_ti_func.sdc HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json \
	HANDOFF_PORTS_OUT=$(HANDOFF_CHECKS)/ports_$(1).txt \
	timeout $(HANDOFF_TIMEOUT) sta -no_init -exit scripts/handoff_spef.tcl > $(HANDOFF_CHECKS)/spef_$(1).log 2>&1
handoff_liberty = $(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_WORK=$(HANDOFF_CHECKS) \
	HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/timing/func/$(HANDOFF_CORNER_$(1))/sta.tsv \
	HANDOFF_PORTS=$(HANDOFF_CHECKS)/ports_$(1).txt \
	timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit scripts/handoff_liberty.tcl > $(HANDOFF_CHECKS)/liberty_$(1).log 2>&1

.PHONY: handoff-check handoff-reports

# every check runs, and the target fails if any of them failed
handoff-check:
	rm -rf $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	$(call handoff_spef,slow) || status=1; \
	$(call handoff_show,$(HANDOFF_CHECKS)/spef_slow.log); \
	$(call handoff_liberty,slow) || status=1; \
	$(call handoff_show,$(HANDOFF_CHECKS)/liberty_slow.log); \
	$(call handoff_spef,fast) || status=1; \
	$(call handoff_show,$(HANDOFF_CHECKS)/spef_fast.log); \
	$(call handoff_liberty,fast) || status=1; \
	$(call handoff_show,$(HANDOFF_CHECKS)/liberty_fast.log); \
	$(HANDOFF_ENV) timeout $(HANDOFF_TIMEOUT) sta -no_init -exit scripts/handoff_netlist.tcl \
	  > $(HANDOFF_CHECKS)/netlist.log 2>&1 || status=1; \
	$(call handoff_show,$(HANDOFF_CHECKS)/netlist.log); \
	timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_DIR)/kholm_ti.gds $(HANDOFF_DIR)/kholm_ti.lef \
	  > $(HANDOFF_CHECKS)/gds.log 2>&1 || status=1; \
	cat $(HANDOFF_CHECKS)/gds.log; \
	for log in $(HANDOFF_CHECKS)/*.log; do \
	  grep -q '^handoff [a-z ]*: \(PASS\|FAIL\)' $$log || { echo "handoff: no verdict in $$log"; tail -2 $$log; status=1; }; \
	done; \
	exit $$status

# Clock and hold reports of the final database, one session a mode and corner, since with
# several corners loaded a generated clock's latency mixes them. The sign-off run's parasitics
# are read where they exist (with the typical corner), else the hand-off SPEFs.
HANDOFF_SIGNOFF_SPEF := $(wildcard $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_slow).spef)
HANDOFF_REPORT_CORNERS = slow fast $(if $(wildcard $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_typ).spef),typ)
handoff_report_spef = $(if $(HANDOFF_SIGNOFF_SPEF),$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$(1)).spef,$(HANDOFF_DIR)/kholm_ti_$(1).spef)
handoff_mode = $(word 1,$(subst ., ,$(1)))
handoff_corner_of = $(word 2,$(subst ., ,$(1)))
HANDOFF_SESSIONS = $(foreach corner,$(HANDOFF_REPORT_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/$(mode).$(corner).clock))

# the test modes keep the func mode's domain of every clock pin
$(foreach corner,$(HANDOFF_REPORT_CORNERS),$(eval $(HANDOFF_CHECKS)/shift.$(corner).clock \
	$(HANDOFF_CHECKS)/capture.$(corner).clock: $(HANDOFF_CHECKS)/func.$(corner).clock))

$(HANDOFF_CHECKS)/%.clock:
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_ENV) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner_of,$*) \
	  HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(call handoff_report_spef,$(call handoff_corner_of,$*)) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/kholm_ti_$(call handoff_mode,$*).sdc \
	  HANDOFF_DOMAINS=$(HANDOFF_CHECKS)/domains.$(call handoff_corner_of,$*) HANDOFF_CLOCK_OUT=$@.part \
	  HANDOFF_HOLD_OUT=$(HANDOFF_CHECKS)/$*.hold HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit \
	  scripts/handoff_clock_hold.tcl > $(HANDOFF_CHECKS)/$*.log 2>&1 || \
	  { tail -3 $(HANDOFF_CHECKS)/$*.log; exit 1; }
	mv $@.part $@

handoff-reports: $(HANDOFF_SESSIONS)
	HOLD_ODB=$(abspath $(HANDOFF_ODB)) timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit scripts/hold_buffer_area.tcl \
	  > $(HANDOFF_CHECKS)/hold_buffers.log 2>&1; \
	status=$$?; \
	grep -q '^hold buffers: \(PASS\|FAIL\)' $(HANDOFF_CHECKS)/hold_buffers.log || status=1; \
	{ echo "Clock trees of $(abspath $(HANDOFF_ODB)), written by make handoff; not to be edited."; \
	  echo "Parasitics: $(foreach corner,$(HANDOFF_REPORT_CORNERS),$(call handoff_report_spef,$(corner))), one session a mode and corner."; \
	  echo ""; \
	  for corner in $(HANDOFF_REPORT_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do cat $(HANDOFF_CHECKS)/$$mode.$$corner.clock; done; \
	  done; } > $(HANDOFF_DIR)/kholm_ti_clocks.txt; \
	{ echo "Hold timing of $(abspath $(HANDOFF_ODB)), written by make handoff; not to be edited."; \
	  echo "Parasitics: $(foreach corner,$(HANDOFF_REPORT_CORNERS),$(call handoff_report_spef,$(corner))), the mode SDCs with their 5% derates, one session a mode and corner."; \
	  echo ""; \
	  for corner in fast slow $(filter typ,$(HANDOFF_REPORT_CORNERS)); do \
	    for mode in $(HANDOFF_MODES); do cat $(HANDOFF_CHECKS)/$$mode.$$corner.hold; done; \
	  done; \
	  echo "Hold buffers (scripts/hold_buffer_area.tcl)"; \
	  grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' $(HANDOFF_CHECKS)/hold_buffers.log; \
	} > $(HANDOFF_DIR)/kholm_ti_hold.txt; \
	cat $(HANDOFF_DIR)/kholm_ti_clocks.txt $(HANDOFF_DIR)/kholm_ti_hold.txt; \
	exit $$status
