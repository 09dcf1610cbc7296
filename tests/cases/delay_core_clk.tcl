read_db $::env(TEST_DB)
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl

# Sixteen buffers go in at the core_clk pin, as if the cfg_clk balance had been put on the wrong clock.
set block [ord::get_db_block]
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set location [list [expr {[$pin xMin] / 1000.0}] [expr {[$pin yMax] / 1000.0 + 3.0}]]
for {set index 0} {$index < 16} {incr index} {
  insert_buffer -net [get_nets [[[$block findBTerm core_clk] getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location $location -buffer_name core_clk_delay
}
puts "buffers at the core_clk pin: 16"

write_db $::env(TEST_OUT)
