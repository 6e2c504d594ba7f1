source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
source [file join [file dirname [info script]] setup_margin.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# the SDC again, now with propagated clocks; port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# test clock mux outputs
# The tree builder leaves each mux (mux2_2) driving its tree's first buffers where it placed
# them: run K's clk_rx mux drove 267 fF over 1.1 mm, 0.95 ns at the slow corner, which the
# input capture registers' hold then carried. A heavy mux output gets a buffer beside it.
set mux_limit $::env(CLOCK_MUX_LOAD)
set mux_buffered 0
set_cmd_units -capacitance fF
foreach name $::kh::test_muxes {
  set mux [$block findInst $name]
  set output [$mux findITerm X]
  set net [$output getNet]
  sta::redirect_string_begin
  report_net [$net getName]
  set text [sta::redirect_string_end]
  if { ![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $text -> cap] &&
       ![regexp {Total capacitance:\s*([0-9.]+)} $text -> cap] } {
    utl::error FLW 958 "No capacitance for [$net getName] in report_net."
  }
  if { $cap <= $mux_limit } {
    puts [format "Clock mux: %s drives %.1f fF, kept" $name $cap]
    continue
  }
  lassign [::kh::centre $output] x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
    -location [list [::kh::um $x] [::kh::um $y]] -buffer_name clock_mux_buffer_$mux_buffered
  puts [format "Clock mux: %s drove %.1f fF, buffered" $name $cap]
  incr mux_buffered
}
set_cmd_units -capacitance pF
if { $mux_buffered > 0 } {
  detailed_placement
  estimate_parasitics -placement
}

# clock pins of the registers within two gates of a set of pins, downstream or upstream
proc ::kh::partner_clocks { iterms downstream } {
  set found {}
  set seen {}
  for { set depth 0 } { $depth < 3 && [llength $iterms] > 0 } { incr depth } {
    set next {}
    foreach iterm $iterms {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      if { $downstream } {
        set others [lmap other [$net getITerms] {
          expr { [$other isInputSignal] ? $other : [continue] }
        }]
      } else {
        set others [list [::kh::driver $net]]
      }
      foreach other $others {
        if { $other eq "NULL" } {
          continue
        }
        set inst [$other getInst]
        if { [dict exists $seen [$inst getName]] } {
          continue
        }
        dict set seen [$inst getName] 1
        set clock [$inst findITerm CLK]
        if { $clock ne "NULL" && [$inst findITerm D] ne "NULL" } {
          lappend found $clock
        } elseif { [$inst isBlock] || $clock ne "NULL" } {
          continue
        } else {
          foreach pin [$inst getITerms] {
            if { $downstream ? [$pin isOutputSignal] : [$pin isInputSignal] } {
              lappend next $pin
            }
          }
        }
      }
    }
    set iterms $next
  }
  return $found
}

# Ungated nets of a clock's tree with room for one more load, as { net driver }. The
# platform's fanout limit of 8 binds the clock nets too.
proc ::kh::tree_nets { clock } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]] } {
      continue
    }
    # Nets from a pad cell are left out too: on the pad's own net, seven gate buffers up to
    # 600 um away doubled the pad's load and slowed the whole tree's root by 0.1 ns.
    # Nets inside a leaf's delay chain are left out too: a tap on one slows the delay cell
    # and takes the chain out of the later trim.
    set driver [::kh::driver $net]
    if { $driver eq "NULL" || [string match *_clock*_buffer [[$driver getInst] getName]] ||
         [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]] ||
         ([string match clock_delay_* [[$driver getInst] getName]] &&
          [string match {sg13g2_buf_[12]} [[[$driver getInst] getMaster] getName]]) ||
         [string match clk_core_root* [[$driver getInst] getName]] ||
         [string match clk_core_feed_* [[$driver getInst] getName]] ||
         [[[$driver getInst] getMaster] getType] eq "PAD" ||
         [string match PAD* [[[$driver getInst] getMaster] getType]] } {
      continue
    }
    set loads [expr { [llength [$net getITerms]] - 1 }]
    if { $loads >= 8 } {
      continue
    }
    if { [::kh::functional_clock [get_pins [::kh::pin_name $driver]]] ne $clock } {
      continue
    }
    set gated 0
    set up $driver
    for { set depth 0 } { $depth < 32 } { incr depth } {
      set inst [$up getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_*lgcp_* $master] } {
        set gated 1
        break
      }
      if { ![::kh::is_buffer $inst] && ![string match sg13g2_inv_* $master] } {
        break
      }
      set up [::kh::driver [[$inst findITerm A] getNet]]
      if { $up eq "NULL" } {
        break
      }
    }
    if { !$gated } {
      lappend nets [list $net $driver]
    }
  }
  return $nets
}

# the part of the core a point lies in, parted by the bank rows: north, spine or south
proc ::kh::core_part { x y } {
  set y [::kh::um $y]
  if { $y >= $::kh::top_row_top } {
    return north
  }
  if { $y <= $::kh::bottom_row_y } {
    return south
  }
  return spine
}

# Tree net whose buffered copy best reaches a target arrival near a pin. Only nets driven
# from the pin's own part of the core count, since a net across a bank row is routed through
# its channel, however near it looks.
proc ::kh::pick_net { candidates target pin stage_delay } {
  lassign [::kh::centre $pin] px py
  set part [::kh::core_part $px $py]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver
    lassign [::kh::centre $driver] dx dy
    if { [::kh::core_part $dx $dy] ne $part } {
      continue
    }
    set distance [::kh::um [expr { abs($px - $dx) + abs($py - $dy) }]]
    # a near net that comes a little early is best, since delay cells make up the rest; a
    # late one cannot be mended. The root chain is left out, since a gate on it needed
    # 2.7 ns of delay cells, which overshot at the slow corner and fell short at the fast one.
    set gap [expr { $target - [::kh::late $driver] - $stage_delay }]
    if { $gap < -0.05 } {
      set score [expr { 100.0 - $gap }]
    } else {
      set score [expr { 0.001 * $distance + 0.5 * $gap }]
    }
    if { $best eq "" || $score < [lindex $best 0] } {
      set best [list $score $net]
    }
  }
  if { $best eq "" } {
    utl::error FLW 972 "No clock net with room for [::kh::pin_name $pin]."
  }
  return [lindex $best 1]
}

# a buffer on a tree net that drives one pin, placed at the pin
proc ::kh::hang { pin tree_net name } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm X] connect $net
  $pin connect $net
  lassign [::kh::centre $pin] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The tree builder leaves some gated clocks at 16 registers on one buffer.
if { [llength [::kh::split_clock_fanout clock_clone]] > 0 } {
  detailed_placement
  estimate_parasitics -placement
}

# Skew of the builder's trees. It balances the clock gates' tree against the free registers'
# tree only at the gates' inputs, so each leaf net of clk_rx and clk_spi that drives registers
# alone and comes more than CLOCK_WINDOW early gets delay cells and a buffer in front of its
# loads, never past the latest register. clk_core's own tree is balanced by its structure.
set window $::env(CLOCK_WINDOW)
set delayed 0
foreach clock { clk_core clk_rx clk_spi } {
  set late [tcl::mathfunc::max {*}[concat {*}[dict values [::kh::leaf_nets $clock]]]]
  if { $clock ne "clk_core" } {
    incr delayed [::kh::pad_leaves $clock $late $window 3 clock_delay_${clock}]
  }
  set arrivals [concat {*}[dict values [::kh::leaf_nets $clock]]]
  set ::kh::latest_register($clock) $late
  puts [format "Clock %s: registers from %.3f to %.3f ns, target %.3f" $clock \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $late]
}
puts "Clock skew: $delayed leaf nets delayed."

# SRAM clock pins back on the tree, ahead of their read registers (or, for a write-only
# port, of the registers that drive it) by about 0.15 ns; the skew limit leaves room for it
# The skew limit (0.6 ns) spans the registers and the macro clock pins, so no SRAM pin may come
# more than CLOCK_SRAM_SPAN before its clock's latest register; routing takes part of the rest.
# The first routed run had the table's write clock 0.63 ns ahead of the latest register.
set sram_lead 0.15
set sram_span $::env(CLOCK_SRAM_SPAN)
set stage_delay 0.25
set hung {}
set count 0
foreach entry $::kh::sram_clocks {
  lassign $entry inst_name pin_name old_net
  set inst [$block findInst $inst_name]
  set port [string index $pin_name 0]
  set outputs [lmap iterm [$inst getITerms] {
    expr { [string match ${port}_DOUT* [[$iterm getMTerm] getName]] ? $iterm : [continue] }
  }]
  set partners [::kh::partner_clocks $outputs 1]
  if { [llength $partners] == 0 } {
    set inputs [lmap iterm [$inst getITerms] {
      expr { [string match ${port}_ADDR* [[$iterm getMTerm] getName]] ? $iterm : [continue] }
    }]
    set partners [::kh::partner_clocks $inputs 0]
  }
  if { [llength $partners] == 0 } {
    utl::error FLW 970 "$inst_name/$pin_name has no registers on its data pins."
  }
  set clock [::kh::functional_clock [get_pins [::kh::pin_name [lindex $partners 0]]]]
  set target [expr { [::kh::mean [lmap partner $partners { ::kh::late $partner }]] - $sram_lead }]
  set target [expr { max($target, $::kh::latest_register($clock) - $sram_span) }]
  set pin [$inst findITerm $pin_name]
  if { ![info exists tree($clock)] } {
    set tree($clock) [::kh::tree_nets $clock]
  }
  set tree_net [::kh::pick_net $tree($clock) $target $pin $stage_delay]
  set buffer [::kh::hang $pin $tree_net sram_clock_$count]
  if { [llength [$tree_net getITerms]] > 8 } {
    set tree($clock) [lsearch -all -inline -not -index 0 $tree($clock) $tree_net]
  }
  lappend hung [list $pin $buffer $clock $target [llength $partners]]
  incr count
}

# SRAM clock pins and test clock muxes that clk_core's tree took in (clock_core_tree.tcl)
foreach iterm $::kh::merged_sram_pins {
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set outputs [lmap pin [$inst getITerms] {
    expr { [string match ${port}_DOUT* [[$pin getMTerm] getName]] ? $pin : [continue] }
  }]
  set partners [::kh::partner_clocks $outputs 1]
  if { [llength $partners] == 0 } {
    set inputs [lmap pin [$inst getITerms] {
      expr { [string match ${port}_ADDR* [[$pin getMTerm] getName]] ? $pin : [continue] }
    }]
    set partners [::kh::partner_clocks $inputs 0]
  }
  puts [format "Clock pin %s (clk_core tree): arrival %.3f ns, %d partner registers at %.3f ns on average" \
    [::kh::pin_name $iterm] [::kh::late $iterm] [llength $partners] \
    [::kh::mean [lmap partner $partners { ::kh::late $partner }]]]
}
foreach name $::kh::test_muxes {
  set mux [$block findInst $name]
  set clock [::kh::functional_clock [get_pins [::kh::pin_name [$mux findITerm X]]]]
  puts [format "Clock pin %s (clk_core tree): arrival %.3f ns, %s registers %.3f to %.3f ns" \
    [::kh::pin_name [$mux findITerm A1]] [::kh::late [$mux findITerm A1]] $clock \
    [tcl::mathfunc::min {*}[concat {*}[dict values [::kh::leaf_nets $clock]]]] \
    [tcl::mathfunc::max {*}[concat {*}[dict values [::kh::leaf_nets $clock]]]]]
}

# tx_clk from the tree net of the output registers' leaf
set tx_pad [$block findInst $::kh::tx_clock_pad]
set outputs {}
foreach bterm [$block getBTerms] {
  if { [string match txd_* [$bterm getName]] } {
    set pad [::kh::pad_of_port $block [$bterm getName]]
    lappend outputs [$pad findITerm c2p]
  }
}
set output_registers [lmap register [::kh::partner_clocks $outputs 0] {
  expr { [string match *u_out_fmt.txd* [[$register getInst] getName]] ? $register : [continue] }
}]
set target [::kh::mean [lmap register $output_registers { ::kh::late $register }]]
set tx_pin [$tx_pad findITerm c2p]
set tree_net [::kh::pick_net [::kh::tree_nets clk_core] $target $tx_pin $stage_delay]
set buffer [::kh::hang $tx_pin $tree_net tx_clock]
lappend hung [list $tx_pin $buffer clk_core $target [llength $output_registers]]
estimate_parasitics -placement

# second choice with the measured stage delay
foreach item $hung {
  lassign $item pin buffer clock target partners
  set input [$buffer findITerm A]
  set measured [expr { [::kh::late $pin] - [::kh::late [::kh::driver [$input getNet]]] }]
  if { ![info exists second($clock)] } {
    set second($clock) [::kh::tree_nets $clock]
  }
  set tree_net [::kh::pick_net $second($clock) $target $pin $measured]
  if { $tree_net ne [$input getNet] } {
    $input disconnect
    $input connect $tree_net
  }
}
estimate_parasitics -placement

# delay cells in front of each buffer that still comes early, measured again after each round,
# since a small cell in front of a strong buffer can add less than its own delay
set padded 0
for { set round 0 } { $round < 3 } { incr round } {
  set added 0
  foreach item $hung {
    lassign $item pin buffer clock target partners
    set gap [expr { $target - [::kh::late $pin] }]
    if { $gap < 0.08 } {
      continue
    }
    set cells [::kh::delay_cells [expr { $gap + 0.15 }]]
    if { [llength $cells] == 0 || [lindex $cells end] eq "sg13g2_buf_2" } {
      set cells [lreplace $cells end end sg13g2_dlygate4sd1_1]
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    $input disconnect
    set index 0
    foreach master $cells {
      set cell [odb::dbInst_create $block [$db findMaster $master] [$buffer getName]_delay_${round}_$index]
      set out [odb::dbNet_create $block [$buffer getName]_delay_${round}_${index}_net]
      $out setSigType CLOCK
      [$cell findITerm A] connect $feed
      [$cell findITerm X] connect $out
      lassign [$buffer getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set feed $out
      incr index
    }
    $input connect $feed
    incr padded
    incr added
  }
  if { $added == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock pins: $padded taps padded with delay cells."
estimate_parasitics -placement
foreach item $hung {
  lassign $item pin buffer clock target partners
  puts [format "Clock pin %s (%s): arrival %.3f ns, target %.3f, %d partner registers" \
    [::kh::pin_name $pin] $clock [::kh::late $pin] $target $partners]
}

# The flow's session holds both corners, in which the forwarded clock's latency mixes them
# (slow data against a fast strobe), so repair would chase output violations that are not
# there. The output bus is left out of the flow's repair here; tx_balance.tcl sets its delay
# one corner at a time, and sign-off times it.
set_false_path -to [get_ports txd_*]

# repair with the tree in place, then legalise; the helper's setup margin goes into the clocks'
# uncertainty (setup_margin.tcl), and its hold repair keeps that setup margin too
::kh::with_setup_margin $::env(SETUP_SLACK_MARGIN) {
  set ::kh::flow_setup_margin $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $::kh::latch_margin
  repair_timing_helper
  set ::env(SETUP_SLACK_MARGIN) $::kh::flow_setup_margin
}
detailed_placement
estimate_parasitics -placement

# Legalising the hold buffers moved cells up to 330 um and cost the reset fanout 0.27 ns, so
# setup is repaired once more on the legal placement, with the margin that global routing
# takes back.
::kh::repair_setup $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
estimate_parasitics -placement

# Repair and legalisation move cells of the builder's trees too. Leaves that now come late step
# their delay cells down, and leaves that come early take more.
foreach clock { clk_rx clk_spi } {
  set target $::kh::latest_register($clock)
  set trimmed [::kh::trim_leaves $clock $target 0.05 $window]
  if { $trimmed > 0 } {
    estimate_parasitics -placement
  }
  set padded [::kh::pad_leaves $clock $target $window 1 clock_delay_${clock}_final]
  set arrivals [concat {*}[dict values [::kh::leaf_nets $clock]]]
  puts [format "Clock %s after repair: %d leaves trimmed, %d padded, registers from %.3f to %.3f ns" \
    $clock $trimmed $padded [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set arrivals [concat {*}[dict values [::kh::leaf_nets clk_core]]]
puts [format "Clock clk_core after repair: registers from %.3f to %.3f ns, output registers read %.2f ns earlier" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $::kh::clock_offset]
detailed_placement
utl::info FLW 971 "Placement violations after the clock tree: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
