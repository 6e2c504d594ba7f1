# Register groups on either side of the top bank row, sourced by pad_registers.tcl when
# PLACE_REGIONS is 1 (off: see flow/config.mk).
# The row is a wall 3 mm long whose only way through is the channel at its east end, but the
# placer and the resizer see every wire as a straight line across it. Left alone, they put
# registers of the interleaver's address generators and seed logic in the north band and
# registers of the register file and the datapath in the spine; on the first floorplan with
# the SRAM pins facing south, 355 nets were routed round the row with over 1 mm of detour
# each (8.5 mm at most), and global-route setup slack was -7.0 ns. Each group below must stay
# on its side of the row, so that only the nets between the groups go round it.
# Only registers keep their module's name after flat synthesis; the logic follows them.
# Each movable cell joins a group, since the placer keeps every cell that is in no group outside
# all regions: first the logic in the fan-in of the named registers, then the cells nearest to a
# cell with a group (breadth first, over nets of at most 40 pins). A first version that went
# breadth first from the start split cones between the sides: 1,698 nets crossed the row.
proc ::kh::region_groups { block named } {
  array set group {}
  set frontier {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in { FIRM LOCKED COVER } || [[$inst getMaster] isBlock] ||
      [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set name [$inst getName]
    foreach { key patterns } $named {
      if { [::kh::is_flop $inst] } {
        foreach pattern $patterns {
          if { [string match $pattern $name] } {
            set group($name) $key
            lappend frontier $inst
            break
          }
        }
        if { [info exists group($name)] } {
          break
        }
      }
    }
  }
  # first the fan-in cone of each register, back to the registers that feed it, so that the
  # groups part at register outputs
  while { [llength $frontier] > 0 } {
    set next {}
    foreach inst $frontier {
      set key $group([$inst getName])
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ni { SIGNAL } || [llength [$net getITerms]] > 40 } {
          continue
        }
        set driver [::kh::driver $net]
        if { $driver eq "NULL" } {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if { [info exists group($source_name)] || [::kh::is_flop $source] ||
          [$source getPlacementStatus] in { FIRM LOCKED COVER } || [[$source getMaster] getType] ne "CORE" } {
          continue
        }
        set group($source_name) $key
        lappend next $source
      }
    }
    set frontier $next
  }
  # then the rest, such as logic that drives only SRAM pins, from every cell with a group
  set frontier {}
  foreach inst [$block getInsts] {
    if { [info exists group([$inst getName])] } {
      lappend frontier $inst
    }
  }
  while { [llength $frontier] > 0 } {
    set next {}
    foreach inst $frontier {
      set key $group([$inst getName])
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ni { SIGNAL } } {
          continue
        }
        set iterms [$net getITerms]
        if { [llength $iterms] > 40 } {
          continue
        }
        foreach other $iterms {
          set neighbour [$other getInst]
          set other_name [$neighbour getName]
          if { [info exists group($other_name)] || [$neighbour getPlacementStatus] in { FIRM LOCKED COVER } ||
            [[$neighbour getMaster] getType] ne "CORE" } {
            continue
          }
          set group($other_name) $key
          lappend next $neighbour
        }
      }
    }
    set frontier $next
  }
  return [array get group]
}

proc ::kh::region { block name boxes members } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { ::kh::dbu $value }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Region $name: [llength $members] cells."
}

set named {
  kh_north { u_core.u_datapath.* u_core.u_regfile.* u_core.u_spi.* u_core.u_fifo_* u_core.u_nuc_table.* u_core.u_rx_* u_core.u_reset_rx.* }
  kh_south { u_core.u_interleaver.* u_core.u_reset_core.* }
}
array set member [::kh::region_groups $block $named]
set lists [dict create kh_north {} kh_south {}]
set free 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { FIRM LOCKED COVER } || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  if { [info exists member([$inst getName])] } {
    dict lappend lists $member([$inst getName]) $inst
  } else {
    # a cell that reaches no named register, such as an SRAM's tie cell, joins the side of
    # the fixed cells it is wired to
    set side kh_south
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni { SIGNAL } } {
        continue
      }
      foreach other [$net getITerms] {
        if { [::kh::um [lindex [[$other getInst] getLocation] 1]] > $::kh::top_row_top &&
          [[$other getInst] getPlacementStatus] in { FIRM LOCKED COVER } } {
          set side kh_north
        }
      }
    }
    dict lappend lists $side $inst
    incr free
  }
}
puts "Regions: $free cells reach no named register and join the side of the fixed cells they are wired to."

lassign $::kh::keepout kx1 ky1 kx2 ky2
set north_y [expr { $::kh::top_row_top + $::kh::macro_halo }]
set south_y [expr { $::kh::top_row_y - $::kh::macro_halo }]
::kh::region $block kh_north [list \
  [list $::kh::core_llx $north_y $::kh::core_urx [expr { $ky1 - $::kh::macro_halo }]] \
  [list [expr { $kx2 + $::kh::macro_halo }] [expr { $ky1 - $::kh::macro_halo }] $::kh::core_urx $::kh::core_ury]] \
  [dict get $lists kh_north]
::kh::region $block kh_south [list [list $::kh::core_llx $::kh::core_lly $::kh::core_urx $south_y]] \
  [dict get $lists kh_south]
# the hooks share one scope with the flow's own scripts
unset -nocomplain named member lists free side north_y south_y kx1 ky1 kx2 ky2
