# Chip ports on their bond pads' Metal5 plate.
# The floorplan gives each signal port one pin, on its bond pad's TopMetal2 plate. The bond pad
# (the platform's bondpad_70x70) is a stack of plates on Metal2 to TopMetal2 joined by vias, so
# its Metal5 plate is the same node; the port's pin is moved there, below the signal layers'
# top, once routing is done (the router needs no access to it: the pad cell's pin and the bond
# pad's pin overlap). Supply ports stay where the pad ring puts them.
namespace eval ::kh {}

proc ::kh::ports_to_layer { block layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $layer eq "NULL" } {
    utl::error FLW 960 "No layer $layer_name for the ports."
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    set pins [$bterm getBPins]
    if { [llength $pins] != 1 } {
      utl::error FLW 961 "Port [$bterm getName] has [llength $pins] pins, expected 1."
    }
    set pin [lindex $pins 0]
    set boxes [$pin getBoxes]
    if { [llength $boxes] != 1 } {
      utl::error FLW 962 "Port [$bterm getName] has [llength $boxes] shapes, expected 1."
    }
    set box [lindex $boxes 0]
    if { [$box getTechLayer] eq $layer } {
      continue
    }
    # the pin must lie on a bond pad of the port's net
    set on_bond_pad 0
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] ne $::env(IO_BONDPAD_NAME) } {
        continue
      }
      set bounds [$inst getBBox]
      if { [$box xMin] >= [$bounds xMin] && [$box xMax] <= [$bounds xMax] &&
        [$box yMin] >= [$bounds yMin] && [$box yMax] <= [$bounds yMax] } {
        set on_bond_pad 1
      }
    }
    if { !$on_bond_pad } {
      utl::error FLW 963 "Port [$bterm getName] does not stand on a bond pad of its net."
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus $status
    incr moved
  }
  puts "Ports: $moved signal ports moved to their bond pads' $layer_name plate."
}
