# PORT STEP
# The repair stage's first step, in a session of its own (flow/repair.tcl runs it and repairs the
# database that it writes, so that the incremental global routes of the two steps stay apart). Registers on port paths must be clocked within 47.15 ps of core_clk's mean
# arrival at every corner. On the third closure run's routed tree 131 were over at SS, up to +68.3 ps,
# all in u_read_return's gated branch (r0_clk); swapping 15 of that branch's clock cells to the SL
# flavor, the nearest first, brought them to +35.7 ps in a trial on that database, with the earliest at
# -36.2 ps and the extracted parasitics unchanged (the flavors share their layout). Registers that
# another net of their branch would clock nearer the mean are hung on it first; the repair stage routes
# their nets again. Both run at 40 ps, 7 ps inside the limit (flow/port_rehang.tcl).
read_db $::env(FLOW_DIR)/droute.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The routed database's extraction (flow/repair.tcl), read under each corner, then the SDC again, since
# the port budgets count from the register nearest the mean clock arrival when it is read.
set spef $::env(FLOW_DIR)/repair_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
source $::env(MIE_ROOT)/flow/repair_common.tcl
source $::env(MIE_ROOT)/flow/port_rehang.tcl

proc timing_line {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}
timing_line "before repair"
port_spread "before the port step"
set port_tree [clock_tree $block]
# Outside an incremental global route, swapMaster crashed in the router's callback (addDirtyNet).
global_route -start_incremental
set port_nets [rehang_port_registers $block [lindex $port_tree 1] 40.0]
set port_swaps [speed_late_port_registers $block 40.0 47.15]
global_route -end_incremental
# The wires of the nets whose registers moved are destroyed here, and the repair stage routes them
# again: kept, they missed the moved registers' pins, and repair_timing stopped on them inside the
# buffered repair's incremental global route (GRT-0703, no segment connects to the pin position).
foreach net $port_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $::env(FLOW_DIR)/repair_port_nets.txt w]
puts $file [join [lmap net $port_nets {$net getName}] \n]
close $file
puts "port step: [llength $port_nets] clock nets changed, [llength $port_swaps] clock cells swapped to SL"
timing_line "after the port step, extraction kept for the changed nets"
write_db $::env(FLOW_DIR)/repair_ports.odb
