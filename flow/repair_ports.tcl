# PORT STEP
# The repair stage's first step, in a session of its own (flow/repair.tcl runs it and repairs the
# database that it writes). Registers on port paths must be clocked within 47.15 ps of core_clk's mean
# arrival at every corner. On the third closure run's routed tree 131 were over at SS, up to +68.3 ps,
# all in u_read_return's gated branch (r0_clk); swapping 15 of that branch's clock cells to the SL
# flavor, the nearest first, brought them to +35.7 ps in a trial on that database, with the earliest at
# -36.2 ps and the extracted parasitics unchanged (the flavors share their layout). The swaps run at
# 40 ps, 7 ps inside the limit, and keep the setup and hold WNS (flow/port_rehang.tcl).
# Late registers were also hung on a nearer net of their branch up to the fifth closure run; on its
# routed database each of the 48 moves lowered the setup WNS at SS (to -22.6 to -46.0 ps, from -18.6)
# or the hold WNS at FF (to -33.7 ps, from +2.3), since a register clocked earlier takes time from the
# paths that it captures and gives it to those that it launches, so the moves are left out.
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
# Outside an incremental global route, swapMaster crashed in the router's callback (addDirtyNet).
global_route -start_incremental
set port_swaps [speed_late_port_registers $block 40.0 47.15]
global_route -end_incremental
puts "port step: [llength $port_swaps] clock cells swapped to SL"
timing_line "after the port step"
write_db $::env(FLOW_DIR)/repair_ports.odb
