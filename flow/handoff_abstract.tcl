source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(HANDOFF_ODB)
foreach library [concat $::env(SLOW_LIB_FILES) $::env(HANDOFF_IO_LIB)] {
  read_liberty $library
}
set stem $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

# netlists without physical-only cells
# The antenna diodes stay in: they have a Liberty cell, and the SPEF names their pins.
set physical_only [lsearch -all -inline -not [find_physical_only_masters] sg13g2_antenna*]
write_verilog -remove_cells $physical_only $stem.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $stem.pg.v

# Every layer that the chip uses is blocked over the whole die, so the abstract shows only the
# outline and the bond pads' pins.
write_abstract_lef -bloat_occupied_layers $stem.lef
