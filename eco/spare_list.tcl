# make spare-list: the spare cells of a database, found by their name prefix, with their place,
# whether a change has put them in use, and the net of each input. SPARE_ODB, SPARE_LIST_OUT
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

set rows {}
set flops 0
set free 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set inputs {}
  set state free
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1 } {
      set state "in use"
    }
    if { [$iterm isInputSignal] && $net ne "NULL" } {
      lappend inputs "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  if { $state eq "free" } {
    incr free
  }
  if { [$inst findITerm CLK] ne "NULL" } {
    incr flops
  }
  lappend rows [join [list [$inst getName] [[$inst getMaster] getName] [format %.2f [::kh::um $x]] \
    [format %.2f [::kh::um $y]] $state [join $inputs " "]] ,]
}
if { [llength $rows] == 0 } {
  utl::error FLW 991 "No spare cells in $::env(SPARE_ODB)."
}
set out [open $::env(SPARE_LIST_OUT) w]
puts $out "# spare cells of $::env(SPARE_ODB): name,master,x_um,y_um,state,inputs"
foreach row [lsort $rows] {
  puts $out $row
}
close $out
puts "Spare list: [llength $rows] cells, $flops of them flops, $free free, in $::env(SPARE_LIST_OUT)"
