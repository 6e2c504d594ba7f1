source [file join [file dirname [info script]] clock_procs.tcl]

# ECO_CLOCK 1 is the first functional pass, which builds on the tree as the route left it:
# fanout split, skew step, tx_clk, SRAM clock pins and outputs. ECO_CLOCK 2 is the trim pass
# on the extraction of the first pass's route: late leaves lose delay, leaves over the slew
# bound take their delay cells to their registers, then the same steps follow with the
# trim window.
set clock_pass $::env(ECO_CLOCK)
set window $::env(ECO_CLOCK_WINDOW)
# names of new cells, which must not repeat the first pass's
set tag [expr { $clock_pass == 1 ? "eco" : "eco_trim" }]

# clock buffers over the fanout limit, which the tree stage splits too
set split 0
if { $clock_pass == 1 } {
  foreach name [::kh::split_clock_fanout eco_clock_clone] {
    # the buffer's own net keeps its wiring to the moved loads unless it is routed again
    lappend ::kh::eco_rewired $name
    incr split
  }
}
if { $split > 0 } {
  ::kh::eco_legalise $block
  ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
}


# trim of late leaves on the extraction
# The first pass's skew step delayed leaves on their estimated wiring; routed, some came out
# up to 0.46 ns later than its estimate, and gated leaves that the tree stage had padded with
# delay cells came last: clk_core spread 0.736 ns at the slow corner (run H), against 0.6.
# Each clock's sinks, registers and SRAM clock pins, are read from the extraction; a leaf
# whose last sink comes later than ECO_CLOCK_TRIM after the clock's first sink steps down
# the delay cells that feed it alone (dlygate4sd3 to sd2 to sd1 to buf_2), never below the
# clock's first sink. Arrivals are the late, derated ones at the slow corner.
proc ::kh::clock_sinks { clock } {
  set sinks {}
  set pins [get_pins [all_registers -clock $clock -clock_pins]]
  foreach pin [concat $pins [get_pins -quiet {*/A_CLK */B_CLK}]] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net ne "NULL" && [lmap item [get_property $pin clocks] { get_name $item }] eq $clock } {
      dict set sinks [$net getName] [::kh::pin_name $iterm] [get_property $pin arrival_max_rise]
    }
  }
  return $sinks
}

set trimmed 0
if { $clock_pass == 2 } {
  set window $::env(ECO_CLOCK_TRIM)
  set db [ord::get_db]
  foreach clock { clk_core clk_rx clk_spi } {
    for { set round 0 } { $round < 3 } { incr round } {
      set sinks [::kh::clock_sinks $clock]
      set arrivals [concat {*}[lmap { name pins } $sinks { dict values $pins }]]
      set early [tcl::mathfunc::min {*}$arrivals]
      set late [tcl::mathfunc::max {*}$arrivals]
      puts [format "ECO trim %s round %d: sinks from %.3f to %.3f ns" $clock $round $early $late]
      if { $late - $early <= $window } {
        break
      }
      set bound [expr { $early + $window }]
      set stepped 0
      dict for { name pins } $sinks {
        set times [dict values $pins]
        set first [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        if { $last <= $bound } {
          continue
        }
        set need [expr { $last - $bound }]
        set room [expr { $first - $early }]
        set chain [::kh::feed_chain [$block findNet $name]]
        set cut 0.0
        set swaps {}
        while { $cut < $need } {
          # the smallest step that covers what is left, else the largest that fits
          set best {}
          foreach inst $chain {
            set master [[$inst getMaster] getName]
            if { ![dict exists $::kh::trim_steps $master] } {
              continue
            }
            lassign [dict get $::kh::trim_steps $master] next saving
            if { $cut + $saving > $room } {
              continue
            }
            set covers [expr { $cut + $saving >= $need }]
            if { $best eq {} } {
              set best [list $inst $next $saving $covers]
              continue
            }
            lassign $best - - best_saving best_covers
            if { ($covers && (!$best_covers || $saving < $best_saving)) ||
                 (!$covers && !$best_covers && $saving > $best_saving) } {
              set best [list $inst $next $saving $covers]
            }
          }
          if { $best eq {} } {
            break
          }
          lassign $best inst next saving
          lappend swaps "[$inst getName] [[$inst getMaster] getName] to $next"
          $inst swapMaster [$db findMaster $next]
          set cut [expr { $cut + $saving }]
        }
        if { [llength $swaps] > 0 } {
          puts [format "ECO trim: %s (%d sinks, %.3f to %.3f ns) about %.2f ns earlier: %s" $name \
            [llength $times] $first $last $cut [join $swaps ", "]]
          incr stepped
          incr trimmed
        } else {
          puts [format "ECO trim: %s (%d sinks, %.3f to %.3f ns) has no delay cell to step down" \
            $name [llength $times] $first $last]
        }
      }
      if { $stepped == 0 } {
        break
      }
      ::kh::eco_legalise $block
      ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
    }
  }
}

# clock pins over the slew bound
# Run H's sign-off read 152.2 ps at the typical corner (limit 150) at an output register: the
# skew step's delay cells stood at the leaf's old driver, and their last buffer drove the
# registers 600 um away. Each leaf with a sink over ECO_CLOCK_SLEW at the slow corner has the
# delay cells that head its net moved to its sinks' centre; a leaf without them takes the next
# larger driver, or, on the largest, a clone of it for half of its sinks.
set slewed 0
if { $clock_pass == 2 } {
  set slew_limit $::env(ECO_CLOCK_SLEW)
  # one size up at a time, since clk_core's leaves are the smallest buffer that meets the slew
  set larger { sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16 }
  set nets {}
  foreach pin [concat [get_pins [all_registers -clock_pins]] [get_pins -quiet {*/A_CLK */B_CLK}]] {
    set slew [get_property $pin slew_max_rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && $slew > $slew_limit } {
      dict set nets [$net getName] $net
    }
  }
  dict for { name net } $nets {
    set driver [::kh::driver $net]
    if { $driver eq "NULL" || ![::kh::is_buffer [$driver getInst]] } {
      puts "ECO slew: $name has no buffer driver, left as it is"
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr { $iterm eq $driver ? [continue] : $iterm } }]
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [::kh::centre $iterm] lx ly
      incr x $lx
      incr y $ly
    }
    set x [expr { $x / [llength $loads] }]
    set y [expr { $y / [llength $loads] }]
    set heads {}
    foreach inst [::kh::feed_chain $net] {
      if { ![string match *_delay_* [$inst getName]] } {
        break
      }
      lappend heads $inst
    }
    if { [llength $heads] > 0 } {
      # a moved cell is legalised and routed again like a new one
      foreach inst $heads {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set ::before([$inst getName]) [list moved {}]
      }
      puts "ECO slew: $name, [llength $heads] delay cells moved to its [llength $loads] sinks' centre"
    } elseif { [dict exists $larger [[[$driver getInst] getMaster] getName]] } {
      set next [dict get $larger [[[$driver getInst] getMaster] getName]]
      [$driver getInst] swapMaster [[ord::get_db] findMaster $next]
      puts "ECO slew: $name, driver [[$driver getInst] getName] to $next"
    } else {
      set inst [$driver getInst]
      set ordered [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [::kh::centre $iterm] 0] }]]
      set half [lrange $ordered [expr { [llength $ordered] / 2 }] end]
      set clone [odb::dbInst_create $block [$inst getMaster] ${tag}_slew_clone_$slewed]
      set out [odb::dbNet_create $block ${tag}_slew_clone_${slewed}_net]
      $out setSigType CLOCK
      [$clone findITerm A] connect [[$inst findITerm A] getNet]
      [$clone findITerm X] connect $out
      set cx 0
      set cy 0
      foreach member $half {
        lassign [::kh::centre [lindex $member 0]] mx my
        incr cx $mx
        incr cy $my
        [lindex $member 0] disconnect
        [lindex $member 0] connect $out
      }
      $clone setLocation [expr { $cx / [llength $half] }] [expr { $cy / [llength $half] }]
      $clone setPlacementStatus PLACED
      lappend ::kh::eco_rewired $name
      puts "ECO slew: $name, [llength $half] of its [llength $loads] sinks to a clone of its driver"
    }
    incr slewed
  }
  if { $slewed > 0 } {
    ::kh::eco_legalise $block
    ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
  }
  puts "ECO clock: $trimmed leaf nets trimmed, $slewed leaf nets over the slew bound mended."
  # the steps below act only where the trim fell short
  set window [expr { $window + 0.05 }]
}

# skew on the extraction
# Routed, the south branch's output registers came 0.5 ns earlier than the global-route
# estimate had them, which broke the skew limit (0.6 ns) and the port-register skew limit
# (0.5 ns from the mean). Each leaf net whose first register comes more than the window
# (ECO_CLOCK_WINDOW, in the trim pass ECO_CLOCK_TRIM) before the clock's latest register
# takes delay cells, never past that register.
set delayed 0
set output_registers [lmap pin [get_pins -quiet */CLK] {
  expr { [string match *u_out_fmt.txd* [get_full_name $pin]] ? [sta::sta_to_db_pin $pin] : [continue] }
}]
set output_before [::kh::mean [lmap iterm $output_registers { ::kh::late $iterm }]]
foreach clock { clk_core clk_rx clk_spi } {
  for { set round 0 } { $round < 2 } { incr round } {
    set leaves [::kh::leaf_nets $clock]
    set late [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
    set moved 0
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      if { [$iterm getNet] ne "NULL" && [lmap item [get_property $pin clocks] { get_name $item }] eq $clock } {
        lappend registers([[$iterm getNet] getName]) [list $iterm [get_property $pin arrival_max_rise]]
      }
    }
    dict for { name arrivals } $leaves {
      if { ![info exists registers($name)] } {
        continue
      }
      set items $registers($name)
      set times [lmap item $items { lindex $item 1 }]
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      if { $first >= $late - $window } {
        continue
      }
      set delay [expr { min($late - $last, $late - 0.5 * $window - $first) }]
      if { $delay < 0.12 } {
        continue
      }
      puts [format "ECO clock: %s (%d registers, %.3f to %.3f ns) delayed by %.3f ns" $name \
        [llength $items] $first $last $delay]
      ::kh::delay_leaf [$block findNet $name] [lmap item $items { lindex $item 0 }] \
        [::kh::delay_cells $delay] ${tag}_clock_delay_$delayed
      incr delayed
      incr moved
    }
    array unset registers
    if { $moved == 0 } {
      break
    }
    ::kh::eco_legalise $block
    ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
  }
  set arrivals [concat {*}[dict values [::kh::leaf_nets $clock]]]
  set latest($clock) [tcl::mathfunc::max {*}$arrivals]
  puts [format "ECO clock %s: registers from %.3f to %.3f ns" $clock \
    [tcl::mathfunc::min {*}$arrivals] $latest($clock)]
}

# tx_clk follows the output registers, since the receiver's window leaves the outputs little
# room (0.6 ns of setup at the slow corner on run F)
set tx_pin [[::kh::pad_of_port $block tx_clk] findITerm c2p]
set shift [expr { [::kh::mean [lmap iterm $output_registers { ::kh::late $iterm }]] - $output_before }]
set tx_before [::kh::late $tx_pin]
if { $shift > 0.1 } {
  set cells [::kh::delay_cells [expr { $shift }]]
  ::kh::delay_leaf [$tx_pin getNet] [list $tx_pin] $cells ${tag}_tx_clock_delay
  ::kh::eco_legalise $block
  ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
}
puts [format "ECO clock: output registers %.3f ns later on average, tx_clk from %.3f to %.3f ns" \
  $shift $tx_before [::kh::late $tx_pin]]

# SRAM clock pins more than ECO_SRAM_SPAN ahead of their clock's latest register
set sram_span $::env(ECO_SRAM_SPAN)
set padded 0
set sram_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name { A_CLK B_CLK } {
    set pin [$inst findITerm $name]
    if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
      lappend sram_pins $pin
    }
  }
}
foreach pin $sram_pins {
  set clocks [lmap item [get_property [get_pins [::kh::pin_name $pin]] clocks] { get_name $item }]
  set clock [lindex $clocks 0]
  if { [llength $clocks] != 1 || ![info exists latest($clock)] } {
    continue
  }
  set arrival [::kh::late $pin]
  if { $arrival >= $latest($clock) - $sram_span } {
    continue
  }
  set cells [::kh::delay_cells [expr { $latest($clock) - $sram_span + 0.1 - $arrival }]]
  if { [llength $cells] == 0 } {
    set cells sg13g2_dlygate4sd1_1
  }
  puts [format "ECO clock: %s at %.3f ns, %s ahead of %.3f" [::kh::pin_name $pin] $arrival $clock \
    $latest($clock)]
  ::kh::delay_leaf [$pin getNet] [list $pin] $cells ${tag}_sram_delay_$padded
  incr padded
}
if { $padded > 0 } {
  ::kh::eco_legalise $block
  ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
}
foreach pin $sram_pins {
  puts [format "ECO clock: %s at %.3f ns" [::kh::pin_name $pin] [::kh::late $pin]]
}
puts "ECO clock: $split nets split, $delayed leaf nets and $padded SRAM clock pins delayed."

# SRAM outputs over their load limit
# The SRAMs' outputs may drive 64 fF (slow corner); a read register placed 300 um from its
# pin took 89 fF. Each output net over ECO_MACRO_OUTPUT_CAP gets a buffer at the pin, whose
# output net the repair and the route then take over.
set limit $::env(ECO_MACRO_OUTPUT_CAP)
set_cmd_units -capacitance fF
set heavy {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2 } {
      continue
    }
    sta::redirect_string_begin
    report_net [$net getName]
    set text [sta::redirect_string_end]
    if { ![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $text -> cap] &&
         ![regexp {Total capacitance:\s*([0-9.]+)} $text -> cap] } {
      utl::error FLW 960 "No capacitance for [$net getName] in report_net."
    }
    if { $cap > $limit } {
      lappend heavy [list $inst $iterm $net $cap]
    }
  }
}
# The buffers split nets that the extraction holds. Where no step before has put any net on the
# estimate, the estimator then refused the next estimate (EST-0104), so those nets go on it first.
if { [llength $heavy] > 0 } {
  ::kh::eco_parasitics [concat [dict keys [::kh::eco_touched $block]] [lmap item $heavy { [lindex $item 2] getName }]]
}
set buffered 0
foreach item $heavy {
  lassign $item inst iterm net cap
  lassign [::kh::centre $iterm] x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -location [list [::kh::um $x] [::kh::um $y]] -buffer_name ${tag}_output_buffer_$buffered
  puts [format "ECO output: %s/%s at %.1f fF buffered" [$inst getName] [[$iterm getMTerm] getName] $cap]
  incr buffered
}
set_cmd_units -capacitance pF
if { $buffered > 0 } {
  ::kh::eco_legalise $block
  ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
}
puts "ECO output: $buffered SRAM outputs buffered."
