read_db $::env(ECO_DIR)/mie_eco_groute.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# DETAILED ROUTE
# The nets that the revision changed are those left without wires. Only they are routed, in a scratch
# session that holds every other wire fixed (up to 8 GB), so the route waits until 12 GB are free. A
# held net in the way of a changed one is routed again with it; those nets are named in the log.
source $::env(MIE_ROOT)/flow/route_changed.tcl

proc free_gigabytes {} {
  set file [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+)} [read $file] match kilobytes
  close $file
  return [expr {$kilobytes / 1048576.0}]
}
while {[free_gigabytes] < 12} {
  puts [format "waiting for memory: %.1f GB free" [free_gigabytes]]
  after 60000
}

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend changed [$net getName]
  }
}
set file [open $eco_dir/eco_nets.txt w]
puts $file [join $changed \n]
close $file

# Settings as in the flow's detailed route.
set routed [route_changed $eco_dir/eco_nets.txt $eco_dir/eco_route \
  "detailed_route_set_unidirectional_layer M6\ndetailed_route_set_unidirectional_layer M7" \
  {-droute_end_iter 16 -verbose 1}]
puts "detailed route: [llength $changed] changed and [expr {[llength $routed] - [llength $changed]}] held nets routed"
foreach report [glob $eco_dir/eco_route/band_*/attempt_*/drc.rpt] {
  regexp {band_([0-9]+)/attempt_([0-9]+)} $report -> band attempt
  file copy -force $report $eco_dir/logs/eco_drc_${band}_$attempt.rpt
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
