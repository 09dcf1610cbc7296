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
puts "density after global placement: lanes [region_density $lanes], south band [region_density $band]"
foreach blockage [$block getBlockages] {
  if {![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}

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
