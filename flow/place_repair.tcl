# Transition and setup repair on the legal placement. The flow SDC is read again, since its
# scan-link exceptions match only once the chains are stitched, and it sets the flow's
# transition limit; the detailed placement step took the platform's wire model.
source [file join [file dirname [info script]] wire_rc.tcl]
source [file join [file dirname [info script]] setup_margin.tcl]
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_design

::kh::repair_setup $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose

detailed_placement
optimize_mirroring
utl::info FLW 960 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement

foreach clock { clk_core clk_rx clk_spi clk_tx } {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -format end -group_path_count 1
}
report_worst_slack -max
report_tns
