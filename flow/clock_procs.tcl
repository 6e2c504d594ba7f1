proc ::kh::pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::kh::late { iterm } {
  return [get_property [get_pins [::kh::pin_name $iterm]] arrival_max_rise]
}

proc ::kh::early { iterm } {
  set pin [get_pins [::kh::pin_name $iterm]]
  return [expr { min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) }]
}

proc ::kh::centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::kh::mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# A register behind a test clock mux carries clk_core too while test_mode is free; it counts
# with its functional clock.
proc ::kh::functional_clock { pin } {
  set clocks [lmap item [get_property $pin clocks] { get_name $item }]
  if { [llength $clocks] > 1 } {
    set clocks [lsearch -all -inline -not -exact $clocks clk_core]
  }
  return [lindex $clocks 0]
}

# Register arrivals by leaf net. At the clock-tree stage the output registers of clk_core count
# CLOCK_SOUTH_OFFSET earlier than estimated, as they will come once routed (clock_core_tree.tcl).
proc ::kh::leaf_nets { clock } {
  set leaves {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && [::kh::functional_clock $pin] eq $clock } {
      set arrival [get_property $pin arrival_max_rise]
      if { [info exists ::kh::offset_registers] && [dict exists $::kh::offset_registers [get_full_name $pin]] } {
        set arrival [expr { $arrival - $::kh::clock_offset }]
      }
      dict lappend leaves [$net getName] $arrival
    }
  }
  return $leaves
}

proc ::kh::delay_leaf { net loads cells name } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set driver [::kh::driver $net]
  set box [$driver getBBox]
  set closing [[[$driver getInst] getMaster] getName]
  if { ![string match sg13g2_buf_* $closing] } {
    set closing sg13g2_buf_8
  }
  set feed $net
  set index 0
  foreach master [concat $cells $closing] {
    set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_$index]
    set out [odb::dbNet_create $block ${name}_net_$index]
    $out setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $out
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set feed $out
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
}

# delay cells for a given delay, from the slow corner's figures: the closing buffer (a copy
# of the net's driver, placed beside it) 0.15 ns,
# dlygate4sd3 0.60, dlygate4sd2 0.30, dlygate4sd1 0.22, buf_2 0.10
proc ::kh::delay_cells { delay } {
  set rest [expr { $delay - 0.15 }]
  if { $rest < 0.06 } {
    return {}
  }
  set cells [lrepeat [expr { max(0, int(($rest + 0.15) / 0.6)) }] sg13g2_dlygate4sd3_1]
  set rest [expr { $rest - 0.6 * [llength $cells] }]
  if { $rest > 0.26 } {
    lappend cells sg13g2_dlygate4sd2_1
  } elseif { $rest > 0.16 } {
    lappend cells sg13g2_dlygate4sd1_1
  } elseif { $rest > 0.06 } {
    lappend cells sg13g2_buf_2
  }
  return $cells
}


# register clock pins of a clock by leaf net, as { net { { iterm arrival } ... } }
proc ::kh::leaf_registers { clock } {
  set leaves {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [$iterm getNet] ne "NULL" && [::kh::functional_clock $pin] eq $clock } {
      dict lappend leaves [[$iterm getNet] getName] [list $iterm [get_property $pin arrival_max_rise]]
    }
  }
  return $leaves
}

# Leaves whose registers come more than window before the target get delay cells in front of
# them, never past the target. Each round is legalised before it is measured again, since the
# delay cells stack on their driver's site and legalising can move them tens of microns.
proc ::kh::pad_leaves { clock target window rounds stem } {
  set block [ord::get_db_block]
  set delayed 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set moved 0
    dict for { name items } [::kh::leaf_registers $clock] {
      set times [lmap item $items { lindex $item 1 }]
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      set leaf_target $target
      if { $first >= $leaf_target - $window } {
        continue
      }
      # only the registers move behind the delay; buffers and gates on the net stay
      set delay [expr { min($leaf_target - $last, $leaf_target - 0.5 * $window - $first) }]
      if { $delay < 0.12 } {
        continue
      }
      ::kh::delay_leaf [$block findNet $name] [lmap item $items { lindex $item 0 }] \
        [::kh::delay_cells $delay] ${stem}_$delayed
      incr delayed
      incr moved
    }
    if { $moved == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return $delayed
}

# buffers and delay cells that feed only this net, from its driver up
proc ::kh::feed_chain { net } {
  set chain {}
  set driver [::kh::driver $net]
  while { $driver ne "NULL" && [::kh::is_buffer [$driver getInst]] } {
    set inst [$driver getInst]
    lappend chain $inst
    set input [[$inst findITerm A] getNet]
    if { $input eq "NULL" || [llength [$input getITerms]] != 2 } {
      break
    }
    set driver [::kh::driver $input]
  }
  return $chain
}

# delay cell steps, each with its saving at the slow corner in ns
set ::kh::trim_steps {
  sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 0.30}
  sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 0.08}
  sg13g2_dlygate4sd1_1 {sg13g2_buf_2 0.12}
}

# Leaves whose last register comes more than margin after the target step down the delay
# cells that feed them alone, never so far that their first register comes more than window
# before the target; returns the leaves trimmed.
proc ::kh::trim_leaves { clock target margin window } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set trimmed 0
  dict for { name items } [::kh::leaf_registers $clock] {
    set times [lmap item $items { lindex $item 1 }]
    set leaf_target $target
    set need [expr { [tcl::mathfunc::max {*}$times] - $leaf_target - $margin }]
    if { $need <= 0.0 } {
      continue
    }
    set room [expr { [tcl::mathfunc::min {*}$times] - $leaf_target + $window }]
    set cut 0.0
    foreach inst [::kh::feed_chain [$block findNet $name]] {
      set master [[$inst getMaster] getName]
      while { $cut < $need && [dict exists $::kh::trim_steps $master] } {
        lassign [dict get $::kh::trim_steps $master] next saving
        if { $cut + $saving > $room } {
          break
        }
        $inst swapMaster [$db findMaster $next]
        set master $next
        set cut [expr { $cut + $saving }]
      }
    }
    if { $cut > 0.0 } {
      incr trimmed
    }
  }
  return $trimmed
}

# Clock buffers over the fanout limit of 8: the loads are split along the net's longer side
# into groups of at most 8, and each group past the first takes a clone of the buffer on the
# same input net, so that no stage is added. Returns the names of the split nets.
proc ::kh::split_clock_fanout { stem } {
  set block [ord::get_db_block]
  set split {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]] } {
      continue
    }
    set driver [::kh::driver $net]
    if { $driver eq "NULL" || ![::kh::is_buffer [$driver getInst]] } {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr { $iterm eq $driver ? [continue] : $iterm } }]
    if { [llength $loads] <= 8 } {
      continue
    }
    set xs [lmap iterm $loads { lindex [::kh::centre $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [::kh::centre $iterm] 1 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set ordered [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [::kh::centre $iterm] $axis] }]]
    set groups [expr { ([llength $ordered] + 7) / 8 }]
    set size [expr { ([llength $ordered] + $groups - 1) / $groups }]
    set source [[[$driver getInst] findITerm A] getNet]
    set master [[$driver getInst] getMaster]
    for { set group 1 } { $group < $groups } { incr group } {
      set members [lrange $ordered [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
      set name ${stem}_[llength $split]_$group
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $out
      set x 0
      set y 0
      foreach member $members {
        lassign [::kh::centre [lindex $member 0]] mx my
        incr x $mx
        incr y $my
        [lindex $member 0] disconnect
        [lindex $member 0] connect $out
      }
      $buffer setLocation [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]
      $buffer setPlacementStatus PLACED
    }
    puts "Clock fanout: [$net getName] with [llength $loads] loads split into $groups groups."
    lappend split [$net getName]
  }
  return $split
}
