# ROUTE AGAIN
# The detailed router has no incremental mode here: on a routed database with only the changed nets'
# wires destroyed, its first iteration still visited every net of the die, at half the pace of a first
# route. So every signal wire is destroyed and the die routed globally as the route stage does it, and
# the detailed router starts from guides alone, as in a first route.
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
