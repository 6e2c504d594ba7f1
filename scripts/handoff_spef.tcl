source [file join [file dirname [info script]] handoff_common.tcl]
package require json

set corner [setting HANDOFF_CORNER]
set signoff_corner [setting HANDOFF_SIGNOFF_CORNER]
set netlist [setting HANDOFF_NETLIST]
set spef [setting HANDOFF_SPEF]
set sdc [setting HANDOFF_SDC]
set signoff_report [setting HANDOFF_SIGNOFF_REPORT]
set ports_out [setting HANDOFF_PORTS_OUT]
set tolerance 0.010
set check "handoff spef $corner"

foreach file [list $netlist $spef $sdc $signoff_report] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail $check "cannot read $file or it is empty"
  }
}
set failures {}

# netlist
foreach library [corner_libraries $corner [netlist_macros $netlist]] {
  read_liberty $library
}
read_verilog $netlist
link_design kholm_ti
set instances [llength [get_cells *]]
puts "netlist $netlist: [llength [get_ports *]] ports, $instances instances"

# parasitics; every name that the SPEF gives and the netlist lacks is a mismatch
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
with_output_to_variable spef_log [list read_spef $spef]
sta::set_path_divider /
set missing [regexp -all -inline -line {^Warning.*(?:not found|unknown).*$} $spef_log]
set missing_names [lsort -unique [lmap line $missing {
  regexp {(?:net|instance|pin) (\S+) not found} $line -> name
  string map {: " "} [lindex [split $name :] 0]
}]]
puts "spef $spef: [llength $missing] names not in the netlist, of [llength $missing_names] objects"
foreach line [lrange $missing 0 4] {
  puts "  $line"
}
if { [llength $missing] > 0 } {
  lappend failures "[llength $missing] names of the SPEF are not in the netlist, such as [lrange $missing_names 0 2]"
}

# every net with a load carries parasitics; a net to a port, between a pad and its bond pad, has
# no wiring of its own, and unloaded nets need none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach { - name } [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net in {"" NULL} || [llength [get_ports -quiet -of_objects $net]] > 0 } {
    continue
  }
  if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    lappend unannotated [get_full_name $net]
  }
}
set unannotated [lsort -unique $unannotated]
puts "annotation: [llength $unannotated] loaded nets without full parasitics"
foreach net [lrange $unannotated 0 4] {
  puts "  $net"
}
if { [llength $unannotated] > 0 } {
  lappend failures "[llength $unannotated] loaded nets have no or partial parasitics"
}

# functional timing against the sign-off run's figures
set ::clock_tree_built 1
read_sdc $sdc
set channel [open $signoff_report]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
foreach {side word} {max setup min hold} {
  set worst [worst_path $side]
  set key ${word}_slack_func_${signoff_corner}_ns
  if { $worst eq "" } {
    lappend failures "no $word path"
    continue
  }
  if { ![dict exists $figures $key] } {
    lappend failures "$signoff_report has no $key"
    continue
  }
  set reference [dict get $figures $key]
  set difference [expr { $worst - $reference }]
  puts [format "func %-5s worst %.4f ns, sign-off %.4f ns, difference %+.4f ns" $word $worst $reference $difference]
  if { abs($difference) > $tolerance } {
    lappend failures [format "$word slack %.4f ns is %+.4f ns off sign-off's" $worst $difference]
  }
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# worst slack at each port, for the timing model's comparison
set channel [open $ports_out w]
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  set option [expr { $direction eq "input" ? "-from" : "-to" }]
  set setup [worst_path max $option [get_ports $port]]
  set hold [worst_path min $option [get_ports $port]]
  puts $channel [list $port $direction $setup $hold]
}
close $channel

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "  $failure"
  }
  fail $check "[llength $failures] findings"
}
puts "$check: PASS"
