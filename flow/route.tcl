read_db $::env(FLOW_DIR)/groute.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
source $::env(MIE_ROOT)/flow/repair_common.tcl
source $::env(MIE_ROOT)/flow/route_common.tcl

set block [ord::get_db_block]

# GLOBAL ROUTE
# The die is routed again from the first round's placement, with the global route stage's settings.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $::env(FLOW_DIR)/logs/route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
estimate_parasitics -global_routing
stamp "before the second round"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# SECOND REPAIR ROUND
set tree [clock_tree $block]
hold_clock_tree $block $tree 1
repair_round 2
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
