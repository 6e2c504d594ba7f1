source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source [file join [file dirname [info script]] port_pins.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] eco_extract.tcl]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# the forwarded clock's latency mixes the corners in this session, as in the ECO passes
set_false_path -to [get_ports txd_*]
foreach corner { slow fast } {
  read_spef -corner $corner $::env(ECO_SPEF_STEM)_$corner.spef
}

# load pins over their slew limit, with the ECO passes' design-wide bound
# repair_design cannot mend a delay cell that drives a long net into a pin with a tight limit:
# run L's hold cell hold8231 (dlygate4sd3) reached the FIFO SRAM's A_DIN[2] 225 um away at
# 0.636 ns against the SRAM's 0.595 ns at the slow corner, and the last ECO pass found the
# violation and changed nothing. Such a pin gets a buffer of its own beside it. The pad cells
# and bond pads are left out, as sign-off leaves their board side.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_pins {}
foreach line [split $text \n] {
  if { ![string match "*(VIOLATED)*" $line] } {
    continue
  }
  if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack] } {
    utl::error FLW 956 "Unparsed slew report line: $line"
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" || [get_property $pin direction] ne "input" } {
    continue
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if { [$master isPad] || [$master isCover] || [string match sg13g2_IOPad* [$master getName]] ||
       [string match bondpad* [$master getName]] } {
    continue
  }
  if { [lsearch -exact $slow_pins $name] < 0 } {
    lappend slow_pins $name
    puts [format "ECO limits: %s at %.3f ns, limit %.3f ns" $name $slew $limit]
  }
}

report_worst_slack -max
report_worst_slack -min

if { [llength $slow_pins] == 0 } {
  puts "ECO limits: no load pin over its slew limit, database passed on."
  write_db $::env(ECO_OUT)
  exit
}

# the routers take the SRAMs' routing views, as in the ECO passes
remove_fillers
source [file join [file dirname [info script]] route_pre.tcl]
source [file join [file dirname [info script]] channel_buffers.tcl]
::kh::channel_rows_restore
global_route -start_incremental

foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
set touched {}
set index 0
foreach name $slow_pins {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  dict set touched [[$iterm getNet] getName] 1
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
    -location [list [::kh::um $x] [::kh::um $y]] -buffer_name eco_limits_buffer_$index \
    -net_name eco_limits_net_$index
  dict set touched eco_limits_net_$index 1
  incr index
}

# only the new buffers move in legalisation
set locked {}
foreach inst [$block getInsts] {
  if { [info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO limits: $index buffers, [dict size $touched] nets to route again."
global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_ROUTE_ROUNDS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_limits.rpt

set route_args [list -output_drc $::env(ECO_DRC) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] } { incr round } {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_limits_antennas.log
source [file join [file dirname [info script]] route_post.tcl]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

::kh::ports_to_layer $block $::env(MAX_ROUTING_LAYER)
::kh::connect_supplies $block
write_db $::env(ECO_OUT)

# extraction after the write, since it drops the router's patches
define_process_corner -ext_model_index 0 X
::eco_parasitics $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_out
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_out_$corner.spef
}
puts "ECO limits after repair:"
foreach name $slow_pins {
  report_check_types -max_slew -violators -net [get_nets -of_objects [get_pins $name]]
}
report_worst_slack -max
report_worst_slack -min
