set_units -time ns -capacitance pF

# clocks
create_clock -name clk_core -period 11.428 [get_ports core_clk]
create_clock -name clk_rx -period 10.0 [get_ports rx_clk]
create_clock -name clk_spi -period 50.0 [get_ports spi_sclk]

# the core clock forwarded to the receiver on the tx_clk pad
create_generated_clock -name clk_tx -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk]

set_clock_uncertainty -setup 0.343 [get_clocks {clk_core clk_tx}]
set_clock_uncertainty -setup 0.3 [get_clocks clk_rx]
set_clock_uncertainty -setup 1.5 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode, so the clock muxes pass the pad clocks, the reset synchronizers are in use and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# input buses
set rx_inputs [get_ports {rxc_* rxe_*}]
set_input_delay -clock clk_rx -max 4.5 $rx_inputs
set_input_delay -clock clk_rx -min 1.0 $rx_inputs

# output bus
set tx_outputs [get_ports txd_*]
set_output_delay -clock clk_tx -max 5.0 $tx_outputs
set_output_delay -clock clk_tx -min -1.0 $tx_outputs

# spi
# the host changes mosi after the falling edge of sclk and samples miso on the rising edge
set_input_delay -clock clk_spi -clock_fall -max 22.5 [get_ports spi_mosi]
set_input_delay -clock clk_spi -clock_fall -min 0.0 [get_ports spi_mosi]

# cs_n is not launched by sclk: it falls at least 25 ns before the first rising edge and rises no
# sooner than the falling edge after the last one, which bounds the frame reset's recovery and removal
set_input_delay -clock clk_spi -max 25.0 [get_ports spi_cs_n]
set_input_delay -clock clk_spi -clock_fall -min 0.0 -add_delay [get_ports spi_cs_n]
set_output_delay -clock clk_spi -max 22.5 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# clock domain crossings
# clk_core, clk_rx and clk_spi are asynchronous. Each crossing is bounded to the shorter period of its
# two clocks, which keeps the skew between the bits of a gray pointer under one cycle, and has no hold check.

# fifo write pointers and overflow request toggles into the core domain
set rx_to_core [get_cells {u_core.u_fifo_core.u_sync_write_gray.stage1* u_core.u_fifo_enh.u_sync_write_gray.stage1* u_core.u_regfile.u_sync_overflow.stage1*}]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_rx] -to $rx_to_core
# no hold check into the first stage of a synchronizer
set_false_path -hold -from [get_clocks clk_rx] -to $rx_to_core

# fifo read pointers and overflow acknowledge toggles into the input domain
set core_to_rx [get_cells {u_core.u_fifo_core.u_sync_read_gray.stage1* u_core.u_fifo_enh.u_sync_read_gray.stage1* u_core.u_rx_core.u_sync_ack.stage1* u_core.u_rx_enh.u_sync_ack.stage1*}]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to $core_to_rx
# no hold check into the first stage of a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to $core_to_rx

# the input-path soft reset clears the input domain's reset synchronizer, which then releases it
set input_reset [get_cells u_core.u_reset_rx.stage*]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to $input_reset
# no removal check on the synchronizer's clear, since its second stage takes up the release
set_false_path -hold -from [get_clocks clk_core] -to $input_reset

# spi write and read request toggles
set spi_requests [get_cells u_core.u_regfile.u_sync_spi.stage1*]
set_max_delay -ignore_clock_latency 11.428 -from [get_clocks clk_spi] -to $spi_requests
# no hold check into the first stage of a synchronizer
set_false_path -hold -from [get_clocks clk_spi] -to $spi_requests

# the spi address and data registers load on the edge that flips the write request and hold until bit 7
# of the next frame, and the core uses them two or three cycles after the synchronized toggle
set spi_holding [get_cells {u_core.u_spi.address_q* u_core.u_spi.data_q*}]
set_max_delay -ignore_clock_latency 11.428 -from $spi_holding -to [get_clocks clk_core]
# no hold check on data that holds across the request handshake
set_false_path -hold -from $spi_holding -to [get_clocks clk_core]

# the read snapshot loads within 4 core cycles of bit 7 and holds through the frame, and the spi shift
# register takes it at bit 15, eight sclk periods after bit 7
set read_snapshot [get_cells u_core.u_regfile.snapshot*]
set_max_delay -ignore_clock_latency 11.428 -from $read_snapshot -to [get_clocks clk_spi]
# no hold check on data that holds through the read frame
set_false_path -hold -from $read_snapshot -to [get_clocks clk_spi]

# scan links between clocks
# A chain passes from one clock's registers to another's through a lockup latch, and a chain may
# start from an rxe_label pad at a register of another clock than clk_rx. Such a link carries
# data only in the shift mode, where every register runs on core_clk and shift.sdc times it.
# Here scan_en is 0, so the register takes its D input; each link is bounded as a crossing, to
# the shorter period of its two clocks.
# A link that placement buffered is followed through its buffers to the register.
set lockup_links {}
set link_nets [get_nets -quiet -of_objects [get_pins -quiet scan_lockup_*/Q]]
while { [llength $link_nets] > 0 } {
  set buffered {}
  foreach pin [get_pins -quiet -of_objects $link_nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [string match sg13g2_buf_* [get_property $cell ref_name]] } {
      lappend buffered [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend lockup_links $pin
    }
  }
  set link_nets $buffered
}
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_rx] -to $lockup_links
# no hold check on a link that carries no data in this mode
set_false_path -hold -from [get_clocks clk_rx] -to $lockup_links
set_max_delay -ignore_clock_latency 11.428 -from [get_clocks clk_spi] -to $lockup_links
# no hold check on a link that carries no data in this mode
set_false_path -hold -from [get_clocks clk_spi] -to $lockup_links
# an rxe_label pad's only paths into other clocks' registers are chain heads
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rxe_label*] -to [get_clocks {clk_core clk_spi}]
# no hold check on a link that carries no data in this mode
set_false_path -hold -from [get_ports rxe_label*] -to [get_clocks {clk_core clk_spi}]

# chip reset
# rst_n is asynchronous. It releases the core and input domains through their reset synchronizers and the
# spi slave directly while sclk is idle, and is bounded to one rx_clk period so that every domain sees it together.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
# no removal check on the asynchronous reset, whose release the synchronizers and the idle sclk take up
set_false_path -hold -from [get_ports rst_n]

# interrupt
# irq goes to the host unclocked, so only its delay from the interrupt register is bounded, to one core period
set_max_delay -ignore_clock_latency 11.428 -to [get_ports irq]
