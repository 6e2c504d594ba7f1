source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Nets across a bank row get a buffer in its channel (channel_buffers.tcl); a second global
# placement with the buffers held then draws each side's cells towards the channel. The pad
# registers stay held through it.
if { [::kh::env_or CHANNEL_BUFFERS 1] } {
  source [file join [file dirname [info script]] channel_buffers.tcl]
  ::kh::channel_rows
  ::kh::channel_buffers top first
  ::kh::channel_buffers bottom first
  set kh_blockages [::kh::channel_blockages]
  do_placement $::global_placement_args
  foreach kh_blockage $kh_blockages {
    odb::dbBlockage_destroy $kh_blockage
  }
}

# The regions (combiner_region.tcl, place_regions.tcl) serve global placement only: cells
# that the resizer adds later join no group, and the legaliser would keep them out of every
# region.
set kh_removed 0
foreach kh_group [$block getGroups] {
  odb::dbGroup_destroy $kh_group
}
foreach kh_region [$block getRegions] {
  odb::dbRegion_destroy $kh_region
  incr kh_removed
}
puts "Regions: $kh_removed removed after global placement."

# pad registers and channel buffers free again
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [string match CORE* [[$inst getMaster] getType]] } {
    $inst setPlacementStatus PLACED
  }
}

if { [::kh::env_or CHANNEL_BUFFERS 1] } {
  ::kh::split_clock_gates
  ::kh::channel_buffers top second
  ::kh::channel_buffers bottom second
}

source [file join [file dirname [info script]] scan_stitch.tcl]

if { [::kh::env_or CHANNEL_BUFFERS 1] } {
  ::kh::channel_buffers top scan
  ::kh::channel_buffers bottom scan
  foreach inst [::kh::channel_buffer_insts] {
    $inst setPlacementStatus PLACED
  }
  ::kh::channel_trim_rows
}

source [file join [file dirname [info script]] spare_cells.tcl]
