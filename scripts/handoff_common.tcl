proc fail { check reason } {
  puts "$check: FAIL ($reason)"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "$name is not set"
    exit 1
  }
  return $::env($name)
}

# Views of one corner: the platform's standard cells, as the flow and sign-off read them, and
# the kit's pads and SRAMs. The kit has SRAM views at -55 C only, which serve the fast corner.
proc corner_libraries { corner macros } {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set pads [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
  set memories [string map {m40C m55C} $cells]
  set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach macro $macros {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  foreach library $libraries {
    if { ![file readable $library] } {
      puts "cannot read $library"
      exit 1
    }
  }
  return $libraries
}

proc netlist_macros { netlist } {
  set channel [open $netlist]
  set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $channel]]]
  close $channel
  return $macros
}

# slack in ns of the worst path of a side (max, min) through the given options
proc worst_path { side args } {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [expr { [$end slack] * 1e9 }]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
