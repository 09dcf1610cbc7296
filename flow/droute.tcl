read_db $::env(FLOW_DIR)/route.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# Signals stay on M2 to M7 (set_routing_layers); M8 and M9 carry only the supply mesh.
detailed_route -output_drc $::env(FLOW_DIR)/logs/droute_drc.rpt \
  -droute_end_iter 64 -verbose 1

write_db $::env(FLOW_DIR)/droute.odb
