read_db $::env(FLOW_DIR)/final.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# EXTRACTION
# extract_parasitics drops the router's patches from the database in memory, so the routed database is
# extracted in a session of its own, and the final one only after it has been written. The extracted
# values reach the timer only through a SPEF that is written and read back.
proc extract_apart {database spef} {
  set script $::env(FLOW_DIR)/extract.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "extract_parasitics -ext_model_file $::rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $script >@ stdout 2>@ stderr
  read_spef $spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

extract_apart $::env(FLOW_DIR)/final.odb $::env(FLOW_DIR)/eco_start.spef
report_slack "before the ECO"

# ECO
# The last misses are repaired on the routed database. Only nets whose pins were added, removed or
# moved lose their wires, and the router then routes those alone.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}

remove_fillers
set before [net_pins]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
set changed 0
dict for {name signature} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_DIR)/logs/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit's LEF gives no antenna rules, so the check is expected to find nothing; it runs regardless.
check_antennas -report_file $::env(FLOW_DIR)/logs/eco_antennas.rpt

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
write_db $::env(FLOW_DIR)/eco.odb
write_def $::env(FLOW_DIR)/eco.def
write_verilog $::env(FLOW_DIR)/eco.v

# REPORTS
extract_parasitics -ext_model_file $rules
write_spef $::env(FLOW_DIR)/eco.spef
read_spef $::env(FLOW_DIR)/eco.spef
report_design_area
report_slack "after the ECO"
report_checks -path_delay max -scene slow -digits 1
report_checks -path_delay min -scene fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
