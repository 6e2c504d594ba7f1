# make timing-report: one corner per session, since with both loaded the forwarded clock's
# latency mixes them. TIMING_ODB, TIMING_SPEF (empty: placement or global-route estimate)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] scan.tcl]
read_db $::env(TIMING_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built [expr { [llength [get_nets -quiet clknet_*]] > 0 }]
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] wire_rc.tcl]
set corner [lindex $::env(CORNERS) 0]
if { [info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne "" } {
  read_spef $::env(TIMING_SPEF)
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "Corner $corner, clocks [expr { $::clock_tree_built ? "propagated" : "ideal" }]"

proc worst { args } {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

# slack per clock
foreach clock { clk_core clk_rx clk_spi clk_tx } {
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  puts [format "slack %-9s setup %8s tns %9.3f hold %8s" $clock \
    [worst -path_delay max -to [get_clocks $clock]] $tns [worst -path_delay min -to [get_clocks $clock]]]
}

# SRAM pin classes
foreach master { RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist } {
  set insts [get_cells -quiet -filter "ref_name == $master" *]
  if { [llength $insts] == 0 } {
    continue
  }
  foreach class { A_ADDR A_DIN A_BM A_MEN A_WEN A_REN B_ADDR B_DIN B_BM B_MEN B_WEN B_REN } {
    set pins {}
    foreach inst $insts {
      lappend pins {*}[get_pins -quiet [get_full_name $inst]/$class*]
    }
    if { [llength $pins] == 0 } {
      continue
    }
    set setup [worst -path_delay max -to $pins]
    set hold [worst -path_delay min -to $pins]
    if { $setup ne "-" || $hold ne "-" } {
      puts [format "sram %-34s %-7s pins %4d setup %8s hold %8s" $master $class [llength $pins] $setup $hold]
    }
  }
  foreach port { A B } {
    set pins {}
    foreach inst $insts {
      lappend pins {*}[get_pins -quiet [get_full_name $inst]/${port}_DOUT*]
    }
    if { [llength $pins] > 0 } {
      puts [format "sram %-34s %-7s read path setup %8s" $master ${port}_DOUT [worst -path_delay max -through $pins]]
    }
  }
}

# output bus against the forwarded clock, at the pads' core pins
set block [ord::get_db_block]
set tx_pad [::kh::pad_of_port $block tx_clk]
if { $tx_pad ne "NULL" } {
  set tx_arrival [get_property [get_pins [$tx_pad getName]/c2p] arrival_min_rise]
  set gaps {}
  foreach port [get_ports txd_*] {
    set input [get_pins [[::kh::pad_of_port $block [get_name $port]] getName]/c2p]
    lappend gaps [expr { min([get_property $input arrival_min_rise], [get_property $input arrival_min_fall]) - $tx_arrival }]
  }
  puts [format "output data behind tx_clk at the pads: %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
  puts [format "output txd setup %s hold %s" [worst -path_delay max -to [get_ports txd_*]] \
    [worst -path_delay min -to [get_ports txd_*]]]
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# insertion from each clock's pad and skew over its registers and SRAM clock pins, no derate
if { $::clock_tree_built } {
  unset_timing_derate
  foreach clock { clk_core clk_rx clk_spi } port { core_clk rx_clk spi_sclk } {
    set pad [get_pins [[::kh::pad_of_port $block $port] getName]/pad]
    set start [get_property $pad arrival_max_rise]
    set arrivals {}
    foreach pin [concat [get_pins [all_registers -clock $clock -clock_pins]] [get_pins -quiet {*/A_CLK */B_CLK}]] {
      if { [lmap item [get_property $pin clocks] { get_name $item }] eq $clock } {
        lappend arrivals [expr { [get_property $pin arrival_max_rise] - $start }]
      }
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock %-9s sinks %5d insertion %.3f to %.3f ns, skew %.3f ns" $clock [llength $arrivals] \
      $first $last [expr { $last - $first }]]
  }

  # The output registers' clock nets run alone and come CLOCK_SOUTH_OFFSET earlier once routed
  # than any estimate has them (doc/floorplan.rst, section Clock trees); on an estimate, the
  # skew that the route will see reads them that much earlier.
  set pad [get_pins [[::kh::pad_of_port $block core_clk] getName]/pad]
  set start [get_property $pad arrival_max_rise]
  set arrivals {}
  foreach pin [concat [get_pins [all_registers -clock clk_core -clock_pins]] [get_pins -quiet {*/A_CLK */B_CLK}]] {
    if { [lmap item [get_property $pin clocks] { get_name $item }] ne "clk_core" } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set arrival [expr { [get_property $pin arrival_max_rise] - $start }]
    if { ![$inst isBlock] && ([string match *u_out_fmt.txd* [$inst getName]] ||
         [::kh::um [lindex [$inst getLocation] 1]] <= $::kh::bottom_row_top) } {
      set arrival [expr { $arrival - $::env(CLOCK_SOUTH_OFFSET) }]
    }
    lappend arrivals $arrival
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock clk_core  output registers read %.2f ns earlier: %.3f to %.3f ns, skew %.3f ns" \
    $::env(CLOCK_SOUTH_OFFSET) $first $last [expr { $last - $first }]]
}
