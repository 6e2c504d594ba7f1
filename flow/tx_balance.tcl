# Output hold against the forwarded tx_clk, in a session with one corner (fast), since with
# both loaded the forwarded clock's latency mixes them. Delay cells go in front of each data
# pad until its hold at the receiver has TX_HOLD_MARGIN to spare; the pad falls faster than
# it rises, so this takes more than the receiver's 1.0 ns.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] supplies.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(TX_HOLD_MARGIN)

proc hold_slack { port } {
  set paths [find_timing_paths -path_delay min -to [get_ports $port] -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

set ports [lsort [lmap port [get_ports txd_*] { get_name $port }]]
set added 0
for { set round 0 } { $round < 12 } { incr round } {
  set short 0
  foreach port $ports {
    set slack [hold_slack $port]
    if { $slack >= $margin } {
      continue
    }
    incr short
    set c2p [[::kh::pad_of_port $block $port] findITerm c2p]
    set net [$c2p getNet]
    set master [expr { $margin - $slack > 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1" }]
    set delay [odb::dbInst_create $block [$db findMaster $master] tx_delay_$added]
    set delayed [odb::dbNet_create $block tx_delayed_$added]
    $c2p disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $c2p connect $delayed
    set box [$c2p getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    incr added
  }
  if { $short == 0 } {
    break
  }
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement
puts "Output delay cells added: $added"

# the delay cells' supply pins, which no later stage connects (534 pins open at sign-off)
::kh::connect_supplies $block
foreach port $ports {
  puts [format "hold %-18s %.3f" $port [hold_slack $port]]
}
write_db $::env(RESULTS_DIR)/4_cts.odb
