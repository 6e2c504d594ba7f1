# Channel buffers.
#
# Each bank row parts the core over its full width but for one channel: the top row's at its
# east end, the bottom row's at its west end (doc/floorplan.rst). The SRAMs block Metal1 to
# Metal4 and Metal5 runs east-west, so a net with pins on both sides of a row is routed through
# that row's channel. The placer, the resizer and the clock tree builder see such a net as a
# straight line across the row: on the second routed chip 355 nets ran over 1 mm longer than
# their half-perimeter (up to 8.5 mm), and the buffers on them were sized for a fraction of
# their wire (runs/north_srams_south.rst).
#
# Here every signal net with pins on both sides of a row gets a buffer in that row's channel,
# which drives the net's pins on the far side from its driver. The net's two parts then run
# where they will be routed: the driver's side to the channel, and the channel to the far
# side. The buffers stand fixed through a second global placement, which therefore draws each
# side's cells towards the channel by the real wire length, and the resizer sizes each part
# for its own wire. Timing repair runs with buffer removal off everywhere in the flow
# (SKIP_BUFFER_REMOVAL, -skip_buffer_removal), so that it keeps them; a dont_touch would stop
# repair_design from buffering the nets they load (RSZ-3006). Clock nets are left to the tree
# (cts_pre.tcl).

source [file join [file dirname [info script]] setup.tcl]

namespace eval ::kh {
  variable channel_master sg13g2_buf_4
  variable channel_column_pitch 4.8
  variable channel_levels 24
}

# channel box of a row, in um: {llx lly urx ury}
proc ::kh::channel_box { row } {
  if { $row eq "top" } {
    return [list [expr { $::kh::bank_x(3) + $::kh::bank_width + $::kh::macro_halo }] \
      $::kh::top_row_y $::kh::core_urx $::kh::top_row_top]
  }
  return [list $::kh::core_llx $::kh::bottom_row_y \
    [expr { $::kh::bank_x(4) - $::kh::macro_halo }] $::kh::bottom_row_top]
}

# side of a point against a row: near (north of the row), far (south of it) or channel
proc ::kh::row_side { row x y } {
  if { $row eq "top" } {
    set low $::kh::top_row_y
    set high $::kh::top_row_top
  } else {
    set low $::kh::bottom_row_y
    set high $::kh::bottom_row_top
  }
  if { $y >= $high } {
    return north
  }
  if { $y <= $low } {
    return south
  }
  lassign [::kh::channel_box $row] llx lly urx ury
  if { $x >= $llx && $x <= $urx } {
    return channel
  }
  # a pin on a bank's edge, or a pad beside the row, belongs to the nearer side
  return [expr { $y > ($low + $high) / 2.0 ? "north" : "south" }]
}

proc ::kh::iterm_side { row iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      utl::error FLW 980 "Pin [$inst getName]/[[$iterm getMTerm] getName] has no shape."
    }
  } else {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [::kh::row_side $row [::kh::um $x] [::kh::um $y]]
}

# Both channels are kept free of logic, since the crossing nets need their tracks. With the
# placer free to fill them, the top row's channel held about 440 registers at 50 to 60%
# density, and the global router took crossing nets round through the 10 um gaps between the
# banks and over them on Metal5 (guides up to 7.9 mm for 0.46 mm of half-perimeter). A
# placement blockage would also fail the legaliser's row check on the buffers, so the rows
# in the channels are removed but for every other row about the middle, which take the
# buffers side by side. The buffers are held through the second global placement and then
# left to the legaliser, since timing repair may size them up.
proc ::kh::channel_level_y { row level } {
  lassign [::kh::channel_box $row] llx lly urx ury
  set mid [::kh::snap [expr { ($lly + $ury) / 2.0 }] $::kh::row_height]
  set offset [expr { ($level % 2 ? -1 : 1) * (($level + 1) / 2) * 2 * $::kh::row_height }]
  return [::kh::fix [expr { $mid + $offset }]]
}

proc ::kh::channel_slot { row index } {
  lassign [::kh::channel_box $row] llx lly urx ury
  set columns [expr { int(($urx - $llx - 2 * $::kh::macro_halo) / $::kh::channel_column_pitch) }]
  set level [expr { $index / $columns }]
  if { $level >= $::kh::channel_levels } {
    utl::error FLW 981 "Channel of the $row row full at buffer $index."
  }
  set x [::kh::snap [expr { $llx + $::kh::macro_halo + ($index % $columns) * $::kh::channel_column_pitch }] \
    $::kh::site_width]
  return [list $x [::kh::channel_level_y $row $level]]
}

proc ::kh::channel_rows { } {
  set block [ord::get_db_block]
  set removed 0
  foreach row { top bottom } {
    set kept {}
    for { set level 0 } { $level < $::kh::channel_levels } { incr level } {
      lappend kept [::kh::dbu [::kh::channel_level_y $row $level]]
    }
    lassign [::kh::channel_box $row] llx lly urx ury
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if { [$box xMin] >= [::kh::dbu $llx] - 1 && [$box xMax] <= [::kh::dbu $urx] + 1 &&
           [$box yMax] > [::kh::dbu $lly] && [$box yMin] < [::kh::dbu $ury] &&
           [$box yMin] ni $kept } {
        odb::dbRow_destroy $candidate
        incr removed
      }
    }
  }
  puts "Channel buffers: $removed rows removed from the channels."
}

# kept rows that took no buffer go too, since the legaliser would fill them with logic
proc ::kh::channel_trim_rows { } {
  set block [ord::get_db_block]
  set used {}
  foreach inst [::kh::channel_buffer_insts] {
    dict set used [lindex [$inst getLocation] 1] 1
  }
  set removed 0
  foreach row { top bottom } {
    lassign [::kh::channel_box $row] llx lly urx ury
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if { [$box xMin] >= [::kh::dbu $llx] - 1 && [$box xMax] <= [::kh::dbu $urx] + 1 &&
           [$box yMax] > [::kh::dbu $lly] && [$box yMin] < [::kh::dbu $ury] &&
           ![dict exists $used [$box yMin]] } {
        odb::dbRow_destroy $candidate
        incr removed
      }
    }
  }
  puts "Channel buffers: $removed unused rows removed from the channels."
}

# Clock gates whose registers lie on both sides of a bank row get a copy on each further
# side, on the same clock, enable and test enable, so that no gated tree crosses a row:
# the tree builder would route such a tree through the channel as if across the row.
proc ::kh::split_clock_gates { } {
  set block [ord::get_db_block]
  set made 0
  foreach gate [$block getInsts] {
    if { ![string match sg13g2_*lgcp_* [[$gate getMaster] getName]] } {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if { $gated eq "NULL" } {
      continue
    }
    set parts {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        set box [[$iterm getInst] getBBox]
        dict lappend parts [::kh::core_part_of [::kh::um [$box yMin]]] $iterm
      }
    }
    if { [dict size $parts] < 2 } {
      continue
    }
    set home [::kh::core_part_of [::kh::um [lindex [$gate getLocation] 1]]]
    if { ![dict exists $parts $home] } {
      set home [lindex [dict keys $parts] 0]
    }
    foreach part [dict keys $parts] {
      if { $part eq $home } {
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$part"]
      foreach pin { CLK GATE SCE } {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$part"]
      $net setSigType [$gated getSigType]
      [$copy findITerm GCLK] connect $net
      set xs {}
      set ys {}
      foreach iterm [dict get $parts $part] {
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      $copy setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $copy setPlacementStatus PLACED
      incr made
    }
  }
  puts "Clock gates: $made copies for registers beyond a bank row from their gate."
}

proc ::kh::core_part_of { y } {
  if { $y >= $::kh::top_row_top } {
    return north
  }
  if { $y <= $::kh::bottom_row_y } {
    return south
  }
  return spine
}

# odb nets of the clock network, as STA traces it from the SDC's clocks
proc ::kh::clock_net_names { } {
  set names {}
  foreach net [sta::find_all_clk_nets] {
    dict set names [$net getName] 1
  }
  return $names
}

# Buffers in the channel of a row for every signal net whose pins lie on both of its sides.
# Returns the buffers made, held in the channel.
proc ::kh::channel_buffers { row tag } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $::kh::channel_master]
  set clock_nets [::kh::clock_net_names]
  set crossings {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    if { [dict exists $clock_nets [$net getName]] } {
      continue
    }
    set driver NULL
    set sides {}
    set pins {}
    foreach iterm [$net getITerms] {
      set side [::kh::iterm_side $row $iterm]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        set driver_side $side
      } else {
        lappend pins [list $iterm $side]
      }
      dict set sides $side 1
    }
    if { $driver eq "NULL" || ![dict exists $sides north] || ![dict exists $sides south] ||
         $driver_side eq "channel" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set far {}
    foreach pin $pins {
      lassign $pin iterm side
      if { $side ne $driver_side && $side ne "channel" } {
        lappend far $iterm
      }
    }
    if { [llength $far] > 0 } {
      lappend crossings [list $net $far]
    }
  }

  # buffers side by side on the kept rows, from the middle out
  set made {}
  set index [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] "^channel_${row}_"]]
  foreach crossing $crossings {
    lassign $crossing net far
    set name channel_${row}_${tag}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType SIGNAL
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    lassign [::kh::channel_slot $row $index] x y
    set y [::kh::dbu $y]
    foreach candidate [$block getRows] {
      if { [[$candidate getBBox] yMin] == $y } {
        $buffer setOrient [$candidate getOrient]
        break
      }
    }
    $buffer setLocation [::kh::dbu $x] $y
    $buffer setPlacementStatus FIRM
    lappend made $buffer
    incr index
  }
  puts "Channel buffers: [llength $made] nets across the $row row buffered in its channel ($tag)."
  return $made
}

# the channel buffers placed so far
proc ::kh::channel_buffer_insts { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^channel_(top|bottom)_} [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Rows back in the channels, for the ECO on the routed database: the rows' Metal1 rails run
# across the channels (the grid was built before the rows went), and the resizer's new buffers
# on the crossing nets stand in the channels. Without rows there, the legaliser moved them up
# to 374 um, out of the channel past the row's banks, and their nets were routed that far
# (runs/rc_model.rst).
proc ::kh::channel_rows_restore { } {
  set block [ord::get_db_block]
  set reference [lindex [$block getRows] 0]
  set site [$reference getSite]
  set origin_y [::kh::um [lindex [$reference getOrigin] 1]]
  set origin_orient [$reference getOrient]
  set other_orient [expr { $origin_orient eq "R0" ? "MX" : "R0" }]
  set added 0
  foreach row { top bottom } {
    lassign [::kh::channel_box $row] llx lly urx ury
    set taken {}
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if { [$box xMax] > [::kh::dbu $llx] && [$box xMin] < [::kh::dbu $urx] } {
        dict set taken [$box yMin] 1
      }
    }
    set first [expr { int(ceil(($lly - $origin_y) / $::kh::row_height - 1e-6)) }]
    set last [expr { int(floor(($ury - $origin_y) / $::kh::row_height + 1e-6)) - 1 }]
    set x [::kh::snap $llx $::kh::site_width up]
    set sites [expr { int(floor(($urx - $x) / $::kh::site_width + 1e-6)) }]
    for { set index $first } { $index <= $last } { incr index } {
      set y [::kh::dbu [::kh::fix [expr { $origin_y + $index * $::kh::row_height }]]]
      if { [dict exists $taken $y] } {
        continue
      }
      set orient [expr { $index % 2 ? $other_orient : $origin_orient }]
      odb::dbRow_create $block ECO_CHANNEL_${row}_$index $site [::kh::dbu $x] $y $orient HORIZONTAL \
        $sites [$site getWidth]
      incr added
    }
  }
  puts "Channel rows: $added rows restored in the channels."
}

# Placement blockages over both channels for the second global placement, so that it draws
# the cells to the channels' mouths and not onto the spare sites of the buffers' rows: with
# the rows open to it, it put 40 registers, 132 other cells and their clock leaf into the top
# row's channel, whose clock came 0.4 to 0.9 ns after the rest, as the delay cells that the
# balancing gave that leaf had to stand outside the full channel (runs/rc_model.rst). The
# legaliser runs without them, since it would refuse the buffers in a blockage.
proc ::kh::channel_blockages { } {
  set block [ord::get_db_block]
  set blockages {}
  foreach row { top bottom } {
    lassign [::kh::channel_box $row] llx lly urx ury
    lappend blockages [odb::dbBlockage_create $block [::kh::dbu $llx] [::kh::dbu $lly] \
      [::kh::dbu $urx] [::kh::dbu $ury]]
  }
  return $blockages
}
