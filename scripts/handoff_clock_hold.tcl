source [file join [file dirname [info script]] handoff_common.tcl]
package require json

set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set odb_file [setting HANDOFF_ODB]
set spef [setting HANDOFF_SPEF]
set sdc [setting HANDOFF_SDC]
set domains_file [setting HANDOFF_DOMAINS]
set clock_out [setting HANDOFF_CLOCK_OUT]
set hold_out [setting HANDOFF_HOLD_OUT]
set signoff_report [setting HANDOFF_SIGNOFF_REPORT]
set check "handoff reports $mode $corner"
set hold_paths 10

foreach file [list $odb_file $spef $sdc] {
  if { ![file readable $file] } {
    fail $check "cannot read $file"
  }
}
if { $mode ne "func" && ![file readable $domains_file] } {
  fail $check "cannot read $domains_file, which the func session writes"
}

# design and views
read_db $odb_file
set macros [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
foreach library [corner_libraries $corner [lsearch -all -inline -glob $macros RM_IHPSG13_*]] {
  read_liberty $library
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc

# hold, as sign-off times it (derated)
set hold [open $hold_out w]
set worst_hold [worst_path min]
set worst_setup [worst_path max]
if { $worst_hold eq "" || $worst_setup eq "" } {
  fail $check "no timed path"
}
set ends [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
set rows {}
foreach end $ends {
  lappend rows [list [expr { [$end slack] * 1e9 }] [get_full_name [get_property $end startpoint]] \
    [get_full_name [$end pin]]]
}
set rows [lsort -real -index 0 $rows]
set signoff_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set key hold_slack_${mode}_${signoff_corner}_ns
set reference "none ($signoff_report has no $key)"
if { [file readable $signoff_report] } {
  set channel [open $signoff_report]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel
  if { [dict exists $figures $key] } {
    set reference [format "%.3f ns" [dict get $figures $key]]
  }
} else {
  set reference "none (cannot read $signoff_report)"
}
puts $hold "$mode, $corner"
puts $hold [format "  worst hold %.3f ns (sign-off %s), worst setup %.3f ns, %d hold endpoints" \
  $worst_hold $reference $worst_setup [llength $rows]]
set counts {}
foreach bound {0.05 0.1 0.2 0.5} {
  set count 0
  foreach row $rows {
    if { [lindex $row 0] < $bound } {
      incr count
    } else {
      break
    }
  }
  lappend counts "$count under $bound ns"
}
puts $hold "  hold endpoints: [join $counts {, }]"
puts $hold [format "  %8s  %-52s %s" "slack" "startpoint" "endpoint"]
foreach row [lrange $rows 0 [expr { $hold_paths - 1 }]] {
  lassign $row slack from to
  puts $hold [format "  %8.3f  %-52s %s" $slack $from $to]
}
puts $hold ""
close $hold

# output bus, derated as sign-off times it
set tx_ports [get_ports -quiet txd_*]
set tx_setup [worst_path max -to $tx_ports]
set tx_hold [worst_path min -to $tx_ports]

# The tree is measured as built, so the derates for on-chip variation are taken off, as the
# own clock tree check does.
unset_timing_derate

# sinks: the SRAMs' port clocks, then flops and latches; a clock gate passes a clock on
set macro_pins [lmap pin [get_pins -quiet {*/A_CLK */B_CLK}] { get_full_name $pin }]
set sinks [lmap name $macro_pins { list [get_pins $name] macro }]
foreach pin [get_pins [all_registers -clock_pins]] {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if { [get_full_name $pin] ni $macro_pins
    && [llength [concat {*}[lmap output $outputs { get_property $output clocks }]]] == 0 } {
    lappend sinks [list $pin register]
  }
}

# Levels count the cells between the clock's input pad and a pin. The walk goes back from each
# pin through the input that carries the same clock, so a test clock mux follows the selected
# clock and a clock gate its CLK pin.
proc driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc level { pin clock } {
  set name [get_full_name $pin]
  if { [info exists ::level($name)] } {
    return $::level($name)
  }
  set source [driver $pin]
  if { $source eq "" } {
    set ::level($name) 0
    return 0
  }
  set cell [get_cells -of_objects $source]
  set master [get_property $cell ref_name]
  if { [string match *IOPad* $master] } {
    set ::level($name) 0
    return 0
  }
  set next ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if { [lsearch -exact [lmap item [get_property $input clocks] { get_name $item }] $clock] >= 0 } {
      set next $input
      break
    }
  }
  if { $next eq "" } {
    set ::level($name) 0
    return 0
  }
  set ::tree([get_full_name $cell]) [list $master $clock]
  lappend ::tree_inputs($clock) $next
  set ::level($name) [expr { [level $next $clock] + 1 }]
  return $::level($name)
}

# func domains, which the test modes keep for every pin
if { $mode ne "func" } {
  set channel [open $domains_file]
  while { [gets $channel line] >= 0 } {
    lassign $line pin domain
    set domain_of($pin) $domain
  }
  close $channel
}

foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    continue
  }
  set name [get_name $clock]
  set loads [get_pins -quiet -of_objects [get_nets -quiet [get_name [get_property $clock sources]]]]
  set pad [get_pins -quiet $loads -filter "lib_pin_name == pad"]
  set source [lindex [concat $pad $loads] 0]
  if { $source eq "" } {
    fail $check "no pin on the source net of $name"
  }
  set source_pin($name) [get_full_name $source]
  set source_arrival($name) [get_property $source arrival_max_rise]
}

set unclocked 0
foreach item $sinks {
  lassign $item pin kind
  set arrival [get_property $pin arrival_max_rise]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clocks] == 0 || ![string is double -strict $arrival] } {
    incr unclocked
    continue
  }
  set pin_name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  foreach clock $clocks {
    if { ![info exists source_arrival($clock)] } {
      fail $check "no source for $clock"
    }
    if { $mode eq "func" } {
      set domain $clock
      set func_domain($pin_name) $clock
    } elseif { [info exists domain_of($pin_name)] } {
      set domain $domain_of($pin_name)
    } else {
      set domain "none"
    }
    lappend rows_of([list $clock $domain]) [list $pin_name $kind \
      [expr { $arrival - $source_arrival($clock) }] $slew [level $pin $clock]]
  }
}
if { [array size rows_of] == 0 } {
  fail $check "no clock pins found"
}
if { $mode eq "func" } {
  set channel [open $domains_file w]
  foreach pin [lsort [array names func_domain]] {
    puts $channel [list $pin $func_domain($pin)]
  }
  close $channel
}

# tree cells by kind
foreach cell [array names tree] {
  lassign $tree($cell) master clock
  switch -glob $master {
    *dlygate* { set kind delay }
    *gcp* { set kind gate }
    *mux* { set kind mux }
    *buf* - *inv* { set kind buffer }
    default { set kind other }
  }
  incr cells_of($clock,$kind)
}

set report [open $clock_out w]
puts $report "$mode, $corner (ns, no derate; insertion from the pad pin of the clock's input pad)"
puts $report [format "%-9s %-9s %6s %6s %8s %8s %6s %7s %6s %6s %5s %5s %5s %8s" \
  clock domain flops macros "ins min" "ins max" skew levels buffer delay gate mux other "slew max"]
foreach key [lsort [array names rows_of]] {
  lassign $key clock domain
  set rows [lsort -real -index 2 $rows_of($key)]
  set registers [llength [lsearch -all -index 1 $rows register]]
  set macro_count [llength [lsearch -all -index 1 $rows macro]]
  lassign [lindex $rows 0] first_pin - first
  lassign [lindex $rows end] last_pin - last
  set levels [lsort -integer [lmap row $rows { lindex $row 4 }]]
  set slews [lsort -real -index 3 $rows]
  lassign [lindex $slews end] slew_pin - - slew
  set counts {}
  foreach kind {buffer delay gate mux other} {
    lappend counts [expr { [info exists cells_of($clock,$kind)] ? $cells_of($clock,$kind) : 0 }]
  }
  # the tree's cells belong to the clock, so they are listed in its first row only
  if { [info exists listed($clock)] } {
    set counts {- - - - -}
  }
  set listed($clock) 1
  puts $report [format "%-9s %-9s %6d %6d %8.3f %8.3f %6.3f %3d-%-3d %6s %6s %5s %5s %5s %8.3f" \
    $clock $domain $registers $macro_count $first $last [expr { $last - $first }] \
    [lindex $levels 0] [lindex $levels end] {*}$counts $slew]
  puts $report "          earliest $first_pin"
  puts $report "          latest   $last_pin"
  puts $report "          slowest  $slew_pin"
}

# worst slew at any input pin of the tree's own cells
foreach clock [lsort [array names tree_inputs]] {
  set worst 0.0
  set worst_pin ""
  foreach pin $tree_inputs($clock) {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "%-9s tree cell inputs: worst slew %.3f ns at %s" $clock $worst $worst_pin]
}
if { $unclocked > 0 } {
  puts $report "$unclocked clock pins carry no clock in this mode"
}

# forwarded clock against the output registers
set tx_pad [lindex [get_pins -quiet -of_objects [get_nets -quiet tx_clk] -filter "direction == output"] 0]
if { $tx_pad eq "" } {
  fail $check "no driver on tx_clk"
}
set tx_input [get_pins -of_objects [get_cells -of_objects $tx_pad] -filter "lib_pin_name == c2p"]
set master [get_name [lindex [get_property $tx_input clocks] 0]]
set tx_arrival [expr { [get_property $tx_pad arrival_max_rise] - $source_arrival($master) }]
set tx_levels [level $tx_input $master]
set registers [get_pins -quiet [get_fanin -to $tx_ports -startpoints_only -flat] -filter "is_clock == 1"]
if { [llength $registers] == 0 } {
  fail $check "no register drives the output bus"
}
set launch [lsort -real [lmap pin $registers { expr { [get_property $pin arrival_max_rise] - $source_arrival($master) } }]]
puts $report [format "clk_tx    at tx_clk %.3f ns from the %s pad (%d cells before the output pad); %d output registers clocked %.3f to %.3f ns, so tx_clk leaves %.3f to %.3f ns after them" \
  $tx_arrival $master $tx_levels [llength $registers] [lindex $launch 0] [lindex $launch end] \
  [expr { $tx_arrival - [lindex $launch end] }] [expr { $tx_arrival - [lindex $launch 0] }]]
if { $tx_setup eq "" || $tx_hold eq "" } {
  fail $check "the output bus has no timed path"
}
puts $report [format "clk_tx    output bus slack against the mode's output delays, derated: setup %.3f ns, hold %.3f ns" $tx_setup $tx_hold]
puts $report ""
close $report
puts "$check: done"
