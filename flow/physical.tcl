set platform $::env(FLOW_HOME)/platforms/asap7

# PARASITICS
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# FANOUT
# Placement repair builds trees no wider than this, scan_en's among them (over 12,000 pins).
set_max_fanout 24 [current_design]

# CELLS
# The platform's dont-use list, with DFFHQx4, the flop that has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
