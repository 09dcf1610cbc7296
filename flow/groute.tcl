read_db $::env(FLOW_DIR)/cts.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
source $::env(MIE_ROOT)/flow/repair_common.tcl
source $::env(MIE_ROOT)/flow/route_common.tcl

set block [ord::get_db_block]

# GLOBAL ROUTE
# A quarter of every layer's tracks is held back for the detailed router. At placement this left
# M2 and M3 under half used, with no overflow.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $::env(FLOW_DIR)/logs/groute_congestion.rpt -verbose

# The port budgets count from the register that is nearest the mean clock arrival when the SDC is read,
# so the SDC is read again once the global route's parasitics are in, and they after it, for the loads
# that it sets. Read before them, it chose a register 133 ps after the mean at SS.
estimate_parasitics -global_routing
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
estimate_parasitics -global_routing
stamp "before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scene slow -digits 1 -format full_clock_expanded
report_checks -path_delay min -scene fast -digits 1 -format full_clock_expanded

# FIRST REPAIR ROUND
# Repairs run between full routes: inside an incremental route, repair_timing stopped with
# GRT-0229 (an edge usage of 65535). Each repair is legalized and its nets routed again.
# Extraction after detailed routing read up to 25% more slew than the global route's estimate on a
# few long nets, and setup and hold a few ps worse, so the repairs keep margins. This round takes the
# bulk; the route stage routes the die again and its round takes back what this one's moves cost.
set tree [clock_tree $block]
hold_clock_tree $block $tree 1
puts "clock tree: [dict size [lindex $tree 0]] cells and [llength [lindex $tree 1]] nets held"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
route_again
stamp "design repaired"
repair_round 1
hold_clock_tree $block $tree 0

# The database is written here so that the second round, in a session of its own, can be run again
# alone: in the fourth closure run the second round's repair_timing stopped on a segmentation fault
# after 2 h 56 min of this stage.
write_db $::env(FLOW_DIR)/groute.odb
