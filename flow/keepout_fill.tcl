# POST_DENSITY_FILL_TCL: filler cells at the keep-out
# The keep-out stays empty on every layer. A filler cell flush with its east edge reaches into
# it with its NWell and pSD shapes, 0.07 to 0.24 um past the cell's outline (235 shapes on run
# H's GDS). Each filler within KEEPOUT_FILL_REACH um of the keep-out is removed; the rows then
# start with a gap, which no rule forbids. Other cells there are listed, since their wells
# would reach in too, and make the step fail.
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reach [::kh::dbu $::kh::keepout_reach]
lassign [lmap value $::kh::keepout { ::kh::dbu $value }] kx1 ky1 kx2 ky2
set removed 0
set others {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box xMin] >= $kx2 + $reach || [$box xMax] <= $kx1 - $reach ||
       [$box yMin] >= $ky2 + $reach || [$box yMax] <= $ky1 - $reach } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isPad] || [string match sg13g2_IOPad* [$master getName]] } {
    continue
  }
  if { [string match sg13g2_fill_* [$master getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    lappend others "[$inst getName] ([$master getName])"
  }
}
puts "Keep-out: $removed filler cells within [::kh::um $reach] um of it removed."
if { [llength $others] > 0 } {
  utl::error FLW 970 "Cells other than fillers within reach of the keep-out: [join $others {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
