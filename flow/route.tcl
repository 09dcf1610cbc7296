read_db $::env(FLOW_DIR)/cts.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc

set block [ord::get_db_block]

# GLOBAL ROUTE
# A quarter of every layer's tracks is held back for the detailed router. At placement this left
# M2 and M3 under half used, with no overflow.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $::env(FLOW_DIR)/logs/route_congestion.rpt -verbose

# REPAIR
# Repairs run between full routes: inside an incremental route, repair_timing stopped with
# GRT-0229 (an edge usage of 65535). Each repair is legalized and its nets routed again.
estimate_parasitics -global_routing
# The port budgets count from the register that is nearest the mean clock arrival when the SDC is read,
# so the SDC is read again once the global route's parasitics are in, and they after it, for the loads
# that it sets. Read before them, it chose a register 133 ps after the mean at SS.
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scene slow -digits 1 -format full_clock_expanded
report_checks -path_delay min -scene fast -digits 1 -format full_clock_expanded

# Extraction after detailed routing read up to 25% more slew than the global route's estimate on a
# few long nets, and setup and hold a few ps worse, so the repairs here keep margins. Each round is
# legalized and routed again, and the second round takes back what that cost.
source $::env(MIE_ROOT)/flow/repair_common.tcl
set tree [clock_tree $block]
hold_clock_tree $block $tree 1
puts "clock tree: [dict size [lindex $tree 0]] cells and [llength [lindex $tree 1]] nets held"

proc route_again {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
route_again

foreach round {1 2} {
  hold_clock_gates $block $tree 1
  repair_timing -setup -skip_pin_swap -repair_tns 20 -setup_margin 15
  repair_timing -hold -hold_margin 15
  hold_clock_gates $block $tree 0
  mend_hold 10
  route_again
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  route_again
  puts "after repair round $round"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}
hold_clock_tree $block $tree 0
check_placement -verbose

# ANTENNAS
# The kit's LEF has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -scene $corner -max] \
    [sta::total_negative_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scene slow -digits 1 -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -scene fast -digits 1 -group_path_count 5

write_db $::env(FLOW_DIR)/route.odb
