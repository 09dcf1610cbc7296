read_db $::env(ECO_DIR)/mie_eco_groute.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# DETAILED ROUTE
# The nets that the revision changed are those left without wires; the incremental global route gave
# them guides. A pin without an access point (DRT-1231) restarts the router from clean wires
# (flow/reroute_restart.tcl). They are routed in place with every other wire held (flow/reroute.tcl), which needs
# about 30 GB at 8 threads, so the route waits until 34 GB are free.
proc free_gigabytes {} {
  set file [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+)} [read $file] match kilobytes
  close $file
  return [expr {$kilobytes / 1048576.0}]
}
while {[free_gigabytes] < 34} {
  puts [format "waiting for memory: %.1f GB free" [free_gigabytes]]
  after 60000
}

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend changed $net
  }
}
# The base's last route left nets at the notch wall's spacing violations: the wall gets its guard
# (flow/notch_guard.tcl), and those nets lose their wires and are routed with the changed ones.
source $::env(MIE_ROOT)/flow/notch_guard.tcl
source $::env(MIE_ROOT)/flow/reroute.tcl
source $::env(MIE_ROOT)/flow/reroute_restart.tcl
guard_notch_wall $block
foreach net [violation_nets $block $::env(ECO_BASE_DRC)] {
  if {$net ni $changed} {
    lappend changed $net
  }
}
# Held nets with Metal1 or Metal2 wires over changed cells (eco/held_over_moved.py) are routed with them.
set file [open $eco_dir/held_over_moved.txt]
set held_over [split [string trim [read $file]] \n]
close $file
foreach name $held_over {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held net $name over a changed cell is not in the database"
  }
  if {$net ni $changed} {
    lappend changed $net
  }
}
puts "route in place: [llength $held_over] held nets over changed cells"
set file [open $eco_dir/eco_nets.txt w]
puts $file [join [lmap net $changed {$net getName}] \n]
close $file

set left [route_nets_restarting $block $changed $eco_dir/logs/eco_drc.rpt]
puts "detailed route: [llength $changed] changed nets, $left violations left"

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
# The timing ECO (flow/fix.tcl) then writes the revision's database, DEF and netlist from this one.
write_db $eco_dir/mie_eco_routed.odb
