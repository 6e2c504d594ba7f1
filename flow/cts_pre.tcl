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

# Channel branches (CLOCK_BRANCHES): the clk_core sinks north of the top bank row hang on a
# branch buffer at the north mouth of the top row's east channel, and those south of the bottom
# row on one at the south mouth of the bottom row's west channel, and the rest on one at the
# south mouth of the top row's channel, so that each branch starts a tree of its own one
# buffer from the pad, which stands beside that channel. The output registers all take the
# south branch, with the forwarded clock, those of the west pads beside the spine too. The tree builder places its
# upper levels as if the banks were not there: on the floorplan with the north SRAMs facing
# south, tree nets that joined the spine to the north band were routed round the row through
# its channel (up to 5.3 mm against 1.4 mm estimated), and the global-route insertion spread to
# 2.5-5.1 ns (runs/north_srams_south.rst). From a branch buffer at a channel's mouth every
# path to the sinks beyond the row runs the way it will be routed, and so does the net that
# feeds it from the root at the east pad, along the spine and through the channel.
proc ::kh::clock_branch { block root name master x y keep } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set moved 0
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] || [string match clk_core_*_branch [[$iterm getInst] getName]] } {
      continue
    }
    set sink_y [::kh::um [lindex [[$iterm getInst] getLocation] 1]]
    set sink_name [[$iterm getInst] getName]
    if { ![expr $keep] } {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  $buffer setLocation [::kh::dbu [::kh::snap $x $::kh::site_width]] \
    [::kh::dbu [::kh::snap $y $::kh::row_height]]
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $moved clk_core sinks on [$buffer getName] (root net [$root getName])."
}

if { [::kh::env_or CLOCK_BRANCHES 1] } {
  set inst [$block findInst {u_core.u_reset_core.stage2$_DFF_PN0_}]
  if { $inst eq "NULL" } {
    utl::error FLW 972 "No reset synchroniser register to find the clk_core root from."
  }
  set root [[$inst findITerm CLK] getNet]
  set ::kh::clock_root_net [$root getName]
  ::kh::clock_branch $block $root clk_core_north_branch sg13g2_buf_16 \
    [expr { ($::kh::bank_x(3) + $::kh::bank_width + $::kh::core_urx) / 2.0 }] \
    [expr { $::kh::top_row_top + $::kh::macro_halo + $::kh::row_height }] \
    { $sink_y >= $::kh::top_row_top }
  ::kh::clock_branch $block $root clk_core_south_branch sg13g2_buf_16 \
    [expr { ($::kh::core_llx + $::kh::bank_x(4) - $::kh::macro_halo) / 2.0 }] \
    [expr { $::kh::bottom_row_y - $::kh::macro_halo - 2 * $::kh::row_height }] \
    { $sink_y < $::kh::bottom_row_y || [string match u_core.u_interleaver.u_out_fmt.txd* $sink_name] }
  # the rest of the sinks on a third branch at the pad, so that the root net carries the
  # three branch buffers alone and each branch starts its own tree at the same depth
  ::kh::clock_branch $block $root clk_core_spine_branch sg13g2_buf_16 \
    [expr { $::kh::core_urx - 20.0 }] [expr { $::kh::top_row_y - $::kh::macro_halo - 2 * $::kh::row_height }] { 1 }
}
