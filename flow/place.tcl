read_db $::env(FLOW_DIR)/power.odb
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
read_sdc $::env(MIE_ROOT)/constraints/mie_func.sdc

# CONSTRAINT CHECK
sta::redirect_string_begin
check_setup -verbose
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "the constraints leave timing checks open"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set margin 2.16
set channel 12.0

# DENSITY PLAN
# Global placement keeps cells well under a partial blockage's cap, since the target density applies
# there too, so the caps read high for the densities wanted (about 45% and 30%).

# The multiply lanes are dense XOR trees between the context columns and the key-power macro, so
# that stretch of the east arm is capped below the global density.
set contexts_east 0
set keys_west $width
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { set contexts_east [expr {max($contexts_east, [$box xMax] / 1000.0)}] }
    fakeram7_64x256 { set keys_west [expr {min($keys_west, [$box xMin] / 1000.0)}] }
  }
}
set lanes [list [expr {$contexts_east + $channel}] $margin [expr {$keys_west - $channel}] [expr {$height / 2 - $margin}]]
create_blockage -region $lanes -max_density 85

# The south edge's west half takes the NoC R pins in the floorplan revision, so a band along it
# is kept sparse for the buffers that the ECO adds there.
set band_height 10.8
set band [list $margin $margin [expr {$width / 2}] [expr {$margin + $band_height}]]
create_blockage -region $band -max_density 70

# GLOBAL PLACEMENT
# Timing-driven placement reruns repair_design at each of its steps, which took over 25 minutes a step
# on this netlist, so timing is left to the repair that follows.
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

# The detailed placer treats a partial blockage as a full one, so the density caps are reported
# and then removed once global placement has spread the cells.
proc region_density {region} {
  lassign [lmap value $region {expr {round($value * 1000)}}] x1 y1 x2 y2
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [format "%.0f%%" [expr {100.0 * $area / (double($x2 - $x1) * ($y2 - $y1))}]]
}
set east_arm [list [expr {$width / 2}] $margin [expr {$width - $margin}] [expr {$height / 2 - $margin}]]
puts "density after global placement: east arm [region_density $east_arm], lanes [region_density $lanes], south band [region_density $band]"
foreach blockage [$block getBlockages] {
  if {![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN CHAINS
# Stitched before repair, so that repair buffers the long chain ends and times them.
proc clock_port {iterm} {
  set net [$iterm getNet]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$net eq "NULL"} {
    error "$name has no clock"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [$inst findITerm CLK]]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      return [clock_port [$inst findITerm A]]
    }
    error "the clock of $name comes from $master"
  }
  error "the clock of $name has no driver"
}

# Flops are taken in columns 10.8 um wide, north and south in turn, and the core_clk walk is cut into
# seven chains of equal length. The cfg_clk flops make the eighth chain.
set column_width 10800
set flops [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "flop [$inst getName] is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  dict lappend flops $clock [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}
foreach clock {core_clk cfg_clk} {
  dict set flops $clock [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {lindex $entry 2}]
}
set core_flops [dict get $flops core_clk]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / 7}]
  set last [expr {($chain + 1) * [llength $core_flops] / 7 - 1}]
  lappend chains [list $chain core_clk [lrange $core_flops $first $last]]
}
lappend chains [list 7 cfg_clk [dict get $flops cfg_clk]]

set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain clock members
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low through a buffer, which goes when the port takes the last flop's QN.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set dead [list [$output getNet]]
  $output disconnect
  $output connect $previous
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend dead [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
  puts $chain_file "$chain $clock [llength $members]"
  puts "scan chain $chain: $clock, [llength $members] flops"
}
close $chain_file

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
# Setup repair stops at the worst fifth of the total negative slack, to bound the stage's run time.
repair_timing -setup -skip_pin_swap -repair_tns 20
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
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "placed cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(FLOW_DIR)/place.odb
