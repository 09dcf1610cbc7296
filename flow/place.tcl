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

# TIE CELLS
# Synthesis leaves one tie cell of each kind, whose nets reach up to 367 pins (5.7 ns of slew after
# placement). Each load gets its own tie cell before global placement puts them beside it.
set tie_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_} $master] && $master ni $tie_cells} {
    lappend tie_cells $master
  }
}
foreach cell $tie_cells {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  set port [expr {[string match TIEHI* $cell] ? "H" : "L"}]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
puts "tie cells after repair: [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^TIE}]]"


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

# The flops behind one clock gate share a branch of the tree, while neighbours behind different gates
# can be clocked 150 ps apart, and each such shift path needs hold buffers (12,317 in the first tree).
# So the flops are grouped by the net on their clock pin, and each group is walked whole: in columns
# 10.8 um wide, north and south in turn. Groups follow one another in the order of their centres,
# taken the same way. The core_clk walk is then cut into seven chains of equal length, and the cfg_clk
# flops make the eighth chain.
set column_width 10800
proc walk_order {entries} {
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}
}
proc walk_key {x y item} {
  set column [expr {$x / $::column_width}]
  list $column [expr {$column % 2 ? -$y : $y}] $item
}
set groups [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $groups $clock]} {
    error "flop [$inst getName] is clocked from $clock"
  }
  dict set groups $clock [[[$inst findITerm CLK] getNet] getName] [list]
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  set branch [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  set members [dict get $groups $clock $branch]
  lappend members [walk_key $x $y $inst]
  dict set groups $clock $branch $members
}
set flops [dict create]
foreach clock {core_clk cfg_clk} {
  set centres {}
  dict for {branch entries} [dict get $groups $clock] {
    set x 0
    set y 0
    foreach entry $entries {
      lassign [[lindex $entry 2] getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $entries]
    lappend centres [walk_key [expr {$x / $count}] [expr {$y / $count}] [walk_order $entries]]
  }
  dict set flops $clock [concat {*}[walk_order $centres]]
  puts "scan walk of $clock: [llength [dict get $flops $clock]] flops in [llength $centres] clock branches"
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

# SCAN ENABLE TREE
# scan_en reaches the test enables of the clock gates, so the timer counts it as a clock net, and neither
# buffer_ports nor repair_design buffers it: without this its 11,561 pins hang on the port. A tree is
# built here, before repair, so that placement and repair see its buffers. Loads are grouped in tiles
# of 20 um, 24 at most behind each BUFx4, and the buffers are grouped again behind BUFx12 in tiles three
# times wider until the port drives 24 pins at most. A last BUFx12 sits at the port, which the port's
# wire to the tree's top (348 ps of slew against 320 in the first tree) asked for.
proc buffer_loads {net tile cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
  }
  set buffers 0
  dict for {key iterms} $groups {
    for {set start 0} {$start < [llength $iterms]} {incr start 24} {
      set members [lrange $iterms $start [expr {$start + 23}]]
      set x 0
      set y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set name "[$net getName]_[expr {$tile / 1000}]_$buffers"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      incr buffers
    }
  }
  return $buffers
}

set scan_enable [[$block findBTerm scan_en] getNet]
set tile 20000
set cell BUFx4_ASAP7_75t_L
while {[llength [$scan_enable getITerms]] > 24} {
  puts "scan_en tree: [buffer_loads $scan_enable $tile $cell] buffers in tiles of [expr {$tile / 1000}] um"
  set tile [expr {$tile * 3}]
  set cell BUFx12_ASAP7_75t_L
}

set port_pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max(([$port_pin xMin] + [$port_pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
set port_y [expr {min(max(([$port_pin yMin] + [$port_pin yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] scan_en_port_buffer]
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
set port_output [odb::dbNet_create $block scan_en_port]
foreach iterm [$scan_enable getITerms] {
  $iterm disconnect
  $iterm connect $port_output
}
[$port_buffer findITerm A] connect $scan_enable
[$port_buffer findITerm Y] connect $port_output
puts "scan_en tree: port buffer at ([expr {$port_x / 1000.0}], [expr {$port_y / 1000.0}]) um"
global_connect

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
# Setup repair stops at the worst fifth of the total negative slack, to bound the stage's run time.
repair_timing -setup -skip_pin_swap -repair_tns 20

# Nets that only scan_en drives are constant under its case analysis, and repair leaves their slew
# alone (570 ps on the context macros' enables, 360 ps in the scan_en tree). They switch in test, so
# the design is repaired once more without the case analysis.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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
