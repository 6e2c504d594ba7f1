source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] wire_rc.tcl]
set block [ord::get_db_block]

# The tree builder would put the SRAM clock pins on a macro tree of their own, balanced
# apart from the registers. They are taken off the tree here and hung on it again after
# the build, each a little ahead of the registers that read it (cts_post.tcl).
set ::kh::sram_clocks {}
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin { A_CLK B_CLK } {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend ::kh::sram_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::kh::sram_clocks] SRAM clock pins taken off the clock nets."

# The test clock muxes' clk_core inputs are taken off too: in the test modes they start the
# clk_rx and clk_spi trees, which would then come a whole tree after the clk_core registers.
# cts_post.tcl hangs them on a tree net early by that tree's delay.
set ::kh::test_muxes {}
foreach name { u_core.u_clkmux_rx.u_cell u_core.u_clkmux_spi.u_cell } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 974 "No test clock mux $name."
  }
  lappend ::kh::test_muxes $name
  [$inst findITerm A1] disconnect
}

# tx_clk leaves from the output registers' leaf, which exists only after the build
set ::kh::tx_clock_pad [[::kh::pad_of_port $block tx_clk] getName]
set iterm [[$block findInst $::kh::tx_clock_pad] findITerm c2p]
set ::kh::tx_clock_root [[$iterm getNet] getName]
$iterm disconnect

# clk_core's own tree; the tree builder then builds the other clocks
source [file join [file dirname [info script]] clock_core_tree.tcl]

# The tree builder builds the other clocks alone: the test clock muxes' nets and the gated nets
# below them. Without the list it would buffer clk_core's tree again.
set other_nets {}
foreach name $::kh::test_muxes {
  set net [[[$block findInst $name] findITerm X] getNet]
  lappend other_nets [$net getName]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]] } {
      lappend other_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $other_nets]]
puts "Clock tree: the tree builder takes [llength $other_nets] nets: $other_nets"
