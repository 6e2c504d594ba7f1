# Output hold against the forwarded tx_clk on the routed chip, in a session with the fast
# corner alone (see tx_balance.tcl). Delay cells go in front of each data pad that misses
# TX_HOLD_MARGIN, or TX_MODEL_HOLD_MARGIN with clock reconvergence pessimism removal off, at
# most ECO_TX_CELLS a pad, since the slow corner's setup at the receiver had 0.6 ns to spare.
#
# The second margin is the hand-off timing model's. A data output and tx_clk share clk_core's
# path from the core_clk pad to the branch that parts them. Timed flat, the on-chip variation
# derates (5% early and late) cancel on that shared part; the model has one arc from core_clk
# to each data output and another to tx_clk, so a board timed with it derates the shared part
# early on the launch and late on the capture, about 0.10 ns of hold at the fast corner (the
# output bus of releases 1.1 and 1.2). Removal of that pessimism off, this session reads the
# hold that the model gives.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] supplies.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] wire_rc.tcl]

set changed {}
proc read_parasitics { changed } {
  estimate_parasitics -placement
  set spef $::env(ECO_SPEF_STEM)_fast.spef
  if { [llength $changed] > 0 } {
    set listing $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_nets.txt
    set stream [open $listing w]
    puts $stream [join $changed \n]
    close $stream
    set filtered $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_kept_fast.spef
    puts [exec python3 [file join [file dirname $::env(FLOW_SDC)] spef_drop.py] $spef $listing $filtered]
    set spef $filtered
  }
  read_spef $spef
}
read_parasitics $changed

proc hold_slack { port { crpr 1 } } {
  set ::sta_crpr_enabled $crpr
  set paths [find_timing_paths -path_delay min -to [get_ports $port] -group_path_count 1]
  set slack [get_property [lindex $paths 0] slack]
  set ::sta_crpr_enabled 1
  return $slack
}

set margin $::env(TX_HOLD_MARGIN)
set model_margin $::env(TX_MODEL_HOLD_MARGIN)
set ports [lsort [lmap port [get_ports txd_*] { get_name $port }]]
foreach port $ports {
  set count($port) 0
}
remove_fillers
set added 0
# names stay unique on a database that an earlier pass gave such cells
set index 0
set new_cells {}
for { set round 0 } { $round < $::env(ECO_TX_CELLS) } { incr round } {
  set short 0
  foreach port $ports {
    set slack [hold_slack $port]
    set model_slack [hold_slack $port 0]
    if { $slack >= $margin && $model_slack >= $model_margin } {
      continue
    }
    puts [format "ECO tx: %s hold %.3f ns, %.3f ns without pessimism removal" $port $slack $model_slack]
    incr short
    set c2p [[::kh::pad_of_port $block $port] findITerm c2p]
    set net [$c2p getNet]
    while { [$block findInst eco_tx_delay_$index] ne "NULL" || [$block findNet eco_tx_delayed_$index] ne "NULL" } {
      incr index
    }
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] eco_tx_delay_$index]
    set delayed [odb::dbNet_create $block eco_tx_delayed_$index]
    dict set new_cells [$delay getName] 1
    $c2p disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $c2p connect $delayed
    set box [$c2p getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    lappend changed [$net getName] [$delayed getName]
    incr added
  }
  if { $short == 0 } {
    break
  }

  # only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  read_parasitics [lsort -unique $changed]
}

foreach port $ports {
  puts [format "ECO tx: %-18s hold %.3f, without pessimism removal %.3f" $port [hold_slack $port] \
    [hold_slack $port 0]]
}
puts "ECO tx: $added delay cells added."
::kh::connect_supplies $block
set stream [open $::env(ECO_TX_NETS) w]
puts $stream [join [lsort -unique $changed] \n]
close $stream
write_db $::env(ECO_OUT)
