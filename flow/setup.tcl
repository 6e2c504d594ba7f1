# floorplan geometry in um, die coordinates
namespace eval ::kh {
  variable site_width 0.48
  variable row_height 3.78
  variable grid 0.005
}

proc ::kh::snap { value pitch { mode round } } {
  set steps [expr { $value / $pitch }]
  switch $mode {
    down { set steps [expr { floor($steps + 1e-6) }] }
    up { set steps [expr { ceil($steps - 1e-6) }] }
    default { set steps [expr { round($steps) }] }
  }
  return [expr { round($steps * $pitch / $::kh::grid) * $::kh::grid }]
}

proc ::kh::fix { value } {
  return [format %.3f [expr { round($value / $::kh::grid) * $::kh::grid }]]
}

proc ::kh::env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# die and core
lassign [::kh::env_or CORE_SIZE "3327 2773"] ::kh::core_request_width ::kh::core_request_height
set ::kh::core_width [::kh::snap $::kh::core_request_width $::kh::site_width]
set ::kh::core_height [::kh::snap $::kh::core_request_height $::kh::row_height]

# pad ring depth
set ::kh::seal_ring [::kh::env_or IO_SEALRING_OFFSET 70]
set ::kh::bond_pad [::kh::env_or IO_BONDPAD_SIZE 70]
set ::kh::pad_depth [::kh::env_or IO_LENGTH 180]
set ::kh::pad_width [::kh::env_or IO_WIDTH 80]
set ::kh::core_margin 17.5
set ::kh::pad_row_offset [expr { $::kh::seal_ring + $::kh::bond_pad }]
set ::kh::ring_depth [expr { $::kh::pad_row_offset + $::kh::pad_depth + $::kh::core_margin }]

# core on the site and row grid
set ::kh::core_llx [::kh::snap $::kh::ring_depth $::kh::site_width up]
set ::kh::core_lly [::kh::snap $::kh::ring_depth $::kh::row_height up]
set ::kh::core_urx [expr { $::kh::core_llx + $::kh::core_width }]
set ::kh::core_ury [expr { $::kh::core_lly + $::kh::core_height }]
# die on whole microns, the pad rows' site grid
set ::kh::die_width [::kh::snap [expr { $::kh::core_urx + $::kh::ring_depth }] 1.0 up]
set ::kh::die_height [::kh::snap [expr { $::kh::core_ury + $::kh::ring_depth }] 1.0 up]

# keep-out, grown to whole sites and rows
set ::kh::keepout_size 450.0
# the well and implant shapes of a cell reach up to 0.24 um past its outline
set ::kh::keepout_reach [::kh::env_or KEEPOUT_FILL_REACH 1.0]
set ::kh::keepout [list $::kh::core_llx \
  [expr { $::kh::core_ury - [::kh::snap $::kh::keepout_size $::kh::row_height up] }] \
  [expr { $::kh::core_llx + [::kh::snap $::kh::keepout_size $::kh::site_width up] }] \
  $::kh::core_ury]
set ::kh::reserved_sites 5

# macros
set ::kh::bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set ::kh::fifo_master RM_IHPSG13_2P_256x16_c2_bm_bist
set ::kh::table_master RM_IHPSG13_2P_256x32_c2_bm_bist
set ::kh::bank_width 784.48
set ::kh::bank_height 626.70
set ::kh::fifo_width 419.95
set ::kh::table_width 702.83
set ::kh::north_macro_height 136.97

# bands, rows and gaps
# The FIFOs and the table face their pins south, to the band's logic between them and the top
# row. With their pins facing north, that logic sat in an 80 um corridor under them and about
# 200 nets wrapped round the macros to their pins: global routing overflowed there and detailed
# routing did not converge over the table.
set ::kh::north_band 530.0
set ::kh::north_top_clearance 80.0
set ::kh::north_corridor_min 250.0
set ::kh::spine 450.0
set ::kh::macro_gap 10.0
set ::kh::macro_halo 10.0
set ::kh::channel_min 130.0
set ::kh::channel_max 170.0

set ::kh::top_row_y [expr { $::kh::core_lly + [::kh::snap \
  [expr { $::kh::core_height - $::kh::north_band - $::kh::bank_height }] $::kh::row_height] }]
set ::kh::top_row_top [expr { $::kh::top_row_y + $::kh::bank_height }]
set ::kh::bottom_row_y [expr { $::kh::core_lly + [::kh::snap \
  [expr { $::kh::top_row_y - $::kh::core_lly - $::kh::spine - $::kh::bank_height }] $::kh::row_height] }]
set ::kh::bottom_row_top [expr { $::kh::bottom_row_y + $::kh::bank_height }]
set ::kh::north_macro_y [expr { $::kh::core_lly + [::kh::snap \
  [expr { $::kh::core_ury - $::kh::north_top_clearance - $::kh::north_macro_height \
  - $::kh::core_lly }] $::kh::row_height down] }]
set ::kh::bank_pitch [::kh::snap [expr { $::kh::bank_width + $::kh::macro_gap }] $::kh::site_width up]

# top row flush west, bottom row flush east
for { set n 0 } { $n < 4 } { incr n } {
  set ::kh::bank_x($n) [expr { $::kh::core_llx + $n * $::kh::bank_pitch }]
}
set ::kh::bank_x(7) [expr { $::kh::core_urx - [::kh::snap $::kh::bank_width $::kh::site_width up] }]
for { set n 6 } { $n >= 4 } { incr n -1 } {
  set ::kh::bank_x($n) [expr { $::kh::bank_x([expr { $n + 1 }]) - $::kh::bank_pitch }]
}

# FIFOs and table east of the keep-out
set ::kh::fifo_core_x [::kh::snap [expr { [lindex $::kh::keepout 2] + $::kh::macro_halo }] $::kh::site_width up]
set ::kh::fifo_enh_x [::kh::snap [expr { $::kh::fifo_core_x + $::kh::fifo_width + $::kh::macro_gap }] \
  $::kh::site_width up]
set ::kh::table_x [::kh::snap [expr { $::kh::fifo_enh_x + $::kh::fifo_width + $::kh::macro_gap }] \
  $::kh::site_width up]

# rounding to the grid
foreach name { core_llx core_lly core_urx core_ury die_width die_height ring_depth top_row_y
  top_row_top bottom_row_y bottom_row_top north_macro_y bank_pitch bank_x fifo_core_x
  fifo_enh_x table_x } {
  set name ::kh::$name
  if { [array exists $name] } {
    foreach key [array names $name] {
      set ${name}($key) [::kh::fix [set ${name}($key)]]
    }
  } elseif { [string is double -strict [set $name]] } {
    set $name [::kh::fix [set $name]]
  }
}
set ::kh::keepout [lmap value $::kh::keepout { ::kh::fix $value }]

# named pad positions
set ::kh::anchor(spine) [::kh::fix [expr { ($::kh::bottom_row_top + $::kh::top_row_y) / 2.0 }]]
set ::kh::anchor(spine_top) $::kh::top_row_y
set ::kh::anchor(spine_bottom) $::kh::bottom_row_top
set ::kh::anchor(north_band) $::kh::top_row_top
set ::kh::anchor(top_channel) [::kh::fix [expr { ($::kh::top_row_y + $::kh::top_row_top) / 2.0 }]]

# pad list as { side name position }
proc ::kh::read_pad_list { path } {
  set entries {}
  set channel [open $path]
  while { [gets $channel line] >= 0 } {
    set line [string trim [regsub {#.*$} $line ""]]
    if { $line eq "" } {
      continue
    }
    lassign $line side name position
    if { $side ni { north south east west } } {
      error "pad list $path: unknown side in '$line'"
    }
    lappend entries [list $side $name $position]
  }
  close $channel
  return $entries
}

# pad cell of a top port
proc ::kh::pad_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getType] in { PAD PAD_INPUT PAD_OUTPUT PAD_INOUT } &&
      [[$iterm getMTerm] getName] eq "pad" } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# pad by port or instance (or its wrapper's u_cell)
proc ::kh::pad_instance { block name } {
  foreach candidate [list $name $name.u_cell] {
    set inst [$block findInst $candidate]
    if { $inst ne "NULL" && [string match PAD* [[$inst getMaster] getType]] } {
      return $inst
    }
  }
  return [::kh::pad_of_port $block $name]
}

proc ::kh::macros { block master } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  return [lsort -command ::kh::compare_names $found]
}

proc ::kh::compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc ::kh::bank_index { inst } {
  if { ![regexp {g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> n] } {
    error "bank [$inst getName] has no index"
  }
  return $n
}

proc ::kh::um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc ::kh::dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# broken macro placement rules
proc ::kh::macro_rule_errors { block } {
  set errors {}
  set tolerance [expr { $::kh::site_width + $::kh::grid }]
  set banks [::kh::macros $block $::kh::bank_master]
  if { [llength $banks] != 8 } {
    lappend errors "[llength $banks] interleaver banks, expected 8"
    return $errors
  }
  foreach inst $banks {
    set n [::kh::bank_index $inst]
    set box [$inst getBBox]
    set x($n) [::kh::um [$box xMin]]
    set y($n) [::kh::um [$box yMin]]
    set right($n) [::kh::um [$box xMax]]
    set top($n) [::kh::um [$box yMax]]
    set orient($n) [$inst getOrient]
  }

  foreach row { 0 4 } want { R0 MX } side { top bottom } {
    for { set n $row } { $n < $row + 4 } { incr n } {
      if { $orient($n) ne $want } {
        lappend errors "bank $n is $orient($n), the $side row faces its pins to the spine ($want)"
      }
      if { abs($y($n) - $y($row)) > $::kh::grid } {
        lappend errors "bank $n is off the $side row (y $y($n) against $y($row))"
      }
      if { $n > $row } {
        set gap [expr { $x($n) - $right([expr { $n - 1 }]) }]
        if { $gap < $::kh::macro_gap - $::kh::grid || $gap > $::kh::macro_gap + $tolerance } {
          lappend errors "gap between banks [expr { $n - 1 }] and $n is $gap um, expected\
            $::kh::macro_gap um"
        }
      }
    }
  }
  set west_gap [expr { $x(0) - $::kh::core_llx }]
  set east_gap [expr { $::kh::core_urx - $right(7) }]
  set top_channel [expr { $::kh::core_urx - $right(3) }]
  set bottom_channel [expr { $x(4) - $::kh::core_llx }]
  if { $west_gap < -$::kh::grid || $west_gap > $tolerance } {
    lappend errors "top row is not flush with the west core edge ($west_gap um)"
  }
  if { $east_gap < -$::kh::grid || $east_gap > $tolerance } {
    lappend errors "bottom row is not flush with the east core edge ($east_gap um)"
  }
  foreach channel [list $top_channel $bottom_channel] side { "top row east" "bottom row west" } {
    if { $channel < $::kh::channel_min || $channel > $::kh::channel_max } {
      lappend errors "$side channel is $channel um, expected $::kh::channel_min to\
        $::kh::channel_max um"
    }
  }
  for { set n 0 } { $n < 4 } { incr n } {
    set below [expr { $n + 4 }]
    if { abs($x($below) - $x($n)) > $::kh::channel_max || $top($below) > $y($n) } {
      lappend errors "bank $n does not stand above bank $below"
    }
  }
  set spine [expr { $y(0) - $top(4) }]
  if { abs($spine - $::kh::spine) > $::kh::row_height } {
    lappend errors "spine is $spine um high, expected $::kh::spine um"
  }
  set band [expr { $::kh::core_ury - $top(0) }]
  if { abs($band - $::kh::north_band) > $::kh::row_height } {
    lappend errors "north band is $band um, expected $::kh::north_band um"
  }

  # north band
  set fifos [::kh::macros $block $::kh::fifo_master]
  set tables [::kh::macros $block $::kh::table_master]
  if { [llength $fifos] != 2 || [llength $tables] != 1 } {
    lappend errors "[llength $fifos] FIFO and [llength $tables] table macros, expected 2 and 1"
    return $errors
  }
  set north [lsort -real -index 1 [lmap inst [concat $fifos $tables] {
    list $inst [::kh::um [[$inst getBBox] xMin]]
  }]]
  if { [lindex $north 2 0] ne $tables } {
    lappend errors "the table is not east of both FIFOs"
  }
  set previous_right ""
  foreach item $north {
    set inst [lindex $item 0]
    set box [$inst getBBox]
    set name [$inst getName]
    if { [$inst getOrient] ne "R0" } {
      lappend errors "$name is [$inst getOrient], expected R0 (pins south, to the north band's logic)"
    }
    if { [::kh::um [$box yMin]] < $top(0) + $::kh::north_corridor_min - $::kh::grid } {
      lappend errors "$name is less than $::kh::north_corridor_min um above the top row"
    }
    if { [::kh::um [$box yMax]] > $::kh::core_ury - $::kh::north_top_clearance + $::kh::grid } {
      lappend errors "$name is less than $::kh::north_top_clearance um below the core's north edge"
    }
    if { [::kh::um [$box yMax]] > $::kh::core_ury } {
      lappend errors "$name leaves the core"
    }
    if { $previous_right ne "" } {
      set gap [expr { [::kh::um [$box xMin]] - $previous_right }]
      if { $gap < $::kh::macro_gap - $::kh::grid || $gap > $::kh::macro_gap + $tolerance } {
        lappend errors "$name stands $gap um from its western neighbour, expected\
          $::kh::macro_gap um"
      }
    }
    set previous_right [::kh::um [$box xMax]]
  }

  # core, site grid, keep-out, overlaps
  lassign $::kh::keepout kx1 ky1 kx2 ky2
  set all [concat $banks $fifos $tables]
  foreach inst $all {
    set box [$inst getBBox]
    lassign [list [::kh::um [$box xMin]] [::kh::um [$box yMin]] [::kh::um [$box xMax]] \
      [::kh::um [$box yMax]]] x1 y1 x2 y2
    set name [$inst getName]
    if { $x1 < $::kh::core_llx - $::kh::grid || $y1 < $::kh::core_lly - $::kh::grid ||
      $x2 > $::kh::core_urx + $::kh::grid || $y2 > $::kh::core_ury + $::kh::grid } {
      lappend errors "$name is outside the core"
    }
    if { abs($x1 / $::kh::site_width - round($x1 / $::kh::site_width)) > 1e-6 } {
      lappend errors "$name is off the site grid (x $x1 um)"
    }
    if { $x1 < $kx2 + $::kh::macro_halo - $::kh::grid && $x2 > $kx1 && $y2 > $ky1 - $::kh::macro_halo + $::kh::grid && $y1 < $ky2 } {
      lappend errors "$name is within a halo of the keep-out"
    }
    if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
  }
  foreach a $all {
    set box_a [$a getBBox]
    foreach b $all {
      set box_b [$b getBBox]
      if { [$a getName] < [$b getName] &&
        [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
        lappend errors "[$a getName] overlaps [$b getName]"
      }
    }
  }
  return $errors
}
