# ROUTE CHANGED NETS IN PLACE
# The wires of the given nets are destroyed in the routed database, and the detailed router routes
# them with every other wire in place. Its own entry (detailed_route) starts with iterations that rip
# up and route every net of the die again, at the pace of a first route, so the stage runs the
# router's steps itself: one step in incremental mode routes the nets that have no wires, and steps in
# violation mode then rip up and route only nets at a violation, with the window shifted from step to
# step and the cost of a violation raised, as the router's later iterations do. Guides come from the
# global route: the route stage's for held nets, the incremental global route's for changed ones.
# Step arguments: window size in global cells, window offset, maze iterations, cost of a violation,
# of a marker, of a fixed shape, marker decay, rip-up mode (0 violations, 3 incremental), follow guides.
proc route_nets {block nets drc_report {max_steps 24}} {
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "route in place: [llength $nets] nets, wires of $destroyed destroyed"
  set start [clock seconds]
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  drt::detailed_route_step_drt 7 0 8 8 32 8 0.95 3 1
  set violations [drt::detailed_route_num_drvs]
  puts "route in place: incremental step, $violations violations, [expr {[clock seconds] - $start}] s"
  set offsets {0 -2 -5 -1 -3 -4 -6}
  for {set step 0} {$step < $max_steps && $violations > 0} {incr step} {
    set marker [expr {32 * (1 + $step / 7)}]
    drt::detailed_route_step_drt 7 [lindex $offsets [expr {$step % 7}]] 8 8 $marker 8 0.95 0 0
    set violations [drt::detailed_route_num_drvs]
    puts "route in place: violation step $step, $violations violations, [expr {[clock seconds] - $start}] s"
  }
  drt::step_end
  puts "route in place: [llength $nets] nets routed in [expr {[clock seconds] - $start}] s, $violations violations left"
  return $violations
}

# ROUTE AGAIN
# Every signal wire is destroyed and the die routed globally as the route stage does it; the detailed
# router then starts from guides alone, as in a first route. It costs a first route's time and memory.
proc reroute_die {block congestion_report} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "route again: wires of $destroyed nets destroyed"
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access
  global_route -congestion_report_file $congestion_report -verbose
}

# NETS AT ROUTING VIOLATIONS
# The nets named in a report of the detailed router.
proc violation_nets {block report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the router's report names net $name, which the database does not have"
    }
    lappend nets $net
  }
  return $nets
}
