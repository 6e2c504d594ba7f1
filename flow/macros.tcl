source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# keep-out
# The placement blockage reaches keepout_reach past its east and south edges, so that the
# legaliser puts no cell there in any stage, repair and ECO cells included.
lassign [lmap value $::kh::keepout { ::kh::dbu $value }] x1 y1 x2 y2
set reach [::kh::dbu $::kh::keepout_reach]
odb::dbBlockage_create $block $x1 [expr { $y1 - $reach }] [expr { $x2 + $reach }] $y2
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] in { ROUTING CUT } } {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

proc place_fixed { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [::kh::dbu $x] [::kh::dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-40s %s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

# interleaver banks, pins to the spine
foreach inst [::kh::macros $block $::kh::bank_master] {
  set n [::kh::bank_index $inst]
  if { $n < 4 } {
    place_fixed $inst $::kh::bank_x($n) $::kh::top_row_y R0
  } else {
    place_fixed $inst $::kh::bank_x($n) $::kh::bottom_row_y MX
  }
}

# FIFOs and table, pins south to the band's logic
foreach inst [::kh::macros $block $::kh::fifo_master] {
  if { [string match *u_fifo_core* [$inst getName]] } {
    place_fixed $inst $::kh::fifo_core_x $::kh::north_macro_y R0
  } elseif { [string match *u_fifo_enh* [$inst getName]] } {
    place_fixed $inst $::kh::fifo_enh_x $::kh::north_macro_y R0
  } else {
    utl::error FLW 920 "FIFO macro [$inst getName] belongs to neither layer."
  }
}
foreach inst [::kh::macros $block $::kh::table_master] {
  place_fixed $inst $::kh::table_x $::kh::north_macro_y R0
}

set errors [::kh::macro_rule_errors $block]
foreach error $errors {
  puts "Floorplan rule broken: $error"
}
if { [llength $errors] > 0 } {
  utl::error FLW 921 "[llength $errors] floorplan rules broken."
}
