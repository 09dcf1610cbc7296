# ROUTE IN PLACE, RESTARTED FROM CLEAN WIRES
# route_nets (flow/reroute.tcl) restarts the router after a DRT-1231 from the routes that the stopped
# step wrote back. A net that the router had ripped up and not yet finished is written back with a
# break, and the next incremental step, which routes only the nets that have no wires, leaves it so:
# in run mended_rtl_second the tree ECO stage's restart ended in DRT-0206 (checkConnectivity) on 8
# nets, its two changed clock nets among them, after 41 minutes. This wrapper calls route_nets with
# no restart of its own. At a DRT-1231 it writes the routes back, destroys the wires of every net
# whose wire differs (in data entries or shapes) from the wire it had before the route, and of every
# net of the pin's cell, and calls route_nets again; those nets are then routed whole. A broken net
# whose counts happened to match its old wire would end in DRT-0206 again, which stops the stage.
# Needs flow/reroute.tcl.

proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    dict set signatures [$net getName] [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
  }
  return $signatures
}

proc route_nets_restarting {block nets drc_report {restarts 3}} {
  set before [wire_signatures $block]
  for {set restart 0} {1} {incr restart} {
    if {![catch {route_nets $block $nets $drc_report 24 0} violations]} {
      return $violations
    }
    if {$violations ne "route in place: DRT-1231" || $restart == $restarts} {
      error $violations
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
    set after [wire_signatures $block]
    set touched 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {![dict exists $before $name] || [dict get $before $name] eq [dict get $after $name]} continue
      if {$net ni $again} {
        lappend again $net
      }
      incr touched
    }
    puts "route in place: DRT-1231 at $pin; wires of [destroy_wires $again] nets destroyed ($touched changed\
      by the router, and the nets of [$inst getName]), restart [expr {$restart + 1}] of $restarts"
  }
}
