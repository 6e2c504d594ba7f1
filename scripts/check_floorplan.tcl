# make flow-check; CHECK_ODB names the database, the flow's settings come from make
source [file join [file dirname [info script]] .. flow scan.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc note { message } {
  puts "ok: $message"
}

proc box_um { box } {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ::kh::um $value }]
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2 }]
}

proc covers { outer inner } {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  set slack $::kh::grid
  return [expr { $ox1 <= $ix1 + $slack && $oy1 <= $iy1 + $slack && $ox2 >= $ix2 - $slack &&
    $oy2 >= $iy2 - $slack }]
}

# die and core
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
set want_die [list 0 0 $::kh::die_width $::kh::die_height]
set want_core [list $::kh::core_llx $::kh::core_lly $::kh::core_urx $::kh::core_ury]
foreach have [list $die $core] want [list $want_die $want_core] what { die core } {
  if { ![covers $have $want] || ![covers $want $have] } {
    fail "$what is $have, the core size gives $want"
  } else {
    note "$what $have"
  }
}
lassign $core cx1 cy1 cx2 cy2
foreach margin [list $cx1 $cy1 [expr { $::kh::die_width - $cx2 }] [expr { $::kh::die_height - $cy2 }]] {
  if { $margin < $::kh::ring_depth - $::kh::grid } {
    fail "core lies $margin um from the die edge, the pad ring needs $::kh::ring_depth um"
  }
}
set aspect [expr { ($cx2 - $cx1) / ($cy2 - $cy1) }]
if { abs($aspect - 1.2) > 0.02 } {
  fail "core aspect ratio is [format %.3f $aspect], expected 1.2"
}

# utilization, (cells + macros) / (core - keep-out)
lassign $::kh::keepout kx1 ky1 kx2 ky2
set keepout_area [expr { ($kx2 - $kx1) * ($ky2 - $ky1) }]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [::kh::um [$master getWidth]] * [::kh::um [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match CORE* [$master getType]] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}
set core_area [expr { ($cx2 - $cx1) * ($cy2 - $cy1) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area) }]
set target [::kh::env_or UTILIZATION_TARGET 53]
set summary [format "utilization %.1f%% (cells %.0f um2 in %d, macros %.0f um2, core %.0f um2,\
  keep-out %.0f um2)" $utilization $cell_area $cell_count $macro_area $core_area $keepout_area]
if { $utilization > $target + 1.0 || $utilization < $target - 5.0 } {
  fail "$summary; the outline is sized for $target%"
} else {
  note $summary
}

# keep-out
set keepout $::kh::keepout
set blocked 0
foreach blockage [$block getBlockages] {
  if { [covers [box_um [$blockage getBBox]] $keepout] && ![$blockage isSoft] } {
    set blocked 1
  }
}
if { !$blocked } {
  fail "keep-out has no placement blockage"
}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  set found 0
  foreach obstruction [$block getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] eq $layer &&
      [covers [box_um [$obstruction getBBox]] $keepout] } {
      set found 1
    }
  }
  if { !$found } {
    fail "keep-out is open to routing on [$layer getName]"
  }
}
foreach inst [$block getInsts] {
  if { [overlaps [box_um [$inst getBBox]] $keepout] } {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if { [overlaps [box_um [$row getBBox]] $keepout] } {
    fail "row [$row getName] runs through the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [overlaps [box_um $shape] $keepout] } {
        fail "[$net getName] has grid in the keep-out"
        break
      }
    }
  }
}
note "keep-out $keepout checked"

# pads: order, pins, reserved sites
proc side_of { box } {
  lassign $box x1 y1 x2 y2
  set offset $::kh::pad_row_offset
  if { abs($y2 - ($::kh::die_height - $offset)) < 1 } { return north }
  if { abs($y1 - $offset) < 1 } { return south }
  if { abs($x2 - ($::kh::die_width - $offset)) < 1 } { return east }
  if { abs($x1 - $offset) < 1 } { return west }
  return none
}

set pad_list [::kh::read_pad_list $::env(PAD_LIST)]
set listed {}
foreach side { north south east west } {
  set expected {}
  foreach entry $pad_list {
    lassign $entry entry_side name position
    if { $entry_side ne $side } {
      continue
    }
    set axis [expr { $side in { north south } ? 0 : 1 }]
    if { $name eq "-" } {
      if { [info exists ::kh::anchor($position)] } {
        set position $::kh::anchor($position)
      }
      set low [expr { $position - $::kh::pad_width / 2.0 }]
      set high [expr { $position + $::kh::pad_width / 2.0 }]
      set depth [expr { $::kh::pad_row_offset + $::kh::pad_depth }]
      switch $side {
        north { set site [list $low [expr { $::kh::die_height - $depth }] $high $::kh::die_height] }
        south { set site [list $low 0 $high $depth] }
        east { set site [list [expr { $::kh::die_width - $depth }] $low $::kh::die_width $high] }
        west { set site [list 0 $low $depth $high] }
      }
      foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [box_um [$inst getBBox]]
        if { ([string match sg13g2_IOPad* $master] || $master eq $::env(IO_BONDPAD_NAME)) &&
          [overlaps $box $site] } {
          fail "reserved site at $position on the $side side holds [$inst getName]"
        }
      }
      continue
    }
    set inst [::kh::pad_instance $block $name]
    if { $inst eq "NULL" } {
      fail "pad list names $name, which the database lacks"
      continue
    }
    lappend listed [$inst getName]
    set box [box_um [$inst getBBox]]
    if { [side_of $box] ne $side } {
      fail "pad $name is on the [side_of $box] side, the list puts it on the $side side"
      continue
    }
    set centre [expr { ([lindex $box $axis] + [lindex $box [expr { $axis + 2 }]]) / 2.0 }]
    lappend expected [list $name $centre]
    if { $position ne "" } {
      if { [info exists ::kh::anchor($position)] } {
        set position $::kh::anchor($position)
      }
      if { abs($centre - $position) > 1.0 } {
        fail "pad $name is centred at $centre, the list pins it at $position"
      }
    }
  }
  set listed_order [lmap item $expected { lindex $item 0 }]
  set placed_order [lmap item [lsort -real -index 1 $expected] { lindex $item 0 }]
  if { $listed_order ne $placed_order } {
    foreach listed_name $listed_order placed_name $placed_order {
      if { $listed_name ne $placed_name } {
        fail "$side pads stand in the wrong order: $placed_name where the list has $listed_name"
        break
      }
    }
  } else {
    note "$side side: [llength $listed_order] pads in list order"
  }
}

set bond_pads {}
set corners 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $::env(IO_BONDPAD_NAME) } {
    lappend bond_pads [box_um [$inst getBBox]]
  } elseif { $master eq "sg13g2_Corner" } {
    incr corners
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  if { [$inst getName] ni $listed } {
    fail "pad [$inst getName] is not on the pad list"
  }
  set box [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  set grown [list [expr { $x1 - 1 }] [expr { $y1 - 1 }] [expr { $x2 + 1 }] [expr { $y2 + 1 }]]
  set bonded 0
  foreach bond $bond_pads {
    if { [overlaps $bond $grown] && ![overlaps $bond $box] } {
      set bonded 1
    }
  }
  if { !$bonded } {
    fail "pad [$inst getName] has no bond pad"
  }
}
if { $corners != 4 } {
  fail "$corners corner cells"
}
if { [llength $bond_pads] != [llength $listed] } {
  fail "[llength $bond_pads] bond pads for [llength $listed] pads"
}

# macros
set macro_errors [::kh::macro_rule_errors $block]
foreach error $macro_errors {
  fail "macro placement: $error"
}
if { [llength $macro_errors] == 0 } {
  note "macro rows, halos and channels"
}

# routing layers
set top_layer [::kh::env_or MAX_ROUTING_LAYER ""]
if { $top_layer ne "Metal5" } {
  fail "the flow routes signals up to '$top_layer', the top signal layer is Metal5"
}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set high ""
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $shape] } {
      set layer [$shape cget -layer]
      if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level } {
        set high [$layer getName]
      }
    }
  }
  if { $high ne "" } {
    fail "signal net [$net getName] is wired on $high"
  }
}
note "signal layers up to $top_layer"

# scan flops and chains
set scan_en_net [[[::kh::pad_of_port $block scan_en] findITerm p2c] getNet]
set scan_flops {}
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    lappend spares $inst
  } elseif { [::kh::is_plain_flop $inst] } {
    fail "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  } elseif { [::kh::is_scan_flop $inst] } {
    lappend scan_flops $inst
    set net [[$inst findITerm SCE] getNet]
    while { $net ne "NULL" && $net ne $scan_en_net } {
      set driver [::kh::driver $net]
      if { $driver eq "NULL" || ![::kh::is_buffer [$driver getInst]] } {
        set net NULL
      } else {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    if { $net eq "NULL" } {
      fail "[$inst getName] is not enabled from scan_en"
    }
  }
}

# every input of a standard cell on a net
set floating 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      if { $floating < 10 } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr floating
    }
  }
}
if { $floating > 10 } {
  fail "[expr { $floating - 10 }] more cell inputs are on no net"
} elseif { $floating == 0 } {
  note "every standard cell input is on a net"
}

# spare cells: every input tied or, for a flop, on clk_core, every output open, and no flop in
# a chain
set spare_flops 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      set open [expr { $net eq "NULL" || [llength [$net getITerms]] == 1 }]
      if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
        set open 1
      }
      if { !$open } {
        fail "spare [$inst getName] drives [$net getName]"
      }
      continue
    }
    if { ![$iterm isInputSignal] } {
      continue
    }
    set driver [::kh::driver $net]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "CLK" } {
      if { [::kh::clock_root $iterm 1] ne "[[::kh::pad_of_port $block core_clk] getName]/p2c" } {
        fail "spare flop [$inst getName] is not clocked from core_clk"
      }
    } elseif { $driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      fail "spare input [$inst getName]/$pin is not tied"
    }
  }
  if { [::kh::is_scan_flop $inst] } {
    incr spare_flops
  }
}
note "[llength $spares] spare cells, $spare_flops of them flops"

# the statement of work asks for eight chains, whatever the flow is set to
set chain_count 8
set flow_chains [::kh::env_or SCAN_CHAINS ""]
if { $flow_chains ne $chain_count } {
  fail "the flow stitches '$flow_chains' scan chains, the target is $chain_count"
}
set lengths {}
array set chained {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_out [::kh::scan_out_pin $block $chain]
  set net [::kh::scan_in_net $block $chain]
  if { $scan_out eq "NULL" || $net eq "NULL" } {
    fail "chain $chain has no scan-in pad or no scan-out point"
    continue
  }
  if { $scan_out ni [::kh::pad_fanin $block $chain] } {
    fail "chain $chain ends at [[$scan_out getInst] getName], which does not drive txd_i\[$chain\]"
  }
  set length 0
  set previous ""
  set ended 0
  for { set step 0 } { $step <= [llength $scan_flops] + 64 } { incr step } {
    set loads [::kh::chain_loads $net $scan_out]
    if { [llength $loads] != 1 } {
      fail "chain $chain breaks after $length flops ([llength $loads] next elements)"
      break
    }
    set iterm [lindex $loads 0]
    if { $iterm eq $scan_out } {
      set ended 1
      break
    }
    set inst [$iterm getInst]
    if { [::kh::is_lockup $inst] } {
      if { $previous eq "" || [::kh::clock_root [$inst findITerm GATE_N]] ne
        [::kh::clock_root [$previous findITerm CLK]] } {
        fail "lockup latch [$inst getName] is not clocked by the flop before it"
      }
      set tie [::kh::driver [[$inst findITerm RESET_B] getNet]]
      if { $tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi" } {
        fail "lockup latch [$inst getName] has RESET_B not tied high"
      }
      set lockup $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if { [info exists chained($inst)] } {
      fail "[$inst getName] is in chain $chained($inst) and chain $chain"
      break
    }
    set chained($inst) $chain
    if { $previous ne "" && [::kh::clock_root [$previous findITerm CLK]] ne
      [::kh::clock_root [$inst findITerm CLK]] && ![info exists lockup] } {
      fail "chain $chain crosses clock trees at [$inst getName] without a lockup latch"
    }
    unset -nocomplain lockup
    set previous $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if { $ended } {
    if { $previous ne "" && [::kh::is_sync_first_stage $previous] } {
      fail "chain $chain ends on a synchroniser's first stage, [$previous getName]"
    }
    lappend lengths $length
  }
}
set unchained [expr { [llength $scan_flops] - [array size chained] }]
if { $unchained > 0 } {
  fail "$unchained of [llength $scan_flops] scan flops are in no chain"
}
if { [llength $lengths] == $chain_count } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $longest - $shortest > 1 } {
    fail "chains are unbalanced: $lengths flops"
  } else {
    note "$chain_count chains of $shortest to $longest flops, [llength $scan_flops] scan flops"
  }
}

if { [llength $failures] > 0 } {
  puts "Floorplan check: [llength $failures] failures in $::env(CHECK_ODB)"
  exit 1
}
puts "Floorplan check: passed, $::env(CHECK_ODB)"
