# The flow leaves scan_en free, so that the scan enable gets a buffer tree and the scan
# paths hold repair. test_mode stays at 0: free, it passes clk_core through every test
# clock mux into the other domains.
source $::env(CONSTRAINTS_DIR)/func.sdc
unset_case_analysis [get_ports scan_en]

# The flow repairs transitions to 1 ns, against the library's 2.5 ns. With the library's limit
# alone, weak gates and one-drive fanout buffers drove 0.2 to 0.6 pF across the channels at 1.5
# to 4 ns, where each small change of wiring moved the delay by a nanosecond
# (runs/rc_model.rst).
set_max_transition 1.0 [current_design]

# A scan link into a register of another clock (a chain head behind rxe_label, or the flop
# after a lockup latch) carries data only in the test modes, where every register runs on
# clk_core. With scan_en free these links would be timed between asynchronous clocks, so
# they are cut in the flow; sign-off times them in the shift mode. The scan pins exist from
# the scan swap on, and the set is rebuilt wherever this file is read again.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if { [llength $scan_data_pins] > 0 } {
  foreach launch { clk_core clk_rx clk_spi } {
    foreach capture { clk_core clk_rx clk_spi } {
      if { $launch eq $capture } {
        continue
      }
      set_false_path -from [get_clocks $launch] -through $scan_data_pins -to [get_clocks $capture]
    }
  }
}
