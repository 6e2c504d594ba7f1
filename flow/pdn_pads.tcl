source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# One strap from the ring into each core supply pad. pdngen's own pad connection ties the
# ring to every pad and filler of the east and west sides. VDD (outer ring) reaches the
# pad's TopMetal2 pin; VSS (inner ring) reaches the TopMetal1 bus nearest the core, over
# the VDD ring on TopMetal1 on the north and south sides.
set strap_width 30.0
set strap_min_width 10.0
set clearance 2.0
set pin_depth(VDD) 38.5
set pin_depth(VSS) 20.0
set bus_depth 2.0

proc ::kh::rect { x1 y1 x2 y2 } {
  return [list [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] \
    [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
}

# Vias of a net with a cut on the given layer that overlap a box are removed: where a core strap
# crosses the ring inside a pad strap, pdngen's TopVia2 array and the pad strap's own overlapped
# on grids of their own, and the deck found 24 TV2.a and TV2.b markers at two south supply pads.
proc ::kh::clear_vias { net cut_layer x1 y1 x2 y2 } {
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 ||
        [$box yMin] >= $y2 } {
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      set cuts [lmap shape [$via getBoxes] {
        expr { [[$shape getTechLayer] getName] eq $cut_layer ? 1 : [continue] }
      }]
      if { [llength $cuts] > 0 } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  return $removed
}

# TopVia2 array
proc ::kh::via_array { swire name rect } {
  set tech [ord::get_db_tech]
  lassign [lmap value $rect { ::kh::dbu $value }] x1 y1 x2 y2
  set cleared [::kh::clear_vias [$swire getNet] TopVia2 $x1 $y1 $x2 $y2]
  if { $cleared > 0 } {
    puts "Supply pads: $cleared TopVia2 arrays under $name removed."
  }
  set cut 900
  set spacing 1060
  set enclosure 550
  set columns [expr { ($x2 - $x1 - 2 * $enclosure + $spacing) / ($cut + $spacing) }]
  set rows [expr { ($y2 - $y1 - 2 * $enclosure + $spacing) / ($cut + $spacing) }]
  if { $columns < 1 || $rows < 1 } {
    utl::error FLW 940 "No room for a TopVia2 array in $name."
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }] STRIPE
}

# widest stretch of [from, to] clear of other nets across a band
proc ::kh::free_stretch { net layer band across from to vertical } {
  lassign $band b1 b2
  set blocked {}
  foreach other [[ord::get_db_block] getNets] {
    if { $other eq $net || [$other getSigType] ni { POWER GROUND } } {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $layer } {
          continue
        }
        if { $vertical } {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] c1 c2 a1 a2
        } else {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] c1 c2 a1 a2
        }
        if { [::kh::um $c2] > $b1 && [::kh::um $c1] < $b2 } {
          lappend blocked [list [expr { [::kh::um $a1] - $across }] \
            [expr { [::kh::um $a2] + $across }]]
        }
      }
    }
  }
  set best {}
  set start $from
  foreach span [concat [lsort -real -index 0 $blocked] [list [list $to $to]]] {
    lassign $span s1 s2
    set end [expr { min($s1, $to) }]
    if { $end > $start && ($best eq "" || $end - $start > [lindex $best 1] - [lindex $best 0]) } {
      set best [list $start $end]
    }
    set start [expr { max($start, $s2) }]
  }
  return $best
}

set die_width $::kh::die_width
set die_height $::kh::die_height
set pad_edge [expr { $::kh::pad_row_offset + $::kh::pad_depth }]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "sg13g2_IOPadVdd" } {
    set net [$block findNet VDD]
  } elseif { $master eq "sg13g2_IOPadVss" } {
    set net [$block findNet VSS]
  } else {
    continue
  }
  set name [$net getName]
  set swire [lindex [$net getSWires] 0]
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ::kh::um $value }] \
    px1 py1 px2 py2

  # side and inner edge
  if { abs($py2 - ($die_height - $::kh::pad_row_offset)) < 1 } {
    set side north
  } elseif { abs($py1 - $::kh::pad_row_offset) < 1 } {
    set side south
  } elseif { abs($px2 - ($die_width - $::kh::pad_row_offset)) < 1 } {
    set side east
  } elseif { abs($px1 - $::kh::pad_row_offset) < 1 } {
    set side west
  } else {
    utl::error FLW 941 "Supply pad [$inst getName] is on no side."
  }
  set vertical [expr { $side in { north south } }]
  switch $side {
    north { set edge $py1; set into 1 }
    south { set edge $py2; set into -1 }
    east { set edge $px1; set into 1 }
    west { set edge $px2; set into -1 }
  }

  # facing ring segment
  set ring_layer [expr { $vertical ? "TopMetal2" : "TopMetal1" }]
  set ring ""
  foreach shape [$swire getWires] {
    if { [$shape isVia] || [$shape getWireShapeType] ne "RING" ||
      [[$shape getTechLayer] getName] ne $ring_layer } {
      continue
    }
    set r [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
      ::kh::um $value
    }]
    set near [expr { $vertical ? ([lindex $r 1] + [lindex $r 3]) / 2 :
      ([lindex $r 0] + [lindex $r 2]) / 2 }]
    if { $ring eq "" || abs($near - $edge) < abs($ring_near - $edge) } {
      set ring $r
      set ring_near $near
    }
  }
  if { $ring eq "" } {
    utl::error FLW 942 "No $name ring faces pad [$inst getName]."
  }
  lassign $ring rx1 ry1 rx2 ry2
  set ring_far [expr { $vertical ? ($into > 0 ? $ry1 : $ry2) : ($into > 0 ? $rx1 : $rx2) }]
  set pin_end [expr { $edge + $into * $pin_depth($name) }]

  # strap
  set layer [expr { $name eq "VSS" && $vertical ? "TopMetal1" : "TopMetal2" }]
  if { $vertical } {
    set along [list [expr { $px1 + 7.5 }] [expr { $px2 - 7.5 }]]
  } else {
    set along [list [expr { $py1 + 7.5 }] [expr { $py2 - 7.5 }]]
  }
  set stretch [::kh::free_stretch $net $layer [lsort -real [list $ring_far $pin_end]] \
    $clearance {*}$along $vertical]
  if { $stretch eq "" || [lindex $stretch 1] - [lindex $stretch 0] < $strap_min_width } {
    utl::error FLW 943 "No room for a strap from the $name ring to [$inst getName]."
  }
  lassign $stretch s1 s2
  set middle [expr { ($s1 + $s2) / 2 }]
  set half [expr { min($strap_width, $s2 - $s1) / 2 }]
  set a1 [::kh::snap [expr { $middle - $half }] $::kh::grid]
  set a2 [::kh::snap [expr { $middle + $half }] $::kh::grid]
  if { $vertical } {
    set strap [::kh::rect $a1 $ring_far $a2 $pin_end]
  } else {
    set strap [::kh::rect $ring_far $a1 $pin_end $a2]
  }
  lassign [lmap value $strap { ::kh::dbu $value }] x1 y1 x2 y2
  odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE

  # vias to the ring and the pad bus
  if { $layer ne $ring_layer } {
    if { $vertical } {
      set overlap [list $a1 $ry1 $a2 $ry2]
    } else {
      set overlap [list $rx1 $a1 $rx2 $a2]
    }
    ::kh::via_array $swire pad_ring_via_$count $overlap
  }
  if { $name eq "VSS" && !$vertical } {
    set bus_end [expr { $edge + $into * $bus_depth }]
    ::kh::via_array $swire pad_bus_via_$count [::kh::rect $bus_end $a1 $pin_end $a2]
  }
  puts [format "Supply pad %s: %s strap on %s, %.1f um wide" [$inst getName] $name $layer \
    [expr { $a2 - $a1 }]]
  incr count
}
