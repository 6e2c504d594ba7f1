source [file join [file dirname [info script]] clock_procs.tcl]

# clock buffers over the fanout limit
# The tree builder left the gated clocks of the combiner and the address generators at 16
# registers on one buffer. Such a buffer's loads are split along the net's longer side into
# groups of at most 8, and each group past the first takes a clone of the buffer on the same
# input net, so that no stage is added.
set split 0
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
    set name eco_clock_clone_${split}_$group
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
  # the buffer's own net keeps its wiring to the moved loads unless it is routed again
  lappend ::kh::eco_rewired [$net getName]
  puts "ECO clock: [$net getName] with [llength $loads] loads split into $groups groups."
  incr split
}
if { $split > 0 } {
  ::kh::eco_legalise $block
  ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
}

# skew on the extraction
# Routed, the south branch's output registers came 0.5 ns earlier than the global-route
# estimate had them, which broke the skew limit (0.6 ns) and the port-register skew limit
# (0.5 ns from the mean). Each leaf net whose first register comes more than ECO_CLOCK_WINDOW
# before the clock's latest register takes delay cells, never past that register.
set window $::env(ECO_CLOCK_WINDOW)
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
        [::kh::delay_cells $delay] eco_clock_delay_$delayed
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
  ::kh::delay_leaf [$tx_pin getNet] [list $tx_pin] $cells eco_tx_clock_delay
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
  ::kh::delay_leaf [$pin getNet] [list $pin] $cells eco_sram_delay_$padded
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
set buffered 0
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
    if { $cap <= $limit } {
      continue
    }
    lassign [::kh::centre $iterm] x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [::kh::um $x] [::kh::um $y]] -buffer_name eco_output_buffer_$buffered
    puts [format "ECO output: %s/%s at %.1f fF buffered" [$inst getName] [[$iterm getMTerm] getName] $cap]
    incr buffered
  }
}
set_cmd_units -capacitance pF
if { $buffered > 0 } {
  ::kh::eco_legalise $block
  ::kh::eco_parasitics [dict keys [::kh::eco_touched $block]]
}
puts "ECO output: $buffered SRAM outputs buffered."
