# make flow-check-fail: CHECK_ODB with faults to FAULTY_ODB, expected reports to FAULTS_OUT
source [file join [file dirname [info script]] .. flow scan.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set expected {}

# banks off pitch and turned
foreach inst [::kh::macros $block $::kh::bank_master] {
  set n [::kh::bank_index $inst]
  if { $n == 1 } {
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    $inst setLocation [expr { [$box xMin] + [::kh::dbu 20] }] [$box yMin]
    $inst setPlacementStatus FIRM
    lappend expected "gap between banks 0 and 1"
  } elseif { $n == 6 } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    lappend expected "bank 6 is R0"
  }
}

# keep-out
lassign [lmap value $::kh::keepout { ::kh::dbu $value }] kx1 ky1 kx2 ky2
foreach inst [$block getInsts] {
  if { [::kh::is_scan_flop $inst] } {
    $inst setLocation [expr { ($kx1 + $kx2) / 2 }] [expr { ($ky1 + $ky2) / 2 }]
    lappend expected "[$inst getName] lies in the keep-out"
    break
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "Metal3" && [$box xMin] == $kx1 && [$box yMin] == $ky1 } {
    odb::dbObstruction_destroy $obstruction
    lappend expected "keep-out is open to routing on Metal3"
    break
  }
}

# pad order
set first [::kh::pad_of_port $block "rxc_label\[0\]"]
set second [::kh::pad_of_port $block "rxc_label\[1\]"]
set first_xy [list [[$first getBBox] xMin] [[$first getBBox] yMin]]
set second_xy [list [[$second getBBox] xMin] [[$second getBBox] yMin]]
foreach inst [list $first $second] {
  $inst setPlacementStatus PLACED
}
$first setLocation {*}$second_xy
$second setLocation {*}$first_xy
lappend expected "north pads stand in the wrong order"

# broken chain
set net [::kh::scan_in_net $block 3]
set scan_out [::kh::scan_out_pin $block 3]
for { set step 0 } { $step < 10 } { incr step } {
  set iterm [lindex [::kh::chain_loads $net $scan_out] 0]
  set net [[[$iterm getInst] findITerm Q] getNet]
}
$iterm disconnect
lappend expected "chain 3 breaks after"

# spare gate with an input off its tie cell
set spare [$block findInst spare_0_nand_0]
$spare setDoNotTouch 0
set iterm [$spare findITerm A]
$iterm disconnect
$iterm connect [[[::kh::pad_of_port $block scan_en] findITerm p2c] getNet]
lappend expected "spare input spare_0_nand_0/A is not tied"

# signal above Metal5
set net [::kh::scan_in_net $block 0]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [::kh::dbu 2000] [::kh::dbu 2000]
$encoder addPoint [::kh::dbu 2000] [::kh::dbu 2100]
$encoder end
lappend expected "is wired on TopMetal1"

# unplaced cells worth 8% of the core, over the utilization bound
set master [[ord::get_db] findMaster sg13g2_buf_16]
set core [$block getCoreArea]
set cell_area [expr { double([$master getWidth]) * [$master getHeight] }]
set count [expr { int(0.08 * [$core dx] * [$core dy] / $cell_area) }]
for { set n 0 } { $n < $count } { incr n } {
  odb::dbInst_create $block $master fault_area_$n
}
lappend expected "the outline is sized for"
lappend expected "fault_area_0/A is on no net"

write_db $::env(FAULTY_ODB)
set out [open $::env(FAULTS_OUT) w]
puts $out [join $expected \n]
close $out
puts "Planted [llength $expected] faults in $::env(FAULTY_ODB)"
