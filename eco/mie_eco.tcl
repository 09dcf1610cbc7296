read_db $::env(ECO_BASE)
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
# The port budgets count from the register that is nearest the mean clock arrival when the SDC is read,
# so the SDC is read again once the parasitics are in, and they after it, for the loads that it sets.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [$die xMax]
set core_bottom [[$block getCoreArea] yMin]
set eco_dir $::env(ECO_DIR)

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
}

proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

report_slack "base at the revision's budgets"

# BASE STATE
# Every cell's place and size, and every net's pins, to count the change and to find the nets to route again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
      lappend signature "[$inst getName]/[[$iterm getMTerm] getName] $master [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend signature "[$bterm getName] [$box xMin] [$box yMin]"
        }
      }
    }
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set base_nets [net_pins]
global_route -start_incremental

# R CHANNEL PINS
# The pins keep the order that they had on the west edge, read from the southwest corner, so that
# noc_rready stays at the corner end. They take the west edge's layers turned for a horizontal edge
# (M5 and M7 in turn), at the widest pin pitch of the floorplan.
set corner_space 3000
set pin_length 84
set pitch 480
set r_ports {}
foreach pattern {noc_rid* noc_rdata* noc_rresp* noc_rlast noc_ruser noc_rvalid noc_rready} {
  set matched [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  if {![llength $matched]} {
    error "no port matches $pattern"
  }
  lappend r_ports {*}$matched
}
set r_ports [lreverse $r_ports]
if {$corner_space + [llength $r_ports] * $pitch > $width / 2} {
  error "the R pins do not fit in the west half of the south edge"
}

set pin_x [dict create]
set position $corner_space
set index 0
foreach name $r_ports {
  set layer [$tech findLayer [lindex {M5 M7} [expr {$index % 2}]]]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set origin [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - $origin}]
  set centre [expr {$origin + round(($position - $origin) / double($track_pitch)) * $track_pitch}]
  set half [expr {[$layer getWidth] / 2}]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$centre - $half}] 0 [expr {$centre + $half}] $pin_length
  $bpin setPlacementStatus FIRM
  dict set pin_x $name $centre
  set position [expr {$position + $pitch}]
  incr index
}
puts "R pins: [llength $r_ports] from x = [expr {[dict get $pin_x [lindex $r_ports 0]] / 1000.0}] to [expr {[dict get $pin_x [lindex $r_ports end]] / 1000.0}] um"

# R OUTPUT FLOPS
# Each port buffer goes to its pin, in the sparse band that placement kept along the south edge. Each
# output flop, its inverter and the cells that feed only its D pin move toward the pin, but no further
# than the reach (Manhattan) from their own leaf clock buffer, so that the leaf keeps its load and its
# arrival. Repeaters on the way are spread between flop and pin.
set reach 25000
set band_y [expr {$core_bottom + 2000}]
set moved {}
foreach name $r_ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set x [dict get $pin_x $name]
  set chain {}
  set inst [driver $net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
    }
    move_to $inst $x $band_y
    lappend moved $inst
    continue
  }
  while {$inst ne "NULL" && ![string match SDF* [[$inst getMaster] getName]]} {
    lappend chain $inst
    set inst [driver [[$inst findITerm A] getNet]]
  }
  if {$inst eq "NULL"} {
    error "$name has no output flop"
  }
  set flop $inst
  set leaf [driver [[$flop findITerm CLK] getNet]]
  lassign [centre $leaf] leaf_x leaf_y
  set span [expr {abs($x - $leaf_x) + abs($band_y - $leaf_y)}]
  set share [expr {$span > $reach ? double($reach) / $span : 1.0}]
  set target_x [expr {round($leaf_x + $share * ($x - $leaf_x))}]
  set target_y [expr {round($leaf_y + $share * ($band_y - $leaf_y))}]
  lassign [centre $flop] flop_x flop_y
  if {abs($x - $target_x) + abs($band_y - $target_y) >= abs($x - $flop_x) + abs($band_y - $flop_y)} {
    set target_x $flop_x
    set target_y $flop_y
  }

  move_to [lindex $chain 0] $x $band_y
  lappend moved [lindex $chain 0]
  set repeaters [lrange $chain 1 end-1]
  set count [llength $repeaters]
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {($count - $i) / double($count + 1)}]
    move_to [lindex $repeaters $i] [expr {round($target_x + $share * ($x - $target_x))}] \
      [expr {round($target_y + $share * ($band_y - $target_y))}]
    lappend moved [lindex $repeaters $i]
  }
  if {$target_x == $flop_x && $target_y == $flop_y} continue

  set group [list $flop [lindex $chain end]]
  set feed [driver [[$flop findITerm D] getNet]]
  while {$feed ne "NULL" && [llength $group] < 5} {
    set output_net [[lindex [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[llength [$output_net getITerms]] != 2 || [string match SDF* [[$feed getMaster] getName]]} break
    lappend group $feed
    set next NULL
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set candidate [driver [$iterm getNet]]
        if {$candidate ne "NULL" && [llength [[$iterm getNet] getITerms]] == 2} {
          set next $candidate
          break
        }
      }
    }
    set feed $next
  }
  foreach inst $group {
    move_to $inst $target_x $target_y
    lappend moved $inst
  }
}
puts "R channel: [llength $moved] cells moved toward the new pins"

# PARASITICS OF MOVED NETS
# The base's extracted parasitics no longer hold for nets whose pins moved: in the trial the repair read
# the worst R input at +4.6 ps on them, and the routed revision had -17.3 ps. Those nets are estimated
# from placement, as are the nets that a repair changes; every other net keeps its extraction. Opening
# an incremental global route makes the repairs build on global routes, which a moved net's stale route
# breaks (RSZ-0074), so the estimate is set again in each round.
proc estimate_moved {label} {
  global base_nets eco_dir
  set moved_nets {}
  dict for {name signature} [net_pins] {
    if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq $signature} continue
    lappend moved_nets $name
  }
  set file [open $eco_dir/moved_nets.txt w]
  puts $file [join $moved_nets \n]
  close $file
  exec python3 $::env(MIE_ROOT)/eco/spef_without.py $::env(ECO_BASE_SPEF) $eco_dir/moved_nets.txt \
    $eco_dir/base_kept.spef >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/base_kept.spef
  }
  file delete $eco_dir/base_kept.spef
  puts "parasitics, $label: [llength $moved_nets] changed nets estimated from placement"
}
estimate_moved "after the moves"
report_slack "after the moves"

# NOC BUDGETS
# The revision's budgets leave the NoC inputs short where they reach clock gate enables and control
# flops through logic. Repair is held to paths from NoC ports and to NoC outputs by declaring every
# other start point false in this session only, so that no other path is touched. A first pass aims
# 10 ps above the budget, and a second one sizes toward 40 ps, since the moved and new nets have only
# placement estimates here. Buffering stays in the first pass: with the global routes open during the ECO, a
# buffering pass at 40 ps stopped on a net whose route reached only some of its pins (RSZ-0074).
set other_inputs [get_ports -filter "direction == input" {mc_* csr_* core_rst_n cfg_rst_n scan_*}]
set other_outputs [get_ports -filter "direction == output" {mc_* csr_* scan_*}]
set macro_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *]] {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    lappend macro_clocks $pin
  }
}
if {![llength $macro_clocks]} {
  error "no macro clock pin found"
}

# The clock tree is frozen. Without dont_touch the repair swaps tree buffers to SLVT on the clock path
# of the register that the input budgets are measured from.
set clock_cells {}
foreach inst [$block getInsts] {
  set clocked [expr {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf|delaybuf)_} [$inst getName]]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend clock_cells $inst
  }
}
puts "clock tree: [llength $clock_cells] cells held in the NoC repairs"

proc noc_repair {label} {
  global clock_cells macro_clocks other_inputs other_outputs
  foreach inst $clock_cells {
    $inst setDoNotTouch 1
  }
  set_false_path -from [all_registers -clock_pins]
  set_false_path -from $macro_clocks
  set_false_path -from $other_inputs
  set_false_path -to $other_outputs
  puts "NoC repair, $label"
  report_checks -path_delay max -scene slow -format end -group_path_count 40 -slack_max 0 -digits 1
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 10 -max_passes 20
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -setup_margin 40 -max_passes 20
  report_checks -path_delay max -scene slow -format end -group_path_count 40 -slack_max 10 -digits 1

  # Faster input paths lose hold where their flops are clocked late, so hold is repaired in the same scope.
  report_checks -path_delay min -format end -group_path_count 40 -slack_max 5 -digits 1
  repair_timing -hold -skip_buffer_removal -hold_margin 5
  report_checks -path_delay min -format end -group_path_count 40 -slack_max 5 -digits 1
  report_checks -path_delay max -scene slow -format end -group_path_count 40 -slack_max 10 -digits 1
  unset_path_exceptions -from [all_registers -clock_pins]
  unset_path_exceptions -from $macro_clocks
  unset_path_exceptions -from $other_inputs
  unset_path_exceptions -to $other_outputs
  foreach inst $clock_cells {
    $inst setDoNotTouch 0
  }
}
noc_repair "first round"

foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# LATE NOC INPUTS
# An input that still misses after the first repair gets to its endpoint through gates whose other
# inputs come from registers. In the fifth run noc_rready reached the enable of u_read_return.u_s_gate
# at -11.2 ps through a 94 um wire to those gates and a 39 um wire back to the gate, which stands
# where the tree put it; the register paths into that enable had 57 ps or more. The chain of gates from
# the input to the endpoint is built twice, with the input held at 0 and at 1 by tie cells, and an
# AO22 beside the endpoint, with an inverter, selects between the two by the input itself (Shannon
# expansion: f = r f(1) + r' f(0), which holds for any other path that the input may take into the
# chain's side inputs). The input then reaches its endpoint through the inverter and the AO22 alone,
# and the register paths gain the AO22. The original chain keeps the fanout that it has outside it, and
# its last cells, which fed only the endpoint, serve the copy for 0. The new cells are named eco_split_*.
proc path_iterms {path} {
  set iterms {}
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      lappend iterms port
    } else {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
  }
  if {[lindex $iterms 0] ne "port"} {
    set iterms [lreverse $iterms]
  }
  return $iterms
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master_name name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  move_to $inst $x $y
  return $inst
}

proc split_late_input {path index} {
  set iterms [path_iterms $path]
  if {[lindex $iterms 0] ne "port" || [llength $iterms] < 4} {
    return "not from a port"
  }
  set endpoint [lindex $iterms end]
  if {$endpoint eq "port"} {
    return "ends at an output"
  }
  # Cells along the path, as pairs of input and output pins, after the port.
  set cells {}
  foreach {in out} [lrange $iterms 1 end-1] {
    if {$in eq "port" || $out eq "port" || [$in getInst] ne [$out getInst]} {
      return "unexpected pin order"
    }
    lappend cells [list [$in getInst] [[$in getMTerm] getName] $out]
  }
  while {[llength $cells] && [string match BUF* [[[lindex $cells 0 0] getMaster] getName]]} {
    set cells [lrange $cells 1 end]
  }
  if {![llength $cells] || [llength $cells] > 8} {
    return "[llength $cells] gates between the input's buffers and the endpoint"
  }
  foreach cell $cells {
    set master [[lindex $cell 0] getMaster]
    if {[regexp {^(SDF|DF|ICG|DLL|TIE)} [$master getName]] || [llength [lmap mterm [$master getMTerms] {
          expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}}]] != 1} {
      return "[[lindex $cell 0] getName] is not a single-output gate"
    }
  }
  lassign [lindex $cells 0] first first_pin
  set late [[$first findITerm $first_pin] getNet]
  set prefix eco_split_$index
  set first_place [centre $first]
  set end_place [centre [$endpoint getInst]]

  # The chain's last cells whose outputs feed only the next cell (or the endpoint) are taken into the
  # copy for 0 as they stand, so that nothing is removed; the cells before them are copied.
  set shared [llength $cells]
  for {set i [expr {[llength $cells] - 1}]} {$i >= 0} {incr i -1} {
    set output [[lindex $cells $i 2] getNet]
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1 || [llength [$output getBTerms]]} break
    set shared $i
  }

  set block [ord::get_db_block]
  set end_net [$endpoint getNet]
  set outputs {}
  set added 0
  foreach value {0 1} tie {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
    set tie_cell [new_cell $tie ${prefix}_tie$value $first_place]
    set previous [new_net ${prefix}_tie${value}_net]
    [$tie_cell findITerm [expr {$value ? "H" : "L"}]] connect $previous
    incr added
    set last [expr {$value ? [llength $cells] : $shared}]
    for {set position 0} {$position < $last} {incr position} {
      lassign [lindex $cells $position] original path_pin
      set copy [new_cell [[$original getMaster] getName] ${prefix}_${value}_$position [centre $original]]
      incr added
      foreach iterm [$original getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          set output [new_net ${prefix}_${value}_${position}_net]
          [$copy findITerm $mterm] connect $output
        } elseif {$mterm eq $path_pin} {
          [$copy findITerm $mterm] connect $previous
        } elseif {[$iterm getNet] ne "NULL"} {
          [$copy findITerm $mterm] connect [$iterm getNet]
        }
      }
      set previous $output
    }
    if {!$value && $shared < [llength $cells]} {
      lassign [lindex $cells $shared] original path_pin
      set iterm [$original findITerm $path_pin]
      $iterm disconnect
      $iterm connect $previous
      set previous $end_net
    }
    lappend outputs $previous
  }

  # The select beside the endpoint.
  set inverter [new_cell INVx2_ASAP7_75t_SL ${prefix}_inv $end_place]
  set inverted [new_net ${prefix}_inv_net]
  [$inverter findITerm A] connect $late
  [$inverter findITerm Y] connect $inverted
  set select [new_cell AO22x2_ASAP7_75t_SL ${prefix}_select $end_place]
  incr added 2
  $endpoint disconnect
  [$select findITerm A1] connect $late
  [$select findITerm A2] connect [lindex $outputs 1]
  [$select findITerm B1] connect $inverted
  [$select findITerm B2] connect [lindex $outputs 0]
  set result [new_net ${prefix}_net]
  [$select findITerm Y] connect $result
  $endpoint connect $result
  return "split: $added cells added; [expr {[llength $cells] - $shared}] of the chain's [llength $cells] gates kept in the copy for 0"
}

set split_index 0
set noc_inputs [get_ports -filter "direction == input" {noc_*}]
foreach path [find_timing_paths -from $noc_inputs -path_delay max -scene slow -group_path_count 20 \
                -endpoint_path_count 1 -slack_max 5e-12] {
  set start [lindex [lmap pin [[$path path] pins] {expr {[$pin is_top_level_port] ? [get_full_name $pin] : [continue]}}] 0]
  set name "$start to [get_full_name [$path pin]]"
  puts "late input $name at [format %.1f [expr {[$path slack] * 1e12}]] ps: [split_late_input $path $split_index]"
  incr split_index
}
global_connect

# LEGALIZATION
# Only cells that the step moved, added or resized may move: every other cell is locked around the
# legalizer. The step's cells are those not in the snapshot given, or with another master.
proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
proc legalize {before free} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || $inst in $free} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed since the snapshot lose their wires, and the incremental route closes.
proc close_route {before label} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name signature} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
    incr changed
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: $changed nets changed"
  global_route -end_incremental
}

legalize $base_cells $moved
close_route $base_nets "moves and NoC repair"

# SLEW AND LOAD
# Moved cells drive longer nets than before (301 slew misses at SS in the trial), and the repair above
# sees only NoC paths. repair_design mends slew and load on every net in a second incremental round, so
# that it builds its buffer trees on the global routes of the moved nets (in the first round, it stopped
# on a moved net whose route reached one of its two pins, RSZ-0074). The clock gates stay free, since it
# stops (RSZ-3006) where it would buffer the enable net of a held gate; the rest of the tree is held.
# The scan enable's case analysis is lifted while it runs, as the shift mode times those nets.
set round_cells [snapshot_cells]
set round_nets [net_pins]
global_route -start_incremental
source $::env(MIE_ROOT)/flow/repair_common.tcl
set tree [clock_tree $block]
hold_clock_tree $block $tree 1
estimate_moved "after the first round"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
hold_clock_tree $block $tree 0
# The slew repair's buffers change some NoC paths, and the first round's legalization moved its cells,
# so the NoC paths are repaired once more.
noc_repair "second round"

# PATHS THROUGH MOVED CELLS
# The NoC repairs see only NoC paths, but the moves also lengthen register paths through the moved
# cells (the fifth run signed off at -12.3 ps on u_read_return.h_read_pointer[1] into the enable of
# u_noc_r.u_gate). Every path is repaired here by sizes and flavors only, with the clock tree held.
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
report_checks -path_delay max -scene slow -format end -group_path_count 20 -slack_max 10 -digits 1
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -setup_margin 10 -max_passes 20
report_checks -path_delay max -scene slow -format end -group_path_count 20 -slack_max 10 -digits 1
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
legalize $round_cells {}
close_route $round_nets "slew and load repair"
report_slack "after the repair"

# CHANGED CELLS AND NETS
set added 0
set moved_count 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master location
  if {$location ne [$inst getLocation]} {
    incr moved_count
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO cells: $added added, $moved_count moved, $resized resized"
set changed 0
dict for {name signature} [net_pins] {
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $signature} {
    incr changed
  }
}
puts "ECO nets: $changed to route again"

# GLOBALLY ROUTED DATABASE
# Slack is read only after extraction. Estimates from the incremental global route read far from the
# extracted figures (setup at SS +74 ps against -35 ps on the same paths).
write_db $eco_dir/mie_eco_groute.odb
