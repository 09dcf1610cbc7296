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
# clock pins are taken off before the tree. Each macro gets two clock buffers of its own afterwards,
# fed from the net two levels above its nearest flop's leaf: one beside that net's driver, which drives
# the long wire alone, and one beside the macro's pins, which drives their 40 to 50 fF. Hung on the
# leaf net, the macros' 40 um branches slowed the leaf's flops by up to 105 ps at global route; one
# buffer at the macro put a 100 um branch on the net above (171 ps through that buffer); one buffer at
# the driver took up to 90 ps in the long wire into the pins, and the macros came 30 to 80 ps after
# the flops' mean, which took 2,700 more hold buffers at their inputs.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set flops {}
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend flops [$load getInst]
      }
    }
    if {![llength $flops]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no flop"
    }
    lappend macro_clocks [list $iterm $flops]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# TREE
# Dummy loads are left out, since the tree builder finds no master for the SLVT inverter that it picks (CTS-0118).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -dont_use_dummy_load

set macro_buffers [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm flops
  set macro [$iterm getInst]
  if {![dict exists $macro_buffers [$macro getName]]} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set distance 0
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set gap [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $gap < $distance} {
        set nearest $flop
        set distance $gap
      }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set leaf_buffer ""
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf_buffer [$driver getInst]
      }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      error "the leaf net [$leaf getName] of [$nearest getName] has no clock buffer"
    }
    set parent_driver $leaf_buffer
    for {set level 0} {$level < 2} {incr level} {
      set parent [[$parent_driver findITerm A] getNet]
      set parent_driver ""
      foreach driver [$parent getITerms] {
        if {[$driver isOutputSignal]} {
          set parent_driver [$driver getInst]
        }
      }
      if {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]} {
        error "the net [$parent getName] above [$leaf getName] has no clock buffer"
      }
    }
    lassign [$parent_driver getLocation] driver_x driver_y
    set box [$macro getBBox]
    set pin_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 3000 : [$box xMax] + 1000}]
    set index [dict size $macro_buffers]
    set input $parent
    foreach stage {trunk pin} location [list [list [expr {$driver_x + ($x > $driver_x ? 2000 : -2000)}] $driver_y] \
                                            [list $pin_x $y]] {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
        "clkbuf_macro_${stage}_$index"]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "clknet_macro_${stage}_$index"]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      set input $output
    }
    dict set macro_buffers [$macro getName] $output
  }
  $iterm connect [dict get $macro_buffers [$macro getName]]
}
puts "macro clock buffers: [dict size $macro_buffers]"
global_connect

# CLOCK BALANCE
# cfg_clk reaches about a hundred flops through two levels, while core_clk has six, and the two clocks
# are timed together. Buffers go in at the cfg_clk pin until its mean arrival meets core_clk's at the
# slow corner.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -repair_tns 20
repair_timing -hold -hold_margin 10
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
