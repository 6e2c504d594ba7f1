source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]

# the SRAMs' own views back, and the block's copies of their Metal4 straps removed
set removed 0
foreach master_name [list $::kh::bank_master] {
  set master [[ord::get_db] findMaster $master_name]
  foreach corner $::env(CORNERS) {
    read_liberty -corner $corner [file join $::env(RESULTS_DIR) route_views ${master_name}_route_$corner.lib]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "${master_name}_route" } {
      continue
    }
    if { ![$inst swapMaster $master] } {
      utl::error FLW 982 "[$inst getName] does not take its view $master_name back."
    }
    set bounds [$inst getBBox]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box getTechLayer] eq $metal4 && [$box xMin] >= [$bounds xMin] && [$box xMax] <= [$bounds xMax] &&
        [$box yMin] >= [$bounds yMin] && [$box yMax] <= [$bounds yMax] } {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
  }
}
puts "Routing: SRAM views restored, $removed strap obstructions removed."
