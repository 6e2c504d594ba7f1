# clk_core's tree as a fixed structure, built before the tree builder runs, which then builds
# clk_rx and clk_spi alone. The registers, the clock gates and the spare flops on the pad's net
# are its sinks; the SRAM clock pins, the test clock muxes and tx_clk are off the net by now and
# are tapped from the finished tree in cts_post.tcl.
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Cell figures at the slow corner with a 0.1 ns input slew, from the kit's Liberty through
# OpenSTA: delay and output slew in ns against load in fF, input pin capacitance in fF, and the
# change of delay per ns of input slew. The gate is sg13g2_slgcp_1 from CLK to GCLK.
namespace eval ::kh::tree {
  variable loads { 5 10 20 40 80 160 }
  variable delay
  variable slew
  array set delay {
    sg13g2_buf_2   { 0.139 0.151 0.175 0.223 0.312 0.486 }
    sg13g2_buf_4   { 0.162 0.168 0.181 0.206 0.257 0.347 }
    sg13g2_buf_8   { 0.132 0.135 0.141 0.153 0.177 0.226 }
    sg13g2_buf_16  { 0.130 0.131 0.135 0.141 0.153 0.178 }
    sg13g2_slgcp_1 { 0.170 0.194 0.242 0.331 0.505 0.852 }
  }
  array set slew {
    sg13g2_buf_2   { 0.038 0.053 0.082 0.141 0.264 0.513 }
    sg13g2_buf_4   { 0.038 0.045 0.060 0.088 0.146 0.268 }
    sg13g2_buf_8   { 0.028 0.032 0.039 0.054 0.083 0.142 }
    sg13g2_buf_16  { 0.027 0.029 0.032 0.040 0.054 0.084 }
    sg13g2_slgcp_1 { 0.054 0.084 0.143 0.265 0.513 1.009 }
  }
  variable input_cap
  array set input_cap {
    sg13g2_buf_2 2.45 sg13g2_buf_4 3.46 sg13g2_buf_8 8.00 sg13g2_buf_16 15.92
    sg13g2_slgcp_1 4.61 register 2.75
  }
  variable slew_factor 0.5
  # clock wire of the estimate at the slow corner (flow/wire_rc.tcl), mean of both directions
  variable wire_cap 0.14
  variable wire_res 0.0012
  # (kohm per um times fF gives ps)
  variable nodes 0
  variable rounds 0
  variable measures 0
  variable leads {}
}

proc ::kh::tree::lookup { table master load } {
  variable loads
  variable $table
  set values [set ${table}($master)]
  if { $load <= [lindex $loads 0] } {
    return [lindex $values 0]
  }
  for { set i 1 } { $i < [llength $loads] } { incr i } {
    set high [lindex $loads $i]
    if { $load <= $high || $i == [llength $loads] - 1 } {
      set low [lindex $loads [expr { $i - 1 }]]
      set a [lindex $values [expr { $i - 1 }]]
      set b [lindex $values $i]
      return [expr { $a + ($b - $a) * ($load - $low) / double($high - $low) }]
    }
  }
}

# A node is a dict: iterm (its input pin), x and y (um), cap (input fF), early and late (ns
# from its input to its registers), pins (the registers below).

# wire and load of a net from a driver at x y to its children
proc ::kh::tree::net_load { x y children } {
  variable wire_cap
  set per_um $wire_cap
  set star 0.0
  set xs [list $x]
  set ys [list $y]
  set pins 0.0
  foreach child $children {
    set star [expr { $star + abs([dict get $child x] - $x) + abs([dict get $child y] - $y) }]
    lappend xs [dict get $child x]
    lappend ys [dict get $child y]
    set pins [expr { $pins + [dict get $child cap] }]
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set length [expr { max($span, 0.7 * $star) }]
  return [list [expr { $pins + $per_um * $length }] $per_um]
}

# a driver's node from its children: delay to each child over its own wire, plus the child's
proc ::kh::tree::node_of { master iterm x y children } {
  variable wire_res
  variable input_cap
  variable slew_factor
  lassign [net_load $x $y $children] load per_um
  set cell [lookup delay $master $load]
  set out_slew [lookup slew $master $load]
  set early ""
  set late ""
  foreach child $children {
    set distance [expr { abs([dict get $child x] - $x) + abs([dict get $child y] - $y) }]
    set wire [expr { 0.001 * $wire_res * $distance * ($per_um * $distance / 2.0 + [dict get $child cap]) }]
    set slew_shift [expr { $slew_factor * ($out_slew + 2.0 * $wire - 0.1) }]
    set low [expr { $cell + $wire + $slew_shift + [dict get $child early] }]
    set high [expr { $cell + $wire + $slew_shift + [dict get $child late] }]
    set early [expr { $early eq "" ? $low : min($early, $low) }]
    set late [expr { $late eq "" ? $high : max($late, $high) }]
  }
  return [dict create iterm $iterm x $x y $y cap $input_cap($master) early $early late $late \
    load $load slew $out_slew master $master \
    pins [concat {*}[lmap child $children { dict get $child pins }]]]
}

# a point off the macros and the keep-out, by the shortest move
proc ::kh::tree::free_spot { x y } {
  set block [ord::get_db_block]
  set margin 12.0
  foreach inst [$block getInsts] {
    if { ![$inst isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr { [::kh::um [$box xMin]] - $margin }]
    set y1 [expr { [::kh::um [$box yMin]] - $margin }]
    set x2 [expr { [::kh::um [$box xMax]] + $margin }]
    set y2 [expr { [::kh::um [$box yMax]] + $margin }]
    if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
      set moves [list [list [expr { $x - $x1 }] $x1 $y] [list [expr { $x2 - $x }] $x2 $y] \
        [list [expr { $y - $y1 }] $x $y1] [list [expr { $y2 - $y }] $x $y2]]
      set best [lindex [lsort -real -index 0 $moves] 0]
      set x [lindex $best 1]
      set y [lindex $best 2]
    }
  }
  lassign $::kh::keepout kx1 ky1 kx2 ky2
  if { $x < $kx2 + $margin && $y > $ky1 - $margin } {
    if { $kx2 + $margin - $x < $y - ($ky1 - $margin) } {
      set x [expr { $kx2 + $margin }]
    } else {
      set y [expr { $ky1 - $margin }]
    }
  }
  set x [expr { min(max($x, $::kh::core_llx + 2.0), $::kh::core_urx - 10.0) }]
  set y [expr { min(max($y, $::kh::core_lly + 2.0), $::kh::core_ury - 5.0) }]
  return [list $x $y]
}

# a clock cell driving the children's input pins
proc ::kh::tree::drive { master name x y children } {
  variable nodes
  set block [ord::get_db_block]
  lassign [free_spot $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach child $children {
    set iterm [dict get $child iterm]
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setLocation [::kh::dbu [::kh::snap $x $::kh::site_width]] [::kh::dbu [::kh::snap $y $::kh::row_height]]
  $inst setPlacementStatus PLACED
  incr nodes
  return [node_of $master [$inst findITerm A] $x $y $children]
}

# children in groups of at most count, split at the median of the longer side until each group
# also spans at most span um
proc ::kh::tree::split { children count span } {
  set xs [lmap child $children { dict get $child x }]
  set ys [lmap child $children { dict get $child y }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $children] <= $count && max($width, $height) <= $span } {
    return [list $children]
  }
  if { [llength $children] == 1 } {
    return [list $children]
  }
  set key [expr { $width >= $height ? "x" : "y" }]
  set sorted [lsort -real -command [list apply {{key a b} {
    expr { [dict get $a $key] < [dict get $b $key] ? -1 : [dict get $a $key] > [dict get $b $key] }
  }} $key] $children]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split [lrange $sorted 0 [expr { $half - 1 }]] $count $span] \
    [split [lrange $sorted $half end] $count $span]]
}

proc ::kh::tree::centre { children } {
  set xs [lmap child $children { dict get $child x }]
  set ys [lmap child $children { dict get $child y }]
  return [list [::kh::mean_of $xs] [::kh::mean_of $ys]]
}

proc ::kh::mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# smallest buffer whose output slew at the slow corner stays within the bound
proc ::kh::tree::size_for { x y children bound choices } {
  foreach master $choices {
    lassign [net_load $x $y $children] load
    if { [lookup slew $master $load] <= $bound } {
      return $master
    }
  }
  return [lindex $choices end]
}

proc ::kh::tree::register_node { iterm } {
  variable input_cap
  set box [$iterm getBBox]
  return [dict create iterm $iterm x [::kh::um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    y [::kh::um [expr { ([$box yMin] + [$box yMax]) / 2 }]] cap $input_cap(register) \
    early 0.0 late 0.0 pins [list [get_pins [::kh::pin_name $iterm]]]]
}

# leaf drivers of at most eight registers within leaf_span um
proc ::kh::tree::leaves { registers stem } {
  variable leaf_span
  variable leaf_slew
  set made {}
  foreach group [split $registers 8 $leaf_span] {
    lassign [centre $group] x y
    set master [size_for $x $y $group $leaf_slew { sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 }]
    lappend made [drive $master ${stem}_[llength $made] $x $y $group]
  }
  return $made
}

# Clock gate with its registers. A gate of up to six registers close together drives them; one
# of up to three leaves drives the leaves; a larger one drives a buffer beside it, which drives
# the leaves (or a level of buffers over them).
proc ::kh::tree::gate_node { gate } {
  variable leaf_span
  variable gate_load
  variable upper_slew
  set gated [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend registers [register_node $iterm]
    }
  }
  set name [string map { . _ \\ {} [ _ ] _ } [$gate getName]]
  lassign [centre $registers] x y
  lassign [free_spot $x $y] x y
  $gate setLocation [::kh::dbu [::kh::snap $x $::kh::site_width]] [::kh::dbu [::kh::snap $y $::kh::row_height]]
  set clock [$gate findITerm CLK]
  set groups [split $registers 8 $leaf_span]
  if { [llength $groups] == 1 && [llength $registers] <= 6 &&
       [lindex [net_load $x $y $registers] 0] <= $gate_load } {
    return [list [node_of sg13g2_slgcp_1 $clock $x $y $registers] direct]
  }
  set leaves [leaves $registers clk_core_leaf_$name]
  if { [llength $leaves] <= 3 && [lindex [net_load $x $y $leaves] 0] <= $gate_load } {
    foreach leaf $leaves {
      [dict get $leaf iterm] connect $gated
    }
    return [list [node_of sg13g2_slgcp_1 $clock $x $y $leaves] leaves]
  }
  set children $leaves
  set kind driver
  if { [llength $leaves] > 8 } {
    set children {}
    foreach group [split $leaves 8 100000] {
      lassign [centre $group] gx gy
      set master [size_for $gx $gy $group $upper_slew { sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 }]
      lappend children [drive $master clk_core_mid_${name}_[llength $children] $gx $gy $group]
    }
    set kind "driver and mid level"
  }
  set master [size_for $x $y $children $upper_slew { sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 }]
  set driver [drive $master clk_core_gate_driver_$name [expr { $x + 3.0 }] $y $children]
  [dict get $driver iterm] connect $gated
  return [list [node_of sg13g2_slgcp_1 $clock $x $y [list $driver]] $kind]
}

# Latency below each node on the flow's own placement estimate: a probe buffer in front of
# the node's input with a clock at its own input, the arrival at each register below less the
# arrival at the node, and the probes removed again. A clock defined on the node's pin itself
# would leave the pin blocking the clocks from above once it was deleted.
proc ::kh::tree::measure { nodes } {
  variable measures
  incr measures
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set probes {}
  set sources {}
  foreach node $nodes {
    set iterm [dict get $node iterm]
    set probe [odb::dbInst_create $block $master kh_probe_${measures}_[llength $probes]]
    set net [odb::dbNet_create $block kh_probe_${measures}_[llength $probes]_net]
    [$probe findITerm X] connect $net
    $iterm connect $net
    $probe setLocation [::kh::dbu [dict get $node x]] [::kh::dbu [dict get $node y]]
    $probe setPlacementStatus PLACED
    lappend probes [list $probe $net]
    lappend sources [get_pins kh_probe_${measures}_[expr { [llength $probes] - 1 }]/A]
  }
  # the timer's clock network would otherwise miss the cells made since the last measure
  sta::network_changed
  create_clock -name kh_probe_$measures -period 100 $sources
  set_propagated_clock [get_clocks kh_probe_$measures]
  estimate_parasitics -placement
  set measured {}
  foreach node $nodes {
    set start [get_property [get_pins [::kh::pin_name [dict get $node iterm]]] arrival_max_rise]
    if { abs($start) > 1e6 } {
      utl::error FLW 943 "Clock tree: no arrival at [::kh::pin_name [dict get $node iterm]] from its probe\
        ([[[dict get $node iterm] getNet] getName], [llength [[[dict get $node iterm] getNet] getITerms]] pins)."
    }
    set times [lmap pin [dict get $node pins] {
      expr { [get_property $pin arrival_max_rise] - $start + [lead_of $pin] }
    }]
    dict set node early [tcl::mathfunc::min {*}$times]
    dict set node late [tcl::mathfunc::max {*}$times]
    lappend measured $node
  }
  delete_clock [get_clocks kh_probe_$measures]
  foreach item $probes {
    lassign $item probe net
    odb::dbInst_destroy $probe
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  return $measured
}

# A sink that the merge counts later than it is, so that it comes that much before the registers
proc ::kh::tree::lead_of { pin } {
  variable leads
  set name [get_full_name $pin]
  return [expr { [dict exists $leads $name] ? [dict get $leads $name] : 0.0 }]
}

# One round of a region's merge: the nodes within class_width of the earliest get a buffer for
# each group of up to eight, so that a node with a short path below it gains levels until it
# comes with the others. Where the region's latest node lies further ahead, each buffer is the
# size whose delay comes closest to the gap, so that a level does not overshoot it. Returns the
# region's nodes after the round.
proc ::kh::tree::merge_round { nodes stem } {
  variable class_width
  variable upper_slew
  variable rounds
  set order [lsort -real -index 1 [lmap node $nodes { list $node [dict get $node late] }]]
  set first [lindex $order 0 1]
  set last [lindex $order end 1]
  set taken {}
  set left {}
  foreach item $order {
    if { [lindex $item 1] <= $first + $class_width } {
      lappend taken [lindex $item 0]
    } else {
      lappend left $item
    }
  }
  set made {}
  foreach group [split $taken 8 100000] {
    lassign [balance_point $group] x y
    set master [size_for $x $y $group $upper_slew { sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 }]
    if { [llength $left] > 0 } {
      set master [size_for_gap $x $y $group $upper_slew [expr { $last - $first }]]
    }
    lappend made [drive $master ${stem}_[incr rounds] $x $y $group]
  }
  return [concat $made [lmap item $left { lindex $item 0 }]]
}

# the buffer meeting the slew bound whose delay at this load comes closest to gap
proc ::kh::tree::size_for_gap { x y children bound gap } {
  lassign [net_load $x $y $children] load
  set best ""
  foreach master { sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 } {
    if { [lookup slew $master $load] > $bound } {
      continue
    }
    set miss [expr { abs([lookup delay $master $load] - $gap) }]
    if { $best eq "" || $miss < [lindex $best 0] } {
      set best [list $miss $master]
    }
  }
  return [expr { $best eq "" ? "sg13g2_buf_16" : [lindex $best 1] }]
}

# The driver's place among its children that brings them closest together: the point of a 9 by 9
# grid over their box with the least spread, counting each child's wire twice for the slew it
# adds, and of equal spreads the one that comes earliest.
proc ::kh::tree::balance_point { children } {
  variable wire_cap
  variable wire_res
  set xs [lmap child $children { dict get $child x }]
  set ys [lmap child $children { dict get $child y }]
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  set best ""
  for { set i 0 } { $i <= 8 } { incr i } {
    for { set j 0 } { $j <= 8 } { incr j } {
      set x [expr { $x1 + ($x2 - $x1) * $i / 8.0 }]
      set y [expr { $y1 + ($y2 - $y1) * $j / 8.0 }]
      set low ""
      set high ""
      foreach child $children {
        set distance [expr { abs([dict get $child x] - $x) + abs([dict get $child y] - $y) }]
        set wire [expr { 0.002 * $wire_res * $distance * ($wire_cap * $distance / 2.0 + [dict get $child cap]) }]
        set early [expr { [dict get $child early] + $wire }]
        set late [expr { [dict get $child late] + $wire }]
        set low [expr { $low eq "" ? $early : min($low, $early) }]
        set high [expr { $high eq "" ? $late : max($high, $late) }]
      }
      set score [list [expr { round(($high - $low) * 1000.0) }] $high $x $y]
      if { $best eq "" || [lindex $score 0] < [lindex $best 0] ||
           ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1]) } {
        set best $score
      }
    }
  }
  return [lrange $best 2 3]
}

# Each part's nodes merged into one root: in regions of at most region_size, all regions a
# round at a time with the latencies measured again before each, then the regions' roots in
# regions of their own, until one node is left in each part.
proc ::kh::tree::merge_parts { part_nodes upper_nodes } {
  variable region_size
  set level 0
  set regions {}
  dict for { part nodes } $part_nodes {
    foreach group [split $nodes $region_size 100000] {
      lappend regions [list $part clk_core_${part}_${level}_[llength $regions] $group]
    }
  }
  for { set round 0 } { $round < 60 } { incr round } {
    set all [concat {*}[lmap region $regions { lindex $region 2 }]]
    set measured [measure $all]
    set lates [lmap node $measured { dict get $node late }]
    puts [format "Clock tree: round %d, %d nodes in %d regions, latency %.3f to %.3f ns" $round \
      [llength $measured] [llength $regions] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
    set next {}
    set open 0
    foreach region $regions {
      lassign $region part stem nodes
      set count [llength $nodes]
      set nodes [lrange $measured 0 [expr { $count - 1 }]]
      set measured [lrange $measured $count end]
      if { $count > 1 } {
        set nodes [merge_round $nodes $stem]
        incr open
      }
      lappend next [list $part $stem $nodes]
    }
    set regions $next
    if { $open > 0 } {
      continue
    }
    # every region is down to one node: next level, or done
    set roots [dict create]
    foreach region $regions {
      dict lappend roots [lindex $region 0] [lindex $region 2 0]
    }
    if { [tcl::mathfunc::max {*}[lmap { part nodes } $roots { llength $nodes }]] == 1 &&
         ($level > 0 || [dict size $upper_nodes] == 0) } {
      return $roots
    }
    incr level
    set regions {}
    dict for { part nodes } $roots {
      if { $level == 1 && [dict exists $upper_nodes $part] } {
        lappend nodes {*}[dict get $upper_nodes $part]
      }
      foreach group [split $nodes $region_size 100000] {
        lappend regions [list $part clk_core_${part}_${level}_[llength $regions] $group]
      }
    }
  }
  utl::error FLW 940 "Clock tree: clk_core's parts did not merge within 60 rounds."
}

# A feed from the pad buffer to a part's root: a repeater every step um along the waypoints,
# at least count of them, the last one sized so that the feed comes at its arrival.
proc ::kh::tree::feed { name waypoints target count } {
  set length 0.0
  for { set i 1 } { $i < [llength $waypoints] } { incr i } {
    lassign [lindex $waypoints [expr { $i - 1 }]] x1 y1
    lassign [lindex $waypoints $i] x2 y2
    set length [expr { $length + abs($x2 - $x1) + abs($y2 - $y1) }]
  }
  set points {}
  for { set k $count } { $k >= 1 } { incr k -1 } {
    set at [expr { $length * $k / double($count + 1) }]
    set walked 0.0
    for { set i 1 } { $i < [llength $waypoints] } { incr i } {
      lassign [lindex $waypoints [expr { $i - 1 }]] x1 y1
      lassign [lindex $waypoints $i] x2 y2
      set piece [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
      if { $walked + $piece >= $at } {
        set f [expr { $piece > 0 ? ($at - $walked) / $piece : 0.0 }]
        lappend points [list [expr { $x1 + $f * ($x2 - $x1) }] [expr { $y1 + $f * ($y2 - $y1) }]]
        break
      }
      set walked [expr { $walked + $piece }]
    }
  }
  set node $target
  set index 0
  foreach point $points {
    lassign $point x y
    set node [drive sg13g2_buf_16 ${name}_$index $x $y [list $node]]
    incr index
  }
  return $node
}

proc ::kh::tree::feed_length { waypoints } {
  set length 0.0
  for { set i 1 } { $i < [llength $waypoints] } { incr i } {
    lassign [lindex $waypoints [expr { $i - 1 }]] x1 y1
    lassign [lindex $waypoints $i] x2 y2
    set length [expr { $length + abs($x2 - $x1) + abs($y2 - $y1) }]
  }
  return $length
}

# settings
set ::kh::tree::leaf_span [::kh::env_or CLOCK_LEAF_SPAN 120.0]
set ::kh::tree::leaf_slew [::kh::env_or CLOCK_LEAF_SLEW 0.16]
set ::kh::tree::upper_slew [::kh::env_or CLOCK_UPPER_SLEW 0.10]
set ::kh::tree::gate_load [::kh::env_or CLOCK_GATE_LOAD 25.0]
set ::kh::tree::class_width [::kh::env_or CLOCK_CLASS_WIDTH 0.06]
set ::kh::tree::feed_step [::kh::env_or CLOCK_FEED_STEP 700.0]
set ::kh::tree::region_size [::kh::env_or CLOCK_REGION_SIZE 24]
set ::kh::tree::south_offset [::kh::env_or CLOCK_SOUTH_OFFSET 0.5]

# sinks on the pad's net
set pad [::kh::pad_of_port $block core_clk]
if { $pad eq "NULL" } {
  utl::error FLW 941 "Clock tree: no pad on core_clk."
}
set pad_net [[$pad findITerm p2c] getNet]
set ::kh::clock_root_net [$pad_net getName]
set parts { north spine output }
foreach part $parts {
  set free($part) {}
  set gated($part) {}
}
set census [dict create]
foreach iterm [$pad_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set y [::kh::um $y]
  if { [string match *u_out_fmt.txd* [$inst getName]] || $y <= $::kh::bottom_row_top } {
    set part output
  } elseif { $y >= $::kh::top_row_top } {
    set part north
  } else {
    set part spine
  }
  if { [string match sg13g2_*lgcp_* $master] } {
    lappend gated($part) $inst
    dict incr census "$part gates"
  } elseif { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
             [$inst findITerm D] ne "NULL" } {
    lappend free($part) [::kh::tree::register_node $iterm]
    dict incr census "$part [expr { [string match spare_* [$inst getName]] ? "spare" : "free" } ] registers"
  } else {
    utl::error FLW 942 "Clock tree: [$inst getName]/[[$iterm getMTerm] getName] on the clk_core pad's net\
      is neither a register nor a clock gate."
  }
}

# The SRAM clock pins on clk_core join the merge through a buffer at each pin, counted
# CLOCK_SRAM_LEAD later than they are, so that each comes that much before the registers. The
# test clock muxes' clk_core inputs join counted CLOCK_TEST_LATENCY later, the delay of the mux
# and of the tree that the tree builder will hang below it, so that in the test modes the
# registers of clk_rx and clk_spi come with clk_core's. They join above the regions, whose roots
# come about that late, rather than stretch the region they stand in.
set sram_lead [::kh::env_or CLOCK_SRAM_LEAD 0.10]
set kept {}
set ::kh::merged_sram_pins {}
foreach entry $::kh::sram_clocks {
  lassign $entry inst_name pin_name old_net
  if { $old_net ne [$pad_net getName] } {
    lappend kept $entry
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set sink [::kh::tree::register_node $iterm]
  dict set sink cap 5.0
  dict set ::kh::tree::leads [get_full_name [lindex [dict get $sink pins] 0]] $sram_lead
  set part [expr { [dict get $sink y] >= $::kh::top_row_top ? "north" : "spine" }]
  lappend extra($part) [::kh::tree::drive sg13g2_buf_4 clk_core_sram_[llength $::kh::merged_sram_pins] \
    [dict get $sink x] [dict get $sink y] [list $sink]]
  lappend ::kh::merged_sram_pins $iterm
  dict incr census "$part SRAM clock pins"
}
set ::kh::sram_clocks $kept
set upper [dict create]
foreach name $::kh::test_muxes latency $::env(CLOCK_TEST_LATENCY) {
  set sink [::kh::tree::register_node [[$block findInst $name] findITerm A1]]
  dict set sink cap 4.0
  dict set ::kh::tree::leads [get_full_name [lindex [dict get $sink pins] 0]] $latency
  set part [expr { [dict get $sink y] >= $::kh::top_row_top ? "north" : "spine" }]
  dict lappend upper $part $sink
  dict incr census "$part test clock muxes"
}

# parts of the core, each merged into one root
set kinds [dict create]
set part_nodes [dict create]
foreach part $parts {
  if { ![info exists extra($part)] } {
    set extra($part) {}
  }
  set nodes [::kh::tree::leaves $free($part) clk_core_leaf_$part]
  dict incr census "$part free leaves" [llength $nodes]
  foreach gate $gated($part) {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        dict incr census "$part gated registers"
      }
    }
    lassign [::kh::tree::gate_node $gate] node kind
    lappend nodes $node
    dict incr kinds "gates with $kind"
  }
  dict set part_nodes $part [concat $nodes $extra($part)]
}
set part_roots [::kh::tree::merge_parts $part_nodes $upper]
foreach part $parts {
  set root($part) [lindex [::kh::tree::measure [dict get $part_roots $part]] 0]
  puts [format "Clock tree: %s root at %.0f %.0f, %.3f to %.3f ns below it" $part \
    [dict get $root($part) x] [dict get $root($part) y] [dict get $root($part) early] [dict get $root($part) late]]
}
dict for { key value } $census {
  puts "Clock tree census: $key $value"
}
dict for { key value } $kinds {
  puts "Clock tree gates: $value $key"
}

# Trunk: a buffer at the pad and a feed of repeaters to each part's root, along the top row's
# channel to the north band, down the channel to the spine, and along the spine and down the
# bottom row's channel to the output registers. Each feed takes the fewest repeaters at
# feed_step that bring its part's latest register to the latest of all parts.
proc ::kh::tree::feed_delay { waypoints count target } {
  variable wire_cap
  variable wire_res
  variable input_cap
  set per_um $wire_cap
  set piece [expr { [feed_length $waypoints] / ($count + 1.0) }]
  set total 0.0
  for { set k 0 } { $k <= $count } { incr k } {
    set next [expr { $k == $count ? [dict get $target cap] : $input_cap(sg13g2_buf_16) }]
    set load [expr { $per_um * $piece + $next }]
    set total [expr { $total + [lookup delay sg13g2_buf_16 $load] +
      0.001 * $wire_res * $piece * ($per_um * $piece / 2.0 + $next) }]
  }
  return $total
}

set pad_box [[$pad findITerm p2c] getBBox]
set pad_y [::kh::um [expr { ([$pad_box yMin] + [$pad_box yMax]) / 2 }]]
set start_x [expr { $::kh::core_urx - 20.0 }]
set channel_x [expr { ($::kh::bank_x(3) + $::kh::bank_width + $::kh::core_urx) / 2.0 }]
set west_channel_x [expr { ($::kh::core_llx + $::kh::bank_x(4)) / 2.0 }]
set spine_y $::kh::anchor(spine)
foreach part $parts {
  set rx [dict get $root($part) x]
  set ry [dict get $root($part) y]
  switch $part {
    north {
      set path($part) [list [list $start_x $pad_y] [list $channel_x $pad_y] \
        [list $channel_x [expr { $::kh::top_row_top + 20.0 }]] [list $rx $ry]]
    }
    spine {
      set path($part) [list [list $start_x $pad_y] [list $channel_x $pad_y] [list $channel_x $spine_y] \
        [list $rx $spine_y] [list $rx $ry]]
    }
    output {
      set path($part) [list [list $start_x $pad_y] [list $channel_x $pad_y] [list $channel_x $spine_y] \
        [list $west_channel_x $spine_y] [list $west_channel_x [expr { $::kh::bottom_row_y - 20.0 }]] \
        [list $rx $ry]]
    }
  }
  set fewest($part) [expr { max(0, int(ceil([::kh::tree::feed_length $path($part)] / $::kh::tree::feed_step)) - 1) }]
  set offset($part) [expr { $part eq "output" ? $::kh::tree::south_offset : 0.0 }]
  set arrival($part) [expr { [::kh::tree::feed_delay $path($part) $fewest($part) $root($part)] +
    [dict get $root($part) late] - $offset($part) }]
}
set latest [tcl::mathfunc::max {*}[lmap part $parts { set arrival($part) }]]
set feeds {}
foreach part $parts {
  set want [expr { $latest + $offset($part) }]
  set count $fewest($part)
  while { $count < $fewest($part) + 12 } {
    set next [expr { [::kh::tree::feed_delay $path($part) [expr { $count + 1 }] $root($part)] +
      [dict get $root($part) late] }]
    set now [expr { [::kh::tree::feed_delay $path($part) $count $root($part)] + [dict get $root($part) late] }]
    if { abs($next - $want) >= abs($now - $want) } {
      break
    }
    incr count
  }
  set head [::kh::tree::feed clk_core_feed_$part $path($part) $root($part) $count]
  lappend feeds $head
  puts [format "Clock tree: %s feed %.0f um, %d repeaters, registers at %.3f ns below the pad buffer (model)" \
    $part [::kh::tree::feed_length $path($part)] $count \
    [expr { [::kh::tree::feed_delay $path($part) $count $root($part)] + [dict get $root($part) late] }]]
}

# the pad buffer, so that the pad cell drives one input
set root_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_core_root_buffer]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect $pad_net
[$root_buffer findITerm X] connect $root_net
foreach head $feeds {
  [dict get $head iterm] connect $root_net
}
$root_buffer setLocation [::kh::dbu [::kh::snap $start_x $::kh::site_width]] [::kh::dbu [::kh::snap $pad_y $::kh::row_height]]
$root_buffer setPlacementStatus PLACED
puts "Clock tree: clk_core built with $::kh::tree::nodes cells below the pad buffer."

# the output part's registers, which the later steps of the stage read that much earlier
set ::kh::clock_offset $::kh::tree::south_offset
set ::kh::offset_registers [dict create]
foreach pin [dict get $root(output) pins] {
  dict set ::kh::offset_registers [get_full_name $pin] 1
}
