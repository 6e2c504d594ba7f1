# Parasitics of a routed database, one SPEF per corner, in a session of its own:
# extract_parasitics drops the router's patches (min-area fixes) from the database in memory,
# so a session that writes the database must not extract before it writes. The platform's rules
# are nominal; each corner's copy scales the capacitance by the spread of the kit's other rule
# sets, as sign-off does.
proc ::eco_parasitics { stem } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach corner { slow fast } scale { 1.12 0.88 } {
    set source [open $stem.spef]
    set text [read $source]
    close $source
    if { [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1 } {
      utl::error FLW 991 "$stem.spef has no C_UNIT line to scale."
    }
    set target [open ${stem}_$corner.spef w]
    puts -nonewline $target $text
    close $target
  }
}

if { [info exists ::env(EXTRACT_IN)] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  read_db $::env(EXTRACT_IN)
  define_process_corner -ext_model_index 0 X
  ::eco_parasitics $::env(EXTRACT_STEM)
}
