source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]

# Flops that face a pad are fixed in front of it for global placement only. Left to the
# placer, the output registers and the SPI slave settle in the spine, millimetres away;
# regions in the south band broke legalisation.
proc ::kh::is_flop { inst } {
  return [expr { [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" }]
}

proc ::kh::pad_registers { pad } {
  set flops {}
  set p2c [$pad findITerm p2c]
  set c2p [$pad findITerm c2p]
  if { $p2c ne "NULL" && [$p2c getNet] ne "NULL" } {
    foreach iterm [[$p2c getNet] getITerms] {
      if { [[$iterm getMTerm] getName] eq "D" && [::kh::is_flop [$iterm getInst]] } {
        lappend flops [$iterm getInst]
      }
    }
  }
  if { $c2p ne "NULL" && [$c2p getNet] ne "NULL" } {
    set driver [::kh::driver [$c2p getNet]]
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      if { [::kh::is_flop $inst] } {
        lappend flops $inst
      } else {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            set source [::kh::driver [$iterm getNet]]
            if { $source ne "NULL" && [::kh::is_flop [$source getInst]] } {
              lappend flops [$source getInst]
            }
          }
        }
      }
    }
  }
  return $flops
}

# rows as { y x_min x_max orient }
set ::kh::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::kh::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
array unset ::kh::used
array set ::kh::used {}

proc ::kh::free_spot { target_x target_y width } {
  set site [::kh::dbu $::kh::site_width]
  set best ""
  foreach row $::kh::rows {
    lassign $row y x1 x2 orient
    set x [expr { min(max($target_x - $width / 2, $x1), $x2 - $width) }]
    set x [expr { $x1 + (($x - $x1) / $site) * $site }]
    if { $x < $x1 } {
      continue
    }
    # nearest free position either way
    set key "$y,$x1"
    set taken [expr { [info exists ::kh::used($key)] ? $::kh::used($key) : {} }]
    foreach step { 0 1 -1 } {
      set candidate $x
      while { $candidate >= $x1 && $candidate + $width <= $x2 } {
        set clash 0
        foreach span $taken {
          lassign $span a b
          if { $candidate < $b && $candidate + $width > $a } {
            set clash 1
            break
          }
        }
        if { !$clash || $step == 0 } {
          break
        }
        set candidate [expr { $candidate + $step * $site }]
      }
      if { $clash || $candidate < $x1 || $candidate + $width > $x2 } {
        continue
      }
      set distance [expr { abs($candidate + $width / 2 - $target_x) + abs($y - $target_y) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $candidate $y $orient $key]
      }
    }
  }
  return $best
}

set placed 0
foreach entry [::kh::read_pad_list $::env(PAD_LIST)] {
  lassign $entry side name
  if { $name eq "-" } {
    continue
  }
  set pad [::kh::pad_instance $block $name]
  set box [$pad getBBox]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  switch $side {
    north { set target [list $centre_x [::kh::dbu $::kh::core_ury]] }
    south { set target [list $centre_x [::kh::dbu $::kh::core_lly]] }
    east { set target [list [::kh::dbu $::kh::core_urx] $centre_y] }
    west { set target [list [::kh::dbu $::kh::core_llx] $centre_y] }
  }
  foreach flop [::kh::pad_registers $pad] {
    if { [$flop getPlacementStatus] eq "FIRM" } {
      continue
    }
    set width [[$flop getMaster] getWidth]
    set spot [::kh::free_spot {*}$target $width]
    if { $spot eq "" } {
      utl::error FLW 950 "No free site in front of pad $name for [$flop getName]."
    }
    lassign $spot distance x y orient key
    lappend ::kh::used($key) [list $x [expr { $x + $width }]]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr placed
  }
}
puts "Pad registers: $placed flops fixed in front of their pads."

# the combiner beside the channel's north mouth (COMBINER_REGION)
if { [::kh::env_or COMBINER_REGION 0] } {
  source [file join [file dirname [info script]] combiner_region.tcl]
}

# register groups on either side of the top bank row, for global placement only (PLACE_REGIONS)
if { [::kh::env_or PLACE_REGIONS 0] } {
  source [file join [file dirname [info script]] place_regions.tcl]
}
