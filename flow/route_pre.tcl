source [file join [file dirname [info script]] fastroute.tcl]

# The routing stages derate Metal2 by 0.3, not 0.5. The nets across the top row have no other
# way than its channel, which holds only their buffers. Run R6's placement put 421 nets across
# it, and at 0.5 the global router needed 36 extra rounds and took many of them over the banks
# and down the 10 um gap between two of them, up to 3.4 mm further each (4.57 m of wire). At
# 0.3 the same database needed 6 rounds and 4.33 m, with Metal2 at 15% of its capacity.
set_global_routing_layer_adjustment Metal2 0.3

# The stage's main route accepts the overflow that is left after its rounds and leaves it to
# the detailed router, but its last incremental route is called without -allow_congestion
# and stops on that same overflow (GRT-0116), so it gets the same allowance here. That call
# also resets the router to 50 congestion rounds, which every incremental route of the
# antenna repair then spent on the same overflow (over 25 minutes for the first), so the
# incremental routes get 3.
if { [info commands ::kh::global_route_stock] eq "" } {
  rename ::global_route ::kh::global_route_stock
  proc ::global_route { args } {
    if { "-end_incremental" in $args } {
      if { "-allow_congestion" ni $args } {
        lappend args -allow_congestion
      }
      if { "-congestion_iterations" ni $args } {
        lappend args -congestion_iterations 3
      }
    }
    return [uplevel 1 [list ::kh::global_route_stock {*}$args]]
  }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set metal4_tracks [$block findTrackGrid $metal4]

# The global router blocks a macro's layer across the bounding box of its obstructions. The
# SRAMs' Metal4 obstructions are supply straps 2.3 um wide at a 5.6 um pitch, so Metal4 over
# them was taken as full, and the nets that cross the top row were not cleared in 100 rounds.
# For routing, each SRAM takes a copy of its view without Metal4 obstructions, and each strap
# becomes an obstruction of the block; route_post.tcl restores both.
set views [file join $::env(RESULTS_DIR) route_views]
file mkdir $views

# The timer compares the arcs of the old and new view at a swap, so the copy has Liberty too:
# the kit's, renamed, at each of the flow's corners.
proc ::kh::read_route_timing { master_name } {
  set views [file join $::env(RESULTS_DIR) route_views]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  foreach corner $::env(CORNERS) {
    set pattern [dict get { slow *_slow_1p08V_125C.lib fast *_fast_1p32V_m55C.lib } $corner]
    set lib [lindex [glob $kit/[string map [list * $master_name] $pattern]] 0]
    set copy $views/${master_name}_route_$corner.lib
    if { ![file exists $copy] } {
      set source [open $lib]
      set text [read $source]
      close $source
      regsub {library\s*\(\s*([^)\s]+)\s*\)} $text {library(\1_route)} text
      regsub "cell\\s*\\(\\s*$master_name\\s*\\)" $text "cell(${master_name}_route)" text
      set target [open $copy w]
      puts -nonewline $target $text
      close $target
    }
    read_liberty -corner $corner $copy
  }
}
# Only the bank rows' SRAMs take the view: the nets across the bank rows need Metal4 over them.
# The SRAMs in the north band keep their own views, which block Metal4, so that nets go round
# them: over the table SRAM the routers laid vertical wiring that crossed its Metal5 supply
# straps the wrong way (run F: 35 shorts after the ECO, runs/rc_model.rst).
foreach master_name [list $::kh::bank_master] {
  set master [[ord::get_db] findMaster $master_name]
  set copy_name ${master_name}_route
  if { [[ord::get_db] findMaster $copy_name] eq "NULL" } {
    set source [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master_name.lef]
    set lef [open $views/$copy_name.lef w]
    set in_obstructions 0
    set skip 0
    while { [gets $source line] >= 0 } {
      if { [regexp {^\s*OBS\s*$} $line] } {
        set in_obstructions 1
      } elseif { $in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
        set skip [expr { $layer eq "Metal4" }]
      } elseif { $in_obstructions && [regexp {^\s*END\s*$} $line] } {
        set in_obstructions 0
        set skip 0
      }
      if { !$skip } {
        puts $lef [string map [list "MACRO $master_name" "MACRO $copy_name" "END $master_name" "END $copy_name"] $line]
      }
    }
    close $source
    close $lef
    read_lef $views/$copy_name.lef
  }
  ::kh::read_route_timing $master_name
  set copy [[ord::get_db] findMaster $copy_name]

  set height [$master getHeight]
  set straps [lmap box [$master getObstructions] {
    expr { [$box getTechLayer] eq $metal4 ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue] }
  }]
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq $metal4 } {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # The global router takes a GCell's Metal4 capacity down by the width of each shape alone, so
  # the 0.26 um gaps between an SRAM's supply pins and its straps still count as track room. In
  # run R3's main route 32 GCell columns over the bank SRAMs kept one track where the detailed
  # router has none. The ECO's antenna repair laid a net up such a column over bank 4, the
  # detailed route crossed the Metal5 straps there in wrong-way Metal5 (20 shorts at sign-off),
  # and each later pass laid the net in the same column again. Every gap between two Metal4
  # shapes that holds no track at legal spacing is blocked too, which leaves the global router
  # no Metal4 over the bank SRAMs.
  lassign [$metal4_tracks getGridPatternX 0] track_origin track_count track_step
  set wire [$metal4 getWidth]
  set reach [expr { 2 * [$metal4 getSpacing [$master getWidth] $height] + $wire + $track_step }]
  set gaps 0
  foreach inst [::kh::macros $block $master_name] {
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    if { $orient ni { R0 MX } } {
      utl::error FLW 980 "[$inst getName] is $orient; the straps are copied for R0 and MX only."
    }
    set shapes {}
    foreach box [concat $straps $pins] {
      lassign $box x1 y1 x2 y2
      if { $orient eq "MX" } {
        lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
      }
      lappend shapes [list [expr { $x0 + $x1 }] [expr { $y0 + $y1 }] [expr { $x0 + $x2 }] [expr { $y0 + $y2 }]]
    }
    foreach strap [lrange $shapes 0 [llength $straps]-1] {
      odb::dbObstruction_create $block $metal4 {*}$strap
    }

    # narrow gaps
    set shapes [lsort -integer -index 0 $shapes]
    set count [llength $shapes]
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $shapes $i] left_x1 left_y1 left_x2 left_y2
      for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        lassign [lindex $shapes $j] right_x1 right_y1 right_x2 right_y2
        if { $right_x1 - $left_x2 > $reach } {
          break
        }
        set y1 [expr { max($left_y1, $right_y1) }]
        set y2 [expr { min($left_y2, $right_y2) }]
        if { $right_x1 <= $left_x2 || $y2 <= $y1 } {
          continue
        }
        set run [expr { $y2 - $y1 }]
        set low [expr { $left_x2 + [$metal4 getSpacing [expr { $left_x2 - $left_x1 }] $run] + $wire / 2 }]
        set high [expr { $right_x1 - [$metal4 getSpacing [expr { $right_x2 - $right_x1 }] $run] - $wire / 2 }]
        set track [expr { $track_origin + $track_step * int(ceil(double($low - $track_origin) / $track_step)) }]
        if { $track > $high } {
          odb::dbObstruction_create $block $metal4 $left_x2 $y1 $right_x1 $y2
          incr gaps
        }
      }
    }

    if { ![$inst swapMaster $copy] } {
      utl::error FLW 981 "[$inst getName] does not take the routing view $copy_name."
    }
  }
  puts "Routing: $master_name with [llength $straps] Metal4 straps as block obstructions, and $gaps gaps\
    without a legal Metal4 track blocked in its copies."
}
