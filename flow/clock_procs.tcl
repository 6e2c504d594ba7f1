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

proc ::kh::leaf_nets { clock } {
  set leaves {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && [lmap item [get_property $pin clocks] { get_name $item }] eq $clock } {
      dict lappend leaves [$net getName] [get_property $pin arrival_max_rise]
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

