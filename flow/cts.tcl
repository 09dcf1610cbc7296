read_db $::env(FLOW_DIR)/place.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc

set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which is about M4. Trunks are on M5 here (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops, so their
# clock pins are taken off before the tree and fed afterwards to their own targets.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    dict lappend macro_pins [$inst getName] $iterm
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength [concat {*}[dict values $macro_pins]]]"

# TREE
# Dummy loads are left out, since the tree builder finds no master for the SLVT inverter that it picks (CTS-0118).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -dont_use_dummy_load

# A leaf of u_write_path's gated branch reached a flop 65 um from its buffer, whose clock pin then
# saw 81 ps of slew at the typical corner. Long leaf wires get a buffer.
repair_clock_nets -max_wire_length 50

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The tree's buffers are legalized before any arrival is read: the legalizer moved the controller W
# data gate's buffers far enough to make its port registers 37 ps earlier than the port step had read.
detailed_placement
estimate_parasitics -placement

source $::env(MIE_ROOT)/flow/repair_common.tcl

# SRAM CLOCK FEEDS
# Each macro is fed by two buffers: one beside a buffer of the ungated core_clk tree, which drives the
# wire alone, and one beside the macro's pins, which drives their 25 to 50 fF. The tap is the tree net
# whose arrival plus the feed's delay comes nearest the macro's target, the nearer of two equal ones
# first. A macro more than 12 ps off its target after the first build is fed again from a tap chosen
# with the measured delay of its feed.
source $::env(MIE_ROOT)/flow/macro_clocks.tcl

proc tree_taps {block} {
  set taps {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend taps [list $output $inst $x $y [arrival_ps [sta::find_pin "[$inst getName]/Y"] slow]]
      lappend queue $output
    }
  }
  return $taps
}

proc driver_of {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  error "[[$iterm getNet] getName] has no driver"
}

# Every odb edit is followed by a new estimate before the next insert_buffer, which otherwise stops
# with EST-0104 (inconsistent parasitics state).
proc build_feed {macro iterms tap index} {
  lassign $tap net driver driver_x driver_y
  set box [$macro getBBox]
  set pin [[lindex $iterms 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set pin_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 3000 : [$box xMax] + 1000}]
  set trunk_x [expr {$driver_x + ($x > $driver_x ? 2000 : -2000)}]
  foreach iterm $iterms {
    $iterm connect $net
  }
  estimate_parasitics -placement
  insert_buffer -load_pins [lmap iterm $iterms {sta_pin $iterm}] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {$pin_x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkbuf_macro_pin_$index -net_name clknet_macro_pin_$index
  set pin_buffer [driver_of [lindex $iterms 0]]
  insert_buffer -load_pins [list [sta_pin [$pin_buffer findITerm A]]] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {$trunk_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
    -buffer_name clkbuf_macro_trunk_$index -net_name clknet_macro_trunk_$index
  return [list [driver_of [$pin_buffer findITerm A]] $pin_buffer]
}

# A feed is moved to another tap by its trunk buffer alone.
proc move_feed {buffers macro tap} {
  lassign $tap net driver driver_x driver_y
  lassign $buffers trunk pin_buffer
  set pin_x [lindex [$pin_buffer getLocation] 0]
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $net
  $trunk setLocation [expr {$driver_x + ($pin_x > $driver_x ? 2000 : -2000)}] $driver_y
}

# A feed takes about 65 ps in its two buffers and 0.3 ps for each um between tap and macro pin. That
# holds for short feeds only: a key-power feed of 149 um, estimated here at 110 ps, took 218 ps in the
# global route's estimate, so a tap is taken within 60 um of the macro's clock pin, or among the nearest
# ten where none is that near.
proc clock_point {iterms} {
  set box [[lindex $iterms 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tap_distance {tap point} {
  lassign $point x y
  lassign $tap net driver driver_x driver_y
  return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
}

# A feed's wire runs from its trunk buffer beside the tap to its pin buffer beside the macro's pin. A
# macro blocks M1 to M4, and across a column of macros the global route found M6 full: in the fifth
# closure run a context pad feed of 16 um from tap to pin buffer crossed its macro's column and was
# routed over 105 um, around the column's end, and the feeds of the pad macros came 68 ps late. A tap
# is therefore taken only where one of the two L-shaped paths from trunk to pin buffer crosses no
# macro; where no tap is left, every tap is a candidate as before.
proc pin_buffer_point {macro iterms} {
  set box [$macro getBBox]
  lassign [clock_point $iterms] x y
  set pin_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 3000 : [$box xMax] + 1000}]
  return [list $pin_x $y]
}

proc segment_crosses_macro {x0 y0 x1 y1} {
  set xl [expr {min($x0, $x1)}]
  set xh [expr {max($x0, $x1)}]
  set yl [expr {min($y0, $y1)}]
  set yh [expr {max($y0, $y1)}]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$xl < $bx1 && $xh > $bx0 && $yl < $by1 && $yh > $by0} {
      return 1
    }
  }
  return 0
}

proc feed_crosses_macro {tap end} {
  lassign $tap net driver driver_x driver_y
  lassign $end x y
  set trunk_x [expr {$driver_x + ($x > $driver_x ? 2000 : -2000)}]
  set horizontal_first [expr {[segment_crosses_macro $trunk_x $driver_y $x $driver_y] || \
                              [segment_crosses_macro $x $driver_y $x $y]}]
  set vertical_first [expr {[segment_crosses_macro $trunk_x $driver_y $trunk_x $y] || \
                            [segment_crosses_macro $trunk_x $y $x $y]}]
  return [expr {$horizontal_first && $vertical_first}]
}

# An early feed can be padded (FEED PADS below) and a late one can't, so a tap is judged by where its
# feed lands after the pads that it would get. In a trial of this stage on the fifth closure run's
# placement no tap within 60 um of the key-power macro's clock pin was clocked between 330 and 405 ps
# at SS, and the tap taken, a leaf at 411 ps, left the macro 27 ps late on placement estimates (in the
# fifth run itself it was 58 ps late after routing, and its read paths into the lanes were the block's
# worst setup paths), while a tap at 323 ps with three pads would land within a few ps of the target.
# Each pad counts 3 ps against its tap, for the spread that a longer feed has.
set pad_delay 22.0
proc feed_pads {arrival target} {
  if {$target - $arrival <= 12.0} {
    return 0
  }
  return [expr {min(3, max(0, round(($target - $arrival) / $::pad_delay)))}]
}

proc padded_offset {arrival target} {
  return [expr {$arrival + $::pad_delay * [feed_pads $arrival $target] - $target}]
}

proc pick_tap {taps point target feed_delay used {end {}}} {
  if {[llength $end]} {
    set clear {}
    foreach tap $taps {
      if {[lindex $tap 0] ni $used && ![feed_crosses_macro $tap $end]} {
        lappend clear $tap
      }
    }
    if {[llength $clear]} {
      set taps $clear
    }
  }
  set near {}
  set all {}
  foreach tap $taps {
    if {[lindex $tap 0] in $used} continue
    set distance [tap_distance $tap $point]
    lappend all [list $distance $tap]
    if {$distance <= 60.0} {
      lappend near [list $distance $tap]
    }
  }
  if {![llength $near]} {
    set near [lrange [lsort -real -index 0 $all] 0 9]
  }
  set best {}
  set best_cost 0
  foreach candidate $near {
    lassign $candidate distance tap
    set arrival [expr {[lindex $tap 4] + $feed_delay + 0.3 * $distance}]
    set pads [feed_pads $arrival $target]
    set cost [expr {abs($arrival + $::pad_delay * $pads - $target) + 0.2 * $distance + 3.0 * $pads}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set core_mean [mean_clock_arrival core_clk slow]
set taps [tree_taps $block]
puts [format "core_clk mean flop arrival %.1f ps; %d tree nets to tap" $core_mean [llength $taps]]

# Each macro gets a tap of its own. Two context-sum macros that shared one were clocked 28 and 45 ps
# later after routing than here.
set feed_delay 65.0
set feeds {}
set used {}
set index 0
dict for {name iterms} $macro_pins {
  set macro [$block findInst $name]
  set target [expr {$core_mean + [macro_clock_target $name]}]
  set tap [pick_tap $taps [clock_point $iterms] $target $feed_delay $used [pin_buffer_point $macro $iterms]]
  lappend used [lindex $tap 0]
  dict set feeds $name [list $tap [build_feed $macro $iterms $tap $index] $target $feed_delay]
  puts [format "%s: tap %s, its feed clear of every macro: %s" $name [[lindex $tap 0] getName] \
    [expr {[feed_crosses_macro $tap [pin_buffer_point $macro $iterms]] ? "no" : "yes"}]]
  incr index
}
estimate_parasitics -placement

set first_feeds $feeds
set first_arrivals [dict create]
dict for {name feed} $feeds {
  lassign $feed tap buffers target
  set arrival [arrival_ps [sta::find_pin "$name/[[[lindex [dict get $macro_pins $name] 0] getMTerm] getName]"] slow]
  dict set first_arrivals $name $arrival
  if {abs([padded_offset $arrival $target]) <= 12.0} continue
  set macro [$block findInst $name]
  set point [clock_point [dict get $macro_pins $name]]
  set measured [expr {$arrival - [lindex $tap 4] - 0.3 * [tap_distance $tap $point]}]
  set used [lsearch -all -inline -not -exact $used [lindex $tap 0]]
  set tap [pick_tap $taps $point $target $measured $used [pin_buffer_point $macro [dict get $macro_pins $name]]]
  lappend used [lindex $tap 0]
  move_feed $buffers $macro $tap
  dict set feeds $name [list $tap $buffers $target $measured]
  puts [format "%s fed again: %.1f ps against %.1f, feed %.1f ps" $name $arrival $target $measured]
}
estimate_parasitics -placement

# A second feed that lands further from its target than the first goes back to the first tap (the
# key-power macro went from +19 to -37 ps in one run), and so does one that lands late beyond the
# tolerance where the first was early, since an early feed can be padded and a late one can't (the
# key-power macro went from -37.0 to +33.7 ps in another).
dict for {name feed} $feeds {
  lassign $feed tap buffers target
  set first [dict get $first_feeds $name]
  if {[lindex $first 0] eq $tap} continue
  set arrival [arrival_ps [sta::find_pin "$name/[[[lindex [dict get $macro_pins $name] 0] getMTerm] getName]"] slow]
  set first_arrival [dict get $first_arrivals $name]
  set late [expr {[padded_offset $arrival $target] > $macro_clock_tolerance && [padded_offset $first_arrival $target] < 0}]
  if {!$late && abs([padded_offset $arrival $target]) <= abs([padded_offset $first_arrival $target])} continue
  move_feed $buffers [$block findInst $name] [lindex $first 0]
  dict set feeds $name [lreplace $first 1 1 $buffers]
  puts [format "%s back on its first tap: %.1f ps against %.1f" $name $arrival $target]
}
estimate_parasitics -placement

# FEED PADS
# A feed still more than 12 ps early gets up to three BUFx12 beside its pin buffer, about 20 ps each.
set pads 0
dict for {name feed} $feeds {
  lassign $feed tap buffers target
  set pin [sta::find_pin "$name/[[[lindex [dict get $macro_pins $name] 0] getMTerm] getName]"]
  set pin_buffer [lindex $buffers 1]
  for {set count 0} {$count < 3} {incr count} {
    set arrival [arrival_ps $pin slow]
    if {$target - $arrival <= 12.0} break
    lassign [$pin_buffer getLocation] x y
    insert_buffer -load_pins [list [sta_pin [$pin_buffer findITerm A]]] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 0.27}]] \
      -buffer_name clkbuf_macro_pad_$pads -net_name clknet_macro_pad_$pads
    incr pads
    estimate_parasitics -placement
  }
  if {$count} {
    puts [format "%s padded by %d buffers: %.1f ps against %.1f" $name $count [arrival_ps $pin slow] $target]
  }
}

dict for {name feed} $feeds {
  lassign $feed tap buffers target
  set pin [sta::find_pin "$name/[[[lindex [dict get $macro_pins $name] 0] getMTerm] getName]"]
  puts [format "macro clock %s: tap %s, target %.1f ps, arrival %.1f ps at slow, %.1f ps at fast" $name \
    [[lindex $tap 0] getName] $target [arrival_ps $pin slow] [arrival_ps $pin fast]]
}
global_connect
estimate_parasitics -placement

# CLOCK BALANCE
# cfg_clk reaches about a hundred flops through two levels, while core_clk has six, and the two clocks
# are timed together. Buffers go in at the cfg_clk pin until its mean arrival meets core_clk's at the
# slow corner.
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
set pin [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set location [list [expr {[$pin xMin] / 1000.0}] [expr {[$pin yMax] / 1000.0 + 3.0}]]
set delay_buffers 0
set step 0
while {$gap > 12.0} {
  set count [expr {$step > 0 ? max(1, round($gap / $step)) : 1}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [get_nets [[[$block findBTerm cfg_clk] getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -location $location -buffer_name cfg_clk_delay
    incr delay_buffers
  }
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
  set step [expr {($previous - $gap) / $count}]
  if {$delay_buffers > 40 || $step <= 0} {
    error "cfg_clk is still [format %.1f $gap] ps ahead of core_clk after $delay_buffers buffers"
  }
}
puts [format "cfg_clk delay buffers %d, left %.1f ps ahead of core_clk" $delay_buffers $gap]

# PORT REGISTERS
balance_port_registers $block 30.0

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# With the tree built, the SDC measures the mean clock arrival and times the ports from it.
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Hold is repaired at both corners with 10 ps to spare. The macro inputs need 50 ps of hold from the
# Liberty, which hold repair meets with delay buffers near their pins.
set tree [clock_tree $block]
hold_clock_tree $block $tree 1
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
hold_clock_gates $block $tree 1
repair_timing -setup -skip_pin_swap -repair_tns 20
repair_timing -hold -hold_margin 10
hold_clock_gates $block $tree 0
hold_clock_tree $block $tree 0
detailed_placement
check_placement -verbose

# SUPPLY CHECK
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# REPORTS
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -scene $corner -max] \
    [sta::total_negative_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  report_clock_skew -scene $corner -digits 1
  foreach clock {core_clk cfg_clk} {
    puts [format "%s: mean insertion delay of %s %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
  }
}
report_checks -path_delay max -scene slow -digits 1
report_checks -path_delay min -scene fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  }
}
puts "clock buffers $buffers"

write_db $::env(FLOW_DIR)/cts.odb
