# TIMING ECO ON THE ROUTED DATABASE
# The setup and hold misses that the repair and tree ECO stages leave, read from the extraction of the
# tree ECO stage's routed database (flow/tree.tcl), are mended by swapping cells between the R, L and SL flavors of one cell. The three
# flavors of a cell share their layout, so no cell moves and no wire changes: the tree ECO stage's
# extraction stays valid for every net, and no net is routed again. A swap is kept only if it leaves
# every other figure at least where it was (the guards below); the log lists every swap with the
# figures after it.
#
# The stage runs on the tree ECO stage's database and extraction; the floorplan revision runs the same
# script on its routed database (flow/eco_revision.mk) with these set in the environment: FIX_DB, FIX_SPEF and
# FIX_SDC for its database, extraction and constraints, FIX_OUT for the database written, FIX_DEF for
# a DEF and a netlist beside it, and FIX_CLOCK=0, since the revision keeps the base's clock tree.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set fix_db [setting FIX_DB $::env(FLOW_DIR)/tree.odb]
set fix_spef [setting FIX_SPEF $::env(FLOW_DIR)/tree.spef]
set fix_sdc [setting FIX_SDC $::env(MIE_ROOT)/constraints/mie_func.sdc]
set fix_out [setting FIX_OUT $::env(FLOW_DIR)/fix.odb]
set fix_def [setting FIX_DEF ""]
set fix_clock [setting FIX_CLOCK 1]
if {$fix_clock ni {0 1}} {
  error "FIX_CLOCK is $fix_clock, not 0 or 1"
}

read_db $fix_db
source $::env(MIE_ROOT)/flow/libraries.tcl
source $::env(MIE_ROOT)/flow/physical.tcl
set ::clock_tree_built 1
read_sdc $fix_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(MIE_ROOT)/flow/repair_common.tcl
source $::env(MIE_ROOT)/flow/port_rehang.tcl

# Each corner reads the tree ECO stage's extraction under its own name, and the SDC is read again once
# the parasitics are in, as in the repair stage; read so, the slack at SS and FF is the sign-off
# command's to 0.1 ps on the sixth closure run's database.
foreach corner {slow fast} {
  read_spef -corner $corner $fix_spef
}
read_sdc $fix_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $fix_spef
}

# Targets: a margin above zero at each check, since the sign-off timer reads the same extraction.
set setup_target 2.0
set hold_target 1.0

proc figures {} {
  return [list [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
}

proc report_figures {label} {
  lassign [figures] setup setup_tns hold hold_tns
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF" $label \
    $setup $setup_tns $hold $hold_tns]
  # The scan enable's tree is timed in the shift mode's constraints, at the shift clock; here only hold
  # with the enable free is read, since the functional constraints time shift paths at core_clk.
  unset_case_analysis [get_ports scan_en]
  puts [format "%s, scan_en free: hold WNS %.1f ps at FF" $label [sta::worst_slack -scene fast -min]]
  set_case_analysis 0 [get_ports scan_en]
}
report_figures "before the swaps"

# CELLS THAT MAY SWAP
# Cells of the clock tree, the clock gates, registers, macros and physical cells keep their masters: a
# swap on the tree or a gate moves the clock arrival of whole branches. The exceptions, for hold
# (below), are registers that launch a hold path and the buffer that drives a capturing register's leaf.
lassign [clock_tree $block] clock_cells clock_nets clock_gates
set kept [dict create]
foreach name [concat [dict keys $clock_cells] $clock_gates] {
  dict set kept $name 1
}
proc swappable {inst} {
  if {[dict exists $::kept [$inst getName]]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILL|DECAP|TAP)} $master]} {
    return 0
  }
  return 1
}

# PORT REGISTER WINDOW
# The specification allows a register on a port path 47.15 ps from core_clk's mean arrival at every
# corner. A clock cell swap moves every register below the cell, so a clock swap is kept only while each
# port register below it stays inside the window less port_margin at SS and FF, or no further out than
# it was. The means are read at the start and after each kept clock swap.
set port_limit 47.15
set port_margin 5.0
set port_clock_pins [port_registers $block]
set ports_below [dict create]
dict for {name clock_pin} $port_clock_pins {
  foreach cell [clock_path_cells $clock_pin] {
    dict lappend ports_below [$cell getName] $name
  }
}
proc read_means {} {
  set ::port_means [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
}
read_means
port_spread "before the swaps"
# The furthest that any of the named port registers stands outside the window less the margin, in ps,
# at SS or FF (0 or less when all are inside).
proc port_excess {names} {
  if {![llength $names]} {
    return 0.0
  }
  set pins [dict create]
  foreach name $names {
    dict set pins $name [dict get $::port_clock_pins $name]
  }
  set excess -1e6
  foreach corner {slow fast} {
    dict for {name offset} [port_offsets_at $pins $corner [dict get $::port_means $corner]] {
      set excess [expr {max($excess, abs($offset) - ($::port_limit - $::port_margin))}]
    }
  }
  return $excess
}

# The master one flavor faster (step 1) or slower (step -1), or "" if there is none. A flavor's twin
# must have the cell's size and pins, or the swap stops the stage.
set flavor_order {R L SL}
proc twin {inst step} {
  set master [$inst getMaster]
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] match base flavor
  set index [expr {[lsearch $::flavor_order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $::flavor_order]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $::flavor_order $index]]
  if {$other eq "NULL"} {
    return ""
  }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight] ||
      [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]} {
    error "[$other getName] does not share the layout of [$master getName]"
  }
  return $other
}

# Data cells of a path, from its start to its end, without its start and end points.
# A path end found before a swap is not read after it (the timer's paths are rebuilt and a stale one
# stopped the session), so the endpoint's name and the cells are taken from each before any swap.
proc path_work {ends} {
  return [lmap end $ends {list [get_full_name [$end pin]] [path_cells $end]}]
}
proc path_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst in $cells} continue
    lappend cells $inst
  }
  return [lrange $cells 1 end-1]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [sta_pin $iterm]
    }
  }
  return ""
}

# Worst slack, in ps, of the paths through a pin, or of the paths to an endpoint.
proc through_slack {pin path_delay corner} {
  set ends [find_timing_paths -through $pin -path_delay $path_delay -scene $corner]
  if {![llength $ends]} {
    return 1e6
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}
proc endpoint_slack {pin path_delay corner} {
  set ends [find_timing_paths -to $pin -path_delay $path_delay -scene $corner]
  if {![llength $ends]} {
    error "[get_full_name $pin] has no [expr {$path_delay eq "max" ? "setup" : "hold"}] path"
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

set swaps {}
proc undo {inst from} {
  $inst swapMaster [[ord::get_db] findMaster $from]
}

# One swap of a cell to the flavor one step faster (step 1) or slower (step -1), for the endpoint
# named in the log, kept only if its guards hold, else taken back; the log gives either. A faster cell
# must leave the setup WNS and TNS at SS where they were, and the hold WNS at FF no lower than where it
# was or the hold target, and the hold TNS where it was; a slower one must leave at least the setup
# target of slack through the cell at SS, the setup WNS at SS no lower than where it was or the setup
# target, the setup TNS where it was, and the hold WNS and TNS at FF where they were.
proc try_swap {inst step endpoint {kind ""}} {
  if {$kind eq ""} {
    set kind [expr {$step > 0 ? "setup" : "hold"}]
  }
  if {$kind eq "clock"} {
    if {![dict exists $::clock_cells [$inst getName]]} {
      return 0
    }
  } elseif {$kind eq "launch"} {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [dict exists $::kept [$inst getName]]} {
      return 0
    }
  } elseif {![swappable $inst]} {
    return 0
  }
  set master [twin $inst $step]
  if {$master eq ""} {
    return 0
  }
  lassign [figures] setup setup_tns hold hold_tns
  if {$kind eq "clock"} {
    set below [expr {[dict exists $::ports_below [$inst getName]] ? [dict get $::ports_below [$inst getName]] : {}}]
    set excess [port_excess $below]
  }
  set from [[$inst getMaster] getName]
  $inst swapMaster $master
  lassign [figures] setup2 setup_tns2 hold2 hold_tns2
  set reasons {}
  if {$kind eq "clock"} {
    set excess2 [port_excess $below]
    if {$excess2 > max($excess, 0.0) + 0.05} {
      lappend reasons [format "a port register below it %.1f ps outside the window less the margin" $excess2]
    }
    if {$setup2 < min($setup, $::setup_target) - 0.05} { lappend reasons "setup WNS [format %.1f $setup2] ps" }
    if {$setup_tns2 < $setup_tns - 0.05} { lappend reasons "setup TNS [format %.1f $setup_tns2] ps" }
    if {$hold2 < $hold - 0.05} { lappend reasons "hold WNS [format %.1f $hold2] ps" }
    if {$hold_tns2 < $hold_tns - 0.05} { lappend reasons "hold TNS [format %.1f $hold_tns2] ps" }
  } elseif {$step > 0} {
    if {$setup2 < $setup - 0.05} { lappend reasons "setup WNS [format %.1f $setup2] ps" }
    if {$setup_tns2 < $setup_tns - 0.05} { lappend reasons "setup TNS [format %.1f $setup_tns2] ps" }
    if {$hold2 < min($hold, $::hold_target) - 0.05} { lappend reasons "hold WNS [format %.1f $hold2] ps" }
    if {$hold_tns2 < $hold_tns - 0.05} { lappend reasons "hold TNS [format %.1f $hold_tns2] ps" }
  } else {
    set through [through_slack [output_pin $inst] max slow]
    if {$through < $::setup_target} { lappend reasons "setup slack through it [format %.1f $through] ps" }
    if {$setup2 < min($setup, $::setup_target) - 0.05} { lappend reasons "setup WNS [format %.1f $setup2] ps" }
    if {$setup_tns2 < $setup_tns - 0.05} { lappend reasons "setup TNS [format %.1f $setup_tns2] ps" }
    if {$hold2 < $hold - 0.05} { lappend reasons "hold WNS [format %.1f $hold2] ps" }
    if {$hold_tns2 < $hold_tns - 0.05} { lappend reasons "hold TNS [format %.1f $hold_tns2] ps" }
  }
  if {[llength $reasons]} {
    undo $inst $from
    puts "$kind at $endpoint: [$inst getName] to [$master getName] taken back: [join $reasons {, }]"
    return 0
  }
  lappend ::swaps [list [$inst getName] $from [$master getName]]
  if {$kind eq "clock"} {
    read_means
  }
  puts [format "%s at %s: %s from %s to %s; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    $kind $endpoint [$inst getName] $from [$master getName] $setup2 $hold2]
  return 1
}

# SETUP
# Each cell of a missing path, worst endpoint first, goes one flavor faster, while the endpoint misses
# its target.
proc mend_setup {} {
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $::setup_target]
    if {![llength $ends]} break
    set progress 0
    foreach work [path_work $ends] {
      lassign $work name cells
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "no pin $name"
      }
      foreach inst $cells {
        if {[endpoint_slack $pin max slow] >= $::setup_target} break
        if {[try_swap $inst 1 $name]} {
          incr count
          incr progress
        }
      }
    }
    if {!$progress} break
  }
  return $count
}

# HOLD
# A register whose hold path is short often has a long setup path through the same last cells (in
# the sixth closure run, u_csr's response registers: a short path from the stage words, a long one
# from cfg_clk's write_sent, through the same AND4 and OAI22 cells). So the cells of its worst setup
# paths that are not on its hold path first go faster, until its setup slack has room, and then each
# cell of the hold path, the one with the most setup slack through it at SS first, goes one flavor
# slower, while the endpoint misses its target.
set setup_room 20.0
proc make_room {pin name hold_cells} {
  set count 0
  for {set round 0} {$round < 6} {incr round} {
    set ends [find_timing_paths -to $pin -path_delay max -scene slow]
    if {![llength $ends] || 1e12 * [[lindex $ends 0] slack] >= $::setup_target + $::setup_room} break
    set progress 0
    foreach inst [lindex [lindex [path_work $ends] 0] 1] {
      if {$inst in $hold_cells} continue
      if {[endpoint_slack $pin max slow] >= $::setup_target + $::setup_room} break
      if {[try_swap $inst 1 "$name (setup room)"]} {
        incr count
        incr progress
      }
    }
    if {!$progress} break
  }
  return $count
}

set leaf_swaps 0
set launch_swaps 0
proc launch_register {pin} {
  set ends [find_timing_paths -to $pin -path_delay min -scene fast]
  if {![llength $ends]} {
    return ""
  }
  set first [lindex [[[lindex $ends 0] path] pins] 0]
  if {[$first is_top_level_port]} {
    return ""
  }
  return [[sta::sta_to_db_pin $first] getInst]
}

proc leaf_driver {pin} {
  set register [[sta::sta_to_db_pin $pin] getInst]
  set clock [$register findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc mend_hold_flavors {} {
  set count 0
  for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay min -scene fast -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $::hold_target]
    if {![llength $ends]} break
    set progress 0
    foreach work [path_work $ends] {
      lassign $work name cells
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "no pin $name"
      }
      if {[endpoint_slack $pin min fast] >= $::hold_target} continue
      incr progress [make_room $pin $name $cells]
      set ranked {}
      foreach inst $cells {
        if {![swappable $inst] || [twin $inst -1] eq ""} continue
        set output [output_pin $inst]
        if {$output eq ""} continue
        lappend ranked [list $inst [through_slack $output max slow]]
      }
      foreach pair [lsort -real -decreasing -index 1 $ranked] {
        if {[endpoint_slack $pin min fast] >= $::hold_target} break
        if {[try_swap [lindex $pair 0] -1 $name]} {
          incr count
          incr progress
        }
      }
      # Then the registers that launch the endpoint's hold paths go one flavor slower, the worst path's
      # first, with the guards of a hold swap (2 ps of setup slack kept through the register's output):
      # in the sixth closure run the 16 stage words of one response bit launched paths whose data cells
      # were all R already.
      for {set launch 0} {$launch < 40 && [endpoint_slack $pin min fast] < $::hold_target} {incr launch} {
        set register [launch_register $pin]
        if {$register eq "" || ![try_swap $register -1 $name launch]} break
        incr count
        incr progress
        incr ::launch_swaps
      }
      # Where the data cells have no slower flavor left, the buffer that drives the capturing register's
      # leaf goes one flavor faster, so that the register is clocked earlier; it is swapped only with
      # the setup and hold guards, since every register on the leaf moves with it.
      if {$::fix_clock && [endpoint_slack $pin min fast] < $::hold_target} {
        set leaf [leaf_driver $pin]
        if {$leaf ne "" && [try_swap $leaf 1 $name clock]} {
          incr count
          incr progress
          incr ::leaf_swaps
        }
      }
    }
    if {!$progress} break
  }
  return $count
}

# SRAM FEEDS
# make check-layout holds each SRAM's clock arrival within 25 ps of its target at SS, the offset and the
# tolerance scaled at FF by the ratio of core_clk's mean arrivals (plan, SRAM clock arrivals). A macro
# clocked later than its tolerance less a margin of 3 ps at SS (scaled at FF) gets the buffer that
# drives its clock pin, then the one above it while that one drives only the feed, one flavor faster,
# with the setup and hold guards of a clock swap. The means here are the sign-off command's
# (mean_clock_arrival), which differ from the check's mean over flops by a fraction of a ps.
source $::env(MIE_ROOT)/flow/macro_clocks.tcl
set feed_margin 3.0
proc macro_lateness {pin name means} {
  sta::worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set worst -1e6
  foreach corner {slow fast} {
    if {![dict exists $times core_clk $corner]} {
      error "$name has no core_clk arrival at the $corner corner"
    }
    set scale [expr {[dict get $means fast] / [dict get $means slow]}]
    if {$corner eq "slow"} {
      set scale 1.0
    }
    set target [expr {[dict get $means $corner] + [macro_clock_target $name] * $scale}]
    set late [expr {1e12 * [dict get $times core_clk $corner] - $target - ($::macro_clock_tolerance - $::feed_margin) * $scale}]
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}
proc mend_feeds {block} {
  set count 0
  set means [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set late [macro_lateness $pin $name $means]
    if {$late <= 0} continue
    puts [format "SRAM feed of %s: %.1f ps later than its tolerance less the margin" $name $late]
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 3 && $late > 0} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "" || ![dict exists $::clock_cells [$driver getName]]} break
      if {$level > 0 && [llength [$net getITerms]] > 2} break
      while {$late > 0 && [try_swap $driver 1 $name clock]} {
        incr count
        incr ::leaf_swaps
        set late [macro_lateness $pin $name $means]
        puts [format "SRAM feed of %s: now %.1f ps" $name $late]
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $count
}

if {$fix_clock} {
  set feed_swaps [mend_feeds $block]
  report_figures "after $feed_swaps SRAM feed swaps"
} else {
  puts "SRAM feeds: not looked at, since the clock tree is kept"
}
set setup_swaps [mend_setup]
report_figures "after $setup_swaps setup swaps"
set hold_swaps [mend_hold_flavors]
report_figures "after $hold_swaps hold swaps"
# Hold swaps take setup margin, so setup is looked at once more.
set setup_swaps [mend_setup]
report_figures "after $setup_swaps more setup swaps"

# CHECK
# Every swapped cell keeps its place, and every net its wires.
set moved 0
foreach entry $swaps {
  set inst [$block findInst [lindex $entry 0]]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    incr moved
  }
}
if {$moved} {
  error "$moved swapped cells lost their placement"
}
set final [dict create]
foreach entry $swaps {
  dict set final [lindex $entry 0] [lindex $entry 2]
}
puts "timing ECO: [llength $swaps] swaps on [dict size $final] cells ($launch_swaps of them launching registers, $leaf_swaps clock buffers: SRAM feeds and leaves of capturing registers), no cell added or moved, no net routed again"

port_spread "after the swaps"
lassign [figures] setup setup_tns hold hold_tns
if {$setup < 0 || $hold < 0} {
  puts [format "timing ECO: misses left, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup $hold]
}

write_db $fix_out
if {$fix_def ne ""} {
  write_def $fix_def
  write_verilog [file rootname $fix_def].v
}

# REPORTS
report_checks -path_delay max -scene slow -digits 1
report_checks -path_delay min -scene fast -digits 1
