read_db $::env(TEST_DB)
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl

# Six buffers go in ahead of the key-power macro's clock pin, as if its feed had been tapped too low.
set block [ord::get_db_block]
set macro [$block findInst u_mac_pipe.key_powers.powers.g_64x256.macro]
set net [[$macro findITerm clk] getNet]
set pin [[$macro findITerm clk] getBBox]
set location [list [expr {[$pin xMin] / 1000.0 - 4.0}] [expr {[$pin yMin] / 1000.0}]]
for {set index 0} {$index < 6} {incr index} {
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name macro_clock_delay
  set net [[$macro findITerm clk] getNet]
}
puts "buffers ahead of the key-power macro's clock pin: 6"

write_db $::env(TEST_OUT)
