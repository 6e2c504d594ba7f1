# The combiner in a region at the north mouth of the top row's channel, for global placement
# only. Left free, the placer put the combiner's registers in the spine and much of its
# logic in the north band, beside the mappers that feed it, so that about 190 of the 346
# nets across the top row were the combiner's products and sums, and the channel, about 310
# vertical tracks on Metal2 and Metal4 at the router's derating, overflowed. In the north band,
# beside the mappers and the channel's mouth, only its result crosses. Only registers keep
# their module's name after flat synthesis, so the region takes the combiner's registers and
# their fan-in cones back to the registers that feed them.
set block [ord::get_db_block]
set members {}
set seen {}
set frontier {}
foreach inst [$block getInsts] {
  if { [string match u_core.u_datapath.u_combiner.* [$inst getName]] && [::kh::is_flop $inst] } {
    lappend frontier $inst
    dict set seen [$inst getName] 1
  }
}
while { [llength $frontier] > 0 } {
  set next {}
  foreach inst $frontier {
    lappend members $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set driver [::kh::driver $net]
      if { $driver eq "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { [dict exists $seen [$source getName]] || [::kh::is_flop $source] ||
           [[$source getMaster] getType] ne "CORE" || [$source getPlacementStatus] in { FIRM LOCKED } } {
        continue
      }
      dict set seen [$source getName] 1
      lappend next $source
    }
  }
  set frontier $next
}

set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr { $area + [::kh::um [$master getWidth]] * [::kh::um [$master getHeight]] }]
}

# A box over the band's full height east of the table, at the channel's mouth. Sized at
# the placement density, the first such box made global placement diverge (GPL-0305), so it
# holds the cells at 35%.
set y1 [expr { $::kh::top_row_top + $::kh::macro_halo }]
set y2 [expr { $::kh::core_ury - $::kh::macro_halo }]
set height [expr { $y2 - $y1 }]
set width [::kh::snap [expr { $area / 0.35 / $height }] $::kh::site_width up]
set x2 $::kh::core_urx
set x1 [expr { $x2 - $width }]
if { $x1 < $::kh::table_x + $::kh::table_width + $::kh::macro_halo } {
  utl::error FLW 984 "Combiner region of $width um reaches the table."
}
set region [odb::dbRegion_create $block combiner]
odb::dbBox_create $region [::kh::dbu $x1] [::kh::dbu $y1] [::kh::dbu $x2] [::kh::dbu $y2]
set group [odb::dbGroup_create $region combiner]
foreach inst $members {
  $group addInst $inst
}
puts [format "Combiner region: %d cells, %.0f um2, in %.1f x %.1f um at the channel's north mouth." \
  [llength $members] $area $width $height]
