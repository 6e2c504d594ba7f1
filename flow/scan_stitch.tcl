source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set band [::kh::dbu 60]

proc ::kh::new_net { block name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc ::kh::output_net { block inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [::kh::new_net $block $name]
    $iterm connect $net
  }
  return $net
}

# new cell beside a neighbour
proc ::kh::place_beside { inst neighbour } {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  if { [$neighbour getGroup] ne "NULL" } {
    [$neighbour getGroup] addInst $inst
  }
}

# scan flops, places and trees
set flops {}
foreach inst [$block getInsts] {
  if { ![::kh::is_scan_flop $inst] } {
    continue
  }
  if { [[$inst findITerm SCD] getNet] ne "NULL" } {
    utl::error FLW 930 "[$inst getName] is stitched already."
  }
  set box [$inst getBBox]
  set ::kh::tree($inst) [::kh::clock_root [$inst findITerm CLK]]
  lappend flops [list $inst [$box xMin] [$box yMin]]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 931 "$flop_count scan flops for $chain_count chains."
}

# chains ordered west to east
set ends {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in($chain) [::kh::scan_in_net $block $chain]
  set scan_out($chain) [::kh::scan_out_pin $block $chain]
  if { $scan_in($chain) eq "NULL" || $scan_out($chain) eq "NULL" } {
    utl::error FLW 932 "Chain $chain has no scan-in pad, or no single tied pin in front of\
      its scan-out pad."
  }
  set in_x [[[lindex [$scan_in($chain) getITerms] 0] getInst] getBBox]
  set out_x [[$scan_out($chain) getInst] getBBox]
  lappend ends [list $chain [expr { ([$in_x xMin] + [$out_x xMin]) / 2 }]]
}
set chain_order [lmap item [lsort -integer -index 1 $ends] { lindex $item 0 }]

# balanced strips
set flops [lsort -integer -index 1 $flops]
for { set strip 0 } { $strip < $chain_count } { incr strip } {
  set first [expr { $strip * $flop_count / $chain_count }]
  set last [expr { ($strip + 1) * $flop_count / $chain_count - 1 }]
  set strips($strip) [lrange $flops $first $last]
}
# A strip's share of a clock tree made only of synchronisers' first stages would end its run on
# one; such a share joins the neighbouring strip.
for { set strip 0 } { $strip < $chain_count } { incr strip } {
  array unset share
  foreach member $strips($strip) {
    lappend share($::kh::tree([lindex $member 0])) $member
  }
  foreach tree [array names share] {
    set firsts [lmap member $share($tree) {
      expr { [::kh::is_sync_first_stage [lindex $member 0]] ? $member : [continue] }
    }]
    if { [llength $firsts] < [llength $share($tree)] } {
      continue
    }
    set target [expr { $strip + 1 < $chain_count ? $strip + 1 : $strip - 1 }]
    set strips($strip) [lmap member $strips($strip) {
      expr { [lsearch -exact $firsts $member] >= 0 ? [continue] : $member }
    }]
    lappend strips($target) {*}$firsts
    puts "Scan: [llength $firsts] first stages of $tree move from strip $strip to strip $target."
  }
}
array unset share
set lockups 0
for { set strip 0 } { $strip < $chain_count } { incr strip } {
  set chain [lindex $chain_order $strip]
  set members $strips($strip)

  # tree by tree from the north, snaking in 60 um bands
  foreach member $members {
    lassign $member inst x y
    lappend group($::kh::tree($inst)) $member
  }
  set trees [lsort -real -decreasing -index 1 [lmap tree [array names group] {
    set sum 0.0
    foreach member $group($tree) {
      set sum [expr { $sum + [lindex $member 2] }]
    }
    list $tree [expr { $sum / [llength $group($tree)] }]
  }]]
  # A synchroniser's first stage never feeds a lockup latch or the scan-out pad, or the
  # crossing check sees a second path out of it, so no tree's run ends on one.
  set order {}
  foreach item $trees {
    set keyed {}
    foreach member $group([lindex $item 0]) {
      lassign $member inst x y
      set row [expr { -($y / $band) }]
      set along [expr { $row % 2 ? -$x : $x }]
      lappend keyed [list $inst $row $along]
    }
    set run [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lindex $member 0
    }]
    if { [::kh::is_sync_first_stage [lindex $run end]] } {
      for { set i [expr { [llength $run] - 2 }] } { $i >= 0 } { incr i -1 } {
        set candidate [lindex $run $i]
        if { ![::kh::is_sync_first_stage $candidate] } {
          set run [concat [lreplace $run $i $i] [list $candidate]]
          break
        }
      }
      if { [::kh::is_sync_first_stage [lindex $run end]] } {
        utl::error FLW 933 "Chain $chain: every flop of the tree\
          [lindex $item 0] is a synchroniser's first stage."
      }
    }
    lappend order {*}$run
  }
  array unset group

  # stitch, with a lockup latch at each change of clock tree; it opens while the launching
  # clock is low
  set data $scan_in($chain)
  set previous ""
  set index 0
  foreach inst $order {
    if { $previous ne "" && $::kh::tree($previous) ne $::kh::tree($inst) } {
      set name scan_lockup_${chain}_$index
      set latch [odb::dbInst_create $block [$db findMaster $::kh::lockup_master] $name]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_tie_${chain}_$index]
      set high [::kh::new_net $block scan_high_${chain}_$index]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set data [::kh::new_net $block scan_data_${chain}_$index]
      [$latch findITerm Q] connect $data
      ::kh::place_beside $latch $previous
      ::kh::place_beside $tie $previous
      incr lockups
    }
    [$inst findITerm SCD] connect $data
    set data [::kh::output_net $block $inst Q scan_q_${chain}_$index]
    set previous $inst
    incr index
  }

  # tail in place of the scan-out tie
  set old [$scan_out($chain) getNet]
  $scan_out($chain) disconnect
  $scan_out($chain) connect $data
  if { $old ne "NULL" && [llength [$old getITerms]] == 1 } {
    set driver [::kh::driver $old]
    if { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }
  odb::dbStringProperty_create $block kh_scan_out_$chain \
    "[[$scan_out($chain) getInst] getName]/[[$scan_out($chain) getMTerm] getName]"
  puts [format "Scan chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  set length($chain) [llength $order]
}
puts "Scan: $flop_count flops in $chain_count chains, $lockups lockup latches."

# chain lengths for the scan shift simulation
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  puts $out "chain $chain length $length($chain)"
}
close $out
