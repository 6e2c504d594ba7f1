set block [ord::get_db_block]

# The register groups (place_regions.tcl) serve global placement only: cells that the resizer
# adds later join no group, and the legaliser would keep them out of every region.
set kh_removed 0
foreach kh_group [$block getGroups] {
  odb::dbGroup_destroy $kh_group
}
foreach kh_region [$block getRegions] {
  odb::dbRegion_destroy $kh_region
  incr kh_removed
}
puts "Regions: $kh_removed removed after global placement."

# pad registers free again
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [string match CORE* [[$inst getMaster] getType]] } {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
