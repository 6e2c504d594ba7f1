# Spare cells for a later change in metal alone: groups on a grid over the spine and the north
# band's logic, made after the chains are stitched so that no spare flop joins one. Every input
# is tied; the gates and tie cells are do-not-touch, and the flops stay free so that the clock
# tree takes them as sinks of clk_core.
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# one group: two register bits and logic for their next state
set spare_mix {
  flop sg13g2_sdfrbpq_1 2
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  aoi sg13g2_a21oi_1 1
  mux sg13g2_mux2_1 1
  xor sg13g2_xor2_1 1
}

# grid: two rows of ten in the spine, two rows of eight in the north band between the top row
# and the north macros, east of the keep-out, and a row of three beside the north macros' east
# end, where the input capture logic sits
set spare_points {}
foreach dy { -110.0 110.0 } {
  for { set column 0 } { $column < 10 } { incr column } {
    set x [expr { $::kh::core_llx + ($column + 0.5) * $::kh::core_width / 10.0 }]
    lappend spare_points [list $x [expr { $::kh::anchor(spine) + $dy }]]
  }
}
set north_left [expr { [lindex $::kh::keepout 2] + $::kh::macro_halo }]
foreach y [list [expr { $::kh::top_row_top + 80.0 }] [expr { $::kh::top_row_top + 230.0 }]] {
  for { set column 0 } { $column < 8 } { incr column } {
    set x [expr { $north_left + ($column + 0.5) * ($::kh::core_urx - $north_left) / 8.0 }]
    lappend spare_points [list $x $y]
  }
}

set table_east [expr { $::kh::table_x + $::kh::table_width + $::kh::macro_halo }]
for { set column 0 } { $column < 3 } { incr column } {
  set x [expr { $table_east + ($column + 0.5) * ($::kh::core_urx - $table_east) / 3.0 }]
  lappend spare_points [list $x [expr { $::kh::north_macro_y + 0.5 * $::kh::north_macro_height }]]
}

set clock_net [[[::kh::pad_of_port $block core_clk] findITerm p2c] getNet]
set made 0
set group 0
foreach point $spare_points {
  lassign $point x y
  set x [::kh::dbu [::kh::snap $x $::kh::site_width]]
  set y [::kh::dbu [::kh::snap $y $::kh::row_height]]
  set tied {}
  set resets {}
  set cells {}
  foreach { role master count } $spare_mix {
    for { set i 0 } { $i < $count } { incr i } {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${role}_$i]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "CLK" } {
          $iterm connect $clock_net
        } elseif { $pin eq "RESET_B" } {
          lappend resets $iterm
        } else {
          lappend tied $iterm
        }
      }
    }
  }

  # tie cells of at most eight loads each, the kit's fanout limit
  set ties {}
  for { set first 0 } { $first < [llength $tied] } { incr first 8 } {
    lappend ties [list sg13g2_tielo L_LO [lrange $tied $first [expr { $first + 7 }]]]
  }
  lappend ties [list sg13g2_tiehi L_HI $resets]
  foreach tie $ties {
    lassign $tie master pin loads
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_tie_[llength $cells]]
    set net [odb::dbNet_create $block spare_${group}_tie_[llength $cells]_net]
    [$inst findITerm $pin] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    lappend cells $inst
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if { [$inst findITerm CLK] eq "NULL" } {
      $inst setDoNotTouch 1
    }
    incr made
  }
  incr group
}
puts "Spare cells: $made cells in $group groups."
