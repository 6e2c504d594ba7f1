CHECKS_ODB     ?= build/kholm_ti/final.odb
CHECKS_GDS     ?= build/kholm_ti/final.gds
CHECKS_NETLIST ?= build/kholm_ti/6_final.v
CHECKS_CHAINS  ?= build/kholm_ti/scan_chains.txt
CHECKS_KEEPOUT ?= build/kholm_ti/keepout.txt
CHECKS_SPEF    ?= build/signoff/kholm_ti/parasitics
CHECKS_SDC     ?= constraints
CHECKS_MODES   ?= func shift capture
CHECKS_DESIGN  ?= design.json
CHECKS_BUILD   ?= build/checks
PYTHON_EXE     ?= python3

CHECKS_CLOCK_TREE = CLOCK_ODB=$(CHECKS_ODB) CLOCK_SPEF_DIR=$(CHECKS_SPEF) CLOCK_MODES="$(CHECKS_MODES)" \
	openroad -no_init -exit scripts/clock_tree_report.tcl

.PHONY: checks check-clock-tree check-clock-cells check-hold-buffers check-tm2 check-xprop check-xprop-netlist \
	check-scan-shift check-keepout check-faults fault-clock-tree fault-hold-buffers fault-tm2 fault-xprop \
	fault-scan-shift fault-keepout fault-clock-cells

checks: check-clock-tree check-clock-cells check-hold-buffers check-tm2 check-xprop check-xprop-netlist check-scan-shift \
	check-keepout

check-clock-tree:
	CLOCK_SDC_DIR=$(CHECKS_SDC) CLOCK_BUILD=$(CHECKS_BUILD)/clock_tree $(CHECKS_CLOCK_TREE)

# clock cells by kind and levels from the pads, per clock
check-clock-cells:
	CLOCK_ODB=$(CHECKS_ODB) openroad -no_init -exit scripts/clock_cells.tcl

check-hold-buffers:
	HOLD_ODB=$(CHECKS_ODB) openroad -no_init -exit scripts/hold_buffer_area.tcl

check-tm2:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECKS_GDS)

check-xprop:
	DESIGN_JSON=$(CHECKS_DESIGN) XPROP_BUILD=$(CHECKS_BUILD)/xprop scripts/xprop_sim.sh

check-xprop-netlist:
	XPROP_BUILD=$(CHECKS_BUILD)/xprop_netlist scripts/xprop_sim.sh $(CHECKS_NETLIST)

check-scan-shift:
	SCAN_BUILD=$(CHECKS_BUILD)/scan_shift scripts/scan_shift_sim.sh $(CHECKS_NETLIST) $(CHECKS_CHAINS)

check-keepout:
	$(PYTHON_EXE) scripts/keepout_gds.py $(CHECKS_GDS) $(CHECKS_KEEPOUT)

# Each fault builds a bad input in $(CHECKS_BUILD)/faults and passes only if its check fails
# on it with the check's own FAIL line.
CHECKS_FAULTS = $(CHECKS_BUILD)/faults

check-faults: fault-clock-tree fault-clock-cells fault-hold-buffers fault-tm2 fault-xprop fault-scan-shift fault-keepout

# one leaf of every clock tree loaded with 10 pF, in every mode
fault-clock-tree:
	rm -rf $(CHECKS_FAULTS)/clock_tree && mkdir -p $(CHECKS_FAULTS)/clock_tree/sdc
	for mode in $(CHECKS_MODES); do \
	  cp $(CHECKS_SDC)/$$mode.sdc $(CHECKS_FAULTS)/clock_tree/sdc/ && \
	  echo 'set_load 10.0 [lindex [get_nets clknet_*leaf*] end]' >> $(CHECKS_FAULTS)/clock_tree/sdc/$$mode.sdc || exit 1; \
	done
	! CLOCK_SDC_DIR=$(CHECKS_FAULTS)/clock_tree/sdc CLOCK_BUILD=$(CHECKS_FAULTS)/clock_tree $(CHECKS_CLOCK_TREE) \
	  > $(CHECKS_FAULTS)/clock_tree.log 2>&1
	cat $(CHECKS_FAULTS)/clock_tree.log
	grep -q '^clock tree: FAIL' $(CHECKS_FAULTS)/clock_tree.log && grep -q ' skew ' $(CHECKS_FAULTS)/clock_tree.log

# a clk_core leaf driver with its input cut
fault-clock-cells:
	mkdir -p $(CHECKS_FAULTS)
	CLOCK_ODB=$(CHECKS_ODB) FAULT_ODB=$(CHECKS_FAULTS)/clock_cut.odb openroad -no_init -exit scripts/plant_clock_cut.tcl
	! CLOCK_ODB=$(CHECKS_FAULTS)/clock_cut.odb openroad -no_init -exit scripts/clock_cells.tcl \
	  > $(CHECKS_FAULTS)/clock_cells.log 2>&1
	cat $(CHECKS_FAULTS)/clock_cells.log
	grep -q '^clock cells: FAIL (.* clock pins reached from no clock pad' $(CHECKS_FAULTS)/clock_cells.log

fault-hold-buffers:
	mkdir -p $(CHECKS_FAULTS)
	HOLD_ODB=$(CHECKS_ODB) FAULT_ODB=$(CHECKS_FAULTS)/hold_buffers.odb openroad -no_init -exit scripts/plant_hold_buffers.tcl
	! HOLD_ODB=$(CHECKS_FAULTS)/hold_buffers.odb openroad -no_init -exit scripts/hold_buffer_area.tcl \
	  > $(CHECKS_FAULTS)/hold_buffers.log 2>&1
	cat $(CHECKS_FAULTS)/hold_buffers.log
	grep -q '^hold buffers: FAIL (.* over 10%)' $(CHECKS_FAULTS)/hold_buffers.log

fault-tm2:
	mkdir -p $(CHECKS_FAULTS)
	$(PYTHON_EXE) scripts/plant_tm2_pair.py $(CHECKS_GDS) $(CHECKS_FAULTS)/tm2.gds
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(CHECKS_FAULTS)/tm2.gds > $(CHECKS_FAULTS)/tm2.log 2>&1
	cat $(CHECKS_FAULTS)/tm2.log
	grep -q '^TM2.bR: FAIL (violations: [0-9]*)' $(CHECKS_FAULTS)/tm2.log

# the interrupt pad loses its core-side input, so irq floats
fault-xprop:
	rm -rf $(CHECKS_FAULTS)/xprop && mkdir -p $(CHECKS_FAULTS)/xprop
	sed 's/\.core *(irq_core)/.core ()/' rtl/kholm_ti.v > $(CHECKS_FAULTS)/xprop/kholm_ti.v
	! cmp -s rtl/kholm_ti.v $(CHECKS_FAULTS)/xprop/kholm_ti.v
	$(PYTHON_EXE) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] if path == "rtl/kholm_ti.v" else path for path in design["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"))' $(CHECKS_DESIGN) $(CHECKS_FAULTS)/xprop/kholm_ti.v $(CHECKS_FAULTS)/xprop/design.json
	! DESIGN_JSON=$(CHECKS_FAULTS)/xprop/design.json XPROP_BUILD=$(CHECKS_FAULTS)/xprop scripts/xprop_sim.sh \
	  > $(CHECKS_FAULTS)/xprop.log 2>&1
	cat $(CHECKS_FAULTS)/xprop.log
	grep -q '^xprop: FAIL (.* samples with X or Z)' $(CHECKS_FAULTS)/xprop.log

# the first scan flop in the netlist takes a constant in place of its scan data
fault-scan-shift:
	mkdir -p $(CHECKS_FAULTS)
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(CHECKS_NETLIST) > $(CHECKS_FAULTS)/scan_netlist.v
	! cmp -s $(CHECKS_NETLIST) $(CHECKS_FAULTS)/scan_netlist.v
	! SCAN_BUILD=$(CHECKS_FAULTS)/scan scripts/scan_shift_sim.sh $(CHECKS_FAULTS)/scan_netlist.v $(CHECKS_CHAINS) \
	  > $(CHECKS_FAULTS)/scan_shift.log 2>&1
	cat $(CHECKS_FAULTS)/scan_shift.log
	grep -q '^scan shift: FAIL (.* chains shift wrongly)' $(CHECKS_FAULTS)/scan_shift.log

# a Metal1 square at the keep-out's centre
fault-keepout:
	mkdir -p $(CHECKS_FAULTS)
	$(PYTHON_EXE) scripts/plant_keepout_shape.py $(CHECKS_GDS) $(CHECKS_KEEPOUT) $(CHECKS_FAULTS)/keepout.gds
	! $(PYTHON_EXE) scripts/keepout_gds.py $(CHECKS_FAULTS)/keepout.gds $(CHECKS_KEEPOUT) > $(CHECKS_FAULTS)/keepout.log 2>&1
	cat $(CHECKS_FAULTS)/keepout.log
	grep -q '^keep-out: FAIL (1 shapes inside the keep-out)' $(CHECKS_FAULTS)/keepout.log
