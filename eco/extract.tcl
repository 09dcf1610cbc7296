read_db $::env(ECO_DIR)/mie_eco_routed.odb
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_DIR)/mie_eco.spef
