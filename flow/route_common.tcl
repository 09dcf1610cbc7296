# Steps shared by the global route stage and the route stage.

# A line with the time of day, so that each step's share of a stage's time can be read from its log.
proc stamp {what} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $what"
}

# Each repair is legalized and its nets routed again.
proc route_again {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# One round of timing repair with the clock tree held: setup, hold, hold at single pins, then slew and
# load, whose repair needs scan_en's tree timed, so its case analysis is lifted for it.
proc repair_round {round} {
  global block tree
  hold_clock_gates $block $tree 1
  repair_timing -setup -skip_pin_swap -repair_tns 20 -setup_margin 15
  stamp "round $round: setup repaired"
  repair_timing -hold -hold_margin 15
  stamp "round $round: hold repaired"
  hold_clock_gates $block $tree 0
  mend_hold 10
  route_again
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  route_again
  stamp "after repair round $round"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}
