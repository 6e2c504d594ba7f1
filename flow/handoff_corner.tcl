set corner $::env(CORNERS)
set stem $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner
read_db $::env(HANDOFF_ODB)
foreach library [concat $::env([string toupper $corner]_LIB_FILES) $::env(HANDOFF_IO_LIB)] {
  read_liberty $library
}

# extraction
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $stem.nominal.spef
  file delete $::env(DESIGN_NAME).totCap
  set source [open $stem.nominal.spef]
  set target [open $stem.spef w]
  set scaled 0
  while { [gets $source line] >= 0 } {
    if { !$scaled && [string match {\*C_UNIT 1 PF} $line] } {
      set line "*C_UNIT $::env(HANDOFF_CAP_SCALE) PF"
      set scaled 1
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $stem.nominal.spef
  if { !$scaled } {
    utl::error FLW 990 "$stem.spef has no C_UNIT line to scale."
  }
} else {
  # a database before detailed routing, tried for early views, gets the platform's estimate
  puts "Warning: $::env(HANDOFF_ODB) has no detailed routing, so the SPEF is estimated from placement"
  source [file join [file dirname [info script]] wire_rc.tcl]
  estimate_parasitics -placement -spef_file $stem.spef
}
read_spef $stem.spef
report_parasitic_annotation

# timing model
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
# Left in, the forwarded clock would relate tx_clk's arcs to tx_clk itself. Without it they
# count from core_clk, and the output bus keeps its arcs from core_clk.
delete_generated_clock [get_clocks clk_tx]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $stem.lib
