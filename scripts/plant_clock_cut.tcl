# make fault-clock-cells: CLOCK_ODB with the input of one clk_core leaf driver cut, to FAULT_ODB
read_db $::env(CLOCK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clk_core_leaf_* [$inst getName]] } {
    [$inst findITerm A] disconnect
    puts "Cut the input of [$inst getName]"
    break
  }
}
write_db $::env(FAULT_ODB)
