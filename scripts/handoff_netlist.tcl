source [file join [file dirname [info script]] handoff_common.tcl]

set views [setting HANDOFF_DIR]
set netlist $views/kholm_ti.v
set pg_netlist $views/kholm_ti.pg.v
set lef $views/kholm_ti.lef
set check "handoff netlist"

foreach file [list $netlist $pg_netlist $lef] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail $check "cannot read $file or it is empty"
  }
}
set failures {}

set channel [open $lef]
set text [read $channel]
close $channel
set pins [lsort [lmap pin [regexp -all -inline -line {^\s*PIN\s+\S+} $text] { lindex $pin 1 }]]
set supplies {}
foreach { - name } [regexp -all -inline {PIN\s+(\S+)\s+DIRECTION\s+\w+\s*;\s*USE\s+(?:POWER|GROUND)} $text] {
  lappend supplies $name
}

foreach library [corner_libraries slow [netlist_macros $netlist]] {
  read_liberty $library
}

# OpenSTA keeps no supply connections, so the supply netlist is read for its ports and cells
foreach file [list $netlist $pg_netlist] {
  read_verilog $file
  link_design kholm_ti
  set ports($file) [lsort [lmap port [get_ports *] { get_full_name $port }]]
  set cells($file) [lsort [lmap cell [get_cells *] { list [get_full_name $cell] [get_property $cell ref_name] }]]
  puts "netlist $file: [llength $ports($file)] ports, [llength $cells($file)] instances"
}

set signal_pins [lsearch -all -inline -not -regexp $pins "^([join $supplies |])\$"]
if { $ports($netlist) ne $signal_pins } {
  lappend failures "the ports of $netlist are not the LEF's signal pins"
}
if { $ports($pg_netlist) ne $pins } {
  lappend failures "the ports of $pg_netlist are not the LEF's pins"
}
if { $cells($netlist) ne $cells($pg_netlist) } {
  lappend failures "the two netlists have different instances or masters"
}
puts "lef $lef: [llength $pins] pins, supplies [join $supplies { }]"

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "  $failure"
  }
  fail $check "[llength $failures] findings"
}
puts "$check: PASS"
