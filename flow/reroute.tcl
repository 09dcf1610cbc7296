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
proc route_nets {block nets drc_report {max_steps 24} {restarts 3}} {
  set destroyed [destroy_wires $nets]
  puts "route in place: [llength $nets] nets, wires of $destroyed destroyed"
  set start [clock seconds]
  for {set restart 0} {1} {incr restart} {
    if {![catch {route_steps $drc_report $max_steps $start} violations]} {
      break
    }
    # A pin without an access point (DRT-1231) stops the router on a net that it ripped up, even one
    # that the change did not touch. The routes so far are written back, the wires of every net on
    # that pin's cell destroyed, and the router starts again. Any other error stops the stage.
    if {$violations ne "DRT-1231" || $restart == $restarts} {
      error "route in place: $violations"
    }
    if {![regexp {Pin (\S+) does not have access point} $::route_step_output match pin]} {
      error "route in place: DRT-1231 without a pin name in the router's output"
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "route in place: DRT-1231 names pin $pin, whose cell the database does not have"
    }
    drt::step_end
    set again {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend again $net
      }
    }
    puts "route in place: DRT-1231 at $pin; wires of [destroy_wires $again] nets of [$inst getName]\
      destroyed, restart [expr {$restart + 1}] of $restarts"
  }
  drt::step_end
  puts "route in place: [llength $nets] nets routed in [expr {[clock seconds] - $start}] s, $violations violations left"
  return $violations
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# One start of the router: an incremental step for the nets without wires, then violation steps. The
# output of each step is kept, so that an error can be read.
proc route_steps {drc_report max_steps start} {
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  route_step "drt::detailed_route_step_drt 7 0 8 8 32 8 0.95 3 1"
  set violations [drt::detailed_route_num_drvs]
  puts "route in place: incremental step, $violations violations, [expr {[clock seconds] - $start}] s"
  set offsets {0 -2 -5 -1 -3 -4 -6}
  for {set step 0} {$step < $max_steps && $violations > 0} {incr step} {
    set marker [expr {32 * (1 + $step / 7)}]
    route_step "drt::detailed_route_step_drt 7 [lindex $offsets [expr {$step % 7}]] 8 8 $marker 8 0.95 0 0"
    set violations [drt::detailed_route_num_drvs]
    puts "route in place: violation step $step, $violations violations, [expr {[clock seconds] - $start}] s"
  }
  return $violations
}

# The step's output is caught and then printed, with a DRT-1231 that the stage restarts from marked
# as such, so that the stage's log keeps [ERROR only for errors that stop it.
proc route_step {command} {
  set ::route_step_output ""
  set failed [catch {tee -quiet -variable ::route_step_output $command} result options]
  if {$failed} {
    regsub -all {\[ERROR DRT-1231\]} $::route_step_output {[router stopped, DRT-1231]} text
    puts -nonewline $text
    return -options $options $result
  }
  puts -nonewline $::route_step_output
  return $result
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
