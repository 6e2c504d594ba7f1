namespace eval ::kh {}

# Supply pins of cells added after the power grid, to VDD and VSS. global_connect skips a cell
# marked dont_touch (ODB-0383), as the output pads' hold delay cells are, so each such cell is
# released for the connection and marked again. The pins are the cells' rails, which abut the
# rows' rails, so no wiring changes.
proc ::kh::connect_supplies { block } {
  set held {}
  foreach inst [$block getInsts] {
    if { ![$inst isDoNotTouch] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
        lappend held $inst
        $inst setDoNotTouch 0
        break
      }
    }
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
        incr open
      }
    }
  }
  if { $open > 0 } {
    utl::error FLW 964 "$open supply pins still open after global_connect."
  }
  puts "Supplies: [llength $held] dont_touch cells connected; no supply pin open."
}
