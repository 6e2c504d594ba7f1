# Setup margins of the flow's repairs.
#
# The write queues' row latches open at the clock edge that launches their data, so each of
# them borrows time and its D pin has a setup slack of exactly zero, whatever the placement.
# repair_timing with a positive -setup_margin counts all 2,440 of them as violators that no
# move can mend: run R's closure ECO repeated 20,000 iterations over them in each pass and
# took 100 minutes. Here the margin is added to each clock's setup uncertainty instead, and
# repair_timing runs with a margin of -1 ps. That leaves the borrowing latches out and repairs
# every other path, the latches' Q paths with their borrowed time among them, to the same
# margin as before. The uncertainties in force are read back from the constraints (write_sdc),
# so that the functional and the test constraints keep their own.

namespace eval kh {}

set ::kh::latch_margin -0.001

# the setup uncertainty of each clock in the constraints now loaded
proc ::kh::setup_uncertainties {} {
  set file [file join $::env(RESULTS_DIR) setup_margin_[pid].sdc]
  write_sdc -no_timestamp $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  file delete $file
  set values {}
  foreach line [split $text "\n"] {
    if { [regexp {^set_clock_uncertainty -setup ([-0-9.eE]+) (\S+)$} $line -> value clock] } {
      dict set values [string trim $clock "{}"] $value
    }
  }
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if { ![dict exists $values $name] } {
      utl::error FLW 970 "Setup margin: no setup uncertainty of clock $name in the constraints."
    }
  }
  return $values
}

# run BODY with MARGIN added to every clock's setup uncertainty, then restore them
proc ::kh::with_setup_margin { margin body } {
  set base [::kh::setup_uncertainties]
  dict for { clock value } $base {
    set_clock_uncertainty -setup [expr { $value + $margin }] [get_clocks $clock]
  }
  puts [format "Setup margin %.3f ns as uncertainty on %s" $margin [dict keys $base]]
  set code [catch { uplevel 1 $body } result options]
  dict for { clock value } $base {
    set_clock_uncertainty -setup $value [get_clocks $clock]
  }
  return -options $options $result
}

# repair_timing -setup to MARGIN, with the borrowing latches left out
proc ::kh::repair_setup { margin args } {
  ::kh::with_setup_margin $margin [list repair_timing -setup -setup_margin $::kh::latch_margin {*}$args]
}
