source [file join [file dirname [info script]] handoff_common.tcl]

set corner [setting HANDOFF_CORNER]
set views [setting HANDOFF_DIR]
set work [setting HANDOFF_WORK]
set signoff_tsv [setting HANDOFF_SIGNOFF_TSV]
set flat_ports [setting HANDOFF_PORTS]
set lef $views/kholm_ti.lef
set liberty $views/kholm_ti_$corner.lib
set netlist $views/kholm_ti.v
set sdc $views/kholm_ti_func.sdc
set check "handoff liberty $corner"

foreach file [list $lef $liberty $netlist $sdc $signoff_tsv $flat_ports] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail $check "cannot read $file or it is empty"
  }
}
set failures {}
file mkdir $work

# abstract with the kit's technology and cells
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set macros [netlist_macros $netlist]
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef $lef
set master [[ord::get_db] findMaster kholm_ti]
if { $master eq "NULL" } {
  fail $check "$lef has no macro kholm_ti"
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($micron) }]
set height [expr { [$master getHeight] / double($micron) }]
set channel [open $lef]
set text [read $channel]
close $channel
if { ![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> size_x size_y] } {
  fail $check "$lef has no SIZE"
}
puts [format "lef %s: macro kholm_ti, class %s, %.3f x %.3f um (SIZE %s BY %s), %d pins" \
  $lef [$master getType] $width $height $size_x $size_y [llength [$master getMTerms]]]
if { abs($width - $size_x) > 0.001 || abs($height - $size_y) > 0.001 } {
  lappend failures "the database reads $width x $height um for SIZE $size_x BY $size_y"
}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  set direction [string tolower [$mterm getIoType]]
  if { $type in {POWER GROUND} } {
    set lef_supply([$mterm getName]) $direction
  } else {
    set lef_signal([$mterm getName]) $direction
  }
}

# timing model
read_liberty [lindex [corner_libraries $corner {}] 0]
read_liberty $liberty
set cell [get_lib_cells -quiet kholm_ti_$corner/kholm_ti]
if { $cell eq "" } {
  fail $check "$liberty has no cell kholm_ti in library kholm_ti_$corner"
}
foreach pin [get_lib_pins -quiet kholm_ti_$corner/kholm_ti/*] {
  set lib_pin([get_name $pin]) [get_property $pin direction]
}
# a bus is listed besides its bits
foreach name [array names lib_pin] {
  if { [llength [array names lib_pin -glob "$name\\\[*"]] > 0 } {
    unset lib_pin($name)
  }
}
puts "liberty $liberty: cell kholm_ti, [array size lib_pin] pins"

# a board around the chip, with the netlist's ports
set channel [open $netlist]
set declarations {}
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name] } {
    lappend declarations [list $direction $msb $lsb $name]
  } elseif { [regexp {^\s*(wire|assign|sg13g2|RM_)} $line] } {
    break
  }
}
close $channel
if { [llength $declarations] == 0 } {
  fail $check "$netlist declares no ports"
}
set board $work/kholm_ti_board_$corner.v
set channel [open $board w]
puts $channel "module kholm_ti_board ([join [lmap item $declarations { lindex $item 3 }] {, }]);"
foreach item $declarations {
  lassign $item direction msb lsb name
  puts $channel "  $direction [expr { $msb eq "" ? "" : "\[$msb:$lsb\] " }]$name;"
  if { $msb eq "" } {
    set netlist_pin($name) $direction
  } else {
    for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
      set netlist_pin($name\[$bit\]) $direction
    }
  }
}
puts $channel "  kholm_ti u_chip ([join [lmap item $declarations { format {.%s(%s)} [lindex $item 3] [lindex $item 3] }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $board
link_design kholm_ti_board
set instances [[ord::get_db_block] getInsts]
if { [llength $instances] != 1 || [[[lindex $instances 0] getMaster] getName] ne "kholm_ti" } {
  fail $check "the board does not link to the abstract"
}
puts "board $board: linked, u_chip of [[[lindex $instances 0] getMaster] getName], [array size netlist_pin] port bits"

# the same pins, with the same directions, in the netlist, the abstract and the model
foreach name [lsort [array names netlist_pin]] {
  if { ![info exists lef_signal($name)] } {
    lappend failures "netlist port $name is not a signal pin of the LEF"
  } elseif { $lef_signal($name) ne $netlist_pin($name) } {
    lappend failures "$name is $netlist_pin($name) in the netlist and $lef_signal($name) in the LEF"
  }
  if { ![info exists lib_pin($name)] } {
    lappend failures "netlist port $name is not a pin of the Liberty cell"
  } elseif { $lib_pin($name) ne $netlist_pin($name) } {
    lappend failures "$name is $netlist_pin($name) in the netlist and $lib_pin($name) in the Liberty"
  }
}
foreach name [lsort [array names lef_signal]] {
  if { ![info exists netlist_pin($name)] } {
    lappend failures "LEF signal pin $name is not a netlist port"
  }
}
foreach name [lsort [array names lib_pin]] {
  if { ![info exists netlist_pin($name)] && ![info exists lef_supply($name)] } {
    lappend failures "Liberty pin $name is neither a netlist port nor a LEF supply pin"
  }
}
puts "pins: [array size netlist_pin] signal bits in the netlist, [array size lef_signal] signal and [array size lef_supply] supply pins ([join [lsort [array names lef_supply]] { }]) in the LEF, [array size lib_pin] in the Liberty"

# The functional SDC's clocks, board and port constraints; commands that name cells, pins or
# nets inside the chip have no object on a black box and are left out.
set channel [open $sdc]
set command ""
set kept 0
set dropped 0
set inside {}
set output [open $work/kholm_ti_io_$corner.sdc w]
while { [gets $channel line] >= 0 } {
  append command $line "\n"
  if { ![info complete $command] } {
    continue
  }
  set trimmed [string trim $command]
  set command ""
  if { $trimmed eq "" || [string index $trimmed 0] eq "#" } {
    continue
  }
  set names_inside [regexp {get_(cells|pins|nets)\M} $trimmed]
  foreach variable $inside {
    if { [string first "\$$variable" $trimmed] >= 0 } {
      set names_inside 1
    }
  }
  if { $names_inside } {
    if { [regexp {^set\s+(\w+)\s} $trimmed -> variable] } {
      lappend inside $variable
    }
    incr dropped
    continue
  }
  puts $output $trimmed
  incr kept
}
close $channel
close $output
puts "sdc $sdc: $kept commands kept, $dropped on objects inside the chip left out"
set ::clock_tree_built 1
read_sdc $work/kholm_ti_io_$corner.sdc

# worst slack at each port of the model
foreach port [get_ports *] {
  set name [get_full_name $port]
  set option [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
  set model($name) [list [worst_path max $option $port] [worst_path min $option $port]]
}

# the flat view and sign-off's own endpoint slacks of the same run
set channel [open $flat_ports]
while { [gets $channel line] >= 0 } {
  lassign $line name direction setup hold
  set flat($name) [list $setup $hold]
  set direction_of($name) $direction
}
close $channel
set channel [open $signoff_tsv]
while { [gets $channel line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 0] ne "slack" } {
    continue
  }
  lassign $fields - side role top slack endpoint startpoint
  set index [expr { $side eq "max" ? 0 : 1 }]
  foreach name [list $startpoint $endpoint] {
    if { [info exists direction_of($name)] } {
      if { ![info exists signoff($name,$index)] || $slack < $signoff($name,$index) } {
        set signoff($name,$index) $slack
      }
    }
  }
}
close $channel

proc figure { value } {
  if { $value eq "" } {
    return "-"
  }
  return [format %.3f $value]
}

proc difference { value reference } {
  if { $value eq "" || $reference eq "" } {
    return "-"
  }
  return [format %+.3f [expr { $value - $reference }]]
}

puts ""
puts "worst slack per port (ns), func mode, $corner: sign-off's endpoint slacks, the flat view (netlist and SPEF) and the model"
puts [format "%-18s %-6s %8s %8s %8s %8s   %8s %8s %8s %8s" port "" \
  "setup" "" "" "" "hold" "" "" ""]
puts [format "%-18s %-6s %8s %8s %8s %8s   %8s %8s %8s %8s" "" "" \
  sign-off flat model diff sign-off flat model diff]
foreach name [lsort -dictionary [array names flat]] {
  set row [list $name $direction_of($name)]
  foreach index {0 1} {
    set reference [expr { [info exists signoff($name,$index)] ? $signoff($name,$index) : "" }]
    set flat_value [lindex $flat($name) $index]
    set model_value [expr { [info exists model($name)] ? [lindex $model($name) $index] : "" }]
    lappend row [figure $reference] [figure $flat_value] [figure $model_value] [difference $model_value $reference]
    if { $flat_value ne "" && $model_value eq "" } {
      lappend failures "port $name is timed flat ([lindex {setup hold} $index]) but not in the model"
    }
    if { $reference ne "" && $model_value ne "" && $reference >= 0 && $model_value < 0 } {
      lappend failures [format "port %s: the model reads %s slack %.3f ns where sign-off has %.3f ns" \
        $name [lindex {setup hold} $index] $model_value $reference]
    }
    foreach {source value} [list signoff $reference model $model_value] {
      set key $direction_of($name),$index,$source
      if { $value ne "" && (![info exists worst($key)] || $value < [lindex $worst($key) 0]) } {
        set worst($key) [list $value $name]
      }
    }
  }
  puts [format "%-18s %-6s %8s %8s %8s %8s   %8s %8s %8s %8s" {*}$row]
}
puts ""
puts "worst port slack (ns), func mode, $corner"
foreach direction {input output} {
  foreach index {0 1} {
    set label "$direction [lindex {setup hold} $index]"
    foreach source {signoff model} {
      if { ![info exists worst($direction,$index,$source)] } {
        set worst($direction,$index,$source) {"" ""}
      }
    }
    lassign $worst($direction,$index,signoff) reference reference_port
    lassign $worst($direction,$index,model) value value_port
    puts [format "  %-13s sign-off %8s (%s), model %8s (%s), difference %s" $label [figure $reference] \
      $reference_port [figure $value] $value_port [difference $value $reference]]
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "  $failure"
  }
  fail $check "[llength $failures] findings"
}
puts "$check: PASS"
