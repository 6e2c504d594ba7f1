# Power recovery of the first functional ECO pass: the long-wire buffers that repair_design put
# on the placed database (wire<N>) take the next smaller buffer where their path keeps setup
# slack to spare and the wire's slew stays low. Most of them were sized for the placement's
# estimate of a net that the route then laid shorter, and sg13g2_buf_8 draws about twice the
# internal power of sg13g2_buf_4 for each transition (typical Liberty, rise_power at the same
# load). The resized cells count as changed, so the pass estimates their nets again, repairs
# what they break with the rest, and routes them again.
#
# A buffer is sized down only when, after the change, the worst setup slack through its output
# is at least ECO_POWER_SLACK and the slew at its output and at every load of its net is at most
# ECO_POWER_SLEW, with both corners loaded; otherwise it gets its cell back.

namespace eval kh {}

proc ::kh::eco_power_worst_slew { net } {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc ::kh::eco_power { block slack_floor slew_limit } {
  set smaller { sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 }
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![string match wire* $name] || ![dict exists $smaller $master] || [$inst isDoNotTouch] } {
      continue
    }
    set output [get_pins -quiet $name/X]
    if { $output eq "" } {
      utl::error FLW 1001 "Power recovery: buffer $name has no output pin X."
    }
    set slack [get_property $output slack_max]
    if { $slack > $slack_floor } {
      lappend candidates [list $slack $name $master]
    }
  }
  set resized {}
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name master
    set target [dict get $smaller $master]
    replace_cell [get_cells $name] $target
    set output [get_pins $name/X]
    set net [get_nets -of_objects $output]
    set slack_after [get_property $output slack_max]
    set slew_after [::kh::eco_power_worst_slew $net]
    if { $slack_after < $slack_floor || $slew_after > $slew_limit } {
      replace_cell [get_cells $name] $master
      incr kept
      continue
    }
    dict incr resized "$master -> $target"
  }
  set count 0
  dict for { change number } $resized {
    puts "ECO power: $number $change"
    incr count $number
  }
  puts "ECO power: [llength $candidates] long-wire buffers with setup slack over $slack_floor ns,\
$count sized down, $kept kept at their size (slack under $slack_floor ns or slew over $slew_limit ns after the change)."
  return $count
}
