read_db $::env(ECO_DIR)/mie_eco_groute.odb
source $::env(MIE_ROOT)/flow/physical.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# DETAILED ROUTE
# The router passes over the whole die even when only the changed nets are open, at about the time and
# memory of a full route (up to 30 GB), so it waits until 20 GB of the machine's memory are free.
proc free_gigabytes {} {
  set file [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+)} [read $file] match kilobytes
  close $file
  return [expr {$kilobytes / 1048576.0}]
}
while {[free_gigabytes] < 20} {
  puts [format "waiting for memory: %.1f GB free" [free_gigabytes]]
  after 60000
}

# Settings as in the flow's detailed route. The router can stop on DRT-1231 with a pin that it cannot
# reach on a net that was not touched. That net then loses its wires too, and the route runs once more.
detailed_route_set_unidirectional_layer M6
detailed_route_set_unidirectional_layer M7
set attempts 0
while {[catch {detailed_route -output_drc $eco_dir/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  incr attempts
  set blocked [regexp -all -inline {net ([^ ]+)} $message]
  if {$attempts > 2 || ![string match *DRT-1231* $message] || ![llength $blocked]} {
    error $message
  }
  foreach {match name} $blocked {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ANTENNAS
check_antennas -report_file $eco_dir/logs/eco_antennas.rpt

# FILL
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
    puts "unrouted net [$net getName]"
  }
}
if {$unrouted} {
  error "$unrouted nets have no wires"
}

# DATABASE
# Written before any extraction, which drops the router's patches.
write_db $eco_dir/mie_eco.odb
write_def $eco_dir/mie_eco.def
write_verilog $eco_dir/mie_eco.v
