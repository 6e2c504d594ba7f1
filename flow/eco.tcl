source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source [file join [file dirname [info script]] port_pins.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] setup_margin.tcl]
set block [ord::get_db_block]

# The functional pass repairs with the flow's constraints. The test pass repairs hold alone,
# with every register on core_clk and scan_en free, where the clock domain crossings of the
# functional mode become timed paths.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# the forwarded clock's latency mixes the corners in this session (see cts_post.tcl)
set_false_path -to [get_ports txd_*]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics of the routed database from flow/eco_extract.tcl, which ran in its own session.
# The placement estimate comes first, with the flow's wire model, so that the nets that the
# repair makes, which the extraction does not name, are estimated with it; every other net
# takes the extraction.
source [file join [file dirname [info script]] eco_extract.tcl]
source [file join [file dirname [info script]] wire_rc.tcl]
set ::kh::flow_dir [file dirname [info script]]

# nets that a session before this one changed; their extraction no longer holds
set ::kh::eco_rewired {}
if { $::env(ECO_EXTRA_NETS) ne "" } {
  set stream [open $::env(ECO_EXTRA_NETS)]
  set ::kh::eco_rewired [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
}
# names of nets that no longer exist, whose extraction is left out too
set ::kh::eco_stale {}
proc ::kh::eco_parasitics { { estimated {} } } {
  set estimated [concat $estimated $::kh::eco_stale]
  estimate_parasitics -placement
  foreach corner { slow fast } {
    set spef $::env(ECO_SPEF_STEM)_$corner.spef
    if { [llength $estimated] > 0 } {
      set listing $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_estimated.txt
      set stream [open $listing w]
      puts $stream [join $estimated \n]
      close $stream
      set filtered $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_kept_$corner.spef
      puts [exec python3 [file join $::kh::flow_dir spef_drop.py] $spef $listing $filtered]
      set spef $filtered
    }
    read_spef -corner $corner $spef
  }
}
::kh::eco_parasitics $::kh::eco_rewired

puts "ECO before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if { !$::env(ECO_REPAIR) || ($::env(ECO_MODE) eq "test" && $hold >= 0.0 &&
     [llength $::kh::eco_rewired] == 0) } {
  puts "ECO: setup [format %.3f [expr { $setup * 1e9 }]] ns and hold [format %.3f [expr { $hold * 1e9 }]] ns; no change (ECO_REPAIR $::env(ECO_REPAIR))."
  ::kh::ports_to_layer $block $::env(MAX_ROUTING_LAYER)
  ::kh::connect_supplies $block
  write_db $::env(ECO_OUT)
  # the next pass reads this pass's extraction and route violations, which are the input's
  file copy -force $::env(ECO_VIOLATIONS) $::env(ECO_DRC)
  define_process_corner -ext_model_index 0 X
  ::eco_parasitics $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_out
  exit
}

# cells and places before the repair
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# hold endpoints that the repair leaves
# repair_timing -hold passes over a few misses and reports them met (run K, tag_q[0]/SCD at
# -0.002 ns). Each endpoint under half the margin gets a cell at its pin alone, a delay cell
# where its setup slack allows, since a buffer's sharper slew raises the pin's hold time by
# about as much as it adds (a buf_1 there gained 0.005 ns once routed). The pin's old net then
# speeds up, so the search is repeated.
proc ::kh::eco_hold_residual { block margin setup_margin } {
  set cell_delay { sg13g2_dlygate4sd1_1 0.6 sg13g2_buf_1 0.15 }
  set stem hold_fix_$::env(RUN_LOG_NAME_STEM)
  set inserted 0
  for { set round 1 } { $round <= 3 } { incr round } {
    # the paths are read out before the first insertion, which invalidates them
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr { 0.5 * $margin }] \
                    -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if { ![dict exists $found $name] } {
        dict set found $name [list $pin [get_property $path slack]]
      }
    }
    set added 0
    dict for { name entry } $found {
      lassign $entry pin hold
      if { [get_property $pin is_port] } {
        puts [format "ECO hold: %s at %.3f ns, a port, left" $name $hold]
        continue
      }
      set setup [get_property $pin slack_max]
      set master {}
      foreach { cell delay } $cell_delay {
        if { $setup - $delay >= $setup_margin } {
          set master $cell
          break
        }
      }
      if { $master eq {} } {
        puts [format "ECO hold: %s at %.3f ns, setup %.3f ns leaves no room" $name $hold $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || $iterm eq "" } {
        utl::error FLW 957 "No pin $name in the database for a hold cell."
      }
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [::kh::um $x] [::kh::um $y]] -buffer_name ${stem}_$inserted \
        -net_name ${stem}_net_$inserted
      puts [format "ECO hold, round %d: %s at %.3f ns (setup %.3f ns), %s in front" $round $name \
        $hold $setup $master]
      incr inserted
      incr added
    }
    if { $added == 0 } {
      break
    }
  }
  puts "ECO hold: $inserted endpoints left by the repair given a cell."
  return $inserted
}

# Chains of rebuffer cells with one load each on a failing path are removed before the repair,
# and before the incremental global route starts, which stops on the merged nets otherwise
# (GRT-0703): the first pass strung 32 buf_1 cells (4 ns) on the path from the slot counter
# into the interleaver, and could then not repair it (run H).
proc ::kh::eco_unchain { margin } {
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 \
                  -endpoint_path_count 1] {
    set run {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if { [string match rebuffer* [get_full_name $cell]] && [llength $loads] == 1 &&
           [get_property [get_lib_cells -of_objects $cell] is_buffer] } {
        lappend run [get_full_name $cell]
        continue
      }
      if { [llength $run] >= 3 } {
        lappend names {*}[lrange $run 1 end]
      }
      set run {}
    }
    if { [llength $run] >= 3 } {
      lappend names {*}[lrange $run 1 end]
    }
  }
  set names [lsort -unique $names]
  # remove_buffers with no names strips every buffer, the clock tree's too
  if { [llength $names] > 0 } {
    set nets {}
    foreach name $names {
      foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          lappend nets [$net getName]
        }
      }
    }
    # the merged nets are routed again; with their old wiring the incremental global route
    # stops on pins that no segment reaches (GRT-0703)
    set block [ord::get_db_block]
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    remove_buffers {*}$names
    foreach name [lsort -unique $nets] {
      if { [$block findNet $name] ne "NULL" } {
        lappend ::kh::eco_rewired $name
      }
    }
  }
  puts "ECO: [llength $names] chained rebuffer cells removed."
  return [llength $names]
}
if { $::env(ECO_MODE) eq "func" } {
  ::kh::with_setup_margin $::env(ECO_SETUP_MARGIN) [list ::kh::eco_unchain $::kh::latch_margin]
}

# The routers take the SRAMs' routing views, as in the route stage: with their own views the
# first trial's detailed route stopped on a non-orthogonal Metal2 wire at the top row's pin
# edge (DRT-1010), and a reroute made new shorts over the SRAMs' straps.
remove_fillers
source [file join [file dirname [info script]] route_pre.tcl]
source [file join [file dirname [info script]] channel_buffers.tcl]
::kh::channel_rows_restore
global_route -start_incremental

proc ::kh::eco_renew { block net suffix } {
  set renamed [odb::dbNet_create $block [$net getName]$suffix]
  $renamed setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $renamed
    $inst setDoNotTouch $kept
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  return $renamed
}

# The incremental route lays only the nets that change while it is open: the output bus's
# nets from the pass before were left unrouted (36 opens at sign-off, run H). Each net that a
# session before this one changed moves to a new net here.
set rewired {}
foreach name $::kh::eco_rewired {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    lappend rewired [[::kh::eco_renew $block $net _eco] getName]
    lappend ::kh::eco_stale $name
  }
}
set ::kh::eco_rewired $rewired

# The ECO repairs transitions over ECO_MAX_TRANSITION, above the flow's 1 ns, so that it
# changes only the nets that the route made much slower than their estimate.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]

# Only the new and resized cells move in legalisation; every other cell keeps its place and
# its wiring.
proc ::kh::eco_legalise { block } {
  upvar #0 before before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set moving {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      dict set moving [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # the legaliser's moves of the new and resized cells, for the log
  set far {}
  dict for { name location } $moving {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set distance [::kh::um [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]
    if { $distance > 20.0 } {
      lappend far [list $distance $name]
    }
  }
  puts "ECO legalisation: [dict size $moving] cells placed, [llength $far] moved over 20 um."
  foreach item [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
    puts [format "  %-60s %7.1f um" [lindex $item 1] [lindex $item 0]]
  }
}

# Nets at a new, resized or moved cell, by name. The SRAMs keep their place and wiring: they
# only take their routing views (route_pre.tcl), which counted all their nets, about 3,300, as
# changed, so that the incremental route laid them again.
proc ::kh::eco_touched { block } {
  upvar #0 before before
  set touched {}
  foreach name $::kh::eco_rewired {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [info exists before($name)] && $before($name) eq
      [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

if { $::env(ECO_CLOCK) } {
  source [file join [file dirname [info script]] eco_clock.tcl]
}

# Two passes: the second sees the new cells where the legaliser put them, with their nets
# estimated again and every other net from the extraction. The parasitics are read again
# first, since the steps above leave nets with changed connections (EST-0104).

::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
if { [info exists ::env(ECO_POWER)] && $::env(ECO_POWER) } {
  source [file join [file dirname [info script]] eco_power.tcl]
  if { [::kh::eco_power $block $::env(ECO_POWER_SLACK) $::env(ECO_POWER_SLEW)] > 0 } {
    ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
  }
}
set passes [expr { $::env(ECO_MODE) eq "func" ? 2 : 0 }]
for { set pass 1 } { $pass <= $passes } { incr pass } {
  # test_mode is held at 0 in the functional constraints, so its net from the pad, 0.7 pF
  # across the core, was never repaired (1.99 ns at the pad's core pin)
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  ::kh::repair_setup $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  ::kh::eco_legalise $block
  set touched [::kh::eco_touched $block]
  ::kh::eco_parasitics [dict keys $touched]
  puts "ECO pass $pass, legal placement, [dict size $touched] nets estimated:"
  report_worst_slack -max
  report_tns
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -skip_buffer_removal -verbose
::kh::eco_legalise $block

# residual hold, on the extraction read again
::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
if { [::kh::eco_hold_residual $block $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)] > 0 } {
  ::kh::eco_legalise $block
}

# wiring of every net at a new, resized or moved cell is routed again
set touched [::kh::eco_touched $block]

# So is every signal or clock net that the main route left with a violation. Run F's main
# route ended on five shorts of one clk_rx leaf net against the supply straps on Metal5: the
# detailed router crossed the straps with wrong-way Metal5 jogs, on Metal4-Metal5 and again on
# Metal2-Metal5 (first ECO attempt), so the ECO's routes keep clock nets on Metal2 to Metal4.
# Each such net's pins move to a new net of the same kind, which the incremental global route
# lays anew: taking a pin off and putting it back left the net's old guides in place (the
# second attempt's detailed route repeated the first's violation counts).
set_routing_layers -clock Metal2-Metal4
proc ::kh::violating_nets { block report } {
  if { ![file readable $report] } {
    utl::error FLW 983 "No detailed-route violation report $report."
  }
  set violating {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach token [regexp -all -inline {\S+} $line] {
      if { [regexp {^net:(.+)$} $token -> name] } {
        set net [$block findNet $name]
        if { $net eq "NULL" } {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] in { SIGNAL CLOCK } } {
          dict set violating [$net getName] $net
        }
      }
    }
  }
  close $stream
  return $violating
}
set violating [::kh::violating_nets $block $::env(ECO_VIOLATIONS)]
# A clock leaf net with violations gives each of its registers that another leaf of the same
# clock reaches from nearer, within the fanout limit of 8, to that leaf: run F's clk_rx leaf
# reached over the table SRAM in the north band to two registers below it, and each route
# crossed the SRAM's Metal5 supply straps.
proc ::kh::eco_regroup { block net } {
  set driver [::kh::driver $net]
  if { $driver eq "NULL" || [$net getSigType] ne "CLOCK" } {
    return {}
  }
  set clocks [lmap item [get_property [get_pins [::kh::eco_pin $driver]] clocks] { get_name $item }]
  set leaves {}
  foreach other [$block getNets] {
    if { $other eq $net || [$other getSigType] ne "CLOCK" } {
      continue
    }
    set other_driver [::kh::driver $other]
    if { $other_driver eq "NULL" || ![::kh::is_buffer [$other_driver getInst]] } {
      continue
    }
    # a leaf: it drives registers only
    set leaf 1
    foreach load [$other getITerms] {
      if { $load ne $other_driver && ([::kh::is_buffer [$load getInst]] ||
           [string match sg13g2_*lgcp* [[[$load getInst] getMaster] getName]] ||
           [string match sg13g2_mux* [[[$load getInst] getMaster] getName]]) } {
        set leaf 0
        break
      }
    }
    if { !$leaf } {
      continue
    }
    set other_clocks [lmap item [get_property [get_pins [::kh::eco_pin $other_driver]] clocks] { get_name $item }]
    if { $other_clocks ne $clocks } {
      continue
    }
    lappend leaves [list $other $other_driver]
  }
  set targets {}
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    lassign [::kh::eco_centre $iterm] x y
    lassign [::kh::eco_centre $driver] dx dy
    set best [expr { abs($x - $dx) + abs($y - $dy) }]
    set target ""
    foreach leaf $leaves {
      lassign $leaf other other_driver
      if { [llength [$other getITerms]] > 8 } {
        continue
      }
      lassign [::kh::eco_centre $other_driver] ox oy
      set distance [expr { abs($x - $ox) + abs($y - $oy) }]
      if { $distance < $best } {
        set best $distance
        set target $other
      }
    }
    if { $target ne "" } {
      $iterm disconnect
      $iterm connect $target
      puts "ECO: [::kh::eco_pin $iterm] from [$net getName] to [$target getName]."
      dict set targets [$target getName] $target
    }
  }
  return $targets
}

proc ::kh::eco_pin { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::kh::eco_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

dict for { name net } $violating {
  dict for { target_name target } [::kh::eco_regroup $block $net] {
    dict set touched $target_name $target
  }
  set renamed [::kh::eco_renew $block $net _eco]
  dict unset touched $name
  dict set touched [$renamed getName] $renamed
}
puts "ECO: [dict size $violating] nets with violations of the main route to route again."
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again."
# the few tracks of overflow that the main route left stay for the detailed router, as there
# The router's congestion rounds also serve the antenna repair's incremental routes, which
# with 3 rounds laid a clock net from the north pads across the table SRAM (run G).
global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_ROUTE_ROUNDS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(ECO_DRC) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args
# The antenna repair routes its diodes' nets with the same congestion allowance as the ECO's
# own routes: without it, run G's first round stopped on GRT-0232 once the north band's SRAMs
# blocked Metal4.
for { set round 0 } { $round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] } { incr round } {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
source [file join [file dirname [info script]] route_post.tcl]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

::kh::ports_to_layer $block $::env(MAX_ROUTING_LAYER)
::kh::connect_supplies $block
write_db $::env(ECO_OUT)
# the extraction comes after the database is written, since it drops the router's patches
define_process_corner -ext_model_index 0 X
::eco_parasitics $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_out
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_out_$corner.spef
}
puts "ECO after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
