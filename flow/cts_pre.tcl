source [file join [file dirname [info script]] setup.tcl]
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

# tx_clk leaves from the output registers' leaf, which exists only after the build
set ::kh::tx_clock_pad [[::kh::pad_of_port $block tx_clk] getName]
set iterm [[$block findInst $::kh::tx_clock_pad] findITerm c2p]
set ::kh::tx_clock_root [[$iterm getNet] getName]
$iterm disconnect

# With CLOCK_NORTH_BRANCH, clk_core sinks north of the top bank row hang on a branch buffer at
# the north mouth of the top row's east channel. The tree builder places its upper levels as if
# the banks were not there: on the floorplan with the north SRAMs facing south, tree nets that
# joined the spine to the north band were routed round the row through that channel (up to
# 5.3 mm against 1.4 mm estimated), and the global-route insertion spread to 2.5-5.1 ns. With the
# branch, only its input net crosses, through the channel.
if { [::kh::env_or CLOCK_NORTH_BRANCH 0] } {
  set inst [$block findInst {u_core.u_reset_core.stage2$_DFF_PN0_}]
  if { $inst eq "NULL" } {
    utl::error FLW 972 "No reset synchroniser register to find the clk_core root from."
  }
  set root [[$inst findITerm CLK] getNet]
  set north_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_core_north_branch]
  set north_net [odb::dbNet_create $block clk_core_north]
  $north_net setSigType CLOCK
  set moved 0
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] ||
      [::kh::um [lindex [[$iterm getInst] getLocation] 1]] < $::kh::top_row_top } {
      continue
    }
    $iterm disconnect
    $iterm connect $north_net
    incr moved
  }
  [$north_buffer findITerm A] connect $root
  [$north_buffer findITerm X] connect $north_net
  set channel_x [expr { ($::kh::bank_x(3) + $::kh::bank_width + $::kh::core_urx) / 2.0 }]
  $north_buffer setLocation [::kh::dbu [::kh::snap $channel_x $::kh::site_width]] \
    [::kh::dbu [expr { $::kh::top_row_top + $::kh::macro_halo + $::kh::row_height }]]
  $north_buffer setPlacementStatus PLACED
  puts "Clock tree: $moved clk_core sinks north of the top row on [$north_buffer getName] (root net [$root getName])."
}
