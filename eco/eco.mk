# The next change to release 1.2 is made in metal alone, from the spare cells that placement
# spreads over the spine and the north band (flow/spare_cells.tcl). Their list, with place and
# tie nets, from the final database unless SPARE_ODB names another database of the build.
SPARE_ODB ?= $(BUILD_DIR)/final.odb

.PHONY: spare-list
spare-list:
	test -s $(SPARE_ODB) || { echo "spare-list: $(SPARE_ODB) is missing or empty"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(abspath eco/spare_list.tcl) SPARE_ODB=$(abspath $(SPARE_ODB)) \
		SPARE_LIST_OUT=$(BUILD_DIR)/kholm_ti_spares.csv RUN_LOG_NAME_STEM=spare_list
