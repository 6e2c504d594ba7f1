# openroad -exit scripts/clock_cells.tcl: the cells of each clock's tree by kind and the levels
# from its pad to the registers and latches, from CLOCK_ODB; fails where a register, latch or
# SRAM clock pin is reached from no clock pad
set odb_file [expr { [info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/kholm_ti/final.odb" }]
read_db $odb_file
set block [ord::get_db_block]

proc kind { master } {
  switch -glob $master {
    sg13g2_buf_* { return "buffer [string range $master 7 end]" }
    sg13g2_dlygate* { return "delay cell" }
    sg13g2_*lgcp* { return "clock gate" }
    sg13g2_mux2* { return "test clock mux" }
    sg13g2_inv_* { return "inverter" }
    sg13g2_dllrq* { return "lockup latch" }
    sg13g2_dlh* { return "latch" }
    default { return "" }
  }
}

# the clock pads' core-side nets; a test clock mux is counted in the tree of its functional input
set reached [dict create]
foreach port { core_clk rx_clk spi_sclk } {
  set pad ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "pad" } {
      set pad [$iterm getInst]
    }
  }
  if { $pad eq "" } {
    puts "clock cells: FAIL (no pad on $port)"
    exit 1
  }
  set cells [dict create]
  set levels {}
  set sinks 0
  set front [list [list [[$pad findITerm p2c] getNet] 0]]
  while { [llength $front] > 0 } {
    set next {}
    foreach item $front {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [kind [[$inst getMaster] getName]]
        if { $pin in { CLK A_CLK B_CLK } || ($kind eq "lockup latch" && $pin eq "GATE_N") ||
             ($kind eq "latch" && $pin eq "GATE") ||
             ($port eq "core_clk" && $kind eq "test clock mux" && $pin eq "A1") ||
             [[$inst getMaster] getType] eq "PAD_OUTPUT" || [string match PAD* [[$inst getMaster] getType]] } {
          if { $kind ne "clock gate" } {
            dict set reached "[$inst getName]/$pin" 1
            lappend levels $depth
            incr sinks
            continue
          }
        }
        if { $kind in { "" "lockup latch" latch } } {
          continue
        }
        dict incr cells $kind
        set output [expr { $kind eq "clock gate" ? "GCLK" : ($kind eq "inverter" ? "Y" : "X") }]
        set out [[$inst findITerm $output] getNet]
        if { $out ne "NULL" } {
          lappend next [list $out [expr { $depth + 1 }]]
        }
      }
    }
    set front $next
  }
  puts [format "%-8s %5d sinks, %d to %d cells from the pad" $port $sinks \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
  dict for { kind count } [lsort -stride 2 -index 0 $cells] {
    puts [format "%-8s   %-16s %5d" "" $kind $count]
  }
}

# every register and SRAM clock pin on a tree
set missing {}
foreach inst [$block getInsts] {
  foreach pin { CLK A_CLK B_CLK GATE } {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [kind [[$inst getMaster] getName]] eq "clock gate" } {
      continue
    }
    if { ![dict exists $reached "[$inst getName]/$pin"] } {
      lappend missing "[$inst getName]/$pin"
    }
  }
}
if { [llength $missing] > 0 } {
  puts "clock cells: FAIL ([llength $missing] clock pins reached from no clock pad, first [lindex $missing 0])"
  exit 1
}
puts "clock cells: PASS"
