read_db $::env(FLOW_DIR)/fix.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ANTENNAS
# The kit's LEF gives no antenna rules, so the check is expected to find nothing; it runs regardless.
check_antennas -report_file $::env(FLOW_DIR)/logs/final_antennas.rpt

# FILL
# Fillers and decaps, in the three flavours, close every row after routing.
set fillers {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# SUPPLY CHECK
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted net [$net getName]"
    }
  }
}
puts "unrouted nets $unrouted"
if {$unrouted} {
  error "$unrouted nets have no wires"
}

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# REPORTS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
# The port budgets count from the register that is nearest the mean clock arrival when the SDC is read,
# so the SDC is read again once the parasitics are in, and they after it, for the loads that it sets.
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/final.spef
report_design_area
foreach corner {slow fast} {
  puts [format "final, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min]]
}
report_checks -path_delay max -scene slow -digits 1
report_checks -path_delay min -scene fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
